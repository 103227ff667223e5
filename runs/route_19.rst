Route-19: padded placement, new clock tree and the repair order
===============================================================

Route-19 is the first run of the RTL frozen at ``9f42267`` (the template
row copies and the cancel of a worse segment). It started from commit
``d5bea51`` at 10 threads, took the clock tree of ``4d38899`` before its
tree stage, and was stopped in global routing once the repair was seen to
have undone func. It was restarted from stitching at ``125b16c`` with the
fixes below, at 12 threads.

First pass
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - about 200
     - 71,620 logic cells, 9,672 flops
   * - place
     - 1,652
     - ideal clocks: -0.121 ns on 53 endpoints (bank A tile 9)
   * - stitch
     - about 100
     - 745 lockup latches (1,712 in route-18)
   * - clock tree
     - 513
     - mean insertion 3.11 ns on the calibrated wire model, SRAM clock pins aimed at 0.3 ns early
   * - repair
     - 1,774
     - see below

The padding of every cell by one site during global placement
(``d5bea51``) did what route-18 asked of it. Cell area per 100 um bin in
superlayer B's band now lies between 40 and 55%, against 83 to 93% in the
rows under the template SRAMs in route-18, and bank A's rows between 50
and 72%.

Func after each mode's repair, read on the placement estimate at the slow
corner:

.. list-table::
   :header-rows: 1

   * - After the repair of
     - Func WNS (ns)
     - Func TNS (ns)
   * - func
     - -0.36
     - -17.0
   * - bist
     - -0.45
     - -55.6
   * - tap
     - -0.61
     - -92.8
   * - shift
     - -2.03
     - -501.4

The shift repair did the damage. The scan cells' D checks carry the
Liberty condition "when not SCE", which the timer does not apply, so with
``scan_en`` held high they are still checked in shift, against the shift
clocks. Hold repair there, with the 0.25 ns margin of ``bb4aae3``, padded
functional paths, and the worst func path after it ran from a bank B tile
through the tile merge into arbiter B's history (-2.20 ns), strung with
``rebuffer`` chains. Route-18 went through the same repair order, which
explains its -2.88 ns before the global-route repair.

Fixes in ``125b16c``: shift checks only scan data (``set_disable_timing
-from CLK -to D`` on the scan cells, as bist, func and tap disable the SCD
checks), shift hold keeps the 0.1 ns margin of the other modes, and func
is repaired after bist and tap. The same commit places each
synchroniser's second stage beside its first before stitching, because
CI's placement of ``4d38899`` split the BIST request synchronisers across
the core's centre and the floorplan check failed on their unlatched step.

Second pass
-----------

The restart at ``125b16c`` reran stitching (744 lockup latches, 9,672
cells in chains of 1,209), detailed placement, the tree (525 s, mean
insertion 2.93 ns on the calibrated model with ``tck`` at 2.90 ns) and the
repair in the order bist, tap, func, shift, capture. The shift fix held:
shift and capture ended with hold +0.10 ns and no effect on func. The
order did not help. Each mode's repair still left func worse than it found
it:

.. list-table::
   :header-rows: 1

   * - After the repair of
     - Its own mode, WNS (ns)
     - TNS (ns)
   * - bist
     - -0.51
     - -29.4
   * - tap
     - -0.89
     - -170.0
   * - func
     - -1.36
     - -298.8

Within each session ``repair_timing`` ended near -0.2 ns (bist) to
-0.67 ns (func) and then lost 0.3 to 0.7 ns to legalization and the fresh
estimate, and the next mode started from there. The worst class was
arbiter B's history entries (``entry_wires``, ``entry_valid``), fed from
the bank B tiles through the tile merge.

The same clock-tree database was then repaired in one session with the
five modes loaded at both corners (``define_scene`` for each mode and
corner, as the ECO does), so that every move is timed in all of them:

.. code-block:: text

   repair: before func    slow setup   -3.458 tns   -934.82   hold   -0.762 tns   -32.22
   repair: before shift   slow setup    7.426 tns      0.00   hold   -0.473 tns   -28.69
   repair: after  func    slow setup   -0.365 tns    -21.03   hold    0.109 tns     0.00
   repair: after  func    fast setup    3.558 tns      0.00   hold    0.102 tns     0.00
   repair: after  shift   slow setup    7.958 tns      0.00   hold    0.109 tns     0.00
   repair: after  capture fast setup    8.418 tns      0.00   hold    0.101 tns     0.00

It inserted 970 buffers for slew and capacitance, 226 for setup and 233
for hold, and resized 602 cells, in 57 minutes at 3 threads on a loaded
machine. Bist and tap read as func. Commit ``705f136`` makes this the
flow's repair stage.

Global routing of the sequential repair's database started at -1.73 ns
(TNS -528 ns), against -2.88 ns in route-18, and then stopped inside the
repair on the global routes:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (202, 202) usage=65535 limit=3400
   Error: global_route.tcl, 94 GRT-0228

The usage of 65,535 is the router's counter at its limit, raised during
the incremental routing that ``repair_timing`` drives. It was not
investigated further in this run.

The one-session repair's database was then routed globally at 12 threads
with the flow's ``global_route.tcl``. It needed 7 extra iterations (16 in
route-18) and started at -1.05 ns (TNS -189 ns), against -1.73 ns (TNS
-528 ns) for the sequential repair. The repair on the global routes began
at -0.88 ns, worst at arbiter B's ``best_ghost``, and had not finished its
first report after 25 minutes, when it was stopped to end the session.

Not run: the end of that repair, detailed routing, extraction, the ECO and
sign-off.
