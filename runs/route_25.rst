Route-25: one driver for each clock branch entry
================================================

Route-25 is ``make groute THREADS=4`` and then ``make route THREADS=5`` on
a clone of commit ``622a98d``, started from route-22's database after
detailed placement (same synthesis and placement). It differs from
route-24 in the clock tree stage alone.

Cause
-----

Route-22's clock report reads a skew of 0.662 ns at the slow corner on
its extracted wires, with the north branches 0.25 to 0.35 ns after the
south ones, while the global-route estimate of the same database has
every branch mean within 3.32 to 3.40 ns. Clock paths to one register
under the north-east and one under the south-east free branch, traced in
both, differ at the entry of the branch:

.. code-block:: text

                                        estimate   extracted
   clk_trunk_3_buf/X (drives 8 entries) 0.281 ns   0.229 ns
   clk_branch_ne_buf_delay_0/X          0.415 ns   0.593 ns
   clk_gates_ne_buf_delay_0/X           0.370 ns   0.564 ns
   clk_branch_se_buf_delay_0/X          0.304 ns   0.246 ns

One trunk-end buffer drove all eight branch entries as one net (0.54 pF
extracted), and the first cell of each branch took the slew at the far end
of its entry wire. The north entries cross the template row of superlayer
A. The tree stage now gives each entry its own ``sg13g2_buf_16`` at the
trunk end, on a point-to-point net with the trunk's rule.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - clock tree
     - 411
     - branch means 3.00 to 3.08 ns on the placement estimate, 12
       balancing buffers (15 in route-22)
   * - repair
     - 1,481
     - -0.149 ns (TNS -0.73 ns), hold +0.119 ns
   * - global route
     - 2,267
     - 0 overflow, 9,159,127 um; -0.97 ns (TNS -173 ns) before repair and
       -1.57 ns (TNS -21.5 ns) after it, hold -0.30 ns; 20 slew buffers
   * - detailed route
     - running
     -

Against route-24 at global routing (-1.44 ns before repair, -1.06 ns and
TNS -40.6 ns after it), the TNS is half but the worst endpoint is 0.5 ns
worse. It is again bank B's ``group_skip[0]`` into tile 1's
``stage1_ok[1]``, launched at 3.20 ns and captured at 2.74 ns, through a
string of single-strength ``o21ai`` gates.

Not run here
------------

The branches' balance on extracted wires, which is what this run tests,
is only seen after detailed routing. That had not finished when these
records were written.
