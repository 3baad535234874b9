R27 and R28: A0 laid out again from the repaired RTL
====================================================

Release 1.1's RTL had two faults, and its floorplan check had been widened to pass its
outline. The repairs (d59b0b0) change the inputs' ready logic and the configuration
crossing, and the outline loses two rows, so A0 was laid out again from synthesis. R27 and
R28 are the first two layouts. Neither reaches SIGNOFF PASS: the fourth post-route round
never runs, because the third stops with a segmentation fault of the tool, and A0 is left
at -0.289 ns on the post-route stage's own timing.

The faults
----------

**A sender that drops its valid could hang the block at a pair's last beat.** Each input
computed its next ready from ``beats + accept + ready``, counting this cycle as a beat in
flight whether or not the pin's valid was high, because the valid was only seen a cycle
later. At the last beat a cycle with ready high was always followed by one with ready low,
and a cycle with ready low and no beat by one with ready high. A sender whose valid ran in
the opposite phase never had its last beat accepted. The repair counts this cycle's beat
only when ``cur_ready && cur_valid`` (``ref_ready && ref_valid``), so ``cur_valid`` and
``ref_valid`` now also steer logic directly, as ``dec_ready`` already did. On R27's global
route the paths from both pins to the ready flops keep 5.2 ns (``cur_valid``) and 3.9 ns
(``ref_valid``) of slack against their port budgets.

**After a ring reset alone, the first transfer sent the ring's reset geometry to the
core.** The ring's committed geometry, lambda and bias return to their reset values with
the ring reset, and every transfer copied all of them into the bundle, which the core
loaded whole. Any write after the ring reset (width and height come before the commit)
therefore carried width 0x77 and height 0x21 into the core, and a picture whose refill
began before the commit ran as 120 by 34 pairs. The crossing now keeps a mark for lambda,
for bias and for the committed geometry, set by software's write (the geometry by a
commit) and cleared only by a ring reset. The marks travel in the bundle, and the core
loads only the marked values. Where the locked unit testbench of the crossing connects
the ring node and the crossing by name, the crossing reads the written register's index
from ``ring_out`` (which holds the command byte while the data byte arrives) and the
commit bit from ``ring_in``, so the node's ports stay as they were. The unit testbench
passes on the repaired crossing in all five cases at both ring phases, and its bad input
(a crossing that marks a transfer due, and every value written, at its own reset) still
fails case 1b.

The two new runs of the top-level testbench, from ``signoff run --only bench``:

.. code-block:: text

   RTL of 32bffdb (release 1.1)
     run/test=sender_valid  BENCH FAIL hang under a sender pattern (both valids high in even cycles):
                            no decision for pair 0 within 880 cycles; pair (0, 0) of picture 0 has 79 of 80
                            reference beats and 63 of 64 current beats accepted, its last reference beat (79)
                            offered and not accepted, its last current beat (63) offered and not accepted
     run/test=ring_rewrite  decision 4 got ... d 0 (expected d 300: bias 0 reached the core)
                            decision 6 got picture 2 pair (2, 0) (framed 120 pairs wide)
                            BENCH FAIL no progress for 30000 cycles: 7 of 13 decisions
     the other ten runs     BENCH PASS
   RTL of d59b0b0, and CI on ac44152
     bench 16 of 16 items passed; all twelve runs BENCH PASS; bench_pair_cycles 708

In ``test=sender_valid`` the pairs took 770 to 802 cycles with both valids in alternate
cycles, 960 to 1,280 with ``ref_valid`` one cycle in eight and 708 to 735 with each valid
following its ready; the bound is 880 or 1,440 cycles. CI on ac44152 passed (10 passed,
0 failed, 11 min 22 s): mutants 30 of 30 and 18 of 20 in control logic, the two survivors
those of release 1.1 (the predictor's ``step[2]`` and the selection's gate enable, here
numbered 107 and 109), and coverage passed.

The floorplan check
-------------------

Release 1.1 had 803,454 um2 of cells, scan flops and spares in the core of 1,216.80 by
1,580.04 um, a utilization of 0.5549 against 56% within half a point, and the check had
been widened to a point below the target (ccda123). The check is back at half a point, and
``core_size`` is 1,216.80 by 1,572.48 um: two rows less, the least height whose aspect
(1.292) is within 0.01 of 1.3, with the width kept so that the east column and channels
keep their tracks. The check on both floorplans:

.. code-block:: text

   32bffdb's floorplan, d59b0b0's check   FAIL: utilization with spares 0.5549, target 0.56
   d59b0b0's floorplan (R27)               pass: core 1216.80 x 1572.48 um, aspect 1.292
                                           pass: utilization with spares 0.5582
                                           pass: 235 spare groups, 6.00% of the cell area
                                           pass: every row position within 69.4 um of a spare group

The cell area at the floorplan is 803,054 um2 (680,104 of cells and ties, 74,768 more for
the scan flops, 48,181 of spare groups). The supply feed points of both sign-off
configurations were generated again from the new floorplan (``scripts/feed_points.tcl``
on ``2_floorplan.odb``).

R27
---

R27 is ``make build/mbaff/6_final.gds`` on a clean checkout of d59b0b0 (113 min). Synthesis
gives 47,922 cells (45,421 logic cells, 5,151 flops), the routing stage no overflow, no
router violation and no antenna net. The post-route stage:

.. code-block:: text

   round 0  func  setup slow  -0.798 (  -18.986)  hold slow  -0.066  fast  -0.054
   round 1  func  setup slow  -0.759 (   -1.676)  hold slow   0.205  fast   0.045
   round 2  func  setup slow  -0.289 (   -0.289)  hold slow   0.205  fast   0.052  slew 0  cap 0
   round 3 try 1 FAILED (child killed: segmentation violation)
   round 3 try 2 FAILED (child killed: segmentation violation)
   round 3 FAILED twice; the stage keeps round 2's database
   kept round 2: 1 classes missed, worst setup -0.289 ns, 0 electrical misses in the worse mode

Both tries stopped at the first move of the setup repair, on the one failing endpoint
(``u_frame_engine.pair_sum[60]``), in the buffer removal's slew estimate:

.. code-block:: text

   Signal 11 received
    2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
    3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*)
    ...
    7# rsz::UnbufferMove::doMove(sta::Path const*, float)

Release 1.1's rounds read -0.920, -0.879, -0.804, +0.169 and +0.250 ns (R26); R27's first
three are better, but its fourth never ran.

R28
---

R28 is ``make signoff SIGNOFF_FLAGS="-j 7 --record"`` on a clean checkout of ac44152 (the
two new runs and the documents; no input of A0's stages changed). Its A0 stages equal R27's
to the line, the crash of round 3 included. In the sign-off target the project checks
passed on A0 (scan flush of 16 chains, 1,238 bits; no control output unknown in 510
samples; clock report PASS; the stricter antenna deck marks no gate), and A1 was built in
parallel from A0's round-2 layout:

.. code-block:: text

   change 2: 57 nets routed, round 1, 0 nets over the antenna ratio
   change 1: u_decision.g645/Y leaves _02600_ for change1_g35_source; 69 nets routed, 0 nets over the antenna ratio
   A1 6_final: worst_slack -0.289 ns, worst_hold_slow 0.207 ns
   XOR PASS 34 layers compared, no layer below Metal1 differs
   xor-bad: XOR FAIL layers below Metal1 differ: Activ.drawing (1/0) Cont.drawing (6/0) pSD.drawing (14/0) Recog.diode (99/31)

R28 was stopped at 115 min, in A0's sign-off (lock, design, size and structure had
passed) and A1's views, once the crash was known, so that the machine could run the
stage again. ``make eco-gates`` on R28's A0 netlist wrote both changes' patches again
unchanged, so the committed patches serve the new A0.

R27b, P27 and P27b
------------------

The post-route stage now takes out no buffers in a round's second try (34c8473), and
R27's checkout, taken forward to 34c8473, ran the stage again and then ``make signoff
SIGNOFF_FLAGS="-j 7 --record"`` (R27b). Its rounds 0 to 2 equal R27's, and round 3 stopped
in both tries, the second as below, so it kept round 2 too. P27 had tried that second
try of round 3 alone on R27's round-3 database (a probe outside the repository). It
stopped at the first move that was left, a cell sized up:

.. code-block:: text

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)
    6# rsz::SizeUpMove::doMove(sta::Path const*, float)

A second probe, P27b, ran the first try's repair (buffer removal allowed) with the
parasitics estimated and the extraction read again in every case before the repair, and
stopped in the buffer removal's slew estimate as R27 had. So the move is not the cause,
and neither is a stale estimate. In round 3 the global router's callbacks fail on the first
change that the repair makes, whichever move makes it. R18's and R19's pin-swap stops
(``grt::GlobalRouter::addDirtyNet`` under ``rsz::SwapPinsMove::swapPins``) end in the same
callback. Rounds 1 and 2 of the same session code changed cells without a stop; what
differs in round 3 has not been found.

R27b's sign-off (``make signoff`` at 34c8473, A1 built and signed off in parallel):

.. code-block:: text

   A0  FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.11087 ns (at least 0), u_frame_engine.current[39]$_DFF_P_/Q
              to u_frame_engine.pair_sum[60]$_DFF_P_/D; 1 of 11170 endpoints miss, by 0.1109 ns in all
   A0  SIGNOFF FAIL mbaff (not signed off): 28 passed; failed: slack
   A0  power_mw=84.543 setup_slack_ns=-0.11087 hold_slack_ns=0.070222 cell_area_um2=8.8144e+05 wire_length_um=3.789e+06
   A0  scan flush 16 chains, 1238 bits; reset 510 samples; clock report PASS (clk skew 0.289 slow, 0.136 fast)
   A1  XOR PASS 34 layers compared, no layer below Metal1 differs; xor-bad fails as it must
   A1  FAIL  slack        38 of 39 items passed (the same path, -0.11087 ns)
   A1  SIGNOFF FAIL mbaff_a1 (not signed off): 29 passed; failed: slack

Every other check of A0 passes, electrical (19 of 19), clocks, drc, lvs, ir, power,
equiv, bench, mutants and coverage among them. The one miss is the endpoint that round 3
was to repair, 0.111 ns short at sign-off against -0.289 ns on the stage's own estimate.
``runs/signoff.csv`` keeps release 1.1's figures, since R27b's would record a failing
layout. A0 and A1 stand in ``signoff/pending`` with this miss.

Not done
--------

- No layout of the repaired RTL meets setup: A0 stands at -0.111 ns at sign-off (one
  endpoint), -0.289 ns on the stage's own timing, after round 2.
- A1 has not been built from a passing A0, and no ``make signoff`` of one commit has
  given SIGNOFF PASS since the repairs.
- The cause of round 3's stop is open. The global-route guides stored in each database do
  not explain it alone: rounds 1 and 2, which completed, read databases with guides on
  59,524 and 59,578 nets, as round 3 does. The next step is an ECO stage on the kept
  round's routed database that resizes the failing path's cells in a session that has not
  started the global router, then routes the changed nets, as a scripted stage.
