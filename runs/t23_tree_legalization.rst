T23 to T30: leaves that stay with their flops
=============================================

R18 met the power goal but failed sign-off's ``clocks`` check (27 clock pins over 150 ps at
the typical corner, worst 238.52 ps at ``u_field_engine.reference[62]``) and the clock
report's ``clk`` skew (0.402 ns against 0.35 ns). These runs find the cause at the tree
stage and test each fix there, on R18's own stitched database (``4_1_stitch.odb``), before
a full run. Each ran ``flow/cts.tcl`` of the commit under test in a copy of the flow, with
six threads. The slew figures are ``make clock-slew`` (``scripts/clock_slew.tcl``): the
typical corner on the placement estimate of the tree stage's database. On R18's final
SPEF the same report reads 27 pins over 150 ps, worst 241.8 ps, as sign-off counts them.

Cause
-----

Comparing R18's stitched database with its tree-stage database, cell by cell:

- The setup repair after the tree sized 19 flops up (``sdfrbpq_1`` to ``sdfrbpq_2``). The
  legalizer, which locks every unchanged cell, found room for the wider cells only far
  away: 15 flops moved more than 20 um, ``reference[62]`` 284 um from (914.88, 291.06) to
  (698.88, 223.02). Their leaves had been built and sized for where they stood, so the
  leaf ``clk_tree_south_band_gate1_1_103`` (a ``buf_2``) drove wire to a flop 302 um away.
  Every one of the 24 flop pins over 150 ps after routing is on one of three such leaves.
- The tool's ``ring_clk`` tree left its leaf buffers up to 240 um from their sinks'
  centroid, and the legalizer moved ``clkbuf_5_3_0_ring_clk`` 206 um: the last three pins
  over 150 ps (154 ps) are its ring flops.
- The east column's tap drove its tree and nine gate branches, ten loads against
  Liberty's fanout of 8 (sign-off's ``electrical`` check).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 42 14 14 12 10

   * - run
     - tree stage
     - flops moved over 20 um (largest)
     - clock pins over 150 ps / 120 ps, estimate
     - ``clk`` skew on the tree stage's global route
     - result
   * - R18
     - 3a46e0d, as released in R18
     - 15 (284.0 um)
     - 21 / 47
     - 0.284 ns
     - reference
   * - T23
     - cells with a clock pin may not be resized by the repair after the tree; a level of
       trunk buffers under a tap of more than 8 loads
     - 0
     - 4 / 5: three ring flops (192 ps), one gate's clock pin (165 ps)
     - 0.274 ns
     - kept
   * - T24
     - ``ring_clk`` on a tree built as the zones' are, one tree over both zones; a repeater
       every 200 um on a gate's branch
     - (stopped after the first legalization)
     - 
     - 
     - ``ring_tree_1_9`` stood on the line memory and was moved 171 um
   * - T25
     - a tree buffer that falls on a macro moves to the macro's nearest side
     - 0
     - 2 / 2: one ring leaf across the line memory (187 ps)
     - 0.269 ns
     - kept
   * - T26
     - one ``ring_clk`` tree a zone (stopped after the first legalization)
     - 0
     - 2 / 2: ``ring_tree_north_band_1_7`` put above the line memory, where there are no
       rows, and moved 102 um (169 ps)
     - 
     - 
   * - T26b
     - a macro side counts only inside the core; a leaf group wider than 400 um,
       half-perimeter, is halved (stopped after the first legalization)
     - 0
     - 0 / 0, worst leaf 0.126 ns on the estimate
     - 
     - kept
   * - T27
     - T26b's tree to the end of the stage
     - 0
     - 
     - 0.282 ns (first trim round)
     - stopped by the clock report: ``ring_trunk_east_column_rep0_net`` spans the bank stack
   * - T28
     - the ring branches along the north band first (9514896, as R19 built it)
     - 0
     - 0 / 0, worst 112.4 ps
     - 0.298 ns
     - ``ring_clk``'s zones 0.58 ns apart (0.652 ns of ring skew)
   * - T29
     - each ring zone's top delayed to the latest zone's mid-range
     - 0
     - 0 / 0, worst 112.1 ps
     - 0.282 ns
     - ring skew 0.162 ns; the line memory leads by 0.857 ns slow and 0.334 ns fast on
       the global route, short of 0.35 ns
   * - T30
     - the SRAM branches set to lead by 1.0 ns on the placement estimate, as after the
       trim (208915c)
     - 0
     - 0 / 0, worst 112.1 ps
     - 0.297 ns
     - kept: ring skew 0.154 ns, SRAM leads 1.011 ns and more slow and 0.451 ns and more
       fast on the global route

T24 moved its ring leaf because the leaf's sinks lie on both sides of the line memory, whose
outline covers (624.96, 1465.04) to (1221.44, 1583.82): their centroid fell on the macro.
T27's branch from the ``ring_clk`` port, which stands on the north edge above the bank
stack, went down first and crossed the stack.

T29's SRAM branches had been set on the placement estimate to lead by 0.80 ns, meant to
grow on the global route's trim, which delays the roots; the trim then only delays an SRAM
branch whose lead is over 1.0 ns. With the new tree one trim round was enough, the roots
gained little, and the leads stayed near 0.8 ns. Setting them to 1.0 ns at the start
makes the lead independent of how much the trim adds.

After the repair of the tree stage, on the placement estimate (slow corner setup, fast
corner hold): R18 -0.111 and -0.051 ns, T23 +0.029 and +0.010 ns, T25 -0.030 and -0.058 ns,
T28 +0.047 and +0.001 ns, T30 +0.088 and +0.027 ns. The routing stage repairs from there.
Compared cell by cell with the stitched database, T23, T25 and T30 resize no flop and move
none. The tree stage's electrical report of T23, T25 and T28 to T30 lists no net over
Liberty's fanout of 8; its 90 entries are the banks' write-data slews on the placement
estimate, which the routing stage repairs.

Legalization
------------

``legalize_changes`` now logs how many cells it legalized, how many moved more than 20 um
and the ten largest moves. In T26b the first legalization after the tree moved 49 cells
more than 20 um, the largest 52.9 um (a reset feed repeater); every move over 40 um was a
trunk, tap, reset or tree-top buffer, none a leaf. The legalization after the repair moves
hold buffers up to 63 um, which the routing stage's repair sees.
