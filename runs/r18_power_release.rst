R18: the power recovery from a clean checkout
=============================================

R18 is ``make signoff SIGNOFF_FLAGS="-j 7 --record"`` on a clean checkout of 3a46e0d beside
the locked limits, with the new clock tree (runs T20 to T22) and the ten new clock gates.
Later commits add the selection's gate testbench, records and documents, and hold the
floorplan check's utilization to the frozen outline; none of them changes what ``make
signoff`` builds.

Result
------

A0 meets the power goal, 84.894 mW at the typical corner on the workload against 92 mW,
and every timing check passes, but two of sign-off's checks fail and the project's clock
report fails on skew:

.. code-block:: text

   pass power_mw 84.894 (at most 92)
   pass setup/func/slow_1p08V_125C 0.44099 ns (at least 0)
   fail slew/func/typ_1p20V_25C 238.52 ps (at most 150), u_field_engine.reference[62]$_DFF_P_/CLK; 27 of 5380 pins over
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clk_tap_east_column/X 10 (at most 8)
   fail slew/func/slow_1p08V_125C: 3 pins over; worst u_scheduler.g217/B 2.744 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_channel_1.g_banks.u_ref_bank_p0_b1.u_macro/A_DOUT[7] 77.67 fF (at most 64)
   SIGNOFF FAIL mbaff (not signed off): 27 passed; failed: clocks, electrical
   FAIL clk skew 0.402 ns at the slow corner, over 0.35 ns

The scan flush (16 chains, 1,244 bits), the four-state reset check (510 samples) and the
stricter antenna deck (no gate marked) passed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure, A0
     - R16 (release 1.0)
     - R18
   * - power, typical corner (sign-off)
     - 107.42 mW
     - 84.89 mW
   * - clock power (sign-off's split)
     - 24.48 mW
     - 8.98 mW
   * - sequential power (sign-off's split)
     - 34.79 mW
     - 28.08 mW
   * - setup slack, slow corner
     - +0.131 ns
     - +0.441 ns
   * - hold slack, fast corner
     - +0.071 ns
     - +0.039 ns
   * - port register skew, ``clk``, slow corner
     - 0.117 ns
     - 0.206 ns
   * - ``clk`` skew, slow corner (clock report)
     - 0.281 ns
     - 0.402 ns
   * - ``clk`` insertion delay, mean, slow / fast
     - 3.426 / 1.456 ns
     - 3.215 / 1.346 ns
   * - least SRAM lead, slow / fast
     - 0.990 / 0.412 ns
     - 1.096 / 0.412 ns
   * - clock buffers and delay cells on ``clk``
     - 1,820
     - 1,112
   * - gated flops
     - 3,088 of 5,372 (57.5%)
     - 4,317 of 5,380 (80.2%)
   * - cells after synthesis
     - 49,215
     - 47,850
   * - cell area after routing
     - 918,620 um2
     - 883,488 um2
   * - static IR drop, worst rail
     - 0.226%
     - 0.144%

The project's breakdown (``make power-breakdown STAGE=6_final``) read 85.03 mW on R18's
final database, 0.14 mW over sign-off, with the ``clk`` tree at 8.83 mW in 1,112 cells
(768 ``buf_2``, 216 ``buf_4``, 56 ``buf_8``, 30 ``buf_16``, 42 delay cells) against
24.38 mW in 1,820 cells in W1. By zone the tree drew 2.06 mW in the north band, 2.07 mW
in the south band, 1.68 mW in the east column, 0.57 to 0.60 mW in each bank channel and
0.20 mW in the west channel (W1: 5.93, 6.03, 5.39, 1.48 to 1.54 and 0.56 mW).

The post-route rounds improved on each other in this run, -0.897, -0.273, +0.014 and
+0.244 ns, and the stage kept round 3. Round 4 stopped twice with a segmentation fault
inside ``repair_timing`` (``RepairSetup::repairSetup_Legacy``), after reading an
extraction that still named the matching cells which the round had just taken out
(``STA-1648 ... instance clk_trim_south_band_pad302:X not found``).

Diagnosis
---------

The misses come from the new tree. Its buffers stand at their sinks' centroids, inside
the fences, and the legalization that follows displaced cells by up to 206 um (after the
tree) and 284 um (after the tree stage's repair, with 136 cells pulled into their fence),
flops among them. The leaf of ``u_field_engine.reference[62]`` shows it:

.. code-block:: text

   stage       u_field_engine.reference[62]   u_field_engine.reference[60]   leaf driver
   4_1_stitch  (914.88, 291.06)               (926.40, 306.18)
   4_cts       (698.88, 223.02)               (924.96,  98.28)               clk_tree_south_band_gate1_1_103 buf_2 at (921.12, 309.96)

The leaf was sized as a ``buf_2`` for eight flops within about 30 um, and two of them now
stand over 200 um away.

* Clock slew. 27 flops, below the field engine's gate, see up to 238.52 ps at the typical
  corner, behind leaves like this one.
* Skew. The same leaves make the early and late ends of their roots: the root above this
  leaf, ``clk_root_south_band_36`` (a ``buf_8`` over 64 flops), spreads 0.2 ns on its own.
  Round 3 measured 0.315 ns over the roots and took matching cells out of 8 late roots,
  and round 4, which would have timed them again, crashed.
* Fanout. The east column's tap drives the zone's tree and nine clock gates, ten loads.
* The scheduler's three slew misses and the bank output's capacitance are signal nets
  that the post-route repair left, as in the rounds' own count (slew 3, cap 1).

The next tree stage must group the sinks on their legal places (legalize the tree's
buffers first, then form and size the leaves again), feed a zone's gates through a level
of their own when a tap would drive more than eight loads, and read the clock slew at
the tree stage.

A1
--

``make signoff-a1`` ran beside A0's sign-off. Change 2's ECO step needed more than two
tries, each ending at spare pins, and the result was not in when this record was written:

.. code-block:: text

   ECO RETRY: change2: the route left 3 violations and changed 0 other nets, see build/a1/reports/eco_change2_drc.rpt; the step runs again without the spares at the violations

Each A0 miss needs a change in the tree stage or an ECO round on the routed database, and then a
full sign-off of A0 and A1 again. They stand in ``signoff/pending``.
