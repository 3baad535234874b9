Q8 and Q9: a fourth round on R18's third
========================================

R18's post-route stage kept its third round (setup +0.244 ns) with three signal pins over
the slow corner's slew limit, one bank output over its capacitance limit and ``clk`` skew
0.402 ns; its fourth round stopped twice with a segmentation fault inside
``repair_timing``, after the round had taken matching cells out in front of late clock
roots. Q8 and Q9 each ran that fourth round again on a copy of R18's third-round database
and its SPEF, with ``flow/post_route_round.tcl`` of the commit under test and four to six
threads, then timed the result in ``func`` (``flow/post_route_timing.tcl``) and ran the
clock report on it.

Causes
------

- The scheduler net ``_41488_`` runs from ``u_scheduler.g54`` in the east column to
  ``u_scheduler.g217`` in channel 2. Its driver is no flop and its loads lie in one bank
  channel only, so neither the flop-output drive nor the split at the stack's mouths took
  it, and the design repair judged it on an estimate straight across the stack, within the
  limit; routed round the stack it read 2.744 ns against 2.507 ns.
- ``A_DOUT[7]`` of ``u_ref_bank_p0_b1`` drove one buffer through 77.67 fF of routed wire;
  the drive buffer for a clocked driver stood at the macro's west end, far from the pin.
- The fourth round's matching and repair shared one session.

Fixes (508fc8f)
---------------

- A buf_8 beside the driver of any signal net over a limit on the extraction, beside the
  macro's edge at the pin for an SRAM output.
- The round runs in two sessions: the roots' matching writes its database and the list of
  the cells and nets that it changed, and the repair reads them.
- Q9 only: the matching cells are taken out only as far as each SRAM's lead allows (a
  floor of the SRAM's clock plus 0.95 ns at the slow corner for every flop that launches
  into it or captures from it), and a root buffer that the trim made smaller is made one
  size larger where 0.6 of its own delay fits the same bounds, instead of ``buf_8`` at
  once.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - R18 round 3 (kept)
     - Q8
     - Q9
   * - round completed
     - (round 4 crashed twice)
     - yes
     - yes
   * - late roots matched again
     - 
     - 62; ``clk_root_north_band_57`` made ``buf_8`` from ``buf_2``
     - 62; ``clk_root_north_band_57`` kept
   * - setup, slow corner, ``func``
     - +0.244 ns
     - +0.251 ns
     - +0.251 ns
   * - hold, slow / fast
     - 
     - +0.131 / +0.024 ns
     - +0.144 / +0.019 ns
   * - signal slew / capacitance misses
     - 3 / 1
     - 0 / 0
     - 0 / 0
   * - ``clk`` skew, clock report
     - 0.402 ns
     - 0.307 ns
     - 0.339 ns
   * - line memory's lead, slow / fast
     - 1.096 / 0.453 ns
     - 0.828 / 0.347 ns (FAIL)
     - 0.990 / 0.369 ns
   * - clock report
     - FAIL (skew)
     - FAIL (lead)
     - PASS

In Q8 the late-root repair made ``clk_root_north_band_57`` a ``buf_8`` for 0.040 ns over:
its flops, the line memory's launch flops ``u_predictor.upper_right[*]`` among them, came
from 3.198 to 2.927 ns, 0.27 ns earlier. The clock fanout misses that both rounds keep
(``clk_tap_east_column``, ten loads) belong to R18's tree, which the new tree stage
replaces (record ``t23_tree_legalization.rst``).
