Design review
=============

The plan of UplandSandpiper-TF was reviewed against the requirements by
working concrete cases through it: area and pad counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Each row below is a fault shown by such
a case, with the change made to the plan and the testbench run or check that
covers it. Testbench runs are named as in the bench (``+test=NAME``). The
checks are the four-state simulation (``scripts/fourstate.sh``), the
floorplan and scan check (``make check-floorplan``) and the placed timing
report (``make place-timing``). Where the covering run needs a stage that
the flow has not reached yet (clock tree, routing, IR drop, DRC, scan shift
simulation), the entry says planned. The rules that the fixes set are
stated in :doc:`interface` and :doc:`plan`.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With an asynchronous strobe, its edge lands inside the band that
       clock insertion moves with process, voltage and temperature, so the
       phase aligns a cycle early or late. A launch one cycle late puts
       ``trk_out`` valid at about 16.6 ns against 12 ns.
     - high
     - ``bx_strobe`` is a synchronous input, high for one core cycle and
       timed single-cycle in its input window. The phase aligns once after
       reset and later mismatches are only counted.
     - ``strobe`` (mismatch injected mid-traffic, counter increments,
       latency unchanged). Placed timing of ``bx_strobe``. Sign-off timing
       in every mode and corner in route-15, where no ``bx_strobe`` path
       failed.
   * - R2
     - The TAP drove the SRAM port select, which could change at any
       ``tck`` edge while the template SRAMs read every cycle, against the
       macro's rule of no access one cycle before and after the change.
       Either reset alone left the select inconsistent, and table writes
       were lost without notice.
     - high
     - ``mbist`` alone drives ``A_BIST_EN`` in ``clk``, switching only on a
       synchronised request with run clear and with both enables low for
       three cycles before and after. ``trst_n`` only withdraws the
       request.
     - ``bist`` (start without ownership and start while running refused
       and read back, ``trst_n`` and ``rst_n`` in mid-March, a standing
       request ignored after ``rst_n``, tables loaded afterwards).
       ``reset_tap`` (``trst_n`` in mid-traffic). Switching assertion in
       each SRAM wrapper.
   * - R3
     - After ``rst_n`` ended mid-traffic, ports took words before the
       first strobe aligned the phase. The counter then jumped and gave
       one crossing of the wrong length and one odd latency.
     - medium
     - A lock bit, set by the first aligned strobe, gates every port
       register and the track word. The ignored crossings are specified.
     - ``reset_core`` (release mid-traffic, CONTROL in the first locked
       crossing, no track word in the ignored crossings, one latency
       throughout). Four-state check (no control output unknown after
       reset).
   * - R4
     - In shift and capture ``tck`` and ``clk`` share edges at the pads but
       differ by about 2.2 ns of insertion. A chain ending on a ``tck``
       flip-flop broke the port skew rule, and ``tck``-to-``clk`` capture
       paths missed hold by about 2 ns behind the crossing exceptions.
     - medium
     - ``tck``'s root is to be delayed to ``clk``'s insertion in the clock
       tree. The clocks are timed together in ``shift`` and ``capture``,
       with crossing exceptions only in ``func``, ``bist`` and ``tap``.
     - Sign-off timing in shift and capture at every corner in route-15
       (setup met, hold -0.12 ns on a scan input, then listed as pending)
       and in route-37 (met), and the scan shift simulation through every
       chain on the routed netlist (pass in both).
   * - R5
     - A capture phase offset register was written through ``nc_in``, the
       port whose capture it selected, and was accepted while running. A
       wrong value could not be corrected and a write moved the phase
       mid-traffic.
     - medium
     - The register is removed. Capture and launch phases are fixed
       relative to the strobe.
     - Closed by removal. ``strobe`` covers the fixed phases.
   * - R6
     - An inner segment completing in crossing 106 and its outer segment
       in 109 reached pairing in different crossings and were never
       paired. Holding one would give a track two latencies (24 and 33
       cycles).
     - high
     - Each superlayer's segments are held for 15 crossings and every new
       segment is paired with the held ones. Latency counts from the hit
       that completes the later segment.
     - ``split`` (segments completing in different crossings).
       ``workload`` (``FIGURE pairs_per_crossing`` and a single
       ``FIGURE latency_cycles``).
   * - R7
     - The next-chamber SRAM returns data 6.4 to 6.8 ns after the clock at
       the slow corner, so a dependent read takes two cycles. Three pairs
       of two dependent reads on one macro needed 6 reads in 3 slots, 1.5
       pairs per crossing.
     - high
     - Every pair has two read slots. First reads go to one macro of the
       read half and second reads to the other, so each macro serves at
       most one read per cycle. The compare-to-address step is one cycle
       from the read register to the address pin.
     - ``workload`` (every pair needs both reads). Placed timing of the
       compare-to-address path, and sign-off setup after routing in
       route-15, where it was not among the failing paths.
   * - R8
     - With ping-pong halves, a segment written in crossing 200 was not
       readable in crossing 202, and whether a pair matched depended on
       the swap phase.
     - medium
     - Each entry is written into the write half and, one crossing later,
       into the other half, so both halves hold it before any batch may
       read it.
     - ``nc_swap`` (segment one crossing before it is needed, at both swap
       phases).
   * - R9
     - The bank rescanned every group each crossing, so a stored segment
       was found again until its hits aged out, and its track word was
       sent at latencies 24, 27, 30 and 33.
     - medium
     - A candidate must use the new hit of its crossing. Entries older
       than the drift window are cleared at ages 20 to 26, before the
       5-bit origin wraps.
     - ``workload`` and ``ghost`` (each track gives exactly one word, over
       many wraps of the origin).
   * - R10
     - A 2,640 um die left no room in the 25-pad south row for the I/O
       fillers beside supply pads, and 40 um per side for a ring that
       needed 47 um.
     - high
     - The die is 2,760 um, set by the south row with fillers and by the
       80 um ring region from the grid derivation.
     - Floorplan and scan check (die, pads in table order, fillers beside
       every supply pad). Sign-off DRC on the GDS of route-15 failed only
       Metal2 density over the logic (listed). It reports 1,009 markers of
       the kit's recommended rule Pad.fR where each bond pad meets its I/O
       cell, which it does not count. From route-38 on, sign-off DRC runs
       the kit's extra rules too, the slit rules of wide metal among them,
       and passes.
   * - R11
     - The ring was sized for 10 mA per pad. The template SRAMs alone draw
       24 mW, the pads carry 12 to 15 mA, and a 20 um ring over 1.5 mm
       took 13 to 16 mV of the 24 mV.
     - medium
     - A power estimate comes first, and the 24 mV is split between pad
       stub and ring, spines and mesh, via stacks, rails and SRAM straps,
       with 2 mV in reserve. Each supply pad feeds a 30 um spine across the
       core.
     - The project's IR-drop run at 1.25 times the higher of functional
       and shift power on both rails (route-15: 16.0 mV and 22.4 mV of
       24 mV), and sign-off IR drop (route-15, pass).
   * - R12
     - About 1,900 flip-flop-driven SRAM input pins needed 0.2 to 0.7 ns of
       hold padding at the slow corner, 5 to 8% of the cell area before
       board inputs and shift repair.
     - medium
     - Byte masks tied high, BIST write data from a few shared nets, SRAM
       clocks about 0.3 ns early.
     - Hold-buffer area check on the routed database (route-15: 0.11% of
       the cell area).
   * - R13
     - At one hit word per superlayer per crossing, a superlayer completes
       at most four four-hit segments in 16 crossings, so a sustained mean
       of three pairs per crossing cannot come from the ports.
     - medium
     - Three pairs per crossing is a capacity in any crossing offered three
       or more. The bound on the sustained mean is specified, and the
       figure is the mean over crossings offered three or more.
     - ``workload`` (bursts, ``FIGURE pairs_per_crossing`` with the offered
       count).

Second review
-------------

These cases came from working the detailed function through the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - The plan did not say which template row a wire group reads, so the
       match of a group was undefined.
     - high
     - The row address is the new hit's layer and drift, and every group
       uses that row.
     - ``workload``, ``config_run`` (tables loaded by packets).
   * - S2
     - A hit that the board holds for a few crossings arrives after its
       partners and misses them.
     - medium
     - The board may hold a hit for up to 3 crossings. Match and pairing
       accept origins within 3 crossings, and a segment takes the earliest
       origin of its hits.
     - ``wait``.
   * - S3
     - After a reset or a wrap of the entry address, a walk could read a
       stale next-chamber entry and match it.
     - medium
     - Every locked crossing writes its entry, empty when no segment
       arrived. The visibility rule excludes entries from before lock,
       entries transferred with run clear and entries too new for the
       batch.
     - ``nc_swap``, ``reset_core``.
   * - S4
     - A ghost can complete in a later crossing than the segment whose
       wire it shares. When the later candidate was the better one, the
       history check let both survive, and the worse segment's pair gave a
       second track word for one muon.
     - medium
     - A later candidate that survives cancels every earlier survivor on a
       shared wire, all of which align worse. The cancelled segment leaves
       the ghost history at once and the held store after batch h′, and its
       kept pairs are removed from batches h′ − 5 to h′ before their words
       launch. Ties keep the earlier segment.
     - ``ghost`` (better candidate 1 to 5 crossings after the worse pair's
       batch in A and in B, that word removed; 6 after, both words; worse
       segment held when its pair forms; a later candidate on the cancelled
       segment's own wire kept; equal and worse later candidates dropped).
       Model tests of the rule.
   * - S5
     - A table write could arrive while the BIST owns or has requested the
       SRAMs.
     - medium
     - The packet is dropped and counted, and run cannot be set until the
       ports are functional with no request pending.
     - ``bist`` (a template packet and a run request while the BIST owns
       the SRAMs: both dropped, drop counter 2, run clear) and
       ``config_run`` (table packet while running, dropped and counted).
   * - S6
     - With two tester clocks in capture, a pattern that pulses both
       ``clk`` and ``tck`` in one capture cycle depends on their order.
     - medium
     - Pattern rule: only one of ``clk`` and ``tck`` pulses in each
       capture cycle. It is stated in the test-mode section of
       :doc:`interface` and in the capture-mode constraints.
     - Sign-off timing in shift and capture at every corner in route-15
       (setup met, hold miss on a scan input, then listed as pending) and
       in route-37 (met).
   * - S7
     - A cancel from crossing b + 5 is known only in crossing b + 9, after
       the output stage had already taken the rank-0 result of batch b in
       (b + 8, 2). A cancel would then reach rank 0 for 4 crossings and
       ranks 1 and 2 for 5, and one from b + 6 would meet the launch edge
       itself.
     - medium
     - ``track_out`` holds all three results and chooses at the launch.
       The pair unit registers which pairs survive at the end of
       (b + 9, 0), so the last cancel that counts is fixed at b + 5 for
       every rank and no cancel path reaches the launch register in the
       same cycle.
     - ``ghost`` (rank-0 pairs cancelled 5 crossings after their batch in
       A and in B, and kept at 6).
   * - S8
     - The cancel of crossing h′ reaches the pair unit in crossing h′ + 4,
       while batch h′ measures its candidates, so batch h′ still pairs the
       cancelled segment with the other superlayer's new segment. Masking
       it there would add a path from the arbiter into the first pairing
       stage in the same cycle.
     - medium
     - Batch h′ is treated as the batches before it, and the launch check
       removes its pairs with the cancelled segment. The held store drops
       the segment at the end of that crossing.
     - ``ghost`` (other superlayer completing with the better candidate in
       A and in B, one pair reported).

Open items
----------

No row is open. S4 is closed by the cancel rule in :doc:`interface` and by
the ``ghost`` run. Every check that was planned has run at least once,
in route-15. The misses those runs found were listed as pending sign-off
items until they closed; route-37 passes sign-off with none open.
