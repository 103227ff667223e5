Route-22: the RTL freeze of a69c770
===================================

Route-22 is ``make signoff THREADS=10`` on a fresh clone of commit
``a69c770`` into an empty build folder, the first run of the RTL freeze
that registers the wires of each candidate in the match cell and the sort
key in the pairing unit (see the RTL freeze in the list of runs). The flow commits that
followed were taken into the clone before the stage that reads them began:
the ECO fixes of ``38ba3da`` and ``2c99163``, and the antenna repair of
``d8d965d``, which the global route needed (below).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 290
     - 149,677 cells in the synthesis report, against 146,414 in route-21
   * - floorplan, scan replacement, grid
     - 98
     -
   * - global placement and repair
     - 2,149
     - 27,089 cells of superlayer B fenced
   * - stitching, detailed placement
     - 136
     - 8 chains of 1,244 cells, 703 lockup latches; the floorplan check
       passes
   * - clock tree
     - 474
     - mean insertion 2.987 ns, ``tck`` 2.887 ns after 6 delay cells
   * - repair in five modes
     - 1,626
     - func, bist, tap -0.173 ns (TNS -1.09 ns), against -0.604 ns (TNS
       -17.9 ns) in route-21; hold +0.082 ns or more in every mode
   * - global route
     - 2,357
     - -0.75 ns (TNS -10.2 ns) after repair, against -0.63 ns (TNS
       -21.4 ns) in route-21; hold -0.30 ns in func
   * - detailed route
     - 5,627
     - 34,203 violations after the first pass, 0 after the 12th; two rounds
       of antenna repair (52 nets, then 2), against 8,660 s at 8 threads
       in route-21

The first global route stopped in its antenna repair with ODB-0373, as
the repair gave a diode to the dont_touch clock trunk net ``clk_trunk_3``.
Commit ``d8d965d`` releases the trunk's nets for each antenna repair, and
the stage ran again from the repaired database.

Failing endpoints at global routing
-----------------------------------

Endpoints under 0 ns in func at the slow corner, by the units of their
start and end (global routing estimate), against route-21:

.. list-table::
   :header-rows: 1

   * - From, to
     - Route-21
     - Route-22
   * - bank B's candidates into arbiter B's history
     - 35 endpoints, -0.629 ns
     - 4 endpoints, -0.075 ns
   * - inside the pairing unit
     - 18, -0.505 ns
     - 3, -0.089 ns
   * - bank B's row and skip registers into tiles
     - 10, -0.22 ns
     - 21, -0.431 ns
   * - inside single tiles
     - 9, -0.13 ns
     - 25, -0.749 ns (16 of them in bank B's tile 1)

The two RTL changes took their classes to within 0.1 ns. The worst class
is now inside bank B's tile 1: the slot select in front of the drift
compare ends in an ``sg13g2_o21ai_1`` driving 77 fF, with a 1.17 ns edge,
and three wire buffers carry it to the compare.

Hold at global routing is -0.30 ns on the template SRAMs' data pins, from
the configuration decoder's row registers through their hold buffers.
The SRAM's hold time at the slow corner is 0.95 ns, and the SRAM clock
pins arrive with the registers there rather than ahead of them. The ECO's
hold repair, on extracted wires, is where this is closed.

ECO
---

The routed database read -2.08 ns (TNS -84.0 ns) and hold -0.43 ns on
extracted wires. The worst path is the one seen at global routing, now
worse: the ``sg13g2_o21ai_1`` in bank B's tile 1 drives 128 fF with a
1.93 ns edge, and the launching slot register is clocked 0.46 ns after the
capturing ``stage1_ok`` register. The net's two pins are 176 um apart, but
its global route goes west to x = 1,318 um and back, about 590 um, around
the gcells below the pin edge of bank B's template SRAM 1.

The repair resized and added hold buffers in its own session, to -0.967 ns
(TNS -10.1 ns) and hold +0.050 ns in every mode. Legalization moved 422
cells, 260 of them over 10 um, and 998 nets went to the reroute. Four
versions of the ECO's reroute ran on this patch:

.. list-table::
   :header-rows: 1

   * - ECO commit
     - Guides
     - Result
   * - ``1b46c50``
     - global route at unlimited capacity
     - 15,866 violations after the first pass, about 1,000 after 20
       iterations (93 min), then stopped with the session
   * - ``6c0acba``
     - boxes over the pins, trunk held as special wires
     - stopped before the first pass with DRT-0218 on ``core_clk``, a held
       net that kept its guides
   * - ``3241708``
     - boxes over the pins, held nets without guides
     - 13,003, then 1,390 after five passes, 1,052 of them Metal4 shorts to
       VDD and VSS over ``nc_buffer``'s SRAM 1 and the template SRAMs,
       where the boxes crossed the macros' supply pins; stopped
   * - ``b320ad1``
     - boxes for nets clear of macros (1,041), global route for those over
       a macro (72)
     - 9,658, then 950, 263, 106, 27 and 0 after the seventh pass; antenna
       round 1 found 19 nets and added 40 diodes, round 2 found 2 nets

The run used route-22's own extraction of its routed database, kept from
the first ECO (``ECO_SPEF_DIR``), and the global route script of its
global route stage (``1b46c50``), so that make did not rebuild the routed
database. The 20 clock trunk nets with a non-default rule were held as
special wires through every detailed route of the ECO, which is the fix
for the two trunk nets that route-21c's ECO left open.

Extracted after the ECO
-----------------------

The ECO took 8,990 s from the saved extraction to its own extraction of
the patched database. Func at the slow corner, extracted:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - ECO's own session
     - Extracted after it
   * - setup WNS
     - -2.082 ns
     - -0.967 ns
     - -1.285 ns
   * - setup TNS
     - -84.0 ns
     - -10.1 ns
     - -77.5 ns
   * - hold WNS (slow, func and capture)
     - -0.427 ns
     - +0.057 ns
     - -0.063 ns (TNS -0.14 ns)
   * - hold WNS (fast)
     - -0.227 ns
     - +0.050 ns
     - +0.041 ns

The worst class is now bank B's tile 11 into arbiter B (34 endpoints at
-1.285 ns). Its path runs through ``fanout18577``, an ``sg13g2_buf_1``
that the ECO's ``repair_design`` inserted, which drives 246 fF with a
1.53 ns edge once extracted:

.. code-block:: text

   8    0.246    1.534    1.223    5.818 ^ fanout18577/X (sg13g2_buf_1)

The ECO's session times old nets on the SPEF and has no estimate for a net
that the repair creates (EST-0027), so the buffer was sized against its
pin load alone. That also explains most of the TNS that the session's
figure does not keep. The buffers that ``repair_design`` adds in the ECO
need a wire estimate or a fixed strong size, which is not done yet.

Sign-off
--------

The first sign-off of the ECO's database stopped in the netlist read
(``rtl``, ``structure``, ``crossings`` and ``equiv``), because the repair
stage gave the reset delay cells and their nets the same names:

.. code-block:: text

   ERROR: Cannot add cell `\rst_n_sync_delay_1' because a signal with the
   same name was already created

The repair stage now names the nets apart (``77bb6a4``). On route-22's
database the two nets were renamed in the ECO's output by a one-off
script, and finish, GDS, views and ``make signoff THREADS=12`` ran again
from there. That sign-off gives SIGNOFF FAIL with 26 checks passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - DRC and LVS on the GDS with seal ring and fill
     - pass (0 violations, 26 of 26 LVS items)
   * - routing, antenna, grid, IR drop, power
     - pass (the held trunk nets are connected)
   * - clocks
     - pass, so the pending row of the clock pin slew is removed
   * - slack
     - open: setup -1.285 ns in func, bist and tap at the slow corner (148
       endpoints, TNS -77.5 ns); hold -0.063 ns at the slow corner from
       ``tms`` into the TAP state register
   * - electrical
     - open: slew into template SRAM 1 of superlayer B (``A_DIN[24]`` at
       2.37 ns against 0.595 ns), four BIST data pins of its SRAM 0
       (1.34 ns) and one window SRAM pin (0.75 ns); capacitance on
       ``A_DOUT[38]`` of template SRAM 1 (116 fF against 64 fF) and on
       ECO buffers ``fanout18570`` and ``fanout18572`` (369 and 339 fF)
   * - record
     - fail until ``runs/signoff.csv`` took this run's figures

The project's own checks on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report
     - fails at the slow corner: skew 0.611 ns against 0.6 ns, north
       branches at a mean of 3.14 to 3.24 ns and south ones at 2.86 to
       2.92 ns; typical and fast corners pass
   * - scan shift, gate-level BIST with TAP readout, hold-buffer area
     - pass
   * - IR drop at 1.25 times the higher power
     - pass: func VDD 14.8 mV and VSS 14.1 mV, shift VDD 16.2 mV and VSS
       13.9 mV, against 24 mV
   * - four-state simulation
     - pass, IDCODE ``15a4d0ff``

The VSS strap fix of ``c23e5b8`` thus closes the IR-drop row of route-20,
and the trunk hold closes route-21c's open trunk nets.

