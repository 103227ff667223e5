Route-23: slew buffers after the global route's repair
======================================================

Route-23 is ``make signoff THREADS=6`` on a clone of commit ``fd40c50``,
started from route-22's database after repair (same synthesis, placement,
tree and repair, whose inputs' hashes matched). It ran beside route-22's ECO.
The ECO script of ``b320ad1`` was taken into the clone before its ECO began.
The global route stage differs from route-22's in two steps:

- the first global route ranks the 5% most critical nets ahead of the
  others (``-critical_nets_percentage 5``);
- after the first repair, a cell output still over the 0.75 ns slew limit
  gets an ``sg13g2_buf_4`` beside it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - global route
     - 2,520
     - -0.54 ns (TNS -9.91 ns) after repair, against -0.75 ns (TNS
       -10.2 ns) in route-22; hold -0.30 ns in both
   * - detailed route
     - 8,729
     - 34,067 violations after the first pass, 0 after the tenth; three
       antenna rounds (59 nets and 88 diodes, then 4 and 5, then none)
   * - ECO
     - stopped (DRT-0206, see below)
     - -2.30 ns (TNS -73.0 ns) and hold -0.34 ns extracted before it;
       -0.700 ns (TNS -5.89 ns) and hold +0.052 ns in its own session after
       the repair; 411 cells moved, 275 of them over 10 um; 863 nets
       rerouted

The first global route gave route-22's routes exactly: 9,172,368 um and
-0.61 ns (TNS -139.3 ns) before repair in both runs. The critical-net
ranking changed nothing and was taken out again (``b052b1d``).

The buffer step found three outputs (``_167726_/Y`` at 1.81 ns, two near
0.85 ns), but not route-22's worst net, which was under the limit at that
point. Its detour appears with the reroute after ``repair_timing``, so the
step now reads the last global routes (``70adf7c``, not yet run).

Worst path after detailed routing
---------------------------------

The same class as route-22's leads, inside bank B near template SRAM 1's
pin edge:

.. code-block:: text

   u_bank_b -> u_bank_b.t1           13   -2.303
   u_bank_b.t0 -> u_bank_b.t0        20   -1.512
   u_bank_b -> u_bank_b.t2           19   -1.335
   u_bank_b.t1 -> u_bank_b.t1         5   -1.331

   1    0.076    0.747    0.893    7.256 v _240399_/Y (sg13g2_nand2_1)
   2    0.107    1.610    1.046    8.303 ^ _240400_/Y (sg13g2_o21ai_1)
   1    0.059    0.876    1.179    9.482 v _240406_/Y (sg13g2_nand2_1)

Three single-strength gates in a row drive 59 to 107 fF of extracted wire,
which was under the slew limit on the global routes. The launch register
(``group_skip[0]``) is clocked 3.19 ns after the edge and the capture
register (``stage1_ok[0]`` of tile 1) 2.70 ns after it, so 0.49 ns of the
miss is clock skew. Neither the global route's estimate nor the slew buffers
reach these loads. The cause lies in the placement of bank B's tile logic
beside the SRAM pin edge and in the skew between the bank's registers and
the tiles' cells, and neither is fixed by route-23.

ECO again, with the ECO script of a5343df
-----------------------------------------

The first ECO was cut off by the end of the session in its antenna
reroute. Its database was renamed as in route-22 (the reset delay nets),
and the ECO ran again with later scripts. Three versions were tried on
the same routed database, func at the slow corner:

.. list-table::
   :header-rows: 1

   * - ECO script
     - Repair order
     - Legalization
     - Own session after repair
     - After legalization
   * - ``28a2d00``
     - resize first
     - unchanged cells locked
     - stopped on the first resize (segmentation fault in
       ``grt::GlobalRouter::addDirtyNet``)
     -
   * - ``40c8770``
     - ``repair_design`` first, new buffers sized for their wires (40
       upsized)
     - unchanged cells locked, far resizes taken back (275)
     - -0.700 ns (TNS -5.89 ns)
     - -1.659 ns (TNS -53.3 ns), stopped there
   * - ``a5343df``
     - as above
     - 2,277 row neighbours free, far resizes taken back (30)
     - -0.700 ns (TNS -5.89 ns)
     - -0.790 ns (TNS -8.89 ns); 1,369 cells moved, 637 of them over
       10 um; 3,485 nets rerouted

The crash was reproduced in a one-scene session on the same database: a
resize on the SPEF alone stops in the global router's callback, and behind
``repair_design`` it runs clean. With every unchanged cell locked, the
legalizer found no gap near 275 of the 607 upsized cells, and taking their
resizes back gave up most of the repair. With the row neighbours free the
repair holds in the session, but the legalizer moves many of the freed
neighbours far as well, so the reroute is three times route-22's. Its first
reroute pass left 30,619 violations, and after the fourth pass (2,907) the
router stopped on a net that it had left open:

.. code-block:: text

   Error: _038168_ 1 pin not visited #guides = 11
   Error: checkConnectivity break, net _038168_
   [ERROR DRT-0206] checkConnectivity error.

The ECO of ``f88285d`` therefore legalizes as route-22's did, with every
unchanged cell locked and the far resizes kept, and routes a net named in
such a stop again.

Not run here
------------

Route-23 has no ECO result. Its ECO was not run again with ``f88285d``,
since route-24 took the cores. Finish, GDS and sign-off did not run.
