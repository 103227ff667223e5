Route-36: useful skew under the insertion cap
=============================================

Route-36 is ``make signoff THREADS=12`` of ``e9d1857`` in a clean clone. Every
stage up to detailed routing had the same inputs as in route-33 and was
taken from it, as make does by content; the ECO and every later stage ran
again. Two earlier starts of this run stopped in the ECO: one of ``3928c2f``
with a Tcl error in the new cap ('invalid bareword isBlock'), and one of
``37ec0ed`` whose cap came from the SRAMs' clock pins (2.635 ns), which left
tile 11 at -0.216 ns in the ECO's session.

The ECO
-------

The cap came out at 3.373 ns (earliest register 2.813 ns, plus the 0.6 ns
skew limit, less a 40 ps guard). Eighteen registers took a clock cell:

.. list-table::
   :header-rows: 1

   * - Registers
     - Cells at the clock pin
     - Setup in the ECO's session
     - Insertion, slow corner
   * - tile 11 ``stage1_residual[17:19]``, tile 0 ``stage1_ok[1]``
     - ``sg13g2_buf_1`` and ``sg13g2_dlygate4sd2_1``
     - -0.383 to -0.046 ns for ``stage1_residual[19]``, the others +0.002 to
       +0.106 ns
     - 2.92 to 3.30 ns
   * - tile 0 ``stage1_residual[8]``
     - ``sg13g2_dlygate4sd2_1``
     - -0.167 to +0.094 ns
     - 2.92 to 3.21 ns
   * - seven more in tiles 0, 7 and 11
     - ``sg13g2_dlygate4sd1_1``
     - +0.069 to +0.150 ns
     - up to 3.18 ns
   * - six more in tiles 0, 4 and 7
     - ``sg13g2_buf_1``
     - +0.064 to +0.107 ns
     - up to 3.04 ns

The three tile 11 scan inputs took ``sg13g2_dlygate4sd1_1`` (hold 0.111 to
0.132 ns). The resizer then took the session from -0.046 to +0.043 ns,
with one resize in each of its three rounds taken back for moving over
6 um. After the reroute of 74 nets the ECO's own extraction read +0.018 ns
setup in func, bist and tap, and hold +0.049 ns in func and +0.042 ns in
shift and capture at the fast corner, so no hold endpoint was padded. The
reroute ended with the same single Metal2 spacing violation at the held
trunk copy as route-34 and route-35 (see route-35). ECO time 1,321 s.

Sign-off
--------

``signoff run`` ends with **SIGNOFF PASS**: 29 checks passed, and lock,
frozen, rebuilt, levels and faults had nothing to judge (the clone has no
locked copy beside it; ``signoff lock`` in the project passes). Among them:
DRC, LVS, routing, antenna, electrical, clocks, crossings, IR, gate-level
simulation, equivalence, coverage, mutants, and slack with 105 of 105
items.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-34
     - Route-36
   * - setup, func, bist and tap, slow corner
     - -0.334 ns, 3 endpoints
     - +0.018 ns, none failing
   * - worst setup path
     - tile 11 ``sd[1]`` to ``stage1_residual[19]``
     - tile 0 ``stage1_residual[18]`` (behind ``sg13g2_dlygate4sd1_1``) to
       ``stage2_late[1]``; tile 11 ``stage1_residual[19]`` +0.055 ns
   * - hold, every mode
     - +0.049 ns
     - +0.042 ns
   * - cell area
     - 1.6061 mm²
     - 1.6009 mm²
   * - power, workload
     - 81.6 mW
     - 81.8 mW

The record check passes against ``runs/signoff.csv`` as committed with
``e9d1857`` (route-35's slack figures).

The project's checks
--------------------

The clock report fails at the slow corner by 5 ps: the registers run from
2.805 to 3.410 ns, a skew of 0.605 ns against the specification's 0.6 ns.
The one register over the limit is tile 11 ``stage1_residual[18]``, behind
``sg13g2_buf_1`` and ``sg13g2_dlygate4sd2_1``, which the ECO's session put
at 3.284 ns against its cap of 3.373 ns; after legalization and routing
the two cells and their 30 to 50 um of wire gave 0.126 ns more. The other
delayed registers read 2.990 to 3.367 ns. Insertion stays under 3.5 ns,
and the typical (skew 0.383 ns) and fast (0.254 ns) corners pass. The SRAM
clock pins read 2.62 to 2.74 ns.

The scan shift passes through all eight chains on the final database.
Gate-level BIST passes on all ten SRAMs with IDCODE ``15a4d997`` and
reports the injected faults, hold buffers take 0.24% of the cell area, the
IR drop is 11.3 mV (VDD) and 14.3 mV (VSS) in the func map and 10.7 and
11.8 mV in the shift map against 24 mV, and the four-state simulation
passes.

With sign-off's parasitics, tile 11 ``stage1_residual[17]``,
``stage1_residual[18]`` and ``stage1_residual[19]`` read +0.176, +0.187 and
+0.055 ns of setup, and their outgoing paths +0.620, +0.424 and +0.855 ns.
Stepping ``stage1_residual[18]`` down from ``sg13g2_dlygate4sd2_1`` to
``sg13g2_dlygate4sd1_1`` (about 0.07 ns) would bring the skew under the
limit with setup to spare; the ECO has to judge the cap on its extraction
after the reroute to do that.

Stage times in seconds: ECO 1,321, antennas 467, finish 29, GDS 165.
