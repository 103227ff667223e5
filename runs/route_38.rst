Route-38: VDD pad joins within the slit rule, DRC with the extra rules
======================================================================

Route-38 is ``make signoff THREADS=12`` of ``af3f2ee`` from an empty build
folder: every stage from synthesis on ran again. The commit changes two
things against route-37:

- ``flow/pdn.tcl`` joins each VDD pad's 65 um TopMetal2 pin to its spine
  or to the outer ring by a 30 um band across the middle of the pin. The
  joins of route-37 were as wide as the pin: 65 x 38.5 um on the west and
  east, 65 x 76 um on the south and north. That is TopMetal2 over 30 um
  wide, which the kit's rule Slt.c.TM2 allows only with slits.
- ``signoff/sandpiper.toml`` sets ``[decks] extra_rules = true``, so that
  sign-off's DRC runs the kit's extra rules, which hold the slit rules
  (Slt), beside the main ones. Route-37's DRC ran the main rules only and
  did not show the wide joins.

The joins lie outside the core ring, on TopMetal2, which no signal uses,
so placement and routing are those of route-33 and route-37: the repair
stage read +0.075 ns (hold +0.028 ns), global routing -0.169 ns, detailed
routing ended with no violation, and the finish stage trimmed the same
clock cell (``clk_skew_118812``, its register at 3.410 ns against
3.405 ns, earliest register 2.8053 ns).

Stage times in seconds, 12 threads, with probes of one to three threads
beside them: synthesis 167, floorplan 32, grid 10, placement 878,
stitching 69, clock tree 313, repair 774, global route 608, detailed route
3,181, ECO 1,300, antennas 437, finish 78, GDS 132, views 217.

Probes of the kit's maximal deck
--------------------------------

Before the flow went on, the kit's ``sg13g2_maximal.drc`` (deep mode) ran
on GDS streams of the grid stage (pads, SRAMs, rings, spines and straps,
no standard cells), outside the project's checks:

.. list-table::
   :header-rows: 1

   * - Layout
     - Window
     - Markers
   * - grid of ``330f188`` (route-37's ``flow/pdn.tcl``)
     - 110 x 120 um at the north VDD pad ``u_pad_vdd_2``
     - Slt.c.TM2 at 722.5 to 787.5 um by 2,401.2 to 2,478.5 um (the join);
       14 NW.e where the window cuts the pad cell's n-well
   * - grid of ``af3f2ee``
     - the same window
     - 12 NW.e where the window cuts the pad cell's n-well
   * - grid of ``af3f2ee``
     - the whole die (2,034 s on 3 threads)
     - 576 Pad.kR in the I/O cells' bond pads and 6 Pad.d1R in
       ``bondpad_70x70``, both recommended rules inside the kit's cells;
       no other marker

On the final GDS, the window over the same join gave only the 12 NW.e
markers of the cut pad cell. A window of 200 x 200 um of the core (cells,
routing and fill) gave markers only where the window cuts cells and fill
squares: every marker of the top cell lies within 1 um of the window's
edge, and the rest lie in the clipped copies of cells. A window of
200 x 200 um at the die's southwest corner gave markers only in the cut
seal ring, corner cell and fill squares. These probes are not a check;
the sign-off DRC below is.

Sign-off
--------

``signoff run`` ends with **SIGNOFF PASS**: 30 checks passed, and frozen,
rebuilt, levels and faults had nothing to judge. Its DRC ran 863 of the
kit's KLayout rules, the extra rules among them, and density, on the GDS
with seal ring and fill, in 5,977 s, and found no marker. It notes the
1,009 markers of Pad.fR where each bond pad meets its I/O cell, inside the
kit's cells, which it does not count. LVS passed in 2,966 s. The figures
equal route-37's: setup +0.018 ns (tile 0 ``stage1_residual[18]`` to
``stage2_late[1]``), hold +0.042 ns, shift and capture output setup
+4.237 ns, cell area 1.6009 mm², power 81.8 mW, and the record check
passes against ``runs/signoff.csv`` as it stands. The lock check passed
(2 of 2).

The project's checks
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Route-37
     - Route-38
   * - clock report, slow corner
     - 2.805 to 3.367 ns, skew 0.562 ns
     - the same
   * - clock report, typical and fast corners
     - skew 0.358 and 0.240 ns
     - the same
   * - IR drop, func map
     - VDD 11.3 mV, VSS 14.3 mV
     - VDD 11.7 mV, VSS 14.3 mV
   * - IR drop, shift map
     - VDD 10.7 mV, VSS 11.8 mV
     - VDD 11.3 mV, VSS 11.8 mV
   * - hold buffers
     - 0.24% of the cell area
     - 0.24%

The VDD drop rises by 0.4 to 0.6 mV with the narrower joins, against a
limit of 24 mV. The scan shift passes through all eight chains, gate-level
BIST passes on all ten SRAMs with IDCODE ``15a4d997`` and reports the
injected faults, and the four-state simulation passes. ``make signoff``
exited 0 about 4 h 25 min after synthesis started.

CI at ``af3f2ee`` passed 8 of 8 in 29 minutes with 6 threads, in a clean
clone, beside this run's sign-off.
