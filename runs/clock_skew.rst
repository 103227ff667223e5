Clock skew at the slow corner
=============================

The project's clock check failed run route-15's final database at the slow
corner on extracted wires, with 0.716 ns of register skew against the limit
of 0.6 ns. Typical (0.469 ns) and fast (0.332 ns) passed. This record traces
where the early and late registers sit, names the causes and describes the
changes to the clock tree stage (``flow/cts.tcl``) and to the clock report
(``flow/clock_report.tcl``). The new tree has been timed on placement
estimates only. It has not been routed or extracted.

What was read
-------------

Three readings of route-15 at the slow corner were compared register by
register: the final database with the SPEF that the clock report extracts,
the same database on the clock stage's placement estimate (clock wires at
the Metal4 and Metal5 average), and route-15's clock tree database on that
estimate. The two estimates agree within 0.02 ns on every register, so
repair and the ECO left the tree as the clock stage built it. Each register
was traced up to its branch buffer, through its first clock gate, and the
wire capacitance of every clock net was compared between the estimate and
the extraction, with routed lengths taken from the final DEF.

Distribution
------------

On extracted wires the 10,526 ``clk`` registers span 2.580 to 3.295 ns,
with the 1st and 99th percentiles at 2.628 and 3.083 ns. The placement
estimate of the same tree reads 2.525 to 3.001 ns (0.476 ns of skew).

.. list-table:: Route-15, slow corner, registers by branch
   :header-rows: 1

   * - Branch
     - Registers
     - Estimate, mean (ns)
     - Extracted, min / mean / max (ns)
     - Extracted less estimate (ns)
   * - SE gates
     - 2,421
     - 2.755
     - 2.580 / 2.797 / 2.951
     - +0.042
   * - SE free
     - 1,124
     - 2.740
     - 2.604 / 2.805 / 2.899
     - +0.065
   * - NW free
     - 454
     - 2.731
     - 2.639 / 2.818 / 2.888
     - +0.088
   * - NE free
     - 827
     - 2.706
     - 2.707 / 2.823 / 2.941
     - +0.116
   * - SW free
     - 1,093
     - 2.694
     - 2.616 / 2.838 / 3.059
     - +0.144
   * - NE gates
     - 1,053
     - 2.754
     - 2.837 / 2.890 / 3.022
     - +0.136
   * - SW gates
     - 1,846
     - 2.789
     - 2.623 / 2.912 / 3.295
     - +0.123
   * - NW gates
     - 1,708
     - 2.823
     - 2.594 / 2.938 / 3.083
     - +0.115

The tails are small groups. Of the 105 registers below the 1st percentile,
76 sit under ``u_pair.u_held_gate`` copies in the SE gate branch, behind a
late-gate feed (clone 7 at 2.580 ns). Of the 103 above the 99th percentile,
101 sit under bank A entry-gate copies of tiles 0 and 1 in the SW gate
branch, placed at x 1,000 to 1,130 um and y 700 to 930 um, in and below the
channel of the ``u_nc_buffer`` SRAM row (y 850 to 1,042 um). Their paths run
1,150 to 1,200 um from the branch buffer. Registers hang 6 to 9 buffers
below their branch buffer. The SRAM clock pins hang 3 to 5 buffers below it.

Causes
------

**The estimate misses the capacitance of the long tree wires.** Per
register, the extracted arrival exceeds the estimate by 0.098 ns on average
and by 0.01 to 0.34 ns in all, and the excess follows the wire capacitance
that the estimate misses along the path (correlation 0.98). The branch
buffers' outputs agree within 0.02 ns, so all of it lies below them.

.. list-table:: Route-15 clock nets, estimate against extraction
   :header-rows: 1

   * - Nets
     - Count
     - Routed / half-perimeter
     - Extracted / estimated wire capacitance
     - Extracted fF per routed um
   * - trunk
     - 6
     - 1.25
     - 0.96
     - 0.116
   * - upper tree
     - 203
     - 1.13
     - 1.38
     - 0.171
   * - late-gate feeds
     - 120
     - 1.13
     - 1.58
     - 0.178
   * - gate outputs
     - 658
     - 0.92
     - 1.49
     - 0.190
   * - leaves
     - 3,015
     - 1.12
     - 1.12
     - 0.177

The estimate charges clock wires 0.126 fF/um, the Metal4 and Metal5
average. The routed tree nets extract at 0.17 to 0.19 fF/um, because they
run among signal wires. The trunk, at double spacing, extracts below the
average. Paths with long upper nets and feeds are stretched most.

**Nets that cross an SRAM row detour.** Only 26 clock nets cross a macro
row, but they are routed at 1.45 times their half-perimeter against 1.10
for the rest, and the late-gate feed ``clk_feed_118`` at 3.1 times (353 um,
1,091 um routed). All of the large residual errors are in the SW quadrant
below the ``u_nc_buffer`` row, whose branch buffers sit above it. With the
wire capacitance set to the extracted value (below), the remaining error
below the branch buffers is -0.05 to +0.09 ns everywhere else and up to
+0.25 ns there.

**The balancing steps leave wide windows.** Gates were fed from higher up
only when 0.2 ns late, and slowed only when 0.2 ns early against a
reference halfway between the free and gated means. A feed can also
overshoot (the SE ``u_held_gate`` copies) or fall short, because the
fanout limit of 8 fills the nets just above the leaves and the feed's own
long wire is slow (the bank A tile 1 copies). The estimate already had
0.476 ns of skew, more than the 0.45 ns that the plan budgets.

**The SRAM clock pins ride on a macro tree of their own.** The tree builder
splits each branch into a register tree and a macro tree (``CTS-0011``),
and the macro tree is 1 or 2 buffers deep. No later step looked at macros,
so the SRAM clock pins arrived 0.67 to 0.80 ns before the register mean on
the estimate and 0.69 to 0.92 ns on extracted wires, against the 0.3 ns
that the plan asks for. Their paths run 360 to 990 um from the branch
buffer, so distance is not the cause.

**The inverted tck has a tree of its own.** ``tdo`` and ``tdo_enable``
hang on the output of an inverter with two levels of tree buffers, 0.33 ns
after the other 60 ``tck`` registers. In route-15 they fell inside the
``clk`` range. With a tighter ``clk`` range they set the joint skew (0.671 ns
in a trial of the new tree).

Changes
-------

The clock tree stage keeps its trunk, branches and tree builder. The steps
after the tree builder now work as follows, in this order:

#. Clock nets are timed at 0.18 fF/um and 0.66 ohm/um, the extracted
   values of route-15's tree, from the fanout split on. The trunk then reads
   about 0.17 ns slow, which is common to every ``clk`` register.
#. Late gates are fed from higher up when 0.15 ns late against the free
   registers (0.2 before). A net with up to 7 loads can now take a feed,
   since the limit is 8 (6 loads before).
#. Branch balancing puts its delay buffers ahead of the branch buffer's
   input, where each one drives a single pin, instead of on the branch
   net. The tolerance stays at 0.08 ns.
#. Early gates are slowed when 0.1 ns before the register mean, in up to
   four rounds (0.2 ns against the halfway reference, three rounds, before).
#. Registers more than 0.1 ns before the mean share a ``sg13g2_buf_2`` per
   net. These are mostly single registers that the tree builder hung beside
   the buffers of a mid-level net.
#. Gates still 0.15 ns late against the register mean are fed again, the
   buffers of their first feed are removed, and early gates are slowed in
   two more rounds.
#. Each SRAM clock pin gets a ``sg13g2_buf_4`` at the macro edge, and delay
   cells ahead of it until the pin arrives 0.3 ns before the register mean.
#. The ``tck`` root is delayed to ``clk``'s insertion taken as the branch
   buffers' output on the Metal4 and Metal5 estimate, which the trunk's
   extraction matched, plus the tree's share on the calibrated one.
#. The tree builder no longer gets the small ``tck`` nets (the inverted
   ``tck`` for ``tdo``), which stay on their drivers.

The clock report keeps its limits and its measures. It now also prints
each branch's free and gated registers, the six earliest and six latest
clock gates (copies of a cloned gate together) and a histogram of the
register arrivals in 0.05 ns bins. With these lines it still exits with a
failure where a limit is missed, as it did on route-15's final database and
on an early trial of the new tree (joint skew 0.671 ns), and it stops with
an error on a missing database or an unknown corner.

Result on placement estimates
-----------------------------

The new ``flow/cts.tcl`` was run with 2 threads on copies of two detailed
placements: route-15's own, and a placed and stitched database of commit
``e4ffbb2``. The clock report then read each new tree, and the tree that the
unchanged script had built on the same placement, at every corner. The
calibrated column is the slow corner with clock wires at 0.18 fF/um, read by
the same register trace as above. The ranges cover ``clk`` and ``tck``
registers together, as the joint check does.

.. list-table:: Register insertion and skew on estimated wires (ns)
   :header-rows: 1

   * - Placement and tree
     - Slow
     - Typical
     - Fast
     - Slow, calibrated
   * - route-15, unchanged script
     - 2.525 to 3.085, skew 0.559
     - 1.627 to 1.959, skew 0.333
     - 1.112 to 1.316, skew 0.204
     - 2.777 to 3.325, skew 0.548
   * - route-15, new script
     - 2.601 to 3.014, skew 0.413
     - 1.691 to 1.941, skew 0.251
     - 1.150 to 1.309, skew 0.160
     - 2.897 to 3.300, skew 0.403
   * - ``e4ffbb2``, unchanged script
     - 2.544 to 3.038, skew 0.494
     - 1.642 to 1.948, skew 0.306
     - 1.124 to 1.320, skew 0.197
     - 2.785 to 3.331, skew 0.546
   * - ``e4ffbb2``, new script
     - 2.677 to 2.994, skew 0.317
     - 1.736 to 1.934, skew 0.198
     - 1.177 to 1.309, skew 0.132
     - 2.955 to 3.319, skew 0.364

.. list-table:: Slow corner, estimated wires
   :header-rows: 1

   * - Placement and tree
     - ``clk`` mean (ns)
     - ``tck`` range (ns)
     - SRAM clock pins against the mean (ns)
     - Worst port register against the mean (ns)
   * - route-15, unchanged script
     - 2.759
     - 2.707 to 3.085
     - -0.798 to -0.672
     - -0.204
   * - route-15, new script
     - 2.742
     - 2.868 to 3.013
     - -0.306 to -0.221
     - +0.160
   * - ``e4ffbb2``, unchanged script
     - 2.771
     - 2.720 to 3.038
     - -0.766 to -0.704
     - -0.118
   * - ``e4ffbb2``, new script
     - 2.790
     - 2.828 to 2.905
     - -0.307 to -0.122
     - -0.095

At the typical corner the SRAM pins now arrive 0.081 to 0.206 ns early,
and at the fast corner 0.051 to 0.142 ns early (``e4ffbb2``). The new steps
add 3,200 to 5,200 um² of cells, and the stage took 460 to 570 s with 2
threads, against about 220 s before.

Letting a net with 7 loads take a feed was the last change. Against the
same script without it, it lowered the calibrated skew on route-15's
placement from 0.464 to 0.403 ns and raised it on the ``e4ffbb2``
placement from 0.324 to 0.364 ns.

The clock report on the new ``e4ffbb2`` tree at the slow corner:

.. code-block:: text

   clk 11184 registers  insertion min 2.677 mean 2.790 max 2.994 ns  skew 0.317 ns
   tck    62 registers  insertion min 2.828 mean 2.843 max 2.905 ns  skew 0.077 ns
   branch clk_branch_ne_buf free                                       686 registers  min 2.760 mean 2.793 max 2.842 ns
   branch clk_branch_nw_buf free                                       524 registers  min 2.755 mean 2.781 max 2.809 ns
   branch clk_branch_se_buf free                                      1126 registers  min 2.708 mean 2.741 max 2.801 ns
   branch clk_branch_sw_buf free                                      1175 registers  min 2.722 mean 2.811 max 2.912 ns
   branch clk_gates_ne_buf gated                                      1340 registers  min 2.697 mean 2.747 max 2.828 ns
   branch clk_gates_nw_buf gated                                      1405 registers  min 2.677 mean 2.734 max 2.828 ns
   branch clk_gates_se_buf gated                                      2466 registers  min 2.696 mean 2.814 max 2.913 ns
   branch clk_gates_sw_buf gated                                      2462 registers  min 2.701 mean 2.837 max 2.994 ns
   histogram 2.65-2.70 ns    159 ###
   histogram 2.70-2.75 ns   3393 ##############################################
   histogram 2.75-2.80 ns   3744 ##################################################
   histogram 2.80-2.85 ns   2190 ##############################
   histogram 2.85-2.90 ns    672 #########
   histogram 2.90-2.95 ns    675 ##########
   histogram 2.95-3.00 ns    351 #####
   clk and tck together  skew 0.317 ns
   slow passed

Margin for extraction
---------------------

Estimated wires are not extracted ones. On route-15 the calibrated estimate
read 0.548 ns of skew and extraction 0.716 ns. Below the branch buffers the
calibrated estimate was off by -0.09 to +0.25 ns per register, and by -0.07
to +0.15 ns between the 1st and 99th percentiles. The largest errors sat
under the row crossings in the SW quadrant, which no estimate here models.

The new tree's calibrated skew of 0.364 ns on the ``e4ffbb2`` placement
leaves 0.24 ns for that error within the limit. That about covers the
spread between the percentiles (0.22 ns) but not the full range (0.34 ns).
On both placements the latest registers are again those of bank A's tile 1
entry gates below the ``u_nc_buffer`` row, where route-15's error was
largest, so you should expect the extracted skew to land near 0.5 ns rather
than near 0.35 ns. The next routed run is the test.

Not checked
-----------

- The new tree has not been routed or extracted, and the clock report was
  not run on extracted wires for it.
- Setup and hold after repair were not run on the new tree. The SRAM pins
  now arrive 0.12 to 0.31 ns early instead of 0.7 to 0.9 ns, which gives back
  time on the SRAM read paths and takes hold margin from the SRAM inputs.
- Clock-pin slew at the typical corner was not measured. Each SRAM pin is
  driven by a ``sg13g2_buf_4`` after the delay cells.
- Row crossings are not charged in the estimate. A trial that gave crossing
  nets 1.5 times their estimated capacitance as a net load was combined
  with a feed search that climbed to the trunk, and read 0.916 ns of skew,
  mostly from gates fed off the trunk. Neither change was kept, and the
  crossing charge was not tried alone.
- Splitting the SW and SE branches at the ``u_nc_buffer`` row, which would
  remove most crossings, was not tried, because the scan stitching splits
  its chains by the same quadrants.
