Route-27: pin bands kept for routing, rebuffer chains removed
============================================================

Route-27 is ``make groute THREADS=6`` and then ``make route THREADS=7`` on a
clone of commit ``f580d34``, with route-26's synthesis (the same inputs).
It differs from route-26 in two places:

* the floorplan puts a soft blockage over the 30 um past the halo of each
  template SRAM's pin edge, so global placement leaves those rows to the
  SRAMs' pin nets;
* the repair stage removes rebuffer cells that stand in chains of three or
  more, and repairs setup once more.

Cause
-----

In route-26 the repair at global routing reached -0.42 ns and then lost
1.15 ns when the repaired nets were rerouted. The nets that set the worst
paths after it lie in the rows just below the halo of superlayer B's
template SRAM 1, the densest rows of the core (68% of a 2,000 um row
between y = 2,100 and 2,200 um). There the global router took short nets
far around, for example 40 to 157 fF on nets whose pins are 168 um apart.
The paths are in the route-26 record, under "Where the slack goes".

Placement
---------

Cell area by height on the core, after the clock tree:

.. list-table::
   :header-rows: 1

   * - Rows (y, um)
     - Route-26
     - Route-27
   * - 2,100 to 2,200 (below superlayer B's template row)
     - 68%
     - 53%
   * - 1,900 to 2,100
     - 50 to 53%
     - 58 to 62%
   * - 1,300 to 1,500 (below superlayer A's template row)
     - 66%
     - 68 to 70%

The floorplan and scan check passes: 57.8% utilization once placed, no cell
within 40 um of a macro, 8 chains of 1,244 cells with 785 lockup latches
(703 in route-26).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Route-26
     - Route-27
   * - global placement and repair
     - 943 s
     - 868 s
   * - clock tree
     - 277 s, mean insertion 2.951 ns
     - 216 s, mean insertion 2.937 ns
   * - repair in five modes
     - 853 s; -0.149 ns (TNS -0.73 ns), hold +0.119 ns
     - 873 s; 27 chained rebuffer cells removed; -0.085 ns (TNS -0.13 ns),
       hold +0.064 ns
   * - global route, before repair
     - -0.97 ns (TNS -173 ns)
     - -0.88 ns (TNS -97.9 ns)
   * - global route, end of ``repair_timing``
     - -0.42 ns
     - -0.665 ns
   * - global route, after the reroute
     - -1.57 ns (TNS -21.5 ns), hold -0.30 ns
     - -0.99 ns (TNS -4.99 ns), hold -0.18 ns
   * - global route, stage time
     - 1,566 s
     - 331 s

The reroute after the repair now costs 0.33 ns instead of 1.15 ns, and the
stage takes a fifth of the time. Both runs have 0 overflow.

The worst path at global routing is now a deep one inside bank B's tile
10, from the slot register to ``stage1_ok[3]``: 30 stages, most of them
cells that the library has in one size only (``sg13g2_o21ai_1``,
``sg13g2_a221oi_1``, ``sg13g2_nand4_1``), with no net over 40 fF.

Routed and ECO
--------------

Detailed routing took 3,603 s to 0 violations, beside two other runs.
Func at the slow corner, extracted:

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-26
     - Route-27
   * - setup WNS before the ECO
     - -1.661 ns
     - -0.995 ns
   * - setup TNS before the ECO
     - -32.4 ns
     - -14.2 ns
   * - hold WNS before the ECO (slow, fast)
     - -0.351 ns, -0.140 ns
     - -0.129 ns, -0.146 ns (capture)
   * - setup WNS in the ECO's own session
     - -0.758 ns
     - -0.507 ns
   * - setup WNS extracted after the ECO
     - -0.898 ns (TNS -5.86 ns)
     - -0.638 ns (TNS -4.31 ns)
   * - hold WNS extracted after the ECO (slow, fast)
     - +0.129 ns, +0.036 ns
     - +0.056 ns, +0.043 ns
   * - cells moved by the ECO, nets rerouted
     - 322, 697
     - 171, 425
   * - ECO time
     - 2,798 s
     - 1,814 s

The ECO inserted 49 buffers for slew, capacitance and fanout, resized 220
cells, added 24 hold buffers and upsized five clock drivers.

Sign-off
--------

The antenna stage repaired the patch's antennas in one round. Finish, fill,
GDS and the views followed, and ``make signoff THREADS=7`` gives SIGNOFF
FAIL with 27 checks passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - DRC, LVS, routing, antennas, clocks, grid, IR drop, power,
       crossings, equivalence
     - pass; the clock pin slew that failed route-26 passes here
   * - slack
     - open: setup -0.636 ns in func, bist and tap at the slow corner (24
       of 12,469 endpoints, TNS -4.0 ns), bank B's ``group_skip[11]`` into
       tile 10's ``stage1_ok[3]``; hold passes in every mode and corner
       (+0.043 ns at the fast corner); shift and capture +4.62 ns
   * - electrical
     - open: ``A_DIN[55]`` of superlayer B's template SRAM 0 at 0.598 ns
       against 0.595 ns, and ``A_DOUT[1]`` of the low window SRAM at
       65.4 fF against 64 fF, at the slow corner
   * - record
     - fail until ``runs/signoff.csv`` took this run's figures

Against route-26 the pin bands took the template SRAM pins from seven slew
misses (up to 1.121 ns) and two capacitance misses (up to 155 fF) to the
one slew item 3 ps over.

The project's own checks on the same database all pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report
     - pass at every corner: slow corner ``clk`` insertion 2.818 to
       3.252 ns (skew 0.434 ns), 0.576 ns with ``tck``; typical 0.402 ns;
       fast 0.285 ns
   * - scan shift
     - pass, all 8 chains on the final netlist
   * - gate-level BIST with TAP readout
     - pass, IDCODE ``15a4d0ff``
   * - hold-buffer area
     - pass, 0.28% of cell area
   * - IR drop at 1.25 times the higher power
     - pass: func VDD 13.3 mV and VSS 13.0 mV, shift VDD 13.2 mV and VSS
       13.3 mV, against 24 mV
   * - four-state simulation
     - pass

Not run here: ``make signoff`` from a clean checkout of ``f580d34``. The
run took route-26's synthesis, whose inputs hash the same, and was started
as ``make groute``, ``make route`` and ``make signoff`` in turn.

Tile fences, not run to a result
--------------------------------

A fence for each tile of superlayer B, in two rows of six with the rest of
the superlayer in strips, was tried on route-27's floorplan and stopped in
global placement:

.. code-block:: text

   [INFO GPL-0014] Region name: superlayer_b_rest.
   [INFO GPL-0015] Region area:                229877.993 um^2
   [INFO GPL-0017] Fixed instances area:       175637.549 um^2
   [ERROR GPL-0301] Utilization 345.708 % exceeds 100%.

The global placer counts the area of every soft blockage (the channel in
superlayer A's template row and the four pin bands, 175,638 um2) as fixed
area in every region, wherever the region lies. The single fence of
superlayer B has room for it, and a region of one tile has not. Tile fences
therefore need the pin bands in some other form, which is not done yet.
