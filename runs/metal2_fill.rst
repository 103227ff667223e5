Metal2 fill, fill run time and IR drop in both modes
=====================================================

Route-15's sign-off DRC failed only M2Fil.h, the kit's minimum of 25% Metal2
(routes and fill) in every window of 800 um, stepped by 400 um from the die's
lower left corner. The GDS stage also took 2,458 s. This record covers the
new fill of ``flow/seal_fill.sh`` and ``flow/fill.py``, and the IR-drop run
that now solves the shift power map as well as the functional one.

Every figure here comes from a copy of route-15's final database. Its DEF
and GDS were written again by the commands of ``flow/finish.tcl`` from
``write_def`` on, run on that database in OpenROAD, and the GDS was then
filled once with route-15's script and once with the new one:

.. code-block:: text

   bash seal_fill.sh PNR_DIR                  # route-15's flow/seal_fill.sh
   THREADS=4 flow/seal_fill.sh PNR_DIR        # this change

Cause
-----

The free area is there, but the old fill could not use it. In the worst
window (400 to 1,200 um in x, 800 to 1,600 um in y) the Metal2 budget was:

.. list-table::
   :header-rows: 1

   * - Share of the window
     - %
   * - Metal2 routes and pins
     - 15.1
   * - Old fill
     - 8.3
   * - Free, at least 0.42 um from metal and 1 um from TRANS
     - 38.9
   * - Free and at least 1 um wide
     - 30.9
   * - Keep-out of via landings (shapes under 1.5 um)
     - 3.6
   * - Keep-out of longer routes
     - 57.5

Most of the free area lies in channels 1 to 3 um wide between vertical
Metal2 routes at 0.48 um pitch. The old fill put 1 um squares on a fixed
1.42 um lattice (from four origins, after the kit's filler), and a channel
took a square only where the lattice lined up with it, so it used about a
quarter of the area that could hold fill. Via landings of the cell pins
block little. Neither the routes nor the grid had to change, so
``flow/pdn.tcl`` keeps its Metal1 rails and needs no Metal2 straps.

Fix
---

``flow/fill.py`` now draws the fill of Metal1 to Metal5 itself, in tiles of
100 um on up to 8 threads (``THREADS``, default 4). For each metal it takes
the area 0.42 um clear of the metal and 1 um clear of TRANS, inside the seal
ring and off the no-fill layers, and splits it into open areas (6 um wide or
more) and the rest. Open areas are cut by a lattice of 3.5 um squares at
5 um pitch, as the kit's filler draws them. The rest is cut by 2.08 um
squares at 2.5 um pitch, so a narrow channel keeps 83% of its length as
fill. Each part is then opened by 1 um, so that every piece is at least
1 um wide and at most one square. Pieces that still come closer than 0.42
um at a corner are cut back or dropped, and so are pieces that have a
slanted edge, leave the free area or have a vertex off the 5 nm grid. These
occur beside the 45 degree metal of the corner pad cells and where a corner
was cut back.

The kit's filler now fills only TopMetal1 and TopMetal2. Activ and GatPoly
keep the tiled fill of route-15. The GDS is written without a time stamp.

Metal2 coverage per window
--------------------------

Coverage was measured on the filled GDS per 800 um window at the deck's
400 um step (36 windows, the last row and column ending on the die edge),
with KLayout's tiling processor. This measurement reads about 0.4% lower
over the whole die than the kit's deck.

.. list-table::
   :header-rows: 1

   * - Window (lower left, um)
     - Before (%)
     - After (%)
   * - 400, 800
     - 23.41
     - 30.86
   * - 800, 1,200
     - 23.60
     - 31.54
   * - 1,200, 1,200
     - 24.17
     - 32.22
   * - 400, 1,200
     - 24.52
     - 31.42
   * - lowest of all 36
     - 23.41
     - 30.86
   * - highest of all 36
     - 45.20
     - 47.88
   * - whole die
     - 38.26
     - 42.81

The lowest window of the other metals went from 37.1% to 42.1% (Metal1),
27.1% to 32.0% (Metal3), 27.9% to 34.8% (Metal4) and 29.0% to 38.7%
(Metal5). The highest window of any metal is 62.3% (Metal4), against the
kit's maximum of 75%.

The kit's density deck passed on the new GDS with no marker (``run_drc.py
--density_only --density_thr=4``, 1,303 s). It read these global
densities, against a maximum of 60% for every metal:

.. list-table::
   :header-rows: 1

   * - Layer
     - Density (%)
   * - Activ
     - 35.89
   * - GatPoly
     - 15.77
   * - Metal1
     - 49.42
   * - Metal2
     - 43.22
   * - Metal3
     - 51.77
   * - Metal4
     - 55.38
   * - Metal5
     - 56.32
   * - TopMetal1
     - 51.25
   * - TopMetal2
     - 48.04

Note that Metal4 and Metal5 are within 5% of the 60% maximum. The deck was
not run on the old GDS; the "before" coverage is the measurement above, and
route-15's sign-off reported the same four windows.

The deck's metal filler table (``--table=metalnfiller``: MnFil.c and
MnFil.a2) and its off-grid table passed on the fill of all five metals.
Their first runs found 256 markers of MnFil.c on Metal1, Metal3, Metal4 and
Metal5 at the corner pad cells, where fill squares stood 0.39 um from 45
degree metal, and 164 fill vertices off the 5 nm grid, which led to the
last filters above. The off-grid table also reports 3,584 Metal1 pin
vertices off the grid, which come from the streamed layout and not from
the fill. The width (1 um) and space (0.42 um) of the fill, and its
distance to TRANS, were measured with KLayout's region checks and gave no
marker. The extra rules, which hold these three rules, were not run.

Run time
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Before (s)
     - After, 4 threads (s)
   * - seal ring
     - 12
     - 16
   * - kit's filler (Metal1 to TopMetal2 before, TopMetal only after)
     - 740
     - 18
   * - Activ and GatPoly fill
     - 1,910 (with the metal squares)
     - 12
   * - metal fill, with reading and writing the GDS
     -
     - 401
   * - whole stage
     - 2,664 (2,458 in route-15)
     - 448

The old stage spent most of its time in the metal squares of its own fill,
not in the kit's filler. Both were timed while other flow runs loaded the
machine (load average 8 to 10 on 15 cores for the new one). The first
version of the new fill, without the last two filters, took 328 s at 4
threads on a lighter load. ``fill.py`` run again at 2 threads on the same
input took 924 s and wrote a GDS identical byte for byte to the one at 4
threads.

IR drop in func and shift
-------------------------

``scripts/ir_drop.sh`` now solves both power maps at 1.25 times the higher
of the two totals, and judges each rail in each mode against 2% of 1.2 V
(24 mV). It fails when any figure is over or missing, or when either power
file is missing. ``IR_DROP_LIMIT_MV`` can lower the limit, never raise it.
On the copied database (vectorless, typical corner, fed at the pads):

.. code-block:: text

   Scenario   Cells (mW)   SRAMs (mW)   Total (mW)  Solved (mW)
   func            237.9         59.1        297.0        371.2
   shift            74.1         17.2         91.3        371.2

   Scenario Rail    Drop (mV)   Drop (%)   Limit (mV)   Result
   func     VDD          16.0       1.33         24.0     pass
   func     VSS          22.4       1.87         24.0     pass
   shift    VDD          15.2       1.27         24.0     pass
   shift    VSS          18.6       1.55         24.0     pass
   ir_drop: passed

The shift map, scaled by 4.07 to the functional total, gives lower drops
on both rails than the functional map, so the grid needs no change. The worst VSS pins of both maps sit at (806, 1,746) um.
The fill does not enter this solve, which reads the database's grid.

The check was seen to fail twice. With ``IR_DROP_LIMIT_MV=20`` it marked
func VSS (22.4 mV) as failed and exited 1. With only ``power_func.txt`` in
its folder, the grid stage stopped with "no power_shift.txt ..., so the
shift scenario did not run" and exited 1.

Not checked
-----------

The project's sign-off (``signoff run``) was not run on the new GDS, so
the full main deck, LVS and the routing check have not seen it. Run it on
the next full flow. Fill is not in the extracted parasitics, and the new
fill adds more metal beside the routes than the old one. The stage was not
timed at 8 threads, nor through ``make``.
