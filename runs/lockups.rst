Scan chains ordered by clock branch
===================================

This record compares two ways of ordering the scan cells on a single placed
database. It was placed from route-15's netlist, floorplan, scan replacement
and grid with the current ``flow/place.tcl``, which includes the superlayer B
fence. The old and new ``flow/scan_stitch.tcl`` were both run on the same
``place.odb``, and detailed placement, the floorplan check and the scan
shift simulation were run on each result. No clock tree or later stage was
run. Every stage was run from the checkout with the environment that
``flow/pnr.mk`` gives it, in a scratch folder of its own:

.. code-block:: text

   openroad -no_init -threads 6 -exit -log place.log flow/place.tcl        (35 min)
   openroad -no_init -threads 2 -exit -log stitch.log flow/scan_stitch.tcl
   openroad -no_init -threads 2 -exit -log dplace.log flow/detail_place.tcl
   python3 scripts/check_floorplan.py --odb dplace.odb --start floorplan.odb --chains chains.txt --flow flow
   scripts/scan_shift.sh dplace.odb chains.txt

Cause
-----

A cell's clock branch is known at stitching only through its branch key.
The key is made up of the clock port that the clock pin traces back to
(``clk`` or ``tck``), whether the clock arrives inverted, the nearest clock
gate (each clone counts as a gate of its own), the net on the clock pin, and
the core quadrant. The quadrants split east and west at the core centre and
north and south at the macro row nearest the centre (y = 1,639.4 um on this
floorplan), in the same way as the clock tree's top branches. A lockup latch
goes between two consecutive cells whose keys differ. On this placement
there are 600 keys: the free registers of each quadrant (427 to 1,349 cells)
and 596 gates and clones (a median of 8 cells).

The old order walked the 100 um bands of the path and kept the cells of one
key together only within each 200 um tile of a band. A gate whose registers
spread over several tiles was therefore entered once per tile, and so were
the free registers of each quadrant, which spread over the whole quadrant.
The chains held 1,469 runs between lockups, with a median of 4 cells.

Fix
---

The stitching now groups each quadrant's cells by branch key and orders the
branches by the path position of their centroids, using the same bands, the
same direction and the same quadrant order (SW, NW, NE, SE) as before. Each
branch is swept in bands that run along one axis in alternating directions.
Every combination of band height from one to 32 rows, axis and starting
corner is tried. The sweep that is kept gives the shortest path from the
last cell of the previous branch, through the branch, to the centroid of
the next branch. A windowed 2-opt pass then reverses any stretch of up to
60 cells that shortens that path. The cells are cut into eight chains as
before, and the synchroniser pairing, the end rule for first stages and the
lockup rule are unchanged.

The ``tck`` segment still leads the chain whose start lies nearest the
``tck`` cells. That start is now measured on the chunk that the chain holds
once the segment is added. The old loop measured the full-length chunk,
which can face the other way: with the new order it picked chain 1, whose
real start lies 1,380 um from the ``tck`` cells, instead of chain 2 at
918 um.

Results
-------

Both stitchings were run with ``-threads 2`` on the same ``place.odb``:

.. code-block:: text

   old: [INFO FLW-0043] Stitched 8988 cells into 8 chains with 1461 lockup latches, tck segment on chain 7.
   new: [INFO FLW-0047] Ordered 8927 core cells in 600 branches.
   new: [INFO FLW-0043] Stitched 8988 cells into 8 chains with 600 lockup latches, tck segment on chain 2.

The scan wire is the sum of the Manhattan distances between consecutive
cells of a chain. It leaves out the legs from the scan input pad and to the
scan-out buffer. The stitching prints it at global placement positions, and
a separate count from the chain description gives it after detailed
placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Old order
     - New order
   * - Lockup latches
     - 1,461
     - 600
   * - Chain lengths
     - 1,123 to 1,124 cells
     - 1,123 to 1,124 cells
   * - Scan wire at stitching
     - 337,406 um
     - 298,695 um
   * - Scan wire after detailed placement
     - 338,797 um
     - 302,138 um
   * - Scan wire within branches and across lockups, at stitching
     - 223,472 um and 113,934 um
     - 252,079 um and 46,721 um
   * - Median and longest step, after detailed placement
     - 24.4 um and 1,035 um
     - 18.1 um and 1,124 um
   * - Steps over 200 um and over 500 um, after detailed placement
     - 55 and 9
     - 123 and 18
   * - Chain led by the ``tck`` segment, and the distance from the centroid of
       the ``tck`` cells to the chain's first core cell
     - chain 7 at 648 um
     - chain 2 at 918 um
   * - Design area after detailed placement
     - 2,134,816 um²
     - 2,103,572 um²
   * - HPWL after detailed placement
     - 5,741,577 um
     - 5,664,170 um
   * - Stitching run time
     - 99 s
     - 104 s

The area drops by 861 ``sg13g2_dllrq_1`` latches and their ``sg13g2_tiehi``
cells (31,244 um²). The chains are cut as before, so only the lockup
counts and the wire change between the two orders:

.. list-table::
   :header-rows: 1

   * - Chain
     - Lockups, old
     - Lockups, new
     - Scan wire, old (um)
     - Scan wire, new (um)
   * - 0
     - 210
     - 80
     - 47,656
     - 39,030
   * - 1
     - 240
     - 94
     - 47,801
     - 42,300
   * - 2
     - 225
     - 131
     - 49,268
     - 48,210
   * - 3
     - 215
     - 85
     - 43,645
     - 40,474
   * - 4
     - 176
     - 45
     - 42,936
     - 33,270
   * - 5
     - 150
     - 88
     - 37,041
     - 37,558
   * - 6
     - 187
     - 66
     - 33,209
     - 30,286
   * - 7
     - 58
     - 11
     - 35,851
     - 27,567

The new order has more long steps than the old one. Of the 25 longest, 13
fall where a sparse free-register branch crosses a gap in its cells, 2 where
the path moves from one quadrant to the next, and the rest between branches
whose centroids are neighbours on the path but whose cells are not. The first trial of the new order had
no 2-opt pass and gave 323,779 um of scan wire with the same 600 lockups.

Checks
------

The floorplan and scan check passed on the new result after detailed
placement (``flow/detail_place.tcl``):

.. code-block:: text

   ok    scan chains            8 chains of 1123 to 1124 cells, 600 lockup latches
   PASS: floorplan and scan targets met

It also passed on the old result (1,461 lockup latches). When one lockup
line was removed from the new chain description, the check failed as
expected:

.. code-block:: text

   FAIL  scan chains            chain 3: u_core.u_bank_b.g_tile[9].u_tile.g_wire[1].g_layer[0].stored_origin[4]$_DFF_PN0_ does not follow u_core.u_bank_b.g_tile[9].u_tile.g_wire[2].g_layer[0].stored_origin[1]$_DFF_PN0_; chain 3 does not end at u_scan_out_3

``scripts/scan_shift.sh`` was run on the detailed-placed database and the new
chain description. It passed on every chain in 51 s of simulation
(``SCAN_SHIFT PASS``), and chain 2 shifted in 1,123 cycles because its first
cell captures on the falling edge. That simulation is functional. It has no
clock tree and no timing from the layout.

No cell at a chain's end has a name of the form ``*stage_1$``. The script's
own rule, which keeps a first stage off the end, was not checked separately.

What was not checked
--------------------

- No clock tree was built, and no timing was run in any mode. Hold and
  setup in shift and capture were not measured on the new chains, so there
  is no before and after figure for hold repair.
- A lockup is only as good as the branch key. Below a gate or a quadrant
  buffer, the tree builder makes leaf clusters that the stitching cannot
  see, so consecutive cells on one key can land on different leaf buffers,
  as they could with the old order. Because the new order keeps a
  free-register branch together across its whole quadrant, neighbouring
  cells are still close together, but their leaves were not compared.
- Detailed placement can move a free register across a quadrant line after
  its key is taken. The floorplan check allows 50 um, and the number of
  moved cells was not counted.
- The longer single steps (18 over 500 um, against 9) have not been
  through slew repair or routing.
- The wire was compared only on this placement. No full run was made with
  the new order.
