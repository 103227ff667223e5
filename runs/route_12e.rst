Run route-12e: narrow via stacks and a closer mesh
===================================================

Run route-12e starts from the netlist, floorplan and scan replacement of
route-12d and changes only the power grid (commit ``bf27c4e``). It is the
first run whose detailed route ends with no violation.

Cause
-----

The detailed route of route-12d could not clear about 2,400 Metal3 shorts
and ended, after antenna repair, with 5,181 violations, nearly all of them
shorts to VDD or VSS on a rail line under a TopMetal1 spine or strap (see
the record of route-12d). The stacks that join a TopMetal1 line to the
Metal1 rails spanned the full width of the line, 30 um under a spine, on
Metal2 to Metal5, at every rail of its net. The cells under the line could
only escape sideways on the few Metal3 tracks between two rails.

The same grid also starved VSS. A south or north VSS pad reaches the core
through a TopMetal1 bus under the outer (VDD) TopMetal2 ring, and that bus
stopped at the ring's outer edge, 34 um short of its spine:

.. code-block:: text

   VSS TopMetal1 1441.0 300.0 1471.0 329.18     pad bus
   VSS TopMetal1 1441.0 363.18 1471.0 2396.22   spine

So the three south and north VSS pads fed the core only through the pad
ring's own vss strips, and cells next to those pads read about 20 mV on
VSS against 3 to 5 mV on VDD next to the VDD pads.

Fix
---

``flow/pdn.tcl`` now cuts every stack to the rails to 8 cut columns
(3.3 um), draws 5 um TopMetal1 straps every 60 um and 10 um TopMetal2
straps every 80 um per net, keeps straps 5 um from a spine instead of
50 um, and runs each VSS bus under the VDD ring into its spine.

Before the run, the new grid was drawn on the globally routed database of
route-12d (same placement, same power) and solved by ``make ir-drop``:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD (mV)
     - VSS (mV)
   * - route-12d as built
     - 36.3
     - 43.4
   * - narrow stacks, 60 um and 80 um mesh, straps 22.5 um from spines
     - 20.6
     - 44.5
   * - the same with the VSS bus joined (as committed)
     - 14.0
     - 22.8

The limit is 24 mV. The last VSS hot spots lie where a strap of one net
was dropped beside a spine of the other net. Moving such a strap to the
spine's edge instead of dropping it read 12.4 and 19.9 mV in the same
trial, and is not in this run.

Results
-------

Placement, scan and clock tree were rebuilt on the new grid with the
committed scripts (``make check-floorplan`` passes: 47.1% utilization at
the floorplan, 54.6% placed, 8 chains of 1,123 to 1,124 cells, 1,412
lockup latches). Setup and hold after repair in each mode, slow corner,
placement parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - route-12d WNS / TNS (ns)
     - route-12e WNS / TNS (ns)
   * - func
     - -0.42 / -8.26
     - -0.28 / -1.80
   * - bist
     - -0.49 / -7.30
     - -0.30 / -1.35
   * - tap
     - -0.48 / -7.91
     - -0.31 / -1.54
   * - shift and capture
     - +0.73 / 0
     - +0.73 / 0

The clock report on the repaired database (estimated wires) read an
insertion of 2.58 to 3.15 ns and a skew of 0.566 ns at the slow corner,
against 0.665 ns in route-12d.

Global routing converged with no overflow, with more Metal2 left than
before because the narrow stacks block fewer tracks:

.. code-block:: text

   Metal2          429663        168645           39.25%             0 /  0 /  0
   Metal3         1009595        350293           34.70%             0 /  0 /  0
   Metal4         1109684        261650           23.58%             0 /  0 /  0
   Metal5         1347931        201048           14.92%             0 /  0 /  0

Setup in func read WNS -2.06 ns on the global routes before their repair
and -1.18 ns (TNS -21.9 ns) after it, with hold at -0.08 ns.

The detailed route, with 8 threads, converged in five iterations and 53
minutes:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
   * - route-12d (old grid)
     - 38,675
     - 15,589
     - 15,065
     - 4,431
     - 3,258
   * - route-12e
     - 31,010
     - 7,999
     - 7,055
     - 113
     - 0

Of the 7,999 violations after the second iteration, about 1,000 involve
VDD or VSS, against 7,700 in route-12d. Antenna checking then found 89
nets over the ratio, and ``repair_antennas`` added diodes until none was
left, after which the route is run again around the diodes.

ECO, fill and the project's checks
----------------------------------

The ECO stage (commit ``d942f82``) extracted the routed database in a
session of its own and read WNS -3.81 ns, TNS -326.6 ns and hold -0.41 ns
in func at the slow corner, far worse than the -1.18 ns that the global
routes had shown. ``repair_design`` and ``repair_timing`` took the
estimate to -0.85 ns with 127 buffers and 269 resized cells and closed
hold. The first detailed route of the patch stopped on a pin with no access
point:

.. code-block:: text

   [ERROR DRT-1231] Pin _232765_/A1 does not have access point
   [INFO FLW-0081] No access point on _232765_/A1, rerouting 24 nets around it.

The second attempt started from 32,795 violations and ended with none
after four iterations (9,059, 8,293, 144, 0). Extracted again, func reads
WNS -1.96 ns, TNS -264.4 ns and hold -0.02 ns at the slow corner.

The project's checks on the final database (fill cells in place):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through all eight chains (routed netlist)
     - pass
   * - gate-level BIST, TAP readout and IDCODE
     - pass
   * - four-state simulation after reset
     - pass
   * - hold buffers
     - pass, 0.18% of cell area
   * - IR drop, 1.25 times 288.7 mW, fed at the pads
     - pass, VDD 12.8 mV and VSS 15.0 mV against 24 mV
   * - clock insertion and skew, extracted wires
     - fail: slow 2.58 to 4.07 ns (skew 1.49 ns), typical 1.68 to
       2.83 ns (1.15 ns), fast 1.15 to 2.09 ns (0.94 ns)

On extracted wires the tree is about 0.9 ns slower at its tail than the
estimate after the tree (3.15 ns and 0.566 ns): 145 registers arrive after
3.5 ns at the slow corner, the latest behind the hit-store entry gates of
bank A's tiles 4 and 5, whose buffers see 0.26 to 0.43 ns of slew. The
tree was built and judged with Metal4 and Metal5 wire estimates, while the
leaf nets run on Metal2 and Metal3. The next tree must be built with the
resistance of the layers that the leaves use, and its gated branches
balanced on that estimate.

A second stream of the same routed database without the ECO
(``build/pnr_noeco``) gave the same check results, with a clock tail of
4.19 ns and 1.58 ns of skew at the slow corner.

Metal fill
----------

The own metal fill of ``flow/seal_fill.sh`` was tried on the routed GDS of
route-12d. It adds 191,000 to 298,000 squares a layer in 34 minutes, and
an own density scan (800 um windows in 400 um steps) read:

.. list-table::
   :header-rows: 1

   * - Layer
     - Whole die
     - Worst 800 um window
   * - Metal1
     - 44.7%
     - 34.7%
   * - Metal2
     - 36.0%
     - 19.9%
   * - Metal3
     - 45.0%
     - 25.2%
   * - Metal4
     - 46.6%
     - 26.6%
   * - Metal5
     - 47.2%
     - 26.8%

Metal2 passes over the whole die but stays between 20% and 24% in every
window over the placed logic, where the cells' pin stubs leave few gaps of
the 1.84 um that a 1 um square with its 0.42 um keep-outs needs. That is
still open.

Sign-off
--------

``signoff run`` ran with every check on two streams of this run: the
routed database without the ECO (``build/pnr_noeco``, from the same
committed scripts), and the final database through the ECO. Without the
ECO:

.. list-table::
   :header-rows: 1

   * - Check
     - Result without the ECO
   * - 22 checks, as in route-12d
     - pass
   * - routing
     - router markers 0 (2,519 in route-12d); 2 shorts where the west VSS
       pad's TopMetal2 stub crosses the pad's IOVSS and IOVDD strips;
       74 ports on the bond pads' TopMetal2
   * - antenna
     - 8 nets over the ratio, left after one round of repair
   * - drc
     - only M2Fil.h: 10 windows of 800 um under 25% Metal2; M2.j and the
       other layers' windows pass with the own fill
   * - lvs
     - one short, VSS with IOVSS and IOVDD, at the same west VSS pad
   * - slack
     - setup -5.07 ns, recovery -1.38 ns, hold -0.51 ns on ``hit_a`` at
       the slow corner
   * - clocks
     - clock slew up to 476 ps at the typical corner on gated leaf nets
   * - electrical
     - the shared tie cell on the SRAM mask pins (this run predates the
       tie split), capacitance, and the tck root's fanout of 16
   * - record
     - no ``runs/signoff.csv``

Power on the workload 66.9 mW, sign-off IR drop 2.8 mV, cell area
1.42 mm², 90,816 placed cells, 7.18 m of signal wire.

Through the ECO, the same checks pass and fail. The differences are
slack (setup -2.66 ns over 1,365 endpoints, recovery -0.67 ns, hold
-0.07 ns on ``hit_b``, all at the slow corner, with sign-off's 5% derates,
and hold -0.42 ns in shift and capture, which the ECO does not repair),
antenna (52 nets, from the ECO's reroute), clock slew (460 ps) and 60
capacitance misses. The deck again finds only M2Fil.h in 10 windows. This
run was made with ``--record``, and its figures are in
``runs/signoff.csv``.
