Route-20: the release run
=========================

Route-20 is ``make signoff THREADS=12`` on a fresh clone of commit
``7c6f2a2`` into an empty build folder. It is the first run to take the
frozen RTL of ``9f42267``, the padded placement, the clock tree balanced
on the calibrated wire model, stitching by clock branch, the repair of all
five modes in one session, the tiled fill and the view readback from
synthesis to sign-off in one go. It is the run that release 1.0 is built
from.

Stages
------

The whole run took 186 minutes, against about 400 for route-15.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 88
     - 71,620 logic cells, 9,672 flops
   * - floorplan, scan replacement, grid
     - 27
     -
   * - global placement and repair
     - 739
     - -0.121 ns with ideal clocks
   * - stitching, detailed placement
     - 40
     - 8 chains of 1,209 cells, 744 lockup latches
   * - clock tree
     - 217
     - mean insertion 2.93 ns on the calibrated model, ``tck`` 2.90 ns
   * - repair in five modes
     - 930
     - func, bist, tap -0.365 ns (TNS -21 ns); hold +0.10 ns in every mode
   * - global route
     - 1,340
     - no overflow after 7 extra iterations; -1.05 ns before repair, -0.81 ns after (TNS -103 ns)
   * - detailed route
     - 1,958
     - 33,400 violations in the first pass, 0 after the 18th; no antenna left
   * - ECO
     - 2,832
     - extracted: -0.94 ns (TNS -172 ns) and hold -0.16 ns before, -1.19 ns (TNS -151 ns) and hold +0.065 ns after
   * - finish, fill, seal ring and GDS
     - 131
     -
   * - views, readback, ``signoff run`` and the project's checks
     - 2,863
     - sign-off took about 32 minutes at 12 jobs, LVS the longest item

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL sandpiper (not signed off): 25 passed; failed: drc, clocks, record;
   open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

DRC failed only because its pending row no longer had anything to hold:
the tiled fill of ``c1e0e04`` cleared M2Fil.h, and the main deck reports
no violation outside the black boxes. LVS, routing, antennas, the grid,
sign-off's IR drop, equivalence, crossings, the gate-level simulation and
the bench passed. The record check failed on figures that had moved since
route-15, and those figures are now recorded from this run.

.. list-table::
   :header-rows: 1

   * - Item
     - Route-15
     - Route-20
   * - Setup, func, bist and tap, slow corner
     - -1.37 ns, 732 endpoints, TNS -189 ns
     - -1.69 ns, 961 endpoints, TNS -395 ns
   * - Hold and removal, shift and capture, slow corner
     - -0.12 ns (``hit_b[0]`` into chain 4)
     - -0.003 ns removal, ``rst_n`` into the reset synchroniser's second stage
   * - Slew against the SRAM pin limit
     - 1.31 ns against 0.595 ns
     - no pin over
   * - Slew and capacitance against Liberty
     - 32 and 15 pins over
     - 13 pins at 2.566 ns against 2.507 ns, 4 fanout buffers at up to 400 fF against 300 fF
   * - Clock pin slew, typical corner
     - passed
     - 5 lockup latch gates at up to 164.8 ps against 150 ps
   * - Metal2 coverage (M2Fil.h)
     - 4 windows under 25%
     - passed

The project's own checks on the final database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock insertion and skew
     - passed: slow 2.73 to 3.19 ns, skew 0.461 ns; typical 0.330 ns; fast 0.239 ns
   * - Scan shift
     - passed, all 8 chains
   * - Gate-level BIST and TAP
     - passed, IDCODE 15A4D0FF
   * - Hold-buffer area
     - passed, 0.27% of cell area
   * - IR drop
     - failed: VSS 34.8 mV in func and 31.2 mV in shift against 24 mV; VDD 19.0 and 16.0 mV
   * - Four-state simulation
     - passed

Setup: the flow timed less wire than sign-off
---------------------------------------------

The ECO reported -1.19 ns after its reroute, and sign-off -1.69 ns on the
same database. The flow's own timing script gave both figures on the final
database, depending only on the SPEF that it read:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - WNS (ns)
     - TNS (ns)
   * - flow extraction, nominal rules
     - -1.19
     - -151.2
   * - sign-off's slow-corner SPEF
     - -1.69
     - -394.6
   * - flow extraction, capacitance times 1.12
     - -1.69
     - -394.6

The extraction rules are nominal only, and sign-off takes their
capacitance times 1.12 at the slow corner. The platform's wire figures,
which placement, repair and global routing estimate with, are nominal as
well. Every repair in the flow therefore aimed at about 0.5 ns less delay
than sign-off measures, and the capacitance items above are the same
shortfall. Commit ``bad1d0e`` scales the estimates and the ECO's
extraction to sign-off's corners.

The failing endpoints by source, at sign-off:

.. list-table::
   :header-rows: 1

   * - Source
     - Endpoints
     - Worst (ns)
   * - bank B tiles into arbiter B's history
     - about 350
     - -1.14
   * - bank A tiles into arbiter A's history
     - about 160
     - -0.40
   * - ``new_origin``, ``group_skip`` and ``expire`` into bank A's tiles
     - about 100
     - -1.69
   * - ``phase`` into both arbiters, the track word and the capture gates
     - about 100
     - -1.26
   * - ``group_skip`` and the tiles' own merge inside bank B
     - about 150
     - -0.81

Two causes stand out. Arbiter B sits below template row A, beside the
pairing unit, while bank B lies above it, so every history path crosses
the SRAM row. And a few registers (``new_origin``, ``group_skip``,
``expire``, ``phase``) each drive every tile of a bank or both arbiters in
the same cycle, the class that the template row copies removed for
``tpl_expected``.

The ECO made the worst path worse. Resizing alone read -0.51 ns in its own
session, but the 369 rerouted nets and the reroute around three pins with
no access point gave -1.19 ns once extracted again. The likely cause, not yet confirmed,
is that a resized cell's nets lose their annotated parasitics in that
session, so the resizer times them short.

IR drop: a strap dropped beside a spine
---------------------------------------

All 20 cells over 24 mV sit on one VSS rail segment, at y = 922 um and x
= 723 to 757 um, most of them clock buffers. The grid script left out the
VSS strap that fell on the south VDD spine (x = 740 to 770 um), so the
VSS rails between that spine and the window SRAM at x = 800 um were fed
from the strap at x = 705 um alone. Commit ``c23e5b8`` puts a strap that falls on a spine of the other net on
both sides of it (13 straps), which gives that segment vias at x = 730 um.

Not run here
------------

The fixes that followed this run on the main line (``d54ff52``,
``bad1d0e``, ``c23e5b8``) were not in it, and no routed figure of them
exists yet. The lockup latch clock slew, the removal miss and the
broadcast registers were not yet worked on.
