Route-21: sign-off wire load in every stage
===========================================

Route-21 is ``make signoff THREADS=8`` on a fresh clone of commit
``c23e5b8`` into an empty build folder, with the ECO script of ``1e43d92``
(the same ECO with two more report lines) taken into the clone before the
ECO stage began. It is the first run in which placement, repair, global
routing and the ECO estimate and extract wires at the capacitance that
sign-off takes at the slow corner (``bad1d0e``), the first with the ORFS
order of repair and incremental routing at global routing (``d54ff52``), and
the first with straps on both sides of a spine (``c23e5b8``).

Route-21b took route-21's database up to detailed routing and ran the ECO
and everything after it again, from a clone of later commits of the ECO
script (below). Neither run reached sign-off: both ECOs
were still in detailed routing when the runs were stopped, so the figures
below stop at the ECO, and route-20 stays the last run with a sign-off
verdict.

Stages
------

The machine also ran the landing checks and the probes below during
placement and global routing, so stage times are longer than route-20's at
12 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 203
     - 71,620 logic cells, 9,672 flops
   * - floorplan, scan replacement, grid
     - 91
     - 13 straps placed beside spines of the other net
   * - global placement and repair
     - 2,142
     - 26,800 cells of superlayer B fenced
   * - stitching, detailed placement
     - 136
     - 8 chains of 1,209 cells, 740 lockup latches
   * - clock tree
     - 532
     - mean insertion 2.931 ns, ``tck`` 2.893 ns after 7 delay cells
   * - repair in five modes
     - 1,670
     - func, bist, tap -0.604 ns (TNS -17.9 ns); hold +0.104 ns or more in every mode
   * - global route
     - 2,368
     - no overflow; -1.88 ns (TNS -197 ns) before repair, -0.63 ns (TNS -21.4 ns) after, hold -0.05 ns
   * - detailed route
     - 8,660
     - 8,925 violations in the first pass, 0 after the 8th; three rounds of antenna repair, each with its own detailed route, left 1 net over the ratio
   * - ECO
     - not finished
     - extracted: -0.992 ns (TNS -70.7 ns) and hold -0.206 ns before; -0.357 ns in its own session after repair (short, see below); its reroute stopped on a pin without access point and the retry started from 63,233 violations

Setup at global routing
-----------------------

With the estimates at sign-off's capacitance, repair aimed at the right
target. At global routing 74 endpoints failed, against about 960 at
route-20's sign-off, and the bank-wide registers (``new_origin``,
``expire``, ``group_skip``) no longer appear among them. The failing
endpoints on the global routes after repair, by source and destination:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ns)
   * - bank B tile 5 into arbiter B's history
     - 33
     - -0.629
   * - inside the pairing unit
     - 18
     - -0.505
   * - bank B's fetch registers into tiles 3, 4, 5 and 11
     - 10
     - -0.220
   * - inside single tiles of both banks
     - 9
     - -0.130
   * - bank B tile 1 into arbiter B's history
     - 2
     - -0.123

The worst path runs from a candidate register in bank B's tile 5 through
the merge of the twelve tiles, the compare against the sixteen history
entries, the pick of the best candidate and its cancel, into a history
entry's valid bit: 37 logic levels and 8.3 ns of data path, with the
capture clock 0.24 ns ahead of the launch clock. Sizing recovers little of
it, since most of the delay is in the logic and not in the wires.

The ECO's own estimate
----------------------

Route-20's ECO read -0.51 ns in its own session and -1.19 ns once
rerouted and extracted. A trial on route-21's global routes, written to a
SPEF and read back as the ECO reads its extraction, found the cause. The
ECO session read the SPEF with no estimate behind it, so the resizer had
no way to estimate a net that it changed. A resize keeps a net's
annotation, but a pin swap leaves the net partly annotated, and the moved
pin then sees no wire at all:

.. list-table::
   :header-rows: 1

   * - Repair in a session of func at the slow corner
     - Own WNS after (ns)
     - Drivers partly annotated
   * - SPEF only, every move (route-20's ECO)
     - -0.126
     - 114
   * - SPEF only, sizing alone
     - -0.436
     - 0
   * - placement estimate with the SPEF read over it, every move
     - -0.368
     - 0

All three start from -0.448 ns. Commit ``d89a503`` reads each scene's
SPEF over a placement estimate, so that the resizer estimates the nets
that it changes and its slack can be trusted. It also keeps a resized
cell's new master when its pin finds no access point on the first try.

The trial settled the cause of the short estimate, but not the remedy.
Route-21b ran the ECO with the SPEF read over a placement estimate, and
it stopped twice. A clock driver swapped by ``replace_cell`` ahead of the
repair left nets that the estimator had not seen again, and
``repair_design`` refused to start (EST-0104), so the swap moved behind
the repair (``29a85d1``). The buffering pass then stopped on the global
router's old routes (GRT-0703), because with an estimate in place the
resizer asks the router for the nets that it splits. Commit ``00ddc7c``
went back to the SPEF alone and made the setup repair resize only, with
pin swaps, buffer removal and buffering off, since a resize is the one
move that keeps a net's annotation. Hold repair still inserts buffers.

Legalizing the patch
--------------------

Route-21's ECO reported how far the legalizer moved its cells. With every
unchanged cell locked, 118 cells of the patch moved, 61 of them over
10 um and the farthest 75.8 um, because an upsized cell that no longer
fitted between locked neighbours had to leave. Those are the cells on the
paths that were sized. Commit ``7a912cd`` leaves every cell within 10 um
of a changed one free, so that the placer can shift neighbours by a few
sites instead, and reroutes their nets with the patch.

ECO results
-----------

Both ECOs started from the same extracted database: setup -0.992 ns in
func, bist and tap at the slow corner (TNS -70.7 ns), hold -0.206 ns in
func, bist, tap and capture at the slow corner.

.. list-table::
   :header-rows: 1

   * - ECO
     - Own WNS after repair (ns)
     - Own TNS (ns)
     - Cells moved by legalization
     - Nets rerouted
     - Detailed route
   * - route-21, ``1e43d92`` (every move, SPEF alone)
     - -0.357
     - -8.6
     - 118, 61 over 10 um, farthest 75.8 um
     - 328, then 19 around a pin with no access point
     - retry at 63,233 and then 38,464 violations after two iterations
   * - route-21b, ``00ddc7c`` with ``7a912cd`` (resize only, neighbours free)
     - -0.734
     - -21.6
     - 998, 163 over 10 um, farthest 47.9 um
     - 2,241
     - stopped while routing

Route-21's own figure is short for the reason found above, and route-21b's
is the one that resizing alone can give, 0.26 ns of the 0.99 ns. Hold was
+0.055 ns after repair in both. The ECO is therefore not the tool for what
is left: the worst class is 37 levels of logic in one cycle, and its fix
is in the arbiter (below).

The retry after the missing access point is the other weakness. The ECO
catches DRT-1231, destroys the wires around the pin and routes again, and
in route-20 that converged. In route-21 the retry's first iteration
reported 63,233 violations, so far more than the 19 nets around the pin
were being routed again. Route-21b's reroute of 2,241 nets stopped the
same way on at least eight pins, most of them on cells that the ECO had
not changed (scan inputs of flops, inputs of gates beside the patch), as
the router's pin access is computed again for every cell near a destroyed
wire. The cause of the large retry has not been found.

What is left, and where its fix lies
------------------------------------

- Arbiter B's history. A candidate from a tile passes the merge of twelve
  tiles, the compare against sixteen history entries, the pick of the
  best and the cancel into a history entry in one cycle. The survivor is
  written at the capture edge of each crossing, so the history could be
  updated from the registered best candidate one cycle later instead of
  from the combinational pick. That is an RTL change with its own
  ordering rule for back-to-back candidates, which doc/interface.rst and
  the model would have to state first, and it was not started.
- The capture clock of arbiter B's history arrives 0.24 ns before the
  tiles' clock on this path. Balancing the history gates against the
  tiles' registers, rather than the register mean, would give that back.
- The pairing unit's internal paths (18 endpoints, -0.505 ns at global
  routing) were not read in detail.

Not run here
------------

Neither run reached finish, GDS, the views or sign-off, so there is no
verdict, no IR-drop figure with the new straps, no clock pin slew figure
for the ECO's clock upsizing (``ca725aa``) and no removal figure from this
run. The landing checks passed 8 of 8 at ``1e43d92`` in 59 minutes while
route-21 held 8 of the 15 cores, against 19 minutes alone at ``d54ff52``.
