Route-18: template row copies through global routing
====================================================

Run route-18 took commit ``e4ffbb2`` (the template row copied for each
group of three tiles, the slew and capacitance margins in repair, shift
hold padded to 0.25 ns, the superlayer-B fence) from synthesis to global
routing at 8 threads on a loaded machine. Detailed routing was started and
stopped after a few minutes, to leave the cores to route-19.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 193
     - 70,515 logic cells, 9,534 flops (+546, the row copies)
   * - place
     - 1,693
     - ideal clocks: -0.116 ns on 2 endpoints (extrapolator)
   * - stitch
     - about 90
     - 1,712 lockup latches (band order, before the grouping by branch)
   * - clock tree
     - 349
     - mean insertion 2.777 ns (estimate), 14 balance buffers
   * - repair
     - 1,096
     - func -2.03 to -0.38 ns (TNS -1.75), bist -0.06, tap -0.08; shift hold -0.27 to +0.22
   * - global route
     - 2,376
     - 0 overflow after 16 extra iterations; setup -2.88 ns before repair, -4.55 ns after

Repair after the clock tree reached -0.38 ns in func, against about -2 ns
for route-15 at the same point, so the row copies did what they were meant
to do on the placement estimate. Global routing undid it. Its 16 extra
iterations cleared the overflow by detouring nets, and the repair on the
global routes then met nets far longer than their pins:

.. code-block:: text

   u_core.u_bank_b.group_skip[3] -> u_core.u_bank_b.g_tile[4].u_tile.u_cell.stage1_residual[13]  -4.55 ns
     _148673_/Y (sg13g2_nor2_1)  fanout 2  0.383 pF  slew 4.900 ns  delay 3.467 ns
     driver at (845.8, 2105.5) um, loads at (702.2, 2158.4) and (848.6, 2162.2) um

That net spans about 200 um of pins and carries about 2 mm of wire. The
cell area per 100 um bin shows why: the two bin rows under each template
SRAM row, where the row registers, the copies and the first compare stage
pull towards the SRAM pins, hold 83 to 93% cell area, while the rest of
the band of superlayer B holds 50 to 70%. Global placement spread the cells
to its 60% target, and the placement repair, the tree and the timing
repair then added their cells where the logic already was.

The fix (commit ``d5bea51``) pads every cell by one site on each side
during global placement only, so that the peaks sit near 47% of real cell
area before those cells arrive. Route-19 tests it.

Not checked in this run: detailed routing, extracted timing, the ECO and
sign-off.
