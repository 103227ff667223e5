Run route-15: the full flow from a clean checkout
=================================================

Run route-15 is ``make signoff THREADS=8`` on a fresh clone of commit
``4baff53`` into an empty build folder, from synthesis to GDS, the
hand-off views, ``signoff run`` in every mode and corner, and the project's
own checks. It repeats route-14 up to detailed routing and is the first run
that takes the clock and slew changes of ``9b5cab1`` to ``4baff53`` to
sign-off.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 193
     -
   * - floorplan, scan replacement, grid
     - 72
     -
   * - global placement and repair
     - 1,369
     - WNS -7.27 ns before repair (ideal clocks)
   * - scan stitching, detailed placement
     - 94
     - 8 chains of 1,123 to 1,124 cells
   * - clock tree
     - 214
     - 666 ``clk`` roots after gate cloning, 3 nets split over a fanout of 8
   * - repair in five modes
     - 959
     - func -2.41 ns before, -0.13 ns after; bist +0.01, tap +0.13, shift and capture +0.88 ns
   * - global route
     - 1,225
     - no overflow; -3.58 ns before repair, -0.72 ns after (TNS -7.06 ns)
   * - detailed route
     - 6,041
     - 30,766 violations in the first pass, 0 after the fifth; antenna rounds 56, 6 and 0 nets
   * - ECO
     - 7,407
     - extracted: setup -0.99 ns (TNS -21.5 ns) and hold -0.067 ns before, setup -0.87 ns (TNS -47.4 ns) and hold +0.06 ns after; antenna rounds 27, 2 and 0 nets
   * - finish
     - 41
     -

Setup on extracted wires before the ECO read -0.99 ns against -3.81 ns in
route-12e, which is the gain of the gate cloning, the split at the template
row and the slew limit. The ECO's repair is the single-mode script of
commit ``d942f82``. It fixed hold, but the reroute of 309 nets around its
48 buffers and 148 resized cells left more endpoints failing setup than
before.

The ECO in every mode
---------------------

The ECO script now reads each mode's constraints into a mode of its own and
times and repairs all five modes at both corners in one session. It was run
on a copy of route-15's routed database, beside the clean run, with 3
threads. Its first report, on the router's extraction:

.. code-block:: text

   eco: before func    slow setup   -0.989 tns    -21.48   hold   -0.067 tns    -0.22
   eco: before func    fast setup    3.678 tns      0.00   hold    0.037 tns     0.00
   eco: before shift   slow setup    8.148 tns      0.00   hold   -0.067 tns    -0.27
   eco: before shift   fast setup    9.478 tns      0.00   hold   -0.005 tns    -0.00
   eco: before capture slow setup    8.148 tns      0.00   hold   -0.067 tns    -0.27
   eco: before capture fast setup    9.033 tns      0.00   hold   -0.005 tns    -0.00

Bist and tap read as func. The repair found 20 hold endpoints (18 in func
alone) and inserted 59 buffers (48 in func alone). The trial was stopped in
its first detailed-route pass to leave the cores to the sign-off run, so
its result after the reroute is not known.
