Route-29 to route-31: a fence for each tile of superlayer B
===========================================================

Both trials are ``make signoff THREADS=6`` (route-29) and ``THREADS=8``
(route-30) on clean checkouts of the ``tiles`` branch, with the RTL of
``0c68310``. They were judged at repair and global routing, beside
route-28.

Cause
-----

In route-28 the cells of one tile of bank B spread over most of the bank's
width (tile 1's registers from x = 400 to 2,180 um), so the stage-1
compare paths crossed up to 480 um through chains of ``sg13g2_buf_2`` wire
buffers. The tile fence of route-27's trial had stopped with GPL-0301,
because the global placer counts every soft blockage (the channel in row A
and the four pin bands, 175,638 um2) as fixed area inside each region.

Fix
---

``fb037cf`` puts the tiles of superlayer B in two rows of six, in chain
order (5 to 0 along the north row from the west, 6 to 11 along the south
row), with the rest of the superlayer in a strip between the rows. Each row
and the strip is as tall as its share of the cell area, and the north row
stops short of the template SRAMs' pin band. Cells without a name take the
tile of most of their named neighbours. The channel in row A and the pin
bands have no rows in place of the soft blockages, so the placer keeps out
of them and accepts the regions (70% to 79% utilization each, with the
padding). ``786d6da`` leaves the tiles' candidate registers outside the
fences.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-28 (no tile fence)
     - Route-29 (``fb037cf``)
     - Route-30 (``786d6da``)
   * - lockup latches
     - 735
     - 701
     - 649
   * - repair, worst stage-1 compare path
     - -0.305 ns
     - +0.057 ns
     - not measured
   * - repair, worst path
     - -0.305 ns (TNS -0.97 ns)
     - -0.899 ns (TNS -100 ns), candidate registers into arbiter B
     - -0.175 ns (TNS -0.18 ns)
   * - global route, before repair
     - -1.32 ns
     - stopped
     - -1.08 ns (TNS -94 ns)
   * - global route, after the reroute
     - -0.59 ns (TNS -3.2 ns)
     - stopped
     - -0.61 ns (TNS -3.5 ns)

Route-29 fixed the compare class at repair but placed tile 11's candidate
registers 1.5 mm from arbiter B, whose history compare they feed in the
next cycle, which failed by up to 0.899 ns (TNS -100 ns). It was stopped
after repair.

Route-30 keeps the candidate registers free and reads the same as route-28
at global routing. Its worst path runs from tile 0's slot ring to tile 0's
``stage1_ok[1]`` through 11 wire buffers (about 2 ns), because part of tile
0's compare logic (``_261704_`` at x = 1,703 um, ``_217897_`` at 1,698 um)
was voted into tile 1's column, whose stored registers feed it through the
shared wire. The wire buffers stand about 113 um apart, the spacing that
``repair_design`` uses for long wires.

Next steps found here:

* label each unnamed cell by the stage-1 register that its cone feeds,
  instead of by the majority of its neighbours;
* reserve the pocket between superlayer B's template SRAMs as row A's
  channel is reserved (see the IR drop of route-28).

Route-30 was stopped early in detailed routing, to free its cores.

Route-31 (``e9a265c``, ``make groute THREADS=5``) gives each tile the fan-in
cone of its compare registers (20,045 of 20,744 cone cells belong to one
tile only) and takes the rows out of row B's gap. It came out far worse:
-2.868 ns after repair (TNS -77 ns) and -10.43 ns at global routing (TNS
-906 ns), with 598 lockup latches and 0 overflow. The worst paths at global
routing end in arbiter B: the reset recovery from ``u_reset_sync`` into
its history registers (-3.47 ns) and tile 6's candidate wires into
``best_ghost``. Which of the two changes moved arbiter B was not read
before the session ended, so neither is on the main branch.
