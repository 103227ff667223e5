First routed run
================

Run route-12d took the netlist of commit ``bcd6439`` (RTL unchanged since)
through the floorplan of ``3e9d736``, placement for routability alone and the
clock tree and repair of ``838f7d4`` to detailed routing, with eight threads
and the default make targets.

Placement and clock tree
------------------------

``make check-floorplan`` passed: starting utilization 47.1%, 54.7% once
placed, eight chains of 1,123 to 1,124 cells with 1,427 lockup latches, and
the ``tck`` segment leading chain 0. ``flow/clock_report.tcl`` on the
repaired database, with clock wires estimated on Metal4 and Metal5:

.. code-block:: text

   clock_report: clk 10353 registers  insertion min 2.543 mean 2.825 max 3.208 ns  skew 0.665 ns
   clock_report: FAIL clk skew 0.665 ns exceeds 0.6 ns
   clock_report: typ: insertion max 2.101 ns, skew 0.441 ns
   clock_report: fast: insertion max 1.455 ns, skew 0.310 ns

Feeding late clock gates from the trunk took the configuration buffer's
gate from 0.97 ns late to the middle of the spread, and skew fell from 0.70
ns (route-12a) to 0.58 ns after the tree. Hold repair in five modes then
widened it to 0.665 ns at the slow corner, which stays a miss.

Repair after the tree, placement parasitics, slow corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - func
     - -0.42
     - -8.26
     - +0.10
   * - bist
     - -0.49
     - -7.30
     - +0.10
   * - tap
     - -0.48
     - -7.91
     - +0.10
   * - shift
     - +0.79
     - 0
     - +0.10
   * - capture
     - +0.79
     - 0
     - +0.10

The failing endpoints are the first stage of the match cells in bank A
(``stage1_ok``, ``stage1_residual``) and the pairing unit's group score,
about 7.5 ns of logic each. Placement for routability costs them about
0.3 ns against the timing-driven placement, which could not be routed.

Global routing
--------------

FastRoute converged after 15 extra iterations with no overflow:

.. code-block:: text

   Metal2          698401        239130           34.24%             0 /  0 /  0
   Metal3         1009550        344980           34.17%             0 /  0 /  0
   Metal4         1023226        198111           19.36%             0 /  0 /  0
   Metal5         1347956        223459           16.58%             0 /  0 /  0
   Total          4079133       1005680           24.65%             0 /  0 /  0

The first timing on the global routes read -4.05 ns: two weak gates
(``nor2_1``, ``nand4_1``) each drove a 0.15 to 0.2 pF detoured net with a
2.5 ns slew. The stage now repairs on the global routes and routes the
changes incrementally: WNS went from -4.03 ns to -1.26 ns (TNS -118.9 ns)
with 623 buffers and 600 resized cells, and hold reads -0.10 ns. A first
try failed in legalization (``DPL-0036`` on one long-wire buffer) with a
displacement limit of 300 um, so the limit is now 2,000 um.

The first detailed route stopped at once on ``DRT-0509``: the router no
longer takes ``-bottom_routing_layer``, so it now reads the layers from
``set_routing_layers``.

Detailed routing
----------------

With the layers fixed, detailed routing started on the repaired global
routes with eight threads:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 52462.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 27609.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 26121.

Each iteration took 25 to 30 minutes and the third removed only 1,500
violations, so the route was stopped early in the fourth. The run has no
routed database. The global-route adjustments (0.4, 0.3 and 0.1) leave Metal2 and
Metal3 crowded, which slows the detailed router. Adjustments of 0.65, 0.5
and 0.15, which halve its time on smaller blocks, were tried on the same
repaired database: FastRoute was still reporting overflow after 26 extra
iterations and the trial was stopped.

A second detailed route of the same database, stopped after two
iterations, wrote its violations (17,939 in the report, 27,609 counted):

.. code-block:: text

   8559 Short          Metal2
   7672 Metal Spacing  Metal2
   1066 Short          Metal3
    285 Short          Metal4
    140 Metal Spacing  Metal3

Nine in ten are on Metal2, spread over every placed region rather than at
the channels, and about 3,900 of them touch VDD or VSS, next to the via
stacks that join the TopMetal1 straps to the rails. Metal2 carries the pin
access of every cell, the vertical stacks and the global routes, and the
global route was allowed 60% of its tracks. With an adjustment of 0.6 on
Metal2 (0.3 on Metal3, 0.1 above) FastRoute converged on the repaired
database in 12 extra iterations and two minutes, with no overflow, and moved
the demand to Metal4:

.. code-block:: text

   Metal2          392025        150786           38.46%             0 /  0 /  0
   Metal3         1009550        338770           33.56%             0 /  0 /  0
   Metal4         1023226        281433           27.50%             0 /  0 /  0
   Metal5         1347956        249244           18.49%             0 /  0 /  0

``flow/global_route.tcl`` now uses these adjustments. Rerun from the
repaired database with them, the global-route stage read WNS -1.72 ns and
TNS -21.7 ns after its repair (against -1.26 ns and -118.9 ns). The
detailed route, with 14 threads, converged much faster but then levelled
off:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Metal2 at 0.4
     - 52,462
     - 27,609
     - 26,121
     - 
     - 
     - 
     - 
     - 
     - 
   * - Metal2 at 0.6
     - 38,675
     - 15,589
     - 15,065
     - 4,431
     - 3,258
     - 2,976
     - 2,830
     - 2,710
     - 2,662

The first iterations took 11, 10 and 9 minutes, the later ones about 5.
The route was still running, near 2,660 violations in its tenth iteration,
at the end of the session, so this run has no routed database either.

Shorts under the grid's via stacks
----------------------------------

From the fourth iteration on, about 2,400 Metal3 shorts stayed put while
everything else cleared. The route was run again with its report written
after every iteration, and the second iteration's report was sorted by
the TopMetal1 column above each violation:

.. list-table::
   :header-rows: 1

   * - Where
     - Shorts and spacing to VDD or VSS
     - Between signal nets
   * - Under a 30 um spine or ring side (300 um of width)
     - 5,160
     - 666
   * - Under a 10 um strap (170 um of width)
     - 2,477
     - 689
   * - Elsewhere
     - 98
     - 5,352

Every supply violation sits on a rail line, so these are the via stacks
that join each TopMetal1 line to every Metal1 rail of its net. A stack
spans the full width of its line on Metal2 to Metal5, so under a spine no
Metal2 or Metal4 track crosses the rail, and the cells below can only
escape sideways on the few Metal3 tracks between two rails. The global
route does not see this, because the stacks take only a thin slice of each
global cell. The count per micron of width is about the same under the
spines and the straps, so the cause is the stack width, not the spine.

The grid was changed in run route-12e: stacks of 8 cut columns (3.3 um)
under every line, 5 um TopMetal1 straps every 60 um per net and 10 um
TopMetal2 straps every 80 um. To give the first sign-off run a database,
this run's detailed route was capped at eight iterations, with the old
grid, and its remaining violations go into the record below.

Project checks
--------------

The project's checks ran on the globally routed database (clock tree,
repair and scan in place, wires not yet drawn):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift``
     - pass, all eight chains, 80 s of simulation
   * - ``make gate-bist``
     - pass, IDCODE ``15A4D0FF``, status ``0000000D`` after the March on
       all ten SRAMs, 218 s
   * - ``make hold-area``
     - pass, 103 delay cells, 1,682 um², 0.12% of 1.42 mm²
   * - ``make ir-drop``
     - fail, VDD 36.3 mV and VSS 43.4 mV against 24 mV (functional full
       load binds, 288.7 mW before the factor of 1.25)
   * - ``make clock-report``
     - fail at the slow corner (skew 0.665 ns), pass at typical and fast

Not run: DRC, LVS, the ECO stage, the GDS and the sign-off command's
layout, timing and decks groups, all of which need the routed database.

First sign-off run
------------------

With the route capped at eight iterations (``ROUTE_ITERATIONS=8``), the
route stage wrote its database with 2,662 violations, found 89 antenna
violations, added diodes and routed again, and ended with 5,181 violations
(4,625 Metal3 shorts, nearly all under the spines). The ECO stage then
failed twice. First the router stopped on non-orthogonal wires
(DRT-1010), which the ECO's own ``extract_parasitics`` had left in the
database before the route; extraction now runs in a session of its own.
Then a pin of the patch found no access point (DRT-1231); the ECO now
restores a resized cell's master, clears the nets around it and routes
again. To reach sign-off in this run, the routed database was taken as the
ECO's output and filled, sealed and streamed by the committed scripts.

``signoff run signoff/sandpiper.toml`` then ran every check in every mode
and corner, in 68 minutes with 6 cores:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, bench, placement, coverage,
       crossings, equiv, parasitics, grid, power, corners, constrained,
       exceptions, sdc, macros, gatesim, ir, rtl, mutants, goals
     - pass (22 checks)
   * - routing
     - fail: 2,519 router markers, 2,138 shorts to VDD or VSS (the stacks
       above), 74 ports on the bond pads' TopMetal2
   * - antenna
     - fail: 8 nets, ratio up to 340 against 200
   * - drc
     - fail: M2.b (14, the routing shorts), Metal2 at 33.5% of the die
       against 35% (M2.j), and 800 um windows under 25% on Metal2 to Metal5
       (M2Fil.h to M5Fil.h)
   * - lvs
     - fail: one short joining VDD, VSS and a signal, from the routing
       shorts
   * - slack
     - fail: setup -3.58 ns in func, bist and tap at the slow corner (1,318
       endpoints), recovery -0.26 ns from the reset synchroniser, hold
       -0.47 ns on ``bx_strobe`` at the slow corner and -0.05 ns at the
       fast corner; shift and capture setup +0.89 ns
   * - clocks
     - fail: clock slew up to 591 ps at the typical corner on gated leaf
       nets (limit 150 ps)
   * - electrical
     - fail: one tie cell drives 849 SRAM mask pins (11.3 ns of slew), 143
       pins over their capacitance, and the tck tree's root drives 16
       loads (limit 8)
   * - record
     - fail: no ``runs/signoff.csv`` yet

Main figures: power 68.6 mW on the sustained workload, IR drop 5.1 mV
(0.43%) at that power, cell area 1.43 mm², 91,468 placed cells, 7.42 m of
signal wire.

The workload power is a quarter of the vectorless 288.7 mW that the
project's IR run assumes (every register at half a toggle per cycle).

Causes and fixes for the next run, besides the grid of route-12e: the
shared tie cells are split by ``repair_tie_fanout`` before placement, and
``flow/seal_fill.sh`` adds its own 1 um metal fill squares at the fill
rules' 0.42 um spacing between the routes. The clock slew on gated leaves,
the tck root's fanout, the ports on TopMetal2, and the hold on
``bx_strobe`` at the slow corner are open.
