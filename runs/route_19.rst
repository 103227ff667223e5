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
