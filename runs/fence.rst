Fencing superlayer B: runs route-16 and route-17
================================================

Runs route-16 and route-17 start from the netlist, floorplan, scan
replacement and grid of route-15 and change only global placement. Both ran
with 4 and 3 threads in checkouts of their own, beside route-15.

Cause
-----

In route-14 (and route-15, which repeats it) about 400 of bank A's 2,870
registers sat above bank A's template row, in the band that the plan gives
bank B. Counted on the placed database of route-15:

.. code-block:: text

   u_bank_a above 407    u_bank_a below 2463
   u_bank_b above 2848   u_bank_b below 13
   u_arbiter_b below 615

The worst setup paths at global routing ended in those tiles (bank A's tiles
3 to 5), and the clock record of route-12e traced the latest clock sinks to
the same split.

Fix
---

``flow/place.tcl`` fences superlayer B in the band between the two template
rows for global placement alone, and releases the fence before legalization.
The placer keeps every other cell out of a fence. Registers and macros carry
their unit in their names, and each unnamed cell takes the side of most of
its neighbours over nets of up to 16 pins (four passes settle it). Route-16
fenced arbiter B with its bank, route-17 left it outside.

Results
-------

Func mode, slow corner, global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Run
     - Fenced cells
     - Placement, before repair
     - Global route, before repair
     - Global route, after repair
     - Cell area (mm²)
   * - route-15 (no fence)
     - none
     - -7.27 ns (TNS -407 ns)
     - -3.58 ns (TNS -392 ns)
     - -0.72 ns (TNS -7.06 ns)
     - 1.48
   * - route-16 (bank B and arbiter B)
     - 27,846
     - -7.06 ns (TNS -353 ns)
     - -1.64 ns (TNS -192 ns)
     - -0.81 ns (TNS -59.1 ns)
     - 1.46
   * - route-17 (bank B)
     - 25,915
     - -7.18 ns (TNS -613 ns)
     - -1.61 ns (TNS -302 ns)
     - -0.36 ns (TNS -6.04 ns)
     - 1.46

In route-16 the fence held: one cell of bank A above its row, none of bank B
below. Its worst paths after repair were arbiter B's history entries
(-0.46 ns), which the fence had pulled away from the pairing unit, and a
broadcast from ``layer_skip[1]`` into bank B's tile 8 (-0.81 ns). Route-17
keeps the arbiter where the placer puts it (610 of its 615 registers below
bank A's row), and placement timing before repair reads worse than without
a fence, but and its worst endpoint at the
end of repair was arbiter B's ``g_history[9].entry_valid`` at -0.28 ns.
The fence of route-17 is the one committed.

What was not checked
--------------------

Both runs were stopped in detailed routing to leave the cores to the
sign-off run of route-15: route-16 with 10,338 violations after its third
pass (7,483 in route-15), route-17 with 507 after its fourth (115 in
route-15). Neither has been through the ECO, fill or sign-off, so the
fence's effect on extracted timing, and whether its denser lower band
routes as cleanly, is not known.
