Route-37: the clock cell trim at finish
=======================================

Route-37 is ``make signoff THREADS=13`` of ``b533968`` in a clean clone.
Every stage up to the ECO's antenna rounds had the same inputs as in
route-36 and was taken from it; the finish stage and every later one ran
again, because the finish stage now trims the ECO's clock cells
(``flow/finish.tcl``, ``flow/skew_trim.tcl``).

A first start of ``1ddafc0`` trimmed nothing: its timing session read the
earliest register at 2.13 ns, because the extraction was not read back as
SPEF, and it was stopped in its sign-off. With the SPEF read back, the
session reads the registers as the clock report does: earliest 2.8053 ns,
and tile 11 ``stage1_residual[18]`` at 3.410 ns against 3.405 ns. Its
``sg13g2_dlygate4sd2_1`` (``clk_skew_118812``) became
``sg13g2_dlygate4sd1_1``, which has the same size and pins, so no wire
changed. Finish time 70 s.

Sign-off
--------

``signoff run`` ends with **SIGNOFF PASS**: 29 checks passed, DRC and LVS
among them after the swap, and lock, frozen, rebuilt, levels and faults had
nothing to judge (the clone has no locked copy beside it; ``signoff lock``
in the project passes). The figures equal route-36's: setup +0.018 ns
(tile 0 ``stage1_residual[18]`` to ``stage2_late[1]``), hold +0.042 ns,
cell area 1.6009 mm², power 81.8 mW. The record check passes. Its DRC
ran the kit's main rules only, as the configuration then left the extra
rules out; its VDD pad joins break the extra rule Slt.c.TM2, which
route-38 corrects.

The project's checks
--------------------

.. list-table::
   :header-rows: 1

   * - Clock report, registers
     - Route-36
     - Route-37
   * - slow corner
     - 2.805 to 3.410 ns, skew 0.605 ns (fails)
     - 2.805 to 3.367 ns, skew 0.562 ns
   * - typical corner
     - skew 0.383 ns
     - skew 0.358 ns
   * - fast corner
     - skew 0.254 ns
     - skew 0.240 ns

The SRAM clock pins read 2.62 to 2.74 ns at the slow corner, and the port
registers stay within the limit of the mean at every corner. The scan shift
passes through all eight chains.
Gate-level BIST passes on all ten SRAMs with IDCODE ``15a4d997`` and
reports the injected faults, hold buffers take 0.24% of the cell area, the
IR drop is 11.3 mV (VDD) and 14.3 mV (VSS) in the func map and 10.7 and
11.8 mV in the shift map against 24 mV, and the four-state simulation
passes. ``make signoff`` exited 0 after 61 minutes from the finish stage.
