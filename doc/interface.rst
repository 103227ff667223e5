Ports and registers
===================

UplandSandpiper-TF (top module ``sandpiper``) is the trigger chip of one
drift-tube chamber sector. You send it one hit word per superlayer in every
bunch crossing and the segments of the next chamber's chip, and it returns
one track word per crossing. A track word leaves the chip exactly 10
crossings (30 core cycles) after the crossing of the hit word that completed
the later of its two segments. This page gives everything you can see at the
pins and through the TAP, so that you can verify the chip from it. The
implementation is described in :doc:`plan`.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 8 64

   * - Port
     - Dir
     - Bits
     - Edge
     - Use
   * - ``hit_a``
     - in
     - 16
     - west
     - Hit words of the inner superlayer (A). ``hit_a[3:0]`` are scan
       inputs 0 to 3 in test mode.
   * - ``hit_b``
     - in
     - 16
     - north
     - Hit words of the outer superlayer (B). ``hit_b[3:0]`` are scan
       inputs 4 to 7 in test mode.
   * - ``nc_in``
     - in
     - 16
     - south
     - Next-chamber segment words and configuration packets.
   * - ``trk_out``
     - out
     - 16
     - east
     - One track word per crossing, 16 mA pads. ``trk_out[7:0]`` are scan
       outputs 0 to 7 in test mode.
   * - ``clk``
     - in
     - 1
     - west
     - Core clock, 120 MHz (8.333 ns), southernmost pad of the west edge.
   * - ``bx_strobe``
     - in
     - 1
     - west
     - Crossing strobe, synchronous to ``clk``, high for the first core
       cycle of each crossing.
   * - ``rst_n``
     - in
     - 1
     - west
     - Core reset, active low, asynchronous assertion.
   * - ``tck``
     - in
     - 1
     - south
     - TAP clock, 10 MHz, asynchronous to ``clk``. Second scan clock in
       test mode.
   * - ``tms``, ``tdi``
     - in
     - 2
     - south
     - TAP mode select and data in, sampled on the rising edge of ``tck``.
   * - ``trst_n``
     - in
     - 1
     - south
     - TAP reset, active low, asynchronous.
   * - ``tdo``
     - out
     - 1
     - south
     - TAP data out, tri-state (4 mA pad). It is driven only in Shift-IR
       and Shift-DR and changes on the falling edge of ``tck``. Its load
       must be at most 5 pF, because it drives the next device's ``tdi``
       or a tester channel over a short trace and never the backplane.
   * - ``test_mode``
     - in
     - 1
     - south
     - Selects scan test.
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable, also the test enable of every clock gate.

Constants
---------

The rules below use these constants. ``CELLS_PER_SL`` is a design parameter
that may lie between 12 and 24. The chip is built with 12, and every figure
on this page is given for that value.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Name
     - Value
     - Meaning
   * - N
     - 12
     - Match cells per superlayer (``CELLS_PER_SL``).
   * - G
     - 36
     - Wire groups per superlayer (3N), and the wires covered per layer.
   * - MAX_WAIT
     - 3 crossings
     - The longest time the board may hold a hit before sending it.
   * - KEEP
     - 19 crossings
     - A stored hit takes part in the match while its age is 0 to 18.
   * - HOLD
     - 15 crossings
     - A segment is held for pairing and for the ghost check during the
       15 crossings after the one in which it completed.
   * - L
     - 10 crossings
     - Latency, 30 core cycles, from the hit word's crossing to the track
       word's crossing.
   * - R
     - 2 crossings
     - Next-chamber segments transferred up to crossing h + 2 are visible
       to the pairs of hit crossing h.

Crossings and board transfers
-----------------------------

A crossing is three core cycles, numbered phase 0, 1 and 2. Phase 0 is the
cycle in which ``bx_strobe`` is high at the pins. Crossings are counted from
the first locked crossing, and origins and stamps use the count modulo 32.

Every board port transfers one word per crossing in a fixed phase. The word
of crossing n is on the input pins during crossing n and is captured by the
clock edge that ends phase 2 of crossing n. The track word of crossing n is
launched by the edge that starts phase 0 of crossing n and held for the whole
crossing. Port registers load only at these edges, so every hit,
next-chamber and track path is a multicycle path of 3 core cycles (hold 2).
All times below are measured from the rising edge of ``clk`` at its pad, or
of ``tck`` for the TAP pins.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Timing
   * - ``hit_a``, ``hit_b``
     - Valid from 11 ns after the edge that starts the crossing until 2 ns
       after the edge that ends it.
   * - ``nc_in``
     - Valid from 13 ns after the edge that starts the crossing until 2 ns
       after the edge that ends it. The extra time covers the backplane.
   * - ``trk_out``
     - Valid 12 ns after the edge that starts the crossing, into 10 pF, and
       held until the edge that starts the next crossing.
   * - ``bx_strobe``
     - Sampled at every core edge and timed as a single-cycle path. Each
       level must be valid from 4.0 ns after one edge until 1.0 ns after
       the next.
   * - ``tms``, ``tdi``
     - Valid from 20 ns after a rising edge of ``tck`` until 2 ns after the
       next.
   * - ``tdo``
     - Launched by the falling edge of ``tck`` and valid 20 ns before the
       next rising edge.

Lock
^^^^

After ``rst_n`` is released, the core leaves reset through a two-stage
synchroniser and the lock bit is clear. The first strobe sampled with the
core out of reset aligns the phase counter and sets the lock bit. That
crossing is the first locked crossing and its words are captured at its end.
From then on the phase counter runs freely and is never realigned. A cycle
in which the strobe disagrees with phase 0 (high in phase 1 or 2, or low in
phase 0) increments the phase error counter instead.

If ``rst_n`` rises in the cycle in which the strobe is high (phase 0 of
crossing r), crossing r is ignored and crossing r + 1 is the first locked
crossing. If it rises in phase 1 or 2, crossing r + 1 can also be ignored.
Release ``rst_n`` in phase 0 when you need to know the first locked
crossing.

Until the lock bit is set, every board input word is ignored and ``trk_out``
drives ``16'h0000``. After lock, ``trk_out`` carries a word in every
crossing, which is ``16'h0000`` for crossings whose batch lies before the
first locked crossing or accepted no hit.

Words
-----

Hit word
^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 15
     - Valid.
   * - 14:13
     - Layer, 0 to 3.
   * - 12:6
     - Wire, 0 to 127. Only wires 0 to G − 1 are covered, and a hit on any
       other wire is ignored.
   * - 5:0
     - Drift time in quarter crossings (6.25 ns). Bits 5:2 are whole
       crossings.

A hit word is accepted when it is valid, the lock bit and the run bit are
set, and its wire is below G. The board can hold a hit for up to MAX_WAIT
crossings before sending it.

Next-chamber word
^^^^^^^^^^^^^^^^^

Outside a configuration packet, a word on ``nc_in`` is decoded as follows.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Bits
     - Meaning
   * - 15:12 = ``4'hA``
     - Configuration header.
   * - 15:14 = ``2'b01``
     - Next-chamber segment. Bits 13:6 are the position (unsigned, in half
       wires), bits 5:2 the slope (signed) and bits 1:0 the quality.
   * - any other value
     - Idle, ignored.

Track word
^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 15
     - Matched. A track is reported in this word.
   * - 14:13
     - Number of pairs extrapolated for this batch and not removed by a
       cancel, 0 to 3.
   * - 12:5
     - Position of the outer (B) segment of the reported track.
   * - 4:1
     - Slope of the outer (B) segment of the reported track.
   * - 0
     - Set when both segments of the reported track have quality 3.

When bit 15 is clear, bits 12:0 are zero and bits 14:13 still give the
number of pairs.

Segment finding
---------------

Each superlayer has its own hit store, templates, match and arbitration. A
is fed from ``hit_a`` and B from ``hit_b``. In the rules below, h is the
crossing in which the hit word was transferred, and the batch of crossing h
is the work that the hit words of crossing h start.

Hit store
^^^^^^^^^

The store holds one entry per layer and wire: a valid bit, an origin (5
bits) and a drift time (6 bits). An accepted hit of crossing h gets the
origin (h − drift[5:2]) mod 32 and overwrites the entry of its layer and
wire. In crossing n the age of an entry is (n − origin) mod 32. An entry is
live in crossing n when it is valid and its age is 18 or less. The store
seen by the match of crossing h already contains the new hit of crossing h.

Templates
^^^^^^^^^

The new hit of crossing h, with layer L, wire W, drift d and origin
o\ :sub:`new`, selects one template row at the address {L, d} (8 bits). A
row is 128 bits and holds four 32-bit templates t = 0 to 3, at row bits
[32t + 31 : 32t]. Inside a template, bits 31:28 are the signed slope S, and
each layer l = 0 to 3 has a field at bits [7l + 6 : 7l], in which bit
7l + 6 is the wire select sel\ :sub:`l` and bits [7l + 5 : 7l] are the
expected drift exp\ :sub:`l`. For the new hit's own layer L, sel\ :sub:`L`
is used, exp\ :sub:`L`\ [0] is the half-wire bit of the position and
exp\ :sub:`L`\ [5:1] are ignored.

Match
^^^^^

Only a crossing with an accepted hit produces candidates in that
superlayer. Group g (0 to G − 1) covers wires g and g + 1 of every layer,
and wire G is always empty. Template t gives a candidate in group g when:

* W = g + sel\ :sub:`L`\ (t), and
* for every layer l other than L, the entry at wire g + sel\ :sub:`l`\ (t)
  is live, the absolute difference between its drift and
  exp\ :sub:`l`\ (t) is at most TOL, and its origin offset
  δ\ :sub:`l` = (origin − o\ :sub:`new`) mod 32, read as a signed 5-bit
  value (16 to 31 are negative), lies in −3 to +3.

The residual R is the sum of those three drift differences. In each group
the template with the lowest R wins, and the lowest t wins a tie. The
candidate then carries:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Value
   * - position P
     - 2g + exp\ :sub:`L`\ (t)[0], 8 bits.
   * - slope S
     - Bits 31:28 of the template, signed.
   * - residual R
     - As above.
   * - quality Q
     - 3 if R ≤ 1, 2 if R ≤ 4, otherwise 1.
   * - origin o
     - (o\ :sub:`new` + min(0, δ\ :sub:`l` over l ≠ L)) mod 32, which is
       the earliest origin of its hits.
   * - wires w\ :sub:`l`
     - W for layer L and g + sel\ :sub:`l`\ (t) for every other layer.

Arbitration and ghosts
^^^^^^^^^^^^^^^^^^^^^^

In crossing h only groups W − 1 and W can hold candidates. Of these, the
one with the lowest R is kept, and the lower g wins a tie. The kept
candidate is then compared with the survivors of crossings h − 15 to h − 1
that use the same wire in the same layer as it does.

* When one of them has a residual equal to or lower than its own, the kept
  candidate is dropped as a ghost, and nothing else changes.
* Otherwise it survives, is recorded as the survivor of crossing h, and is
  the superlayer's segment of crossing h. Every survivor that shares a wire
  with it then has a higher residual, and each of them is cancelled.

A superlayer therefore gives at most one segment per crossing. On equal
residuals the earlier segment stays and the later candidate is dropped. A
candidate that shares wires with a better survivor and with a worse one is
dropped and cancels neither.

Cancelled segments
^^^^^^^^^^^^^^^^^^

When the segment of crossing h′ cancels an earlier segment S of its
superlayer, S is removed as the table shows.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Where
     - Effect
   * - Ghost history
     - S no longer drops candidates from crossing h′ + 1 on. A candidate
       that S dropped before the cancel stays dropped.
   * - Batches h′ − 6 and earlier
     - No effect, because their words have been launched.
   * - Batches h′ − 5 to h′
     - Every kept pair that contains S is removed from the batch. Bits 14:13
       of the batch's track word count only the pairs that remain, and the
       word reports the lowest-rank matched pair among them. A removed pair
       is not replaced by a candidate that the batch did not keep, and a
       batch with no pair left gives ``16'h0000``.
   * - Batches h′ + 1 and later
     - S is not held, so it forms no pair candidate, and the kept pairs are
       chosen from the other candidates.

The cancel is decided at the end of crossing h′ + 3, which is the edge that
launches the word of batch h′ − 6. The word of batch h′ − 5, launched one
crossing later, is the oldest that a cancel can change. No word moves to
another crossing, so the latency of every track stays L.

For example, take an A segment of residual 2 that completes in crossing
100 and pairs with a B segment of crossing 98, so that its word is on
``trk_out`` in crossing 110. If an A candidate of residual 0 on one of its
wires completes in crossing 101 to 105, crossing 110 carries ``16'h0000``
and the better segment's own word appears 10 crossings after it completes.
If the better candidate completes in crossing 106, you see both words. If
its residual is 2 as well, it is dropped and only the word in crossing 110
appears.

Pairing and extrapolation
-------------------------

Pairs
^^^^^

A segment of crossing h is new in batch h and is held in batches h + 1 to
h + 15. The pair candidates of batch h have fixed indices, which break ties:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Index
     - Candidate
   * - 0
     - New A segment with new B segment.
   * - k = 1 to 15
     - New A segment with the B segment of crossing h − k.
   * - 15 + k, k = 1 to 15
     - A segment of crossing h − k with the new B segment.

A segment with origin o that completes in crossing c has the full origin
c − ((c − o) mod 32), which is the crossing number of its origin, because o
lies 0 to 18 crossings before c. A candidate passes when both segments
exist, their full origins differ by at most 3, the position difference is
at most PTOL and the slope difference is at most STOL. Its score is the sum
of the absolute position and slope differences. Up to three passing
candidates with the lowest score are kept, ordered by (score, index), and
ranked 0 to 2 in that order. The number kept is the number of pairs that
the track word reports.

The full origin of a pair is the earlier of the full origins of its two
segments.

Windows
^^^^^^^

Each pair reads one window entry at the 9-bit address
{S\ :sub:`A`\ [3:0], S\ :sub:`B`\ [3:0], P\ :sub:`B`\ [7]}. The low edge
comes from window table 0 and the high edge from window table 1, 16 bits
each, of which bits 15:12 are unused. The position window is
[P\ :sub:`B` + low[7:0], P\ :sub:`B` + high[7:0]] with both offsets sign
extended and computed in 10-bit signed arithmetic without wrap. The slope
window is [low[11:8], high[11:8]], signed. A next-chamber segment matches
when it is visible and valid and its position and slope lie inside both
windows, edges included.

Next-chamber store and visibility
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every accepted crossing m has one next-chamber entry m (address m mod 512),
which holds the segment word if a segment was transferred in crossing m and
is empty otherwise. A crossing that carries a configuration header or data
word has an empty entry. Entry m is visible to batch h only when:

* m ≤ h + R,
* m is the first locked crossing or later, and
* the run bit was set when m was transferred.

An entry that fails any of these reads as empty.

Walk
^^^^

Each pair reads at most two entries. The first read is entry
m\ :sub:`1` = full origin + NC_LAG, and the pair is matched if that entry
matches. Otherwise a second read follows. It is entry m\ :sub:`1` − 1 when
entry m\ :sub:`1` is a visible, valid segment whose position is above the
high edge of the position window, and m\ :sub:`1` + 1 otherwise, and the
pair is matched if that entry matches.

Track
^^^^^

The reported track of batch h is the matched pair with the lowest rank
among those that no cancel removed. Its word is transferred in crossing
h + L. A batch without pairs gives
``16'h0000``.

Throughput
^^^^^^^^^^

The extrapolator takes three pairs in every crossing, so every crossing that
offers three or more passing candidates reports three pairs, unless a cancel
removes some of them. This is a
capacity per crossing and not a sustained rate that the ports can feed. At
one hit word per superlayer per crossing, a superlayer completes at most four
segments of four distinct hits in 16 crossings. Because each pair is formed
once, in the crossing in which its later segment completes, at most 16 pairs
can form in 16 crossings, which is a sustained mean of at most 1.0 pair per
crossing. The testbench therefore measures ``FIGURE pairs_per_crossing`` as
the mean number of pairs over the crossings that were offered three or more,
in bursts that the sustained workload arranges.

Configuration
-------------

Packets
^^^^^^^

Configuration packets arrive on ``nc_in`` and are taken only while the lock
bit is set. A packet starts with a header word, whose bits 15:12 are
``4'hA``, bits 11:10 the target and bits 9:0 the address. Its data words
follow in the next crossings, one per crossing, and are consumed as data
whatever their content.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Target
     - Address
     - Data words
   * - 0, templates A
     - row, bits 7:0
     - 8 words. Word i is row bits [16i + 15 : 16i].
   * - 1, templates B
     - row, bits 7:0
     - 8 words, as for target 0.
   * - 2, windows
     - entry, bits 8:0
     - 2 words, the low edge (window table 0) and then the high edge
       (window table 1).
   * - 3, register
     - number, bits 3:0
     - 1 word.

Address bits above those listed are ignored. A packet that is cut by
``rst_n`` is lost. A table packet whose last word was transferred before
the crossing in which ``rst_n`` is asserted is still written.

Registers
^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 12 48

   * - Number
     - Name
     - Bits
     - Reset
     - Function
   * - 0
     - CONTROL
     - [0] run
     - 0
     - Enables hit acceptance and the next-chamber store.
   * - 1
     - MATCH
     - [2:0] TOL
     - 2
     - Drift tolerance of the match.
   * - 2
     - PAIR
     - [7:0] PTOL
     - 4
     - Position tolerance of pairing.
   * -
     -
     - [11:8] STOL
     - 2
     - Slope tolerance of pairing.
   * - 3
     - NC
     - [3:0] NC_LAG
     - 0
     - Offset of the first next-chamber read, in crossings.

A write to any other register number is consumed and has no effect.
Unlisted bits are ignored. A register write takes effect at the end of
phase 0 of the crossing after the packet's last word. For a CONTROL packet
whose header is in crossing c, hits and next-chamber segments are accepted
from crossing c + 2 when it sets run, and those of crossings c and c + 1 are
still accepted when it clears run. Table contents are not reset.

A table packet (targets 0 to 2) is judged on its header. If run is set, or
the BIST owns or has requested the SRAMs, when the header is decoded, the
whole packet is dropped and the drop counter (8 bits, saturating)
increments there. A BIST request that arrives later in the packet still
blocks the write, and the packet is then counted at its last word. The last
word is judged when it is decoded, in phase 0 of the crossing after it, and a
request after that point does not stop the write. Either way a packet is
counted once. A CONTROL write that would set run while the BIST owns or has
requested the SRAMs leaves run clear and also increments the drop counter.
It is judged when its data word is decoded, in phase 0 of the crossing after
that word.

The BIST has requested the SRAMs from the rising edge of own that the
sequencer accepts, with run clear, until it owns them. A refused request
blocks no table packet and no CONTROL write.

TAP and memory BIST
-------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It has no
boundary-scan register. Capture-IR loads ``4'b0001``. The instruction
changes on the falling edge of ``tck`` in Update-IR, and BIST_CTRL on the
falling edge in Update-DR. On the falling edge of ``tck`` in
Test-Logic-Reset, the TAP selects IDCODE and clears BIST_CTRL. A scan or a
reset through ``tms`` therefore takes effect even when ``tck`` stops low in
the state that ends it.

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 54

   * - Code
     - Instruction
     - Length
     - Data register
   * - ``0001``
     - IDCODE
     - 32
     - ``32'h15A4D997``, read only.
   * - ``1000``
     - BIST_CTRL
     - 2
     - BIST control, read back as written.
   * - ``1001``
     - BIST_STATUS
     - 32
     - BIST and trigger status, read only, loaded in Capture-DR.
   * - ``1111`` and every other code
     - BYPASS
     - 1
     - Bypass, captures 0.

.. list-table:: BIST_CTRL
   :header-rows: 1
   :widths: 12 16 72

   * - Bit
     - Name
     - Function
   * - 0
     - own
     - Requests the BIST ports of all ten SRAMs.
   * - 1
     - start
     - A rising edge starts a March test.

.. list-table:: BIST_STATUS
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Name
     - Function
   * - 0
     - owned
     - The SRAMs are on their BIST ports (``A_BIST_EN`` is high).
   * - 1
     - running
     - A March test is running.
   * - 2
     - done
     - The last March test ran to its end.
   * - 3
     - pass
     - Done, and no fail bit is set.
   * - 4
     - refused
     - Set by an own request with run set, a start while running, or a
       start while the ports are not owned. Cleared by the next rising edge
       of own that is not itself refused.
   * - 14:5
     - fail
     - Sticky fail bits of TPL_A0, TPL_A1, TPL_B0, TPL_B1, NCS0, NCS1,
       NCS2, NCS3, WIN0 and WIN1, from bit 5 upwards.
   * - 15
     - run
     - The run bit of CONTROL.
   * - 23:16
     - phase errors
     - Phase error counter, 8 bits, saturating.
   * - 31:24
     - drops
     - Drop counter, 8 bits, saturating.

The status word is kept in a snapshot register in the ``clk`` domain. While
BIST_STATUS is selected and the TAP passes from Select-DR-Scan through
Capture-DR, the snapshot is frozen, so every read returns one consistent
word. The freeze reaches ``clk`` through a two-stage synchroniser, which
needs ``tck`` to run well below ``clk``, as it does at 10 MHz.

BIST ownership
^^^^^^^^^^^^^^

The BIST sequencer, not the TAP, drives ``A_BIST_EN`` of every SRAM.
BIST_CTRL is synchronised into ``clk`` as one word, so the own and start
changes of one update reach the sequencer in the same cycle. It acts on
them at the fifth or sixth ``clk`` edge after the falling edge of ``tck``
in Update-DR, 4 to 6 cycles after it:

* A rising edge of own with run clear switches the SRAMs to their BIST
  ports. The sequencer holds every SRAM enable low for three cycles, raises
  ``A_BIST_EN``, holds the enables low for three more cycles, and then
  reports owned. Batches accepted before run was cleared read the SRAMs
  for up to L crossings, so the first of these quiet cycles comes no
  earlier than 30 cycles after the edge that cleared run. A rising edge of
  own with run set is refused.
* A rising edge of start while owned and not running starts March C- on all
  ten SRAMs at once, each over its own depth, with all-zero and all-one
  words. The fail bits, done and pass are cleared at the start. Done is
  set when every SRAM has finished, and pass with it when no fail bit is
  set.
* A rising edge of start while running is refused and the March test
  continues. A rising edge of start while the ports are not owned is
  ignored and also sets refused. A start that rises in the same update as
  own is ignored and sets refused.
* A falling edge of own aborts a running test and switches the ports back
  with the same three quiet cycles on each side, after which the SRAMs are
  functional again. Table packets and CONTROL writes whose header is
  captured at the twelfth ``clk`` edge after the update or later are
  accepted.
  Done, pass and the fail bits keep their values until the next start or
  ``rst_n``.
* When own falls and start rises in one update, no March starts, refused
  is set, and done, pass and the fail bits keep their values.

A request must be withdrawn and made again to be seen as a new request.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Clears the hit stores, the ghost histories, the held segments, every
       pipeline, the registers (run clear, thresholds to their reset
       values), the phase error and drop counters, the lock bit, the BIST
       sequencer and the ownership (``A_BIST_EN`` low). SRAM contents are
       kept. A table write that is still due from a packet completed before
       the crossing of the assertion is made by the end of phase 1 of that
       crossing, and every other SRAM enable is low during reset. That
       write is never in the cycle in which ``A_BIST_EN`` changes, so the
       port switch is safe. The TAP is not touched, and a request that
       still stands in BIST_CTRL after the release is not a new request.
       Batches in flight are lost, and ``trk_out`` drives ``16'h0000``
       from the assertion until the track words of batches accepted after
       lock.
   * - ``trst_n`` alone
     - Loads IDCODE into the instruction register and clears BIST_CTRL,
       which withdraws any request. The sequencer aborts a running March
       test as soon as the withdrawal has passed its synchroniser, and
       returns the ports within six crossings of the fall of ``trst_n``.
       The trigger keeps running. Test-Logic-Reset reached through ``tms``
       has the same effect, counted from the falling edge of ``tck`` in
       that state.
   * - ``test_mode``
     - Bypasses the reset synchroniser, so the core reset follows the
       ``rst_n`` pin directly and the tester controls it. ``trst_n`` acts
       on the TAP as in functional mode.

After ``rst_n`` rises, the synchroniser holds the core in reset for two
more clock edges, and the ports accept nothing until the first locked
crossing (see Lock). In that crossing a configuration header is taken, but
hit words are ignored because run is clear until a CONTROL write sets it. After
``trst_n`` ends, the first scan of a data register without an instruction
scan reads the IDCODE. ``trst_n`` reaches the TAP registers without a
synchroniser, as in IEEE 1149.1, so ``tms`` must be held high (or ``tck``
stopped) while ``trst_n`` rises. The TAP then stays in Test-Logic-Reset
whichever ``tck`` edge the release meets.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Hit on a wire whose entry is still live
     - The new hit overwrites the entry. An entry that ages out in the
       same cycle as a write keeps the write.
   * - Table write against a trigger read of the same SRAM
     - Table writes need run clear. Batches accepted before run was cleared
       read the tables for up to L crossings, and for them the order of the
       write and their reads is free. Load tables L crossings or more after
       clearing run.
   * - Next-chamber write against a read at a half swap
     - The write half and the read half are never the same SRAM. Entry m is
       written into the write half in crossing m + 1 and into the other
       half in crossing m + 2, so both halves hold it from crossing m + 3.
       What a batch sees follows only the visibility rule, whatever the
       swap phase.
   * - Header or segment word inside a packet
     - Consumed as packet data. The next-chamber entry of that crossing is
       empty.
   * - Register packet during a run
     - Accepted, effective from the end of phase 0 of the crossing after
       its last word. A batch
       in flight at the change can use either value in each of its stages,
       so change thresholds only while run is clear.
   * - Table packet during a run
     - Dropped, and the drop counter increments.
   * - CONTROL write that clears run
     - Hits and segments of the header's crossing and the next one are
       still accepted, and none after. Batches already accepted complete
       and send their track words.
   * - BIST request (own) less than L crossings after run is cleared
     - Accepted. The ports switch once the batches already accepted have
       read the SRAMs, and those batches send their track words. Table
       packets and CONTROL writes that set run are dropped from the
       accepted edge on.
   * - Table packet while the BIST owns or has requested the SRAMs
     - Dropped, and the drop counter increments once, at the header or,
       for a request that arrives during the packet, at its last word.
   * - CONTROL write that sets run while the BIST owns or has requested
       the SRAMs
     - Run stays clear, and the drop counter increments.
   * - BIST request (own) while run is set
     - Refused, and the ports stay functional. Clear run, then withdraw and
       repeat the request.
   * - BIST start while a March test is running
     - Refused, and the test continues.
   * - Own withdrawn while a March test is running
     - The test is aborted and the ports return to functional.
   * - ``rst_n`` alone in mid-traffic
     - As in the reset table. Hits, segments and packets of the crossing
       in which it is asserted are lost.
   * - ``trst_n`` alone in mid-March
     - The test is aborted and the ports return. A table packet whose last
       word arrives before the ports have returned is dropped and counted.
   * - Strobe out of phase after lock
     - Counted in the phase error counter. Capture and launch phases and
       the latency do not change.

Test mode
---------

With ``test_mode`` high the chip is a full-scan design of eight chains.
Shift runs at 25 MHz with ``scan_en`` high, and the tester drives ``clk``
and ``tck`` together in phase, as two scan clocks. Every port is then a
single-cycle path in the 40 ns period. Inputs must be valid from 11 ns after
a rising edge until 2 ns after the next, ``trk_out`` is valid 13 ns before
the next rising edge and ``tdo`` 5 ns before it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pins
     - Use in test mode
   * - ``hit_a[3:0]``
     - Scan inputs of chains 0 to 3.
   * - ``hit_b[3:0]``
     - Scan inputs of chains 4 to 7.
   * - ``trk_out[7:0]``
     - Scan outputs of chains 0 to 7, in shift and in capture.
   * - ``trk_out[15:8]``
     - Driven from their functional registers. Do not compare them.
   * - ``scan_en``
     - High for shift, low for capture. It also opens every clock gate
       ahead of its latch.
   * - ``rst_n``
     - Core reset, applied directly.

Only one of ``clk`` and ``tck`` pulses in each capture cycle. The two
clocks share no capture edge, so a pattern never relies on the order of a
``clk`` capture and a ``tck`` capture.
