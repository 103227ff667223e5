Route-26: clean checkout of one driver per clock branch entry
=============================================================

Route-26 is ``make route THREADS=8`` on a clean checkout of commit
``2e8120f`` on a new machine, with every stage rebuilt from synthesis. Its
flow is route-25's (``622a98d``), so up to global routing it repeats
route-25 to the picosecond. The ECO, antenna, finish and sign-off stages
then ran with the ECO scripts of ``4793e36``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 118
     -
   * - floorplan, scan replacement, grid
     - 31
     -
   * - global placement and repair
     - 943
     - 57% utilization once placed
   * - stitching, detailed placement
     - 65
     - 8 chains of 1,244 cells, 703 lockup latches
   * - clock tree
     - 277
     - mean insertion 2.951 ns, ``tck`` 2.863 ns after 3 delay cells
   * - repair in five modes
     - 853
     - func, bist, tap -0.149 ns (TNS -0.73 ns), hold +0.119 ns
   * - global route
     - 1,566
     - 0 overflow; -0.97 ns (TNS -173 ns) before repair, -0.42 ns at the
       end of ``repair_timing``, and -1.57 ns (TNS -21.5 ns) after the
       reroute of the repaired nets, hold -0.30 ns
   * - detailed route
     - 3,743
     - 0 violations
   * - ECO
     - 2,798
     - -1.661 ns (TNS -32.4 ns), hold -0.351 ns extracted before it;
       -0.758 ns in its own session; -0.898 ns (TNS -5.86 ns), hold
       +0.036 ns extracted after it

Stage times are about half of route-22's, on a faster machine.

Where the slack goes
--------------------

Every endpoint under 0 ns after the repair stage lies inside bank B. The
worst (``group_skip[4]`` into tile 4's ``stage1_ok[3]``) is launched
through a template clock gate and captured on the free register branch of
the same quadrant. The two clock paths part at the trunk end, so the 5%
derate acts on 1.9 ns of each, and the pessimism that comes back is only
the trunk's (0.188 ns). The registers' own arrivals differ by 16 ps.

The path also passes eight ``sg13g2_buf_1`` rebuffer cells in series
(1.2 ns), which the repair added with every scene loaded. The repair
database held 68 such cells in chains of three or more. In a scratch session on
that database, removing them and repairing setup again took func from
-0.149 ns (TNS -0.73 ns) to +0.104 ns with hold unchanged, which
``f580d34`` makes part of the repair stage.

From the repair stage to the global routes, the same path loses 0.8 ns.
Each stage is 5 to 15% slower on the routed estimate, because the global
routes are longer than the placement's Steiner trees, and no single net
accounts for it. The repair at global routing then reaches -0.42 ns in its
own view and ends at -1.57 ns after the repaired nets are rerouted. On the
worst path after it, an ``sg13g2_o21ai_1`` and an ``sg13g2_xor2_1`` in bank
B's tile 1 drive nets whose pins are 168 um apart at 40 to 157 fF, so the
global router takes them far around. Both lie in the rows just past the
halo below template SRAM 1 of superlayer B, the densest rows of the core:

.. code-block:: text

   y 2000-2100 um  cell area  98345 um2  50% of a 2,000 um row
   y 2100-2200 um  cell area 132664 um2  68% of a 2,000 um row
   y 2200-2300 um  cell area  24822 um2  (the halo and the SRAM pin edge)

In scratch sessions on the global-route database, further rounds of repair
and reroute did not converge: an incremental reroute after the repair read
-3.14 ns, and a full one -1.46 ns and then -1.65 ns after a second round.
The cause is treated in route-27 (``f580d34``), which keeps global
placement out of the 30 um past each template SRAM's halo.

ECO
---

Routed and extracted, route-26 reads -1.661 ns (TNS -32.4 ns), within
0.09 ns of its global routes, where route-22 lost 1.3 ns between the two
before the layer RC was fitted. Func at the slow corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - ECO's own session
     - Extracted after it
   * - setup WNS
     - -1.661 ns
     - -0.758 ns
     - -0.898 ns
   * - setup TNS
     - -32.4 ns
     - -2.47 ns
     - -5.86 ns
   * - hold WNS, slow corner
     - -0.351 ns
     - +0.128 ns
     - +0.129 ns
   * - hold WNS, fast corner
     - -0.140 ns
     - +0.054 ns
     - +0.036 ns

The ECO's repair inserted 45 buffers for slew, capacitance and fanout
(all upsized for their wires), resized 435 cells and added 19 hold
buffers. Legalization moved 322 cells, 224 of them over 10 um, and 697
nets were rerouted, with the 25 trunk nets held as fixed wires. Its
session figure now holds to within 0.14 ns once extracted (route-22:
-0.967 ns in the session, -1.285 ns extracted), because the new buffers are
sized for their wires. The patch is saved as ``eco_patch.odb`` before the
antenna rounds, which run as a stage of their own (``4793e36``).

Sign-off
--------

The antenna stage found 7 nets over the ratio on the patch and repaired
them in one round, in 494 s, without the router stopping. Finish, fill and
GDS took 151 s, and ``make signoff THREADS=8`` gives SIGNOFF FAIL with 26
checks passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - DRC, LVS, routing, antennas, grid, IR drop, power, crossings, equivalence
     - pass
   * - slack
     - open: setup -0.899 ns in func, bist and tap at the slow corner (47 of
       12,297 endpoints, TNS -5.95 ns), bank B's ``group_skip[0]`` into
       tile 1's ``stage1_ok[1]``; hold passes in every mode and corner
       (+0.036 ns at the fast corner)
   * - electrical
     - open: slew into superlayer B's template SRAMs (``A_DIN[25]`` of SRAM
       1 at 1.121 ns and ``A_ADDR[3]`` of SRAM 0 at 0.900 ns against
       0.595 ns, 7 pins) and capacitance on two of their data outputs (155
       and 119 fF against 64 fF)
   * - clocks
     - fail: two clock pins of arbiter B's history entry 8 at 154 ps against
       150 ps at the typical corner, behind a driver that the ECO upsized
       for 195 ps at the slow corner
   * - record
     - fail until ``runs/signoff.csv`` takes a run's figures

The project's own checks on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report
     - pass at every corner: slow corner ``clk`` insertion 2.827 to
       3.185 ns (skew 0.358 ns), ``clk`` and ``tck`` together 0.427 ns,
       against 0.662 ns in route-22; typical 0.304 ns; fast corner passes
   * - scan shift
     - pass, all 8 chains on the final netlist
   * - gate-level BIST with TAP readout
     - pass, each injected fault reported for its SRAM, IDCODE ``15a4d0ff``
   * - hold-buffer area
     - pass, 0.31% of cell area (299 cells)
   * - IR drop at 1.25 times the higher power
     - pass: func VDD 16.4 mV and VSS 14.9 mV, shift VDD 17.7 mV and VSS
       14.0 mV, against 24 mV
   * - four-state simulation
     - pass

The clock report's skew row of ``signoff/pending`` is thus closed by the
separate branch drivers of ``622a98d``: the north branches no longer arrive
late on extracted wires.
