Route-24: layer RC fitted to sign-off's extraction
==================================================

Route-24 is ``make signoff THREADS=9`` on a clone of commit ``d9f14d4``,
started from route-22's database after the clock tree (same synthesis,
placement and tree, whose inputs' hashes matched). The repair stage ran
again, since the reset delay nets had been renamed (``77bb6a4``), and so
did every stage after it. The ECO script was taken at ``a5343df`` before
the ECO began.

Cause
-----

Route-22 and route-23 both lost about 1.5 ns between the global route and
the extracted routed database (route-23: -0.54 ns at global routing, -2.30 ns
after detailed routing). On the 796 nets of route-23's paths worse than
-0.3 ns, the routed wires were within a few percent of the nets' pin boxes,
so the detailed router added no detours to speak of. Their extracted wire
capacitance was still 1.25 times the global-route estimate in total, and up
to 2.8 times on single nets.

A least-squares fit of sign-off's extraction of route-22's final database
(92,233 signal nets, capacitance and the sum of resistances of each net,
against its routed length on each layer and its via count) gave the
figures below. The platform's figures are those that the flow had used.

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform C (fF/um)
     - Extracted C (fF/um), median of single-layer nets
     - Platform R (ohm/um)
     - Extracted R (ohm/um), fit
   * - Metal2
     - 0.169
     - 0.147
     - 2.54
     - 0.437
   * - Metal3
     - 0.183
     - 0.189
     - 1.54
     - 0.441
   * - Metal4
     - 0.166
     - 0.170
     - 0.63
     - 0.436
   * - Metal5
     - 0.086
     - 0.181
     - 0.68
     - 0.440

A cut fitted at 20.1 ohm, against 2 ohm in the platform's figures. Metal5
carries 1,030 mm of signal wire, about a sixth of the total, and the
global route puts the long nets there, so their load was estimated at
about half of what sign-off extracts. The repair, global-route and ECO
stages now take these figures from ``flow/route_rc.tcl``, with the slow
corner's scale of 1.12 on the capacitance. The placement estimate is
unchanged.

Timed again on route-23's saved global routes, the fitted figures move the
estimate most of the way to the extracted result:

.. list-table::
   :header-rows: 1

   * - Route-23, func, slow corner
     - WNS
     - TNS
   * - global routes, platform RC
     - -0.54 ns
     - -9.9 ns
   * - global routes, fitted RC
     - -1.62 ns
     - -81.6 ns
   * - detailed routes, extracted
     - -2.30 ns
     - -73.0 ns

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - repair
     - 1,489
     - -0.230 ns (TNS -1.45 ns), hold +0.030 ns, against -0.173 ns
       (TNS -1.09 ns) and +0.082 ns in route-22
   * - global route
     - 2,076
     - 0 overflow, 9,185,637 um; -1.44 ns (TNS -200 ns) before repair
       and -1.06 ns (TNS -40.6 ns) after it, hold -0.31 ns; 16 slew
       buffers; antenna diodes 336, 48 and 7
   * - detailed route
     - 5,889
     - 0 violations, antenna rounds of 53 nets (89 diodes) and 6 nets
       (12 diodes); against 8,660 s in route-22
   * - ECO
     - stopped
     - -1.508 ns (TNS -52.6 ns), hold -0.357 ns extracted before it;
       -0.548 ns (TNS -7.58 ns) and hold +0.096 ns in its own session
       after repair; 373 cells moved (250 over 10 um), 767 nets rerouted
       to 0 violations; the first antenna round's reroute (9 nets, 16
       diodes) stopped with a C++ exception, see below

Routed and extracted, route-24 reads -1.508 ns (TNS -52.6 ns), against
-2.08 ns (TNS -84.0 ns) for route-22 and -2.30 ns (TNS -73.0 ns) for
route-23. The loss between the global routes and extraction fell from
1.3 to 1.8 ns to 0.45 ns.

Against route-22's -0.61 ns before repair and -0.75 ns after it, the
global-route figures now read worse, because the estimate sees the Metal5
loads. On the same estimate route-23's global routes read -1.62 ns and
-81.6 ns, so the repair on the fitted RC took about 0.56 ns and half the
TNS off the routes that it was given.

Worst path on the global routes
-------------------------------

The worst class is inside bank B's tile 0 (launch ``slot[1]``, capture
``stage1_residual[3]``):

.. code-block:: text

   2    0.108    1.628    1.327    8.298 ^ _168760_/Y (sg13g2_o21ai_1)

   clock network delay (propagated)   3.426 at launch, 2.987 at capture

A single-strength gate drives 108 fF with a 1.63 ns edge after the last
reroute, and the launch register is clocked 0.44 ns after the capture
register in the same tile (0.29 ns of it is taken back by reconvergence
pessimism removal). The slew buffers read the routes before the last reroute, so a net that
the last reroute detours is not seen. The clock figure matches route-22's sign-off clock report, in
which the north branches arrive about 0.3 ns after the south ones.

Template SRAM pin nets
----------------------

Before the ECO, the routed database still breaks the SRAM pins' own
limits at the slow corner, all on the template SRAMs of superlayer B
(``A_ADDR[0]`` of SRAM 1 at 1.22 ns against 0.595 ns, ``A_DOUT[51]`` of
SRAM 0 at 160 fF against 64 fF). These nets are short by placement but
long once routed. ``A_DOUT[51]`` runs 115 um from its pin to its
register by the pins' box and 984 um routed, and ``A_ADDR[0]`` 194 um and
1,160 um. Over every macro pin net of the routed database (an odb script
on ``route.odb``):

.. list-table::
   :header-rows: 1

   * - SRAMs
     - Nets each
     - Routed length over pins' box
     - Nets routed over twice their box and 100 um
   * - templates, superlayer A (2)
     - 344
     - 1.58 and 1.43
     - 23 and 12
   * - templates, superlayer B (2)
     - 344
     - 1.35 and 1.35
     - 12 and 16
   * - next-chamber buffer (4)
     - 186
     - 1.08 to 1.10
     - 0
   * - windows (2)
     - 106
     - 1.05
     - 0

The template SRAMs carry twice the pins of the others on their one pin
edge, with their diodes and the bank's tile logic packed below it, and the
detailed router detours up to 1.1 mm around that edge where the global
route, at 0 overflow, saw no congestion. Room below the template SRAMs'
pin edges, for example a partial placement blockage along it, is the next
fix to try at placement.

Not run here
------------

The ECO of ``f88285d`` routed its patch clean, found 9 antenna nets and
stopped in the detailed route after their diodes:

.. code-block:: text

   [INFO DRT-0195] Start 3rd guides tiles iteration.
   Error: eco.tcl, 464 vector<bool>::_M_fill_insert

No database was written, so route-24 has no ECO result, GDS or sign-off.
The ECO writes nothing before its antenna rounds, and an exception in them
loses the patch's whole reroute. Its first ECO, with ``a5343df``, was stopped in its reroute once route-23
showed what that legalization does. Pulling the later commits into the
clone for the ECO of ``f88285d`` also brought the clock-tree change of
``622a98d`` and restarted the tree stage; it was stopped within a minute
and the clone keeps ``flow/cts.tcl`` of ``d9f14d4``, whose saved hash
matches the tree in the database.
