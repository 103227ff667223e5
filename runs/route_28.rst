Route-28: broadcast copies in the RTL, SRAM pin buffers in the ECO
==================================================================

Route-28 is ``make signoff THREADS=12`` on a clean checkout of commit
``f4ce71d``, with the RTL freeze of ``0c68310``. It ran beside the landing
checks for its first 25 minutes and beside the tile fence trials of
route-29 and route-30 later.

Cause
-----

Every setup miss of route-27's sign-off (-0.636 ns, 24 endpoints) was a
stage-1 compare path that started behind a fanout tree:

.. list-table::
   :header-rows: 1

   * - Start register
     - Fanout buffers on the worst path
     - Worst slack in route-27
   * - bank B's ``group_skip``, one for three tiles
     - 1.05 ns
     - -0.636 ns
   * - ``u_align_b.new_origin``, one for the bank
     - 1.85 ns
     - -0.500 ns
   * - a tile's ``slot`` ring
     - 1.14 ns
     - -0.247 ns

Fix
---

``0c68310`` gives each group of three tiles its own copy of the new hit's
origin and of the tolerance, each tile its own layer skip, and each tile
five equal slot rings (one for the tile's control and one each for the two
sides' valid and origin fields and drift fields). The copies load on the
same enable in the same cycle. The bench passes 12 of 12 and the landing
checks 8 of 8. Synthesis gives 411 more flops (10,363) and 2,358 more logic
cells than route-27's netlist. At zero wire load the worst stage-1 path goes
from -1.021 ns to +0.620 ns.

``f4ce71d`` adds a step to the ECO: every SRAM pin whose slew or load is
over 90% of its own limit gets a buffer 42 um outside the macro, because
``repair_design`` leaves the nets that an SRAM output drives alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Route-27
     - Route-28
   * - repair, placement estimate
     - -0.085 ns
     - -0.305 ns, hold +0.055 ns
   * - global route, before repair
     - -0.88 ns
     - -1.32 ns (TNS -194 ns)
   * - global route, after the reroute
     - -0.99 ns
     - -0.59 ns (TNS -3.2 ns)
   * - extracted before the ECO
     - -0.995 ns
     - -0.947 ns (TNS -16.0 ns), hold -0.242 ns
   * - ECO's own session
     - -0.507 ns
     - -0.064 ns
   * - extracted after the ECO
     - -0.638 ns
     - -0.586 ns (TNS -11.1 ns), fast hold -0.010 ns
   * - sign-off setup, slow corner
     - -0.636 ns, 24 endpoints
     - -0.581 ns, 111 endpoints, TNS -11.4 ns
   * - sign-off electrical
     - one slew and one capacitance item
     - pass

Stage times in seconds: synthesis 124, floorplan 31, placement 1,018,
stitching 58, clock tree 251, repair 615, global route 415, detailed route
2,056, ECO 1,948, antennas 359, finish 22, GDS 126. From the start to the
end of the project's checks took 2 h 58 min.

``make signoff`` gives SIGNOFF FAIL with 27 checks passed. DRC, LVS,
routing, antennas, clocks, crossings, equivalence, the power grid and the
sign-off IR check pass. The ECO buffered ``A_DOUT[1]`` of the low window
SRAM (69.6 fF against 64 fF) and ``A_DOUT[0]`` of superlayer A's template
SRAM 1 (59.8 fF), and electrical passes, so its pending row is removed.
Slack stays open:

.. list-table::
   :header-rows: 1

   * - Path class at sign-off
     - Endpoints
     - Worst
   * - tile 1's slot ring into its stage-1 registers
     - 7
     - -0.581 ns
   * - a stored origin into a stage-1 register
     - 1
     - -0.395 ns
   * - tile 9's and tile 8's candidate registers into arbiter B's history
     - 103
     - -0.199 ns
   * - hold, ``u_cfg.tpl_data[9]`` into ``A_DIN[9]`` of superlayer B's
       template SRAM 0, fast corner
     - 1
     - -0.010 ns

The copies took the fanout trees off the compare paths, but the routed
paths lost it again in wire. On the worst path at global routing the ring
copy's clock arrives 0.45 ns after the stage-1 register's, and four
``sg13g2_buf_2`` wire buffers carry the compare across 480 um (0.92 ns),
because a tile's cells spread over most of the bank's width (tile 1's
registers from x = 400 to 2,180 um). The ECO's own session read
-0.064 ns: 86 of its 132 resizes did not fit beside their neighbours and
were legalized up to 135 um away, which the extraction after it shows.

The project's checks pass except the IR drop: clock report (slow corner
skew 0.525 ns, 0.329 ns typical, 0.227 ns fast, insertion 2.889 to
3.414 ns), scan shift, gate-level BIST with IDCODE ``15a4d0ff``, hold-buffer
area 0.27%, four-state simulation. The IR check fails on VDD: 30.2 mV in the
func map and 24.7 mV in the shift map, against 24 mV. The 45 hot pins lie in
one row segment between superlayer B's two template SRAMs (x = 1,227 to
1,274 um, y = 2,218 um), right at the corner of template SRAM 0's halo.
A clock buffer (``clkbuf_4_15_0_clk_branch_nw_regs``) and 15 wire and
fanout buffers were placed there. Route-27 had ordinary logic in the same
segment, at 7.0 mV. The rows between the two template SRAMs have no
channel reservation, unlike row A, and the grid feeds that row's end
poorly.

Trial: ECO resizes kept within their gaps
-----------------------------------------

A scratch ECO on route-28's routed database took back each resize that did
not fit its gap, kept that cell out of the next repair, and repaired again,
up to four rounds (86, 32, 19 and 9 misfits). Its session then read
-0.847 ns and the extraction after it -0.791 ns, against -0.586 ns for the
committed ECO. The far moves cost less than the resizes gain, so the step
was not committed.

Not run here: the release run, and a second ECO round.
