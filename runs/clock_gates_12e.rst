Clock tree and data slew on route-12e
=====================================

This record reads the final database of run route-12e, which failed the
project's clock check on extracted wires, and sets out the changes that
followed (commits ``9b5cab1`` to ``4baff53``). No change here was run through
routing in route-12e itself.

Cause
-----

At the slow corner the registers ranged from 2.58 to 4.07 ns of insertion,
but the spread came from few of them: the 1st and 99th percentiles were 2.75
and 3.58 ns. Tracing the latest sinks back to the pad put every one of them
under an entry gate of bank A's tiles 3 to 6:

.. code-block:: text

   clkbuf_2_3_0_..g_tile[5]..g_layer[3].u_entry_gate.gated_clk/X  out 3.941  load 4.069  slew 0.351  fo 5  hpwl 648
   clkbuf_0_..g_tile[5]..g_layer[3].u_entry_gate.gated_clk/X      out 3.315  load 3.539  slew 0.500  fo 5  hpwl 397
   ..g_tile[5]..g_layer[3].u_entry_gate.u_gate/GCLK               out 3.077  load 3.078  slew 0.090  fo 2  hpwl 14

The root net of that gate's tree has 397 um of half-perimeter but 1,668 um
of wire (Metal5 1,360 um, Metal4 304 um). Its registers lie on both sides of
bank A's template row (y 1,580 to 1,699 um), which blocks Metal1 to Metal4,
so the router took each vertical crossing through a channel. Across the
placement, 39 clock gates had registers on both sides of a macro row and 176
spread over more than 300 um; the entry gates of tiles 3 to 6 held about 16
registers each, half above the row. The quadrant branches were also split
at the core centre (y 1,380 um), so the north branches held registers on
both sides of the same row.

The data paths showed the same pattern in a different form. Repair had met
the Liberty slew limit of 2.5 ns, which let it leave chains of
``sg13g2_buf_1`` on the reset tree and the template broadcast, and a
``sg13g2_nor2_1`` drove a clock-gate enable across the template row:

.. code-block:: text

   _223663_/Y (sg13g2_nor2_1)   cap 0.373 pF  slew 4.761 ns  delay 3.417 ns   (extracted)
   _223663_/Y (sg13g2_nor2_1)   cap 0.252 pF  slew 3.215 ns  delay 2.424 ns   (global route)

Across all nets the global-route estimate matched the extracted wire
capacitance in total (ratio 1.01), but it was 20% low on nets above 50 fF
and 40% high on nets under 5 fF.

Fix
---

- Each clock gate whose registers lie across a macro row, or spread over
  more than 300 um with at least 8 of them, is cloned at the start of scan
  stitching: one copy per local group, with the same enable and test
  enable, at the group's centre. The chains are cut after cloning, so a
  change from one copy to another gets a lockup latch.
- The north and south branches of the tree, and the quadrants that the
  stitching uses, meet at the macro row nearest the core centre (y 1,639 um)
  instead of the centre.
- Clock nets that the tree builder leaves with more than 8 loads are split
  (the ``tck`` root drove 16 in route-12e).
- Placement, repair and the global-route repair hold data slew to 0.75 ns.

Result on the placement of route-12e
------------------------------------

The tree was rebuilt on route-12e's detailed placement and timed with
global-route parasitics at the slow corner, before any repair. Registers
only, ``clk`` and ``tck``:

.. list-table::
   :header-rows: 1

   * - Tree
     - 1st percentile
     - Median
     - 99th percentile
     - Latest register
   * - route-12e
     - 2.67 ns
     - 2.87 ns
     - 3.20 ns
     - 3.60 ns
   * - cloned gates, split at the row
     - 2.61 ns
     - 2.80 ns
     - 2.95 ns
     - 3.07 ns (3.19 ns on ``tdo``)

At the typical corner 16 clock pins stayed above 150 ps of slew on the
global route, all but one of them SRAM clock pins (up to 275 ps), against
162 register pins on route-12e's extracted wires. These figures rest on
global-route parasitics; the extracted figures come from the next routed
run.

Broadcast registers
-------------------

After these changes the worst setup paths at global routing are still in
bank A's tiles 3 to 5, from broadcast registers such as ``layer_skip[1]``
through about 3.4 ns of buffers to a tile's ``stage1_ok`` (run route-13,
before the changes). On route-12e's placement, 244 registers drive at least
16 loads spread over more than 800 um. A trial cloned such registers at the
start of stitching, one copy per 600 um group of loads (116 registers into
588 copies, 2,064 buffers of the old trees removed), on the placement of run
route-14:

.. list-table::
   :header-rows: 1

   * - Global route, func, slow
     - Before repair
     - After repair
   * - route-14
     - -3.58 ns
     - -0.72 ns (TNS -7.06 ns)
   * - route-14 with cloned registers (trial)
     - -4.09 ns
     - -0.64 ns (TNS -4.89 ns)

The gain is small, because the failing tiles are themselves split by the
template row: global placement puts part of bank A's tiles 3 to 6 above the
row, in bank B's band, where the plan has none of them. The trial was not
landed. Keeping bank A below its template row (a placement region for its
cells) is the change that the clock and the data paths both point to.
