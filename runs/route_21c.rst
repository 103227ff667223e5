Route-21c: the ECO's patch rerouted alone
=========================================

Route-21c takes route-21's database up to detailed routing (commit
``c23e5b8``, RTL of ``9f42267``) and runs the ECO and every stage after it
again, with the ECO script of ``38ba3da``. It is the first run of the ECO
in which the detailed router routes only the nets of the patch.

Why the earlier reroutes grew
-----------------------------

Route-21's ECO reroute reported 28,621 violations at 30% of its first pass
and 63,233 when its retry ended, for a patch of 328 nets. Three probes on
route-21's routed database, each in a fresh session, found the cause.

.. list-table::
   :header-rows: 1

   * - Probe
     - Result
   * - ``detailed_route`` with no change
     - 5 violations after two passes, 8 minutes a pass at 4 threads; the
       router skips every net that arrives with wires
   * - 307 wires destroyed, then ``detailed_route``
     - 98 violations at 30% of the first pass, 376 at its end
   * - ``global_route -start_incremental``, 50 cells resized, ``-end_incremental``
     - 129 nets lost their detailed wires
   * - 307 wires destroyed, then a full ``global_route -allow_congestion``
     - 9 s, every other wire kept, every destroyed net guided

The detailed router is incremental on a routed database. The incremental
global router is not: it destroys the detailed wires of every net that it
routes again, and it routes again every net that the resizer touches while
it runs beside the repair, and more where the reduced layer capacities
read as congestion. The ECO now repairs with no incremental global route,
destroys the wires of the nets that its changes touch, and guides them
with one global route of the whole design before the detailed route.

That global route first ran for over 20 minutes. A stack of the process
showed FastRoute's maze router in ``CalculatePartialSlack``, asking the timer
for a net's slack with ten scenes loaded. With no critical nets the route
takes seconds (``38ba3da``).

The antenna round after the patch's route then stopped with DRT-0352
(input route guides are congested). The diode repair leaves guides marked
congested: on route-21's database it left 46, and a second global route of
the whole design cleared every one. The ECO now routes its guides again
after each diode repair (``2c99163``).

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - extracted, before
     - func, bist, tap -0.992 ns (TNS -70.7 ns); hold -0.206 ns in func,
       bist, tap and capture
   * - clock drivers upsized
     - 3, for sinks at 196 to 313 ps at the slow corner
   * - repair on the extracted wires
     - 32 buffers on 22 nets for slew, fanout and capacitance; 221 cells
       upsized for setup, -0.734 ns (TNS -21.6 ns) in the ECO's own
       session; 17 hold buffers, hold +0.051 ns or more in every mode
   * - legalization
     - 154 cells moved, 80 of them over 10 um, the farthest 71 um
   * - detailed route of 412 nets
     - 6,068 violations after the first pass, then 521, 403, 1 and 0
       after the fifth
   * - antenna repair
     - three rounds, each followed by a global route and a detailed route:
       22 nets, then 15, then 7
   * - extracted, after
     - func, bist, tap -6.37 ns (TNS -310 ns); hold +0.012 ns or more in
       every mode
   * - finish and GDS
     - 35 s and 400 s

The patch routed clean, but its extracted timing was far worse than the
ECO's own figure. The worst path ran through nets in bank B's tile 3 that
the ECO had rerouted: net ``_013597_``, with pins 31 um apart, extracted at
194 fF against 7 fF in route-21, and a fanout buffer's net at 358 fF. The
guide route had sent those nets around gcells that the detailed wires
already filled, and the detailed router followed the guides. Commit
``1b46c50`` routed the guides at unlimited capacity, so that they took the
short way, but on route-22's patch that reroute did not converge. The ECO
of ``b320ad1`` guides each patch net clear of the macros over its pins' box
instead (see route-22's record).

Route-21c went on into the views and ``signoff run`` on this database, for
the checks that do not depend on its setup figure (DRC, LVS, IR drop, the
clock pin slew after the clock driver upsizing, the removal check).

Sign-off, as far as it had run
------------------------------

``signoff run`` had reported these groups when the records were written.
The project's own checks after it had not yet run.

.. code-block:: text

   PASS  grid, power, ir, equiv, crossings, bench, coverage, macros, corners, sdc
   FAIL  lvs          opens: clk_trunk_3 is in 2 pieces, clk_trunk_0 is in 2 pieces
   FAIL  routing      2 of 96352 signal nets open (the same two trunk nets)
   FAIL  parasitics   clk_trunk_3, clk_trunk_0 without full parasitics
   FAIL  antenna      4 nets on template SRAM B0's BIST data pins, ratio up to 201 of 200
   OPEN  slack        setup -6.37 ns (the detoured patch), recovery -0.070 ns
   OPEN  clocks       clock pin slew 167.2 ps of 150 ps at the typical corner on one pin
   OPEN  electrical   slew and capacitance on the detoured nets and SRAM B0's pins

The ECO left two nets of the clock trunk open. The trunk's nets carry
their own rule and are dont_touch, and the patch's reroute did not
reconnect them after their wires were destroyed. The cause was not
traced further here. The ECO must keep the trunk's nets out of the patch or
reroute them whole, and route-22's ECO, which began before this was seen,
has the same exposure. Sign-off's IR drop passes on the grid of
``c23e5b8``. The project's own IR-drop check had not run.
