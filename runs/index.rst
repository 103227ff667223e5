Runs
====

Each row is one run of the flow at the commit named. Stages whose inputs had
not changed were taken from the run before, as make does. Timing is the
func mode at the slow corner (1.08 V, 125 C) with 5% derates and 250 ps setup
uncertainty. Up to place-12b it comes from ``make place-timing`` with ideal
clocks and placement parasitics, and hold there is shown for the record
only, because it is repaired after the clock tree. Later rows give the
timing of the last stage reached, with propagated clocks. Overflow up to
place-12b is the placer's routability estimate (share of overflowed tiles).
Area is the standard-cell area of the last database.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm²)
   * - synth-16
     - ``d9ffb1c``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.22 (logic)
   * - place-16
     - ``d9ffb1c``
     - detailed placement
     - not timed
     - not timed
     - not timed
     - 14.5%
     - n/a
     - 2.10
   * - place-12a
     - ``6f15215``
     - detailed placement
     - -2.75
     - -89.28
     - -0.37
     - 11.6%
     - n/a
     - 1.31
   * - place-12b
     - ``bcd6439``
     - detailed placement
     - -0.09
     - -0.29
     - -0.54
     - 11.7%
     - n/a
     - 1.30
   * - route-12a
     - ``6f15215`` netlist
     - global route, stopped
     - -1.55 (after the tree)
     - -23.51
     - +0.10
     - not converged
     - n/a
     - not measured

   * - place-12c
     - ``3e9d736``
     - repair after the tree
     - -4.31 (a scan input bounded as a crossing; +0.20 once its check was disabled)
     - -4.31
     - +0.10
     - 11,375 (quick route)
     - n/a
     - not measured
   * - route-12d
     - ``838f7d4``
     - global route (detailed route unfinished)
     - -1.26 (global routes)
     - -118.94
     - -0.10
     - 0
     - n/a
     - 1.42
   * - route-12d, routed
     - ``9a64cc7``
     - sign-off on the routed database (route capped at 8 iterations, ECO
       failed)
     - -3.58 (sign-off)
     - -642.2
     - -0.47 (``bx_strobe``)
     - 0
     - 5,181 (router), 2,519 (sign-off)
     - 1.43
   * - route-12e
     - ``bf27c4e``, ECO ``d942f82``
     - sign-off after the ECO
     - -2.66 (sign-off)
     - -760
     - -0.07 (``hit_b``)
     - 0
     - 0 (router), 10 (deck, without the ECO)
     - 1.43
   * - route-13
     - ``cd69d88``
     - detailed route, clean checkout (cut off in the ECO)
     - -1.25 (global routes)
     - -4.27
     - not read
     - 0
     - 0 (router)
     - not read
   * - route-14
     - ``4baff53``
     - detailed route (cut off)
     - -0.72 (global routes)
     - -7.06
     - +0.01
     - 0
     - not reached
     - 1.48

   * - route-15
     - ``4baff53``, clean checkout
     - sign-off after the ECO, every mode and corner
     - -1.37 (sign-off)
     - -189
     - -0.12 (shift, ``hit_b[0]``)
     - 0
     - 0 (router)
     - 1.48
   * - route-16
     - ``eb481e6`` with a fence on superlayer B and arbiter B (trial)
     - global route (detailed route stopped)
     - -0.81 (global routes)
     - -59.1
     - +0.03
     - 0
     - not reached
     - 1.46
   * - route-17
     - fence of superlayer B, committed after it
     - global route (detailed route stopped)
     - -0.36 (global routes)
     - -6.04
     - -0.04
     - 0
     - not reached
     - 1.46
   * - route-18
     - ``e4ffbb2``
     - global route (detailed route stopped)
     - -4.55 (global routes)
     - -162.1
     - 0.12
     - 0
     - not reached
     - 1.60
   * - route-19
     - ``125b16c``
     - global route (stopped by GRT-0228 in its repair)
     - -1.73 (global routes, before repair)
     - -527.9
     - 0.10 (placement estimate)
     - not reached
     - not reached
     - not read
   * - repair-19m
     - ``705f136``, route-19's tree
     - global route (its repair stopped)
     - -1.05 (global routes, before repair); -0.365 after the repair stage
     - -188.6
     - 0.10 (placement estimate)
     - 0 after 7 extra iterations
     - not reached
     - not read
   * - route-20
     - ``7c6f2a2``
     - sign-off (SIGNOFF FAIL), release 1.0
     - -1.69 (sign-off, slow corner)
     - -394.6
     - -0.003 (removal, shift and capture)
     - 0 after 7 extra iterations
     - 0 (sign-off DRC and LVS pass)
     - 1.55
   * - route-21
     - ``c23e5b8``
     - ECO, stopped in its reroute
     - -0.992 (extracted, before the ECO)
     - -70.7
     - -0.206 (before the ECO)
     - 0
     - 0 after detailed routing
     - not measured
   * - route-21b
     - ``00ddc7c``
     - ECO, stopped in its reroute
     - -0.734 (ECO's own, after resizing)
     - -21.6
     - +0.055 (ECO's own)
     - 0
     - n/a
     - not measured
   * - route-21c
     - route-21's routed database, ECO of ``2c99163``
     - GDS; sign-off running when recorded
     - -6.37 (extracted after the ECO; -0.734 in its own session)
     - -310
     - +0.012 (extracted after the ECO)
     - 0
     - 0 after the patch's route
     - not measured
   * - route-22
     - ``a69c770``, flow to ``d8d965d``, ECO of ``b320ad1``
     - sign-off (SIGNOFF FAIL: slack, electrical, record)
     - -1.285 (sign-off; -2.08 extracted before the ECO)
     - -77.5
     - -0.063 (sign-off, slow corner, ``tms``)
     - 0
     - 0 (sign-off DRC and LVS pass)
     - 1.57
   * - route-23
     - ``fd40c50`` from route-22's repair, ECO of ``b320ad1``
     - ECO, cut off by the session's end, then stopped with DRT-0206 in
       the ECO of ``a5343df``
     - -2.30 (extracted before the ECO)
     - -73.0
     - -0.34 (extracted before the ECO)
     - 0
     - 0 after detailed route
     - not measured
   * - route-24
     - ``d9f14d4`` from route-22's tree, layer RC fitted to sign-off's
       extraction, ECO of ``f88285d``
     - detailed route; ECO stopped in its antenna reroute (C++ exception)
     - -1.508 (extracted before the ECO; -1.06 on the global routes)
     - -52.6
     - -0.357 (extracted before the ECO)
     - 0
     - 0 after detailed route
     - not measured
   * - route-25
     - ``622a98d`` from route-22's placement, one driver for each clock
       branch entry
     - global route, detailed route running when recorded
     - -1.57 (global routes; -0.97 before their repair)
     - -21.5
     - -0.30 (global routes)
     - 0
     - not reached
     - not measured
   * - route-26
     - ``2e8120f``, clean checkout on a new machine, ECO of ``4793e36``
     - sign-off (SIGNOFF FAIL)
     - -0.899 (sign-off; -1.661 extracted before the ECO)
     - -5.95
     - +0.036 (fast corner)
     - 0
     - 0 (sign-off DRC and LVS pass)
     - 1.58
   * - route-27
     - ``f580d34``, pin bands and rebuffer chains, route-26's synthesis
     - sign-off (SIGNOFF FAIL)
     - -0.636 (sign-off; -0.995 extracted before the ECO)
     - -4.0
     - +0.043 (fast corner)
     - 0
     - 0 (sign-off DRC and LVS pass)
     - 1.59
   * - route-28
     - ``f4ce71d``, clean checkout, broadcast copies of ``0c68310``
     - sign-off (SIGNOFF FAIL)
     - -0.581 (sign-off; -0.947 extracted before the ECO)
     - -11.4
     - -0.010 (fast corner)
     - 0
     - 0 (sign-off DRC and LVS pass)
     - 1.61
   * - route-29
     - ``fb037cf`` (branch ``tiles``), a fence for each tile
     - repair, stopped
     - -0.899
     - -100.4
     - +0.094
     - not reached
     - not reached
     - not measured
   * - route-30
     - ``786d6da`` (branch ``tiles``), candidate registers outside the fences
     - global route
     - -0.61
     - -3.5
     - -0.33
     - 0
     - not reached
     - not measured
   * - route-31
     - ``e9a265c`` (branch ``tiles``), compare cones by tile, no rows in row B's gap
     - global route
     - -10.43
     - -906
     - -0.59
     - 0
     - not reached
     - not measured
   * - route-32
     - ``82ebc84``, clean checkout, 8 threads, a rebuild of route-28
     - ECO, stopped
     - -0.947 (extracted before the ECO)
     - -16.0
     - -0.242
     - 0
     - 0 (router)
     - not measured
   * - route-32, timing-driven
     - ``82ebc84`` with timing-driven global placement
     - global route, stopped
     - -0.991 (after repair)
     - -4.15
     - +0.044
     - not reached
     - not reached
     - not measured
   * - route-33
     - ``7b684bb``, clean checkout, flow of ``4632127`` from the ECO on, RTL of ``581e21f``
     - sign-off (SIGNOFF FAIL)
     - -0.300 (sign-off)
     - -0.724
     - +0.048 (fast corner)
     - 0
     - 1 short (sign-off routing and LVS); DRC passes
     - 1.60
   * - route-34
     - ``5a15ea3`` from route-33's routed database, ECO and later stages again
     - sign-off (SIGNOFF FAIL on the record check only, see the record)
     - -0.334 (sign-off)
     - -0.827
     - +0.049 (fast corner)
     - 0
     - 0 (sign-off DRC, LVS and routing pass)
     - 1.60
   * - route-35
     - ``a467fa1`` with ``flow/eco_skew.tcl`` of ``ec42914`` less its step-up, from route-33's routed database
     - sign-off (SIGNOFF FAIL: pending rows that cover nothing, record; the clock report fails)
     - +0.018 (sign-off)
     - 0
     - +0.049 (fast corner)
     - 0
     - 0 (sign-off DRC, LVS and routing pass)
     - 1.60
   * - route-36
     - ``e9d1857``, clean clone, stages up to detailed routing from route-33
     - sign-off (SIGNOFF PASS; the project's clock report fails skew by 5 ps)
     - +0.018 (sign-off)
     - 0
     - +0.042 (fast corner)
     - 0
     - 0 (sign-off DRC, LVS and routing pass)
     - 1.60
   * - route-37
     - ``b533968``, clean clone, stages up to the ECO from route-36
     - sign-off (SIGNOFF PASS; every project check passes)
     - +0.018 (sign-off)
     - 0
     - +0.042 (fast corner)
     - 0
     - 0 (sign-off DRC, LVS and routing pass)
     - 1.60
   * - route-38
     - ``af3f2ee``, every stage from an empty build folder; VDD pad joins 30 um wide
     - sign-off (SIGNOFF PASS with the kit's extra rules in DRC; every project check passes)
     - +0.018 (sign-off)
     - 0
     - +0.042 (fast corner)
     - 0
     - 0 (sign-off DRC with the extra rules, LVS and routing pass)
     - 1.60

From place-12c on, overflow is the global router's: FastRoute's total for a
run that reached global routing, and the quick CUGR estimate, marked so, for
one that did not.

RTL freeze
----------

The RTL is frozen at commit ``581e21f``. Runs from place-12b to route-17
used the freeze at ``9e58f63``, runs from route-19 to route-21c the
freeze at ``9f42267``, runs from route-22 to route-27 the freeze at
``a69c770``, and route-28 to route-32 the freeze at ``0c68310``. Each later change is listed with its reason:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``a32e72b``
     - one copy of the template row for each group of three tiles
     - sign-off setup in route-15: -1.37 ns on 732 endpoints, from the
       bank-wide ``tpl_expected`` into every tile
   * - ``9f42267``
     - a later, better segment cancels an earlier, worse one that shares a
       wire, with its pairs
     - design review S4, the last open row
   * - ``57fa888``
     - the match cell registers the wire of each layer with its candidate
     - route-21 at global routing: 33 endpoints at -0.63 ns from bank B's
       candidate registers through the add and the layer select in arbiter
       B, ahead of its sixteen-entry history compare
   * - ``57fa888``
     - the pairing unit registers each slot's sort key whole
     - route-21 at global routing: 18 endpoints at -0.51 ns from the pass
       bit through the key select into the rank compares
   * - ``a69c770``
     - the key's pass bit is a wire of its own
     - the four-state simulation (Icarus) did not elaborate a variable
       index into the two-dimensional key inside a procedural loop
   * - ``0c68310``
     - one copy of the new hit's origin and of the tolerance for each group
       of three tiles, one layer skip for each tile, and five equal slot
       rings in each tile
     - sign-off setup in route-27: -0.636 ns on 24 endpoints, all stage-1
       compare paths that start behind fanout buffers (1.05 ns behind the
       group's layer skip, 1.85 ns behind the bank's new origin, 1.14 ns
       behind the tile's slot ring)
   * - ``00c80b1``
     - a held segment whose origin lies too far back is kept out of
       pairing, so origins are compared over the whole span that legal
       hits reach
     - a failing test: segments whose origins were 29 to 33 crossings
       apart were paired, because origins were compared modulo 32
   * - ``53703ac``, ``ff39c2d``
     - every table write and its drop count are decided at one point,
       and the packet path is cleared by a synchronised copy of ``rst_n``
     - failing tests: a window packet was lost uncounted when its write met
       a BIST request, and a packet completed just before ``rst_n`` was
       lost or could be written into another row
   * - ``378872a``, ``70ad976``
     - an IDCODE manufacturer field that IEEE 1149.1 allows, and the
       instruction and BIST_CTRL update on the falling edge of ``tck``
     - failing tests: the field was 0000 1111111, and the updates came one
       rising ``tck`` edge late
   * - ``ccff2d5``, ``a54509c``, ``838affa``
     - BIST_CTRL enters ``clk`` as one word, a refused request blocks
       nothing, and the SRAMs leave the trigger only after the batches
       accepted before run was cleared have read them
     - failing tests: a refused request met by a CONTROL write cleared
       run, and a request just after run was cleared corrupted track words
       in flight; the two bits of BIST_CTRL could resolve a cycle apart

After the first batch the bench (12 runs, with the BIST fault run of ``97a7297``),
the model tests, the case check, the four-state simulation, coverage and
mutants passed at ``9f42267``. The mutant survivors are the quality 1
versus 2 compare in ``match_cell`` and the window read enable during
writes, which no named port or register can show (see the test plan in
the production test document). After the second batch the landing checks
passed 8 of 8 at ``a69c770`` (bench 12 of 12, model tests, case check,
four-state simulation, coverage, mutants, placement, ``--early`` and the
floorplan check), in 50 minutes beside two flow runs, with the same two
mutant survivors. At ``0c68310`` the landing checks passed 8 of 8 in 25
minutes beside a flow run, with the quality and window survivors and a new
one, the inverted rotate condition of the slot rings, which behaves as the
design at every pin (see the test plan in the production test document).
A later RTL change needs a reason from a report, a review or a failing
test, and is recorded here.

Records:

.. toctree::

   first_synthesis
   placement
   clock_tree_and_route
   congestion
   power_grid
   route_12d
   route_12e
   route_13
   route_15
   metal2_fill
   clock_gates_12e
   fence
   clock_skew
   route_18
   route_19
   lockups
   route_20
   route_21
   route_21c
   route_22
   route_23
   route_24
   route_25
   route_26
   route_27
   route_28
   route_29
   route_32
   route_33
   route_34
   route_35
   route_36
   route_37
   route_38
