Run route-15: the full flow from a clean checkout
=================================================

Run route-15 is ``make signoff THREADS=8`` on a fresh clone of commit
``4baff53`` into an empty build folder, from synthesis to GDS, the
hand-off views, ``signoff run`` in every mode and corner, and the project's
own checks. It repeats route-14 up to detailed routing and is the first run
that takes the clock and slew changes of ``9b5cab1`` to ``4baff53`` to
sign-off.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 193
     -
   * - floorplan, scan replacement, grid
     - 72
     -
   * - global placement and repair
     - 1,369
     - WNS -7.27 ns before repair (ideal clocks)
   * - scan stitching, detailed placement
     - 94
     - 8 chains of 1,123 to 1,124 cells
   * - clock tree
     - 214
     - 666 ``clk`` roots after gate cloning, 3 nets split over a fanout of 8
   * - repair in five modes
     - 959
     - func -2.41 ns before, -0.13 ns after; bist +0.01, tap +0.13, shift and capture +0.88 ns
   * - global route
     - 1,225
     - no overflow; -3.58 ns before repair, -0.72 ns after (TNS -7.06 ns)
   * - detailed route
     - 6,041
     - 30,766 violations in the first pass, 0 after the fifth; antenna rounds 56, 6 and 0 nets
   * - ECO
     - 7,407
     - extracted: setup -0.99 ns (TNS -21.5 ns) and hold -0.067 ns before, setup -0.87 ns (TNS -47.4 ns) and hold +0.06 ns after; antenna rounds 27, 2 and 0 nets
   * - finish
     - 41
     -
   * - fill, seal ring and GDS
     - 2,458
     -

Setup on extracted wires before the ECO read -0.99 ns against -3.81 ns in
route-12e, which is the gain of the gate cloning, the split at the template
row and the slew limit. The ECO's repair is the single-mode script of
commit ``d942f82``. It fixed hold, but the reroute of 309 nets around its
48 buffers and 148 resized cells left more endpoints failing setup than
before.

Sign-off
--------

``signoff run signoff/sandpiper.toml -j 8`` ran every check in every mode
and corner on the final database in 67 minutes. Its verdict:

.. code-block:: text

   SIGNOFF FAIL sandpiper (not signed off): 22 passed; failed: routing, antenna, lvs, clocks, record;
   open: drc, slack, electrical; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, size, structure, bench, placement, equiv, crossings,
       coverage, mutants, rtl, grid, parasitics, corners, exceptions,
       constrained, power, sdc, macros, gatesim, ir, goals
   * - fail only on a stale pending row
     - routing, antenna, lvs, clocks: nothing fails under the rows of
       route-12e, which are now removed
   * - fail on the recorded figures
     - record: setup, hold, cell area, power and endpoint count differ from
       route-12e's figures in ``runs/signoff.csv``, which now holds
       route-15's
   * - open
     - slack, electrical, drc (M2Fil.h in 4 windows of 800 um, against 10
       in route-12e)
   * - not applicable
     - rebuilt, frozen, levels, faults

With the stale rows removed and the figures recorded, the same database
reads open, not failed: every remaining miss stands in ``signoff/pending``.
The DRC check also reports 1,009 markers of the kit's recommended rule
Pad.fR (metal exit length at a pad) where each bond pad meets its I/O cell,
and does not count them, since both cells are black boxes there.

The misses, as the command prints them:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.3744 ns (at least 0), u_core.u_bank_a.tpl_expected[25]$_DFF_PN0_/Q
        to u_core.u_bank_a.g_tile[4].u_tile.u_cell.stage1_ok[1]$_DFF_PN0_/D; 732 of 12248 endpoints miss, by 189.1 ns in all
   fail hold/shift/slow_1p08V_125C: -0.11847 ns (at least 0), hit_b[0]
        to u_core.u_bank_b.g_tile[7].u_tile.g_wire[0].g_layer[1].stored_origin[3]$_DFF_PN0_/SCD
   fail hold/shift/fast_1p32V_m40C: -0.004267 ns (at least 0), u_core.u_tap.bist_control[0]$_DFFE_PN0P_/Q
        to u_core.u_mbist.u_sync_own.stage_1$_DFF_P_/D
   fail slew/func/slow_1p08V_125C: 32 pins over; worst u_core.u_templates_a.u_sram1.u_macro/A_DIN[8] 1.308 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 15 pins over; worst u_pad_tdo/pad 1.017e+04 fF (at most 1e+04), fanout16020/X 389.5 fF (at most 300)

Bist and tap read as func, and capture as shift. The setup miss is the
broadcast pattern of route-12e at half its size: a bank-wide template
register fans out to every tile, and tile 4 is among those that straddled
bank A's template row in this placement. The shift and capture hold miss on
``hit_b[0]`` is the board input that doubles as scan input 4, whose first
cell sits in bank B. The ECO of this run did not time shift or capture.

The project's checks
--------------------

The project's checks ran on a copy of the final database while the sign-off
run went on, with the same scripts that ``make signoff`` calls after it:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock insertion and skew, slow
     - fails: registers 2.58 to 3.30 ns, skew 0.716 ns against 0.6 ns; ``tck`` 2.65 to 2.98 ns
   * - clock insertion and skew, typical and fast
     - pass: skew 0.469 ns and 0.332 ns
   * - port registers
     - 77 registers, the worst 0.263 ns before the ``clk`` mean at the slow corner
   * - scan shift, every chain on the routed netlist
     - pass (45 s)
   * - BIST of all ten SRAMs with the TAP readout
     - pass, IDCODE 15A4D0FF (233 s)
   * - hold-buffer area
     - pass, 0.11% of cell area
   * - static IR drop at 1.25 times the higher power
     - pass: VDD 16.0 mV, VSS 22.4 mV against 24 mV, func binding (297.0 mW against 91.3 mW in shift)

``make signoff`` then ran the same checks on the final database itself,
with the same results, and the four-state simulation, which passed. It
exited with an error because the clock check failed at the slow corner.

Against route-12e on extracted wires the slow-corner clock went from 4.07 ns
of insertion and 1.49 ns of skew to 3.30 ns and 0.716 ns. The SRAM clock
pins arrive 0.7 to 0.9 ns before the register mean at the slow corner, more
than the 0.3 ns that the plan asks for.

The ECO in every mode
---------------------

The ECO script now reads each mode's constraints into a mode of its own and
times and repairs all five modes at both corners in one session. It was run
on a copy of route-15's routed database, beside the clean run, with 3
threads. Its first report, on the router's extraction:

.. code-block:: text

   eco: before func    slow setup   -0.989 tns    -21.48   hold   -0.067 tns    -0.22
   eco: before func    fast setup    3.678 tns      0.00   hold    0.037 tns     0.00
   eco: before shift   slow setup    8.148 tns      0.00   hold   -0.067 tns    -0.27
   eco: before shift   fast setup    9.478 tns      0.00   hold   -0.005 tns    -0.00
   eco: before capture slow setup    8.148 tns      0.00   hold   -0.067 tns    -0.27
   eco: before capture fast setup    9.033 tns      0.00   hold   -0.005 tns    -0.00

Bist and tap read as func. The repair found 20 hold endpoints (18 in func
alone) and inserted 59 buffers (48 in func alone). The trial was stopped in
its first detailed-route pass to leave the cores to the sign-off run, so
its result after the reroute is not known.
