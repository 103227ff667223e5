Route-35: useful skew in the ECO
================================

Route-35 and the two shorter trials before it start from route-33's routed
database, whose stage inputs up to detailed routing are those of the
current flow, and run the ECO stage again with a changed ECO. Route-35 went
on through ``make signoff``. Each ran with 4 or 8 threads beside the others.

The cause
---------

Route-34's three failing endpoints are ``stage1_residual[17:19]`` of tile 11
in bank B. The path is about 25 cells of compare logic behind the slot ring copy
``g_group[0].sd[1]``, which drives four fanout buffers (110 to 125 fF). The
ECO's resizer read +0.024 ns in its own session, but its extraction after
the reroute read -0.427 ns. Comparing route.odb with the patched database
showed why: 14 of the 27 resizes did not fit their gap, and the legalizer
moved them by up to 68.7 um, among them ``wire1639`` (35 um) on the worst
path itself and the slot ring copy ``sd[2]`` (68.7 um).

The capture registers had room on their other side. On route-34's final
database, with sign-off's parasitics, their outgoing paths had 1.02 to
1.36 ns of setup and their D inputs 0.65 ns of hold at the fast corner; only
the scan input (``SCD``, fed by the chain's previous register) was close, at
0.19 to 0.21 ns in shift and capture.

Trials
------

.. list-table::
   :header-rows: 1

   * - ECO
     - session after the resize
     - extracted after the reroute
     - what it showed
   * - route-34 (``5a15ea3``)
     - +0.024 ns
     - -0.427 ns, TNS -1.11 ns
     - far resizes
   * - A: resizes that move over 6 um taken back, resizer again
     - -0.273 ns (35 resizes taken back in three rounds)
     - -0.427 ns, TNS -1.09 ns
     - the remaining resizes gain nothing once rerouted
   * - B: a cell at the clock pin of each failing register, hold room
       counted over every input
     - -0.278 ns (18 registers, all ``sg13g2_buf_1``)
     - -0.203 ns, TNS -0.43 ns
     - the scan input's hold limited every register to the smallest cell
   * - route-35: as B, with the scan input padded on its own
     - +0.045 ns (18 registers, 3 scan inputs padded)
     - +0.011 ns, hold +0.050 ns at the fast corner
     - closes setup

Trial A ran the clock cells as well, but they found no register: the odb
name escapes the brackets of a generate block (``g_tile\[11\]``) that the
timer's name shows, so ``findITerm`` on the timer's name returned NULL, and
the trial showed the resize rounds alone. The hold padding procedure had the
same fault, unseen because it had found no endpoint since route-28; both now
take the instance from the timer's pin object.

The procedure (``flow/eco_skew.tcl``) picks for each register the smallest
of ``sg13g2_buf_1``, ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1`` and
``sg13g2_dlygate4sd3_1`` (about 0.13, 0.24, 0.32 and 0.60 ns at the slow
corner into one clock pin) whose delay covers the miss, within the room
that the outgoing paths (late derate) and the functional hold checks (fast
delay) leave, times the register again and steps down where a check falls
under 50 ps. A scan input left short then gets a delay cell of its own.
In route-35 the tile 11 registers took ``sg13g2_dlygate4sd3_1`` and moved
from -0.383 ns to +0.150 to +0.285 ns in the session. The legalizer placed
the new cells 3 to 51 um from their registers, since bank B's tiles are
full; the extraction after the reroute includes those wires.

Route-35's ECO and antenna rounds each ended with one Metal2 spacing
violation between ``clk_gates_ne_entry`` and ``_070540_`` at (1,827.55,
2,009.18) um, as route-34's did. It lies against the held copy of the
trunk's via patch, which is drawn wider than the router's own patch, and
the trunk's own wire is attached again after the reroute: sign-off's
routing, DRC and LVS checks pass on route-34, and routing passes on
route-35.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-34
     - Route-35
   * - setup, func, bist and tap, slow corner
     - -0.334 ns, 3 endpoints
     - +0.018 ns, none failing
   * - worst setup path
     - tile 11 ``sd[1]`` to ``stage1_residual[19]``
     - tile 0 ``stage1_residual[18]`` (delayed by
       ``sg13g2_dlygate4sd1_1``) to ``stage2_late[1]``
   * - hold, fast corner
     - +0.049 ns
     - +0.049 ns

``signoff run`` gave SIGNOFF FAIL with 27 checks passed, DRC, LVS,
routing, clocks, electrical, crossings, IR, gate-level simulation and
mutants among them. The slack check failed only on its three pending rows,
which now cover nothing ("remove the row"), and the record check on the
setup figure, which moved from route-34's -0.334 ns.

The project's clock report failed at the slow corner: the three tile 11
registers behind ``sg13g2_dlygate4sd3_1`` reached 3.597 ns of insertion
(limit 3.5 ns), and the skew rose from 0.438 to 0.792 ns (limit 0.6 ns).
The cells gave about 0.7 ns with their wire, not the 0.6 ns of the ladder,
on registers whose insertion was about 2.9 ns. The typical corner read
2.289 ns and a skew of 0.505 ns, and the fast corner passed. The scan shift
through all eight chains passed.

Stage time: ECO 1,234 s with 8 threads beside two other runs.

The cap
-------

The procedure now also holds each delayed register's insertion under the
specification's skew limit above the earliest register and under its
insertion limit, each less 80 ps for the cell's wire after legalization,
and adds an ``sg13g2_buf_1`` in front of the clock cell where the largest
single cell under the cap leaves setup short. For tile 11 that leaves about
0.45 ns of insertion, against the 0.40 ns of slow-corner delay that
``stage1_residual[19]`` needs in the ECO's own timing.

The step-up
-----------

Several registers of route-35 kept a pick whose measured gain fell short,
because a sharp clock edge into one pin gives about a quarter less delay
than the ladder's figures (for example tile 0 ``stage1_residual[4]`` with
``sg13g2_buf_1``: +0.017 ns against the 50 ps margin). The procedure steps
such a register up the ladder while the room allows. A run of ``ec42914``
with the step-up but without the cap read +0.056 ns in the ECO's session
and +0.018 ns after its reroute, and was stopped in its sign-off, since it
had picked the same cells for tile 11 as route-35.
