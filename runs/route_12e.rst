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
