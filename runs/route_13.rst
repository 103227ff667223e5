Runs route-13 and route-14: cut off before sign-off
===================================================

Run route-13 was the first run of ``make signoff THREADS=8`` from a fresh
clone (commit ``cd69d88``) into an empty build folder. Run route-14 took the
clock and slew changes of commits ``9b5cab1`` to ``4baff53`` through the
same stages in a second checkout with 5 threads. The machine was shut down
while route-13 was in its ECO stage and route-14 in detailed routing, and
every file of both runs was lost. The figures below come from the stage
logs as they were read during the runs. Neither run reached GDS or
``signoff run``.

Route-13
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 252
     -
   * - global placement and repair
     - 992
     -
   * - scan stitching
     - 105
     -
   * - clock tree
     - 270
     -
   * - repair in five modes
     - 1,270
     - setup after repair: func -0.17 ns, bist -0.15 ns, tap -0.12 ns
   * - global route
     - 685
     - WNS -7.00 ns before repair, -1.25 ns after (TNS -4.27 ns)
   * - detailed route
     - 7,130
     - 32,360 violations in the first pass, 8,441 in the second, 0 at the end
   * - antenna rounds
     - in detailed route
     - 79, 8, 1 and 1 net over the ratio, 0 router violations after each

The worst path at global routing ran from the broadcast register
``layer_skip[1]`` to a tile's ``stage1_ok`` in bank A's tile 4. Routing
ended clean, which route-12e had also reached, so the pad, port and grid
changes of commit ``3d1ea73`` route without a short.

Route-14
--------

Route-14 added gate cloning (209 gates into 326 copies, 1,600 lockup
latches after stitching), the north and south split at the template row,
the fanout split of clock nets (3 nets, and 3 delay cells on ``tck``) and
the 0.75 ns slew limit. Repair in func went from -2.41 ns to -0.13 ns, the
global route had no overflow, and global-route timing in func at the slow
corner read -3.58 ns (TNS -392 ns) before repair and -0.72 ns (TNS
-7.06 ns) after it, with the failing endpoints in bank A's tiles 3 to 5.
Design area at placement (cells and macros) was 2.075 mm² against 2.049 mm²
in route-13.

What was not checked
--------------------

Neither run reached the ECO's result, fill, the seal ring, GDS, the clock
report on extracted wires or any sign-off check. The next clean run
(route-15) repeats them from commit ``4baff53``.
