Design plan
===========

UplandSandpiper-TF is built in IHP SG13G2 as one flat block, ``sandpiper``,
which holds the pad ring, the core ``sandpiper_core`` (instance ``u_core``)
and ten SRAM macros. The core runs on ``clk`` at 120 MHz, three core cycles
to a 40 MHz bunch crossing. Hits enter on the west and north edges,
next-chamber segments and configuration on the south edge, and tracks leave
on the east edge. Every stage of the trigger sits in a fixed slot of the
crossing, so the latency is one fixed value. What the pins and registers
show is specified in :doc:`interface`, and this page describes how the
design meets it.

Size
----

Each superlayer has 12 match cells (``CELLS_PER_SL`` = 12 in
``sandpiper_pkg``), so it covers G = 36 wire groups with 12 tiles per bank
and 2 x 12 match cells in all. The value was set from the synthesis counts
below. The first synthesis is described in the run record "First synthesis
and the match-cell count", and the count at 12 is the flow's count of the
present RTL (``make synth``).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - ``CELLS_PER_SL``
     - Logic cells
     - Flip-flops
     - Logic area
   * - 16 (first synthesis)
     - 85,466
     - 10,605
     - 1.22 mm²
   * - 12 (present RTL)
     - 68,901
     - 8,988
     - 1.03 mm²

The counts leave out buffers and ties, as sign-off does, and the area is
taken before scan replacement and repair. Most of the logic sits in the
match cells, each of which tests its group against four templates on three
layers in every cycle, so none of it is spare. Twelve is the lowest value
allowed (12 to 24), and even there the chip has about 2.1 times the 32,000
instances that were planned before synthesis.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - Module
     - Count
     - Function
   * - ``bx_phase``
     - 1
     - Samples ``bx_strobe`` every cycle, keeps the modulo-3 phase, the lock
       bit, the 9-bit crossing counter and the phase error counter, and
       gives every unit ``phase``, ``locked``, ``crossing`` and
       ``capture``.
   * - ``align_buffer``
     - 2
     - Captures the hit word at the capture edge, accepts it (valid, run,
       wire below G), stamps its origin, starts the template fetch and
       writes the hit store. It hands the new-hit record to the bank.
   * - ``match_bank``
     - 2
     - 12 tiles in a row along the template SRAM pins. The template row is
       registered at the SRAM and again inside the bank, in one copy for
       each group of three adjacent tiles, so that every compare starts
       from a register beside its tiles. The new hit's origin and the
       tolerance have one copy for each such group, and the layer skip one
       for each tile. The copies load on the same enable in the same cycle
       and add no latency.
   * - ``match_tile``
     - 2 x 12
     - The hit store slice of three wire groups (4 layers, 3 wires, and the
       first wire of the next tile shared) and one ``match_cell``. Entries
       are cleared in groups of four origins, at ages 20 to 26. Five equal
       slot rings select the group: one for the tile's control and one each
       for the two sides' valid and origin fields and drift fields.
   * - ``match_cell``
     - 2 x 12
     - One wire group per cycle, three per crossing. Tests the group
       against the four broadcast templates in three stages and emits the
       best candidate.
   * - ``template_store``
     - 2
     - Two 256x64 SRAMs per superlayer, addressed by the new hit's layer
       and drift.
   * - ``wire_arbiter``
     - 2
     - Keeps the best candidate of the crossing, checks it against a
       16-slot ghost history (15 crossings in use) and holds the survivor
       of hit crossing h in its output register during crossing h + 4. A
       survivor clears the history entries of worse segments that share a
       wire with it and signals their cancel to ``pair_unit``.
   * - ``pair_unit``
     - 1
     - Holds 15 crossings of segments per superlayer, scores the 31 pair
       candidates of a batch in three groups of 11 and keeps the best
       three. Keeps 20 crossings of held-valid bits, so that a cancel can
       remove the pairs of batches whose words have not launched.
   * - ``extrapolator``
     - 1
     - Reads the window of each pair, projects it and makes two
       next-chamber reads per pair, three pairs per crossing. Keeps the
       39-crossing record of accepted crossings.
   * - ``window_store``
     - 1
     - The two 512x16 window SRAMs, where the configuration write port and
       the extrapolator read port meet.
   * - ``nc_buffer``
     - 1
     - Four 512x32 SRAMs in two ping-pong halves, with the entry writes and
       the two read lanes.
   * - ``cfg_decoder``
     - 1
     - Decodes packets on ``nc_in``, writes the tables and registers,
       passes segments on and keeps the drop counter.
   * - ``track_out``
     - 1
     - Holds the results of the three ranks, keeps the lowest-rank
       matched pair that no cancel removed, formats the word and launches
       it at the start of the crossing. Holds the scan-out multiplexer.
   * - ``mbist``
     - 1
     - Port ownership, status snapshot and two ``march_sequencer``
       instances (256 and 512 words). The only driver of ``A_BIST_EN``.
   * - ``jtag_tap``
     - 1
     - IEEE 1149.1 controller on ``tck`` with IDCODE, BYPASS, BIST_CTRL and
       BIST_STATUS.
   * - wrappers
     -
     - ``sram_256x64``, ``sram_512x32``, ``sram_512x16`` (macro and BIST
       collar), ``clock_gate`` (``sg13g2_slgcp_1``), ``sync_2ff``,
       ``sync_word`` (a word of ``sync_2ff`` bits, taken when two samples
       agree) and ``reset_sync``.

Latency
-------

The latency is 10 crossings, 30 core cycles, from the crossing in which a hit
word is on the pins to the crossing in which its track word is on the pins.
The schedule below is for the hit word of crossing h. Phases are numbered 0
to 2 within each crossing, and (c, p) is phase p of crossing c.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Crossing
     - Work
   * - h
     - The word is on the pins and is captured, with its origin stamp, by
       the edge that ends (h, 2).
   * - h + 1
     - The template fetch presents the row address {layer, drift} to the
       template SRAMs in phase 0. The read data is registered at the SRAM
       pins and is present in phase 2, in the same cycle as the hit store
       write. The edge that ends phase 2 loads the bank's template register
       and the new-hit record.
   * - h + 2
     - Scan. In phase s, tile t tests group 3t + s against the four
       templates (store read, origin check and drift compare). The best
       template is chosen in the next cycle and the candidate is
       registered in the cycle after, with the wire that it uses in each
       layer. Entries whose origins are due to expire are cleared at the
       end of phase 2.
   * - h + 3
     - The cell outputs arrive in phases 0, 1 and 2. The arbiter keeps the
       lowest residual of the crossing and compares each candidate with
       the ghost history as it arrives. The survivor loads the arbiter
       output at the end of phase 2, and its history slot is written at
       the same edge.
   * - h + 4
     - The segment is held in the arbiter output. ``pair_unit`` measures
       candidates 0 to 10 in phase 0, 11 to 21 in phase 1 and 22 to 30 in
       phase 2. The held segments shift at the end of the crossing.
   * - h + 5
     - Each group of 11 is ranked and merged into the running best three,
       one group per cycle.
   * - h + 6
     - The pair list of batch h is registered at the end of phase 0. Ranks
       0 and 1 enter the extrapolator in phases 1 and 2.
   * - h + 7
     - Rank 2 enters in phase 0. The first next-chamber reads of ranks 0,
       1 and 2 are issued in phases 0, 1 and 2, and rank 0 compares and
       issues its second read in phase 2.
   * - h + 8
     - Ranks 1 and 2 compare and issue their second reads in phases 0 and
       1. The result of rank 0 is registered for phase 2.
   * - h + 9
     - The results of ranks 1 and 2 follow in phases 0 and 1. At the end
       of phase 0 ``pair_unit`` gives the ranks that no cancel removed, and
       ``track_out`` loads the track word from the lowest-rank matched one
       at the end of phase 2.
   * - h + 10
     - The word is on the pins for the whole crossing.

Each rank takes one cycle after the one before. A pair reads its window in
the cycle after it enters (cycles (h + 6, 2), (h + 7, 0) and (h + 7, 1)),
and the visibility of m\ :sub:`1` − 1, m\ :sub:`1` and m\ :sub:`1` + 1 is
registered with it. The first read at m\ :sub:`1` goes to the first SRAM of
the read half. Its data leaves the pin register two cycles later and is
compared in that cycle, which also picks m\ :sub:`2` and drives the address
of the other SRAM of the read half. This one-cycle path from the read
register through the compare to the macro address pin is the tightest in the
extrapolator. Each macro therefore serves at most one read per cycle, and
successive batches never meet on a macro. The window SRAMs are read once per
pair.

Next-chamber store
^^^^^^^^^^^^^^^^^^

The four 512x32 SRAMs form half 0 (NCS0, NCS1) and half 1 (NCS2, NCS3), and
the halves change roles with the parity of the crossing. Both macros of a
half hold the same data. Every locked crossing writes its entry, and the
entry holds the segment only when run was set and a segment was
transferred. The 32-bit entry is {15'b0, valid, word}. Entry m is written
into the write half in (m + 1, 1) and into the other half in (m + 2, 2), so
each macro of the write half takes two writes per crossing. Batch h reads in
crossings h + 7 and h + 8, when every entry up to h + 2 is present in both
halves.

Entries are never trusted by their contents alone. The extrapolator keeps a
39-bit record of which crossings were accepted (locked with run set),
cleared by ``rst_n``, and an entry that the record does not mark, or an
entry m > h + 2, reads as empty. SRAM contents left from before a reset or
a BIST run therefore never reach a batch.

Configuration timing
^^^^^^^^^^^^^^^^^^^^

The ``nc_in`` word of crossing c is captured at the end of (c, 2) and
decoded in (c + 1, 0). A register write takes effect at the end of phase 0
of the crossing after the packet's last word. For a CONTROL packet whose
header is in crossing c, hits and next-chamber segments are therefore
accepted from crossing c + 2 when it sets run, and crossings c and c + 1 are
still accepted when it clears run. Table write strobes are raised in phase 1
of the crossing after the last word.

A table packet is judged on its header. When run is set or the BIST owns or
has requested the SRAMs, the packet is dropped and counted there. A BIST
request that arrives later in the packet still blocks the write, and the
packet is then counted at its last word, once.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 27 14 41

   * - Instances
     - Macro
     - Size (um)
     - Role and access
   * - TPL_A0, TPL_A1, TPL_B0, TPL_B1
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.5 x 118.8
     - Templates, two macros per superlayer (templates 0 and 1 in the
       first, 2 and 3 in the second). Read once per accepted hit, written
       only by configuration with run clear.
   * - NCS0 to NCS3
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.6 x 191.3
     - Next-chamber entries by crossing, two ping-pong halves. First reads
       on NCS0 and NCS2, second reads on NCS1 and NCS3.
   * - WIN0, WIN1
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 236.8 x 191.3
     - Low and high window edges by slope bin. One read per pair. A table
       write wins over a read in the same cycle.

The instance paths are ``u_core/u_templates_a/u_sram0`` and ``u_sram1``
(and ``u_templates_b``), ``u_core/u_nc_buffer/u_sram0`` to ``u_sram3``, and
``u_core/u_windows/u_sram_low`` and ``u_sram_high``. The macro inside each
wrapper is ``u_macro``. The ties are ``A_DLY`` high, both byte masks all
ones, ``A_CLK`` and ``A_BIST_CLK`` on ``clk``, and the read enable equal to
``men`` and not ``wen``.

Every read port goes straight into a register placed at the macro pins with
no logic in between, and the trigger and the BIST collar share that
register. The budget of that path at the slow corner is:

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - Macro
     - Clock to data
     - With 5% derate
     - After 250 ps uncertainty
     - Left for wire and setup (with the SRAM clock 0.3 ns early)
   * - 256x64
     - 5.22 ns
     - 5.48 ns
     - 5.73 ns
     - 2.60 ns (2.90 ns)
   * - 512x32
     - 6.45 ns
     - 6.77 ns
     - 7.02 ns
     - 1.31 ns (1.61 ns)
   * - 512x16
     - 6.31 ns
     - 6.63 ns
     - 6.88 ns
     - 1.46 ns (1.76 ns)

The early SRAM clock takes the same 0.3 ns from the paths into the macro,
including the compare-to-address path, which has about 7 ns of its 8.333 ns
for compare logic and wire.

Clocks and modes
----------------

The constraints are one file per mode, built on a common file with the
clocks, the derates and the board budgets.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 20 12 16 20

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - SRAM ports
     - ``clk``
     - ``tck``
     - Use
   * - ``func``
     - 0
     - 0
     - functional (``A_BIST_EN`` = 0)
     - 8.333 ns
     - 100 ns, asynchronous
     - Trigger operation
   * - ``bist``
     - 0
     - 0
     - BIST (``A_BIST_EN`` = 1)
     - 8.333 ns
     - 100 ns, asynchronous
     - March test at speed
   * - ``tap``
     - 0
     - 0
     - either, ``A_BIST_EN`` bounded to 8.333 ns
     - 8.333 ns
     - 100 ns, asynchronous
     - TAP access and port switching
   * - ``shift``
     - 1
     - 1
     - not fixed
     - 40 ns
     - 40 ns, with ``clk``
     - Scan load and unload
   * - ``capture``
     - 1
     - timed
     - not fixed
     - 40 ns
     - 40 ns, with ``clk``
     - Stuck-at capture

Uncertainty is 250 ps for setup and 50 ps for hold on both clocks in every
mode, and cells and nets are derated by 5%. The board ports are timed
against the clock pad (pin timing), so every delay names ``-clock clk`` and
no reference register. In ``func``, ``bist`` and ``tap`` the hit, ``nc_in``
and ``trk_out`` ports carry a multicycle of 3 for setup and 2 for hold.
Assertions in ``align_buffer``, ``cfg_decoder`` and ``track_out`` prove that
their port registers change only at the capture or launch edge, which is
what makes the multicycle safe. ``bx_strobe`` is an input timed single-cycle
against ``clk`` (1.0 ns to 4.0 ns), never a clock.

In ``func``, ``bist`` and ``tap`` the crossings between ``clk`` and ``tck``,
``rst_n`` and ``trst_n`` are bounded to one core period (8.333 ns) with
``set_max_delay -ignore_clock_latency`` and have no hold check, because each
of them ends in a synchroniser or an asynchronous reset. In ``shift`` and
``capture`` the two clocks are timed together without any crossing
exception, every scan port is single-cycle at 40 ns, and hold is repaired
there as on any other path. The SRAM wrappers do not see ``test_mode``, so
during shift and capture the macro enables and ``A_BIST_EN`` follow the
scanned state.

Resets
------

``rst_n`` asserts the core reset asynchronously and releases it through
``reset_sync``, two stages on ``clk``. ``trst_n`` resets the TAP alone. In
``test_mode`` the synchroniser is bypassed and the pin drives the core
reset. Apart from ``trst_n`` in the TAP, the synchronised reset is the only
reset inside the core. What each reset does to the other domain is given in
:doc:`interface`.

Pinout
------

The pads are the kit's ``sg13g2_IOPad*`` cells: ``sg13g2_IOPadIn`` for
inputs, ``sg13g2_IOPadOut16mA`` for ``trk_out``, ``sg13g2_IOPadTriOut4mA``
for ``tdo``, and ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``,
``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss`` for supplies. The order
below is the floorplan's pad table. South and north rows are listed from
west to east, west and east rows from south to north.

.. list-table::
   :header-rows: 1
   :widths: 10 8 82

   * - Edge
     - Pads
     - Order
   * - South
     - 25
     - ``scan_en``, ``test_mode``, ``trst_n``, ``tck``, ``tms``, ``tdi``,
       ``tdo``, ``nc_in[0]`` to ``nc_in[4]``, VDD, VSS, ``nc_in[5]`` to
       ``nc_in[15]``
   * - West
     - 23
     - ``clk``, ``bx_strobe``, ``rst_n``, ``hit_a[0]`` to ``hit_a[3]``,
       IOVSS, ``hit_a[4]`` to ``hit_a[6]``, VDD, VSS, ``hit_a[7]`` to
       ``hit_a[10]``, IOVDD, ``hit_a[11]`` to ``hit_a[15]``
   * - North
     - 22
     - ``hit_b[0]`` to ``hit_b[3]``, VDD, VSS, ``hit_b[4]`` to ``hit_b[7]``,
       IOVDD, IOVSS, ``hit_b[8]`` to ``hit_b[11]``, VDD, VSS, ``hit_b[12]``
       to ``hit_b[15]``
   * - East
     - 22
     - ``trk_out[0]`` to ``trk_out[3]``, IOVDD, IOVSS, ``trk_out[4]`` to
       ``trk_out[7]``, VDD, VSS, ``trk_out[8]`` to ``trk_out[11]``, IOVDD,
       IOVSS, ``trk_out[12]`` to ``trk_out[15]``

The chip has 74 signal pads, 5 VDD, 5 VSS, 4 IOVDD and 4 IOVSS, 92 in all.
The south edge carries 23 signals and one core supply pair, which makes it
the longest row and sets the die.

Die and core
------------

Each edge, from the die edge inwards, holds the 140 um pad offset (70 um
seal ring and the 70 um bond pad, ``bondpad_70x70``), the 180 um pad row,
the 80 um supply ring region and then the core. Along the edge the row runs
between two 180 um corner cells.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Size
   * - South row, 25 pads of 80 um
     - 2,000 um
   * - I/O fillers in the south row
     - 120 um
   * - Two corners, 180 um each
     - 360 um
   * - Pad offset, both sides
     - 280 um
   * - Die
     - 2,760 um square
   * - Pad offset, pad row and ring region, both sides
     - 800 um
   * - Core, on the row and site grid
     - 1,959.36 x 1,958.04 um, 3.837 mm²

The pads of each row are spread evenly, which leaves at least 4 um of I/O
filler beside every pad on the south edge and more on the others. The kit's
supply pads need a filler on both sides, and the floorplan stops if a
supply pad abuts another pad. The west row uses 1,840 um of the 2,120 um
between its corners. The 80 um ring region is derived in the power grid
section.

Area
^^^^

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - Core
     - 3.837 mm²
   * - Ten SRAMs
     - 0.78 mm²
   * - Logic cells and flip-flops at synthesis (12 cells per superlayer)
     - 1.00 mm²

The logic area grows with the scan flip-flops, the lockup latches, the
clock tree and repair. The floorplan check allows at most 53% utilization,
and the utilization after placement is given in the run records.

Floorplan
---------

The floorplan follows the data flow from the west and north hit ports to the
east track port. SRAM obstructions cover Metal1 to Metal4 and Metal5 runs
horizontally, so no signal can cross an SRAM row vertically. Each SRAM row
therefore leaves vertical channels between its macros. Macros are placed in
R0 or MX only, which keeps their Metal4 supply pins vertical under the
Metal5 straps. Each macro has a 40 um halo, and its pins face the logic
that uses it. The positions below are the floorplan's macro table, as lower
left corners in um from the core origin before snapping to the rows. The
floorplan scripts find macros and pads by query from these tables.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 14 38

   * - Macro
     - x
     - y
     - Orientation
     - Pins
   * - TPL_B0, TPL_B1
     - 0.00, 1,174.56
     - 1,837.08
     - R0
     - Down, towards match bank B
   * - TPL_A0, TPL_A1
     - 0.00, 1,174.56
     - 1,179.36
     - R0
     - Down, towards match bank A
   * - WIN0, NCS0, NCS1
     - 400.00, 736.80, 1,253.40
     - 451.30
     - R0
     - Down, into the channel
   * - WIN1, NCS2, NCS3
     - 400.00, 736.80, 1,253.40
     - 60.00
     - MX
     - Up, into the channel

.. code-block:: text

                         north pads: hit_b
   +---------------------------------------------------------+
   |[TPL_B0 R0, pins down]              [TPL_B1 R0, pins down]|
   |               match bank B, arbiter B                   |
   |[TPL_A0 R0, pins down]   channel    [TPL_A1 R0, pins down]|
   |               match bank A, arbiter A                   |  east pads:
   |                                                         |  trk_out
   |         [WIN0 R0] [NCS0 R0]      [NCS1 R0]              |
   |            extrapolator and next-chamber channel        |
   |         [WIN1 MX] [NCS2 MX]      [NCS3 MX]              |
   +---------------------------------------------------------+
    west pads: clk, hit_a      south pads: test, TAP, nc_in

Each template row spans the core from edge to edge and leaves one channel
of 310 um in the middle. Row B sits against the north edge, so match bank B
fills the 460 um band between the two rows, and bank A the band of the same
height below row A. Each bank therefore lies on one side of every SRAM row,
and only the nets between bank B and the logic further south (its segments,
the row B write and BIST ports, scan and clocks) cross row A, all in its
channel. A soft placement blockage keeps that channel for routing. An
earlier floorplan with the rows 320 um apart and three 130 um channels left
bank B too little room north of its row, split both banks across the rows
and did not route (see the run records). The two rows of the lower block face a 200 um channel,
where the extrapolator's compare logic sits, so the compare-to-address path
stays short. The rest of the logic is placed by the routability-driven
global placer.

The global placer does not keep the banks on their sides unaided: in run
route-14 about 400 of bank A's registers, in tiles 3 to 6, sat above row A,
and their clock and broadcast nets crossed the row. Global placement
therefore fences superlayer B (its alignment buffer, bank B and its
template store) in the band between the two rows and keeps every other
cell out of it. The combinational cells, which synthesis leaves without a
hierarchical name, take the side of most of their neighbours. Arbiter B
stays outside the fence, beside the pairing unit. The fence is released
after global placement, so the clock tree and repair place their buffers
freely. With it, the worst setup slack on the global routes after repair
went from -0.72 ns (route-14) to -0.36 ns (route-17). Signals are routed on Metal2 to Metal5, and Metal1 is used only for
pin access.

Power
-----

Estimate
^^^^^^^^

SRAM energies are the kit's typical-corner figures and the logic figure is
an estimate, so every number in this section is an estimate until an IR-drop
run on the routed design replaces it.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Part
     - Basis
     - Power
   * - Template SRAMs
     - 4 x 49.6 pJ per read, counted as a read in every cycle at 120 MHz
     - 23.8 mW
   * - Next-chamber SRAMs
     - 6 reads at 36.0 pJ and 4 writes at 42.3 pJ per crossing
     - 15.4 mW
   * - Window SRAMs
     - 6 reads at 19.6 pJ per crossing
     - 4.7 mW
   * - Standard cells
     - Logic, clock tree and leakage
     - about 23 mW
   * - Functional, total
     -
     - about 67 mW

The template SRAMs are read at most once per crossing per superlayer, so
their line is an upper bound. Scan shift, with every flip-flop toggling at
25 MHz, half the logic toggling and the SRAMs idle, comes to about 24 mW.
Shift was expected to set the grid, but it runs at a fifth of the rate, so
functional power is the higher of the two. The grid is sized for
1.25 x 67 mW = 84 mW, which is about 70 mA on each rail, or 14 mA per core
supply pad.

Power grid
^^^^^^^^^^

The grid has a TopMetal1 and TopMetal2 core ring, one spine from every core
supply pad across the core, a TopMetal1 and TopMetal2 mesh, via stacks down
to the Metal1 follow-pin rails, and Metal5 straps over each SRAM that reach
its Metal4 supply pins. The layer data are those of the kit's technology
LEF:

.. list-table::
   :header-rows: 1
   :widths: 20 26 26 28

   * - Layer
     - Sheet resistance
     - DC current density
     - Use
   * - TopMetal2
     - 0.0145 ohm/sq
     - 16 mA/um
     - Ring (south, north), spines of west and east pads, horizontal mesh
   * - TopMetal1
     - 0.021 ohm/sq
     - 15 mA/um
     - Ring (west, east), spines of south and north pads, vertical mesh
   * - Metal5
     - 0.103 ohm/sq
     - 2 mA/um
     - Straps over SRAMs
   * - Metal1
     - 0.135 ohm/sq
     - 1 mA/um
     - Follow-pin rails, 0.44 um

The sizing follows the method of the master's thesis "Implementation and
Comparison of Low-Power ASIC Chip Design Schemes" (Peking University, 2008),
section 5.3.4 on floorplanning: estimate the power with its margin, turn it
into current per supply pad, size the ring and straps from that current and
each layer's DC current density, and check what the rails can feed. Here
current density asks for only about 1 um of TopMetal per pad (14 mA at
15 mA/um), so the widths are set by the IR-drop budget of 2% of 1.2 V,
24 mV per rail, which is split as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Part
     - Budget
     - Structure
   * - Pad stub and ring
     - 2 mV
     - Each pad pin joins its spine directly, so the ring carries little
       current.
   * - Spines and mesh
     - 12 mV
     - One 30 um spine per core supply pad, 5 um TopMetal1 straps every
       60 um and 10 um TopMetal2 straps every 80 um per net, each kept 5 um
       from a spine.
   * - Via stacks
     - 4 mV
     - Stacks from TopMetal1 to the Metal1 rails, 8 cut columns (3.3 um)
       wide under every strap, spine and ring side.
   * - Metal1 rails
     - 2 mV
     - 0.44 um follow-pin rails between straps.
   * - SRAM straps
     - 2 mV
     - 3 um Metal5 straps every 24 um per net over each SRAM.
   * - Reserve
     - 2 mV
     -

As a check on the mesh share, a 5 um TopMetal1 strap across the core has
1,958 / 5 x 0.021 = 8.2 ohm. Loaded evenly with the 2.1 mA of its 60 um
stripe (70 mA x 60 / 1,958) and fed at both ends, it drops
I R / 8 = 2.2 mV, before the spines and the crossing TopMetal2 straps share
the load.

The via stacks are narrow on purpose. Each stack blocks Metal2 to Metal5
across its width on its rail, and a stack across a 30 um spine at every
rail of its net left the cells under the spine no way out on Metal2 and
Metal4: the first detailed route of run route-12d had 5,160 shorts to the
supply under the spines alone. An 8-column stack (Via1 to Via4 at 20 ohm a
cut, about 10 ohm in all) carries about 45 uA, the current of 60 um of two
rows at 1.25 times the functional power, so it drops under 0.5 mV. A
60 um pitch keeps the Metal1 rail between two stacks of a net short.

The ring is 30 um per net, the widest TopMetal line that the kit allows
without slots. From the pads inwards, the ring region holds a 7.5 um gap,
the 30 um VDD ring, a 5 um gap, the 30 um VSS ring and a 7.5 um offset to
the core, 80 um in all, so VDD is outermost. A VDD pad has a TopMetal2 pin,
65 um long, on its core side. A 30 um band across the middle of the pin runs
straight into a west or east TopMetal2 spine or joins the outer ring on the
south and north: a join as wide as the pin would be TopMetal2 over 30 um
wide, which the kit's slit rule Slt.c.TM2 forbids without slits. At
16 mA/um the band carries far more than the pad's current. It is 1.3
squares long on the west and east and 2.5 on the south and north, 19 to
36 mOhm at 0.0145 ohm a square; against joins as wide as the pin, the
project's IR-drop run read VDD 0.4 mV higher in the func map and 0.6 mV in
the shift map (route-38 against route-37). A VSS pad has TopMetal2 only at
its bond edge, across its own IOVSS and IOVDD strips, so it is fed from its
TopMetal1 strip nearest the core. On the west and east a TopVia2 array over
that strip takes it into the TopMetal2 spine. On the south and north a
TopMetal1 bus from the strip runs under the VDD ring into the spine. In run
route-12e the VSS stubs still crossed the pads' IO strips, which gave the
routing check two shorts and LVS one.

The project's IR-drop run (``make ir-drop``) feeds each rail only at its
pads and loads it with 1.25 times the higher of the two powers. With the
grid above drawn on the placement of run route-12d, it read 14.0 mV on VDD
and 22.8 mV on VSS against 24 mV, at a vectorless full-load functional
power of 288.7 mW (every register at half a toggle per cycle). The
sign-off power check measured 68.6 mW on the sustained workload, and the
sign-off IR check 5.1 mV at that power, on the older grid.

Clock
-----

The clock pad sits at the southwest corner and most loads are far from it.
A pre-placed trunk of four ``sg13g2_buf_16`` runs from the pad up the west
edge and east to the core centre (1,935 um) on Metal4 and Metal5, at double
width and spacing. Its end drives eight branch buffers, one for the free
registers and one for the clock gates in each quadrant, each placed at the
centre of its loads, and the tree builder works below them. The north and
south quadrants meet at the template row of bank A rather than at the core
centre, so that no branch crosses that row.

A clock gate whose registers lie on both sides of a macro row, or spread over
more than 300 um, is cloned after global placement: each local group of its
registers gets a copy of the gate with the same enable and test enable,
placed at the group's centre. The entry gates of the match tiles next to the
template row are the main case. Cloning comes before the scan chains are
stitched, so a chain that passes from one copy's registers to another's gets
a lockup latch like any other change of clock branch, and the stitching
splits north and south at the same row as the tree. Clock nets that the builder leaves with more
than 8 loads are split, because the fanout limit holds on clock nets too.
Branches and gates whose registers arrive early then get delay buffers, and
``tck``'s root gets delay cells until its mean insertion matches ``clk``'s,
so the two act as one clock in ``shift`` and ``capture``.

After routing, the ECO gives a register whose D input still misses setup a
buffer or delay cell at its clock pin alone (useful skew), where its own
outgoing paths and its hold checks have room. Its insertion stays within
the skew limit of the earliest register and under the insertion limit, so
the limits in the table below hold for every register, the delayed ones
included. A scan input that the later clock leaves short of hold takes a
delay cell of its own. The finish stage times the delayed registers again
on the routed wires and steps down the cell of any that lies over the skew
limit. In route-37 eighteen stage-1 compare registers of bank B carry such
cells, and one was stepped down at finish.

The table gives the first budget. On extracted wires, run route-12e (no
cloning, quadrants split at the core centre) measured 4.07 ns of insertion
and 1.49 ns of skew at the slow corner, with the late registers behind
bank A's entry gates. With cloning and the split at the template row, the
same placement reads 2.61 to 2.95 ns (1st to 99th percentile of the
registers) on global-route parasitics.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Slow corner
     - Budget
     - Limit
     - Margin
   * - Pad
     - 0.3 ns
     -
     -
   * - Trunk
     - 1.0 ns
     -
     -
   * - Tree
     - 1.6 ns
     -
     -
   * - Insertion
     - 2.9 ns
     - 3.5 ns
     - 0.6 ns
   * - Skew
     - 0.45 ns
     - 0.6 ns
     - 0.15 ns

Insertion is measured at the first tree, and the trunk is redesigned before
routing if it exceeds 3.2 ns. The SRAM clock pins are tapped about 0.3 ns
ahead of their registers. The track word is valid at about 2.9 ns of
insertion, 0.5 ns clock to output, 0.4 ns of wire and 4.6 ns in the 16 mA pad
into 10 pF, 8.4 ns against 12 ns (estimate).

Hold
^^^^

Hold buffers must stay under 8% of the cell area, about 80,000 um² at the
synthesized 1.00 mm², or about 4,900 ``sg13g2_dlygate4sd3_1`` cells. The
main consumers are:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Paths
     - Plan
   * - SRAM inputs
     - The macros need 0.5 to 1.0 ns of hold at the slow corner on about
       1,900 flip-flop-driven pins, which would take most of the budget.
       Byte masks are tied high, BIST write data comes from a few shared
       nets and the SRAM clocks run 0.3 ns early. About 660 pins remain,
       each needing at most one delay cell, about 11,000 um².
   * - Board inputs
     - The 2 ns input hold (1.0 ns on ``bx_strobe``) is short of up to
       2.9 ns of insertion at the slow corner. One to three delay cells per
       input, about 2,500 um². The 11 ns and 13 ns input windows leave more
       than 10 ns of setup margin for them.
   * - Scan shift
     - Lockup latches cover clock-gate and branch changes, and ``tck``'s
       root is matched to ``clk``. The remaining repair is estimated at
       1,000 cells, about 16,000 um².

The estimate is about 30,000 um², 3% of the synthesized logic area. The
hold-buffer area check on the routed database is planned.

Test
----

Full scan has eight chains. After the floorplan, an odb script replaces
every flip-flop by its scan twin (``sg13g2_sdfrbpq_1`` for the
``sg13g2_dfrbpq_1`` that synthesis uses) in place, keeping its name and
nets, before the power grid is built. OpenROAD's ``scan_replace`` crashed on
this kit, which is why the swap is scripted. After global placement a project script stitches the chains in
placement order. The order visits the core quadrants up the west half,
across the north and down the east half. Within a quadrant the cells are
grouped by clock branch (a clock gate or clone, or the quadrant's free
registers), the branches follow one another by their centroids, and the
cells of a branch are walked in short bands in the direction that joins
the branch before and after. The order is cut into eight chains of about
1,190 cells whose lengths differ by at most one cell. Grouping by branch
took the lockup latches from 1,461 to 600 on one placement
(runs/lockups.rst).
Chains 0 to 3 start at ``hit_a[0]`` to ``hit_a[3]`` on the west edge,
chains 4 to 7 at ``hit_b[0]`` to ``hit_b[3]`` on the north edge, and all
end at ``trk_out[0]`` to ``trk_out[7]`` on the east edge through the
scan-out multiplexer in ``track_out``. Until stitching, that multiplexer is
fed from eight kit buffers (``u_scan_out_0`` to ``u_scan_out_7``,
``sg13g2_buf_1``) with their inputs tied low.

A lockup latch (``sg13g2_dllrq_1``) is inserted wherever consecutive scan
cells sit under different clock gates (clones included) or in different core
quadrants (the top branches of the tree, split north and south at bank A's
template row). The ``tck`` segment leads the chain whose start
lies nearest the TAP. Its eight falling-edge cells (``tdo``,
``tdo_enable``, the instruction and BIST_CTRL) come first, then its
rising-edge cells, and one lockup latch
on ``tck`` hands over to the core cells. A falling-edge cell followed by a
rising-edge cell on the same clock already holds half a period, so no latch
goes there, and no chain ends on a falling-edge cell. The first stage of
every synchroniser is followed directly by its second stage, so that the
possibly metastable node drives nothing else. The chain description written
by the stitching step lists every chain, latch and clock. Every clock gate
is ``sg13g2_slgcp_1`` with ``scan_en`` on its test enable ahead of the
latch. One load at 25 MHz takes about 45 us. A chain that starts with
falling-edge cells shifts in one cycle fewer than its length, because its
first cell captures half a period after the scan input.

The March C- BIST covers all ten SRAMs through their BIST ports at 120 MHz.
Each collar registers its inputs, compares on the shared read register and
keeps a sticky fail bit. A run takes about 10 x 512 cycles, 43 us, set by
the 512-word macros. The sequencer switches ``A_BIST_EN`` only with run
clear and keeps three quiet cycles, with ``A_MEN`` and ``A_BIST_MEN`` low,
before and after every change. Each wrapper carries an assertion for that
rule.

The design is signed off with the ``signoff`` command on the flat level
``sandpiper``. The project's own checks are these:

.. list-table::
   :header-rows: 1

   * - Command
     - Check
   * - ``scripts/fourstate.sh``
     - No control output is unknown after reset (Icarus, four-state).
   * - ``make check-floorplan``
     - Utilization, halos, macro orientation, pad order, routing layers
       and the scan chains on the placed database.
   * - ``make clock-report``
     - Clock insertion (3.5 ns) at every register and at the clock pin of
       each of the ten SRAMs, and skew (0.6 ns), at every corner, and
       port-register arrivals.
   * - ``make scan-shift``
     - A pattern shifts end to end through every chain on the final
       netlist.
   * - ``make gate-bist``
     - IDCODE, a full March on all ten SRAMs and a clean status readout
       through the TAP, on the final netlist.
   * - ``make hold-area``
     - Hold-repair buffers under 8% of the standard-cell area.
   * - ``make ir-drop``
     - Static drop on VDD and VSS under 2% at 1.25 times the higher of
       full-load functional power and scan shift with every flop toggling.
