R19 to R26: release 1.1 from a clean checkout
=============================================

R19 is ``make signoff SIGNOFF_FLAGS="-j 7 --record"`` on a clean checkout of 9514896, the
first commit with the tree stage of runs T23 to T28 and the post-route changes of Q8 and
Q9. Its placement equalled R18's cell for cell (same RTL, flow up to the tree stage
unchanged), so its tree stage equalled T28. Two runs of later commits were stopped once
R19 had shown their faults (R20 on 208915c, R21 on ed78ac2, each in its post-route stage).
R22 to R25 fixed the last misses, and R26 is the release run.

R19
---

.. code-block:: text

   pass setup/func/slow_1p08V_125C 0.11453 ns (at least 0), u_frame_engine.reference[44]$_DFF_P_/Q to u_frame_engine.pair_sum[151]$_DFF_P_/D
   pass hold/func/fast_1p32V_m40C 0.0739 ns
   pass power_mw 84.743 (at most 92)
   fail slew/func/typ_1p20V_25C 241.99 ps (at most 150), u_frame_engine.reference[45]$_DFF_P_/CLK; 8 of 5380 pins over
   pass port_skew/func/slow_1p08V_125C/ring_clk 0.30001 ns (at most 1.2)
   electrical: every item passes; the pending row mbaff:electrical then fails ("nothing fails under the pending row")
   SIGNOFF FAIL mbaff (not signed off): 27 passed; failed: electrical; open: clocks
   FAIL clock net clk_tree_north_band_gate1_1_61_net spans the stack: clk_tree_north_band_gate1_1_61 in north_band to u_frame_engine.reference\[45\]$_DFF_P_ in channel_0, 183.7 um round it

What R19 showed:

- The new tree holds the clock slew: of R18's 27 pins over 150 ps, none is left; the 8 pins
  over are the leaf of one flop, ``u_frame_engine.reference[45]``, which the routing
  stage's repair made an ``sdfrbpq_2``. The legalizer moved it 110 um, from (758.9, 1156.7)
  in the north band to (770.4, 1058.4) in channel 0, across a strip: its leaf then crossed
  the bank stack, and the clock report failed on it. The routing stage now keeps clocked
  cells at their size, as the tree stage and the rounds do (7ee0243). R20's routing stage
  moved the same flop the same way.
- ``electrical`` passes at every corner: the scheduler's slew and ``A_DOUT[7]`` are
  repaired by the drive buffers beside their drivers, and the east column's tap drives two
  buffers.
- ``clk`` skew 0.274 ns at the slow corner on the final layout (clock report), SRAM leads
  0.383 ns and more at the fast corner.
- ``ring_clk``'s two zones stood 0.53 ns apart (north band 0.815 ns mean, east column
  1.353 ns, slow corner): R19 predates their matching (208915c), and its ring port register
  skew read 0.300 ns against 1.2 ns.
- The post-route rounds read -1.576, -1.435, -0.304 and -0.042 ns (flow's timing), and the
  fourth round stopped twice with a segmentation fault, as R18's had, although its clock
  roots' matching now ran in a session of its own (0 late roots in that round). The stack
  trace is the same in both runs: ``rsz::SwapPinsMove::swapPins`` ->
  ``odb::dbITerm::disconnect`` -> ``grt::GlobalRouter::addDirtyNet``. The rounds' setup
  repair now swaps no pins (ed78ac2). Sign-off timed R19's third round at +0.115 ns.
- Sign-off power 84.743 mW.

Sign-off pending rows: with electrical passing and the clock slew miss traced to one moved
flop, ``signoff/pending`` was emptied for R22 (de4c34c).

R22
---

R22 is ``make signoff SIGNOFF_FLAGS="-j 7 --record"`` on a clean checkout of 7ee0243, with
de4c34c (``signoff/pending`` emptied, nothing else) taken in before the sign-off ran. Its
tree stage equalled T30 (placement equal to R18's). Its figures are those of
``runs/signoff.csv`` of d35b562, which ``--record`` wrote.

.. code-block:: text

   post-route rounds (flow's own, slow corner, func): -0.920, -0.879, -0.804, +0.169, +0.250 ns; round 4 kept
   A0  pass setup 0.421658 ns, hold 0.074559 ns (fast), power_mw 84.6875 (at most 92)
   A0  pass clocks: clock slew 116.25 ps at the typical corner (at most 150)
   A0  pass port skew 0.096 ns; ir 0.141%; drc, lvs, goals
   A0  fail electrical: fanout21732/A slew 2.664 ns (at most 2.507), slow corner, func and shift
   A0  SIGNOFF FAIL mbaff: 28 passed; failed: electrical
   A1  pass setup 0.421658 ns, hold 0.07346 ns, power_mw 84.6923; frozen, goals, equiv
   A1  fail electrical: fanout21732/A 2.665 ns; u_predictor.u_line_mem.u_macro/A_WEN 1.196 ns (at most 0.5952), slow
   A1  XOR PASS; changed masks Metal1 Via1 Metal2 Via2 Metal3
   clock report (final layout, extracted): PASS
     clk skew 0.259 ns slow; insertion slow 2.810 to 3.068 ns (mean 2.948), fast 1.197 to 1.309 ns (mean 1.245)
     ring_clk insertion 1.276 ns slow, 0.520 ns fast, skew 0.134 ns
     SRAM leads 1.001 ns and more slow, 0.407 ns and more fast
   scan flush 1,244 bits, reset check 510 samples, strict antenna deck 0 gates: pass (A0 and A1)

What R22 showed:

- The tree of T30 holds every clock limit on the routed layout: clock slew 116.25 ps,
  ``clk`` skew 0.259 ns, ring port register skew 0.096 ns, and the SRAM leads above their
  floors at both corners.
- The fourth post-route round completed with the rounds' repair swapping no pins
  (93f66db), where R18's and R19's had stopped twice; its +0.250 ns was sign-off's
  +0.422 ns.
- Power 84.69 mW against the 92 mW goal.
- The only miss of A0 is one pin over the slow corner's slew limit, on the input of a
  buffer that the repair had added. It is on a net that the fourth round changed and
  routed again, and no round follows the fourth to drive it (the rounds drive such nets
  beside their drivers, flow/post_route_round.tcl). The post-route stage now runs one
  more round, in an electrical phase only, when the round that it keeps has a net over a
  limit.
- A1 adds one miss: the line memory's ``A_WEN``, driven by ``u_decision.left_write``,
  whose net change 2 taps for its inverter on that register. An SRAM input allows
  0.5952 ns at the slow corner. The ECO now reads such a net through a pair of spare
  inverters beside its driver.

Both misses stand in ``signoff/pending`` until a run without them.

R23
---

R23 is ``make signoff`` on a clean checkout of d35b562 (R22's flow; the commit adds R22's
records and pending rows) on a new machine. Its synthesis (47,850 cells), floorplan, tree
stage (+0.088 ns setup, +0.027 ns hold at the fast corner, ``clk`` skew 0.245 ns on the
estimate) and the post-route stage's round 0 (-0.920 ns in ``func``, 77 slew and 58
capacitance misses on the first extraction) equal R22's. It was paused with SIGSTOP in
its first post-route round so that R24, the run of the fixes, had the machine's cores.

R24 and E24
-----------

R24 is ``make signoff SIGNOFF_FLAGS="-j 7 --record"`` on a clean checkout of 0c4dfdc: the
flow of 07eb6fe (an electrical round after the last post-route round; the ECO reads an
SRAM's net through spare inverters beside its driver) with ``signoff/pending`` empty. Its
stages up to the fourth post-route round equal R22's (rounds -0.920, -0.879, -0.804,
+0.169, +0.250 ns in ``func``). Its electrical round did nothing:

.. code-block:: text

   round 4  func  setup slow   0.250  hold slow 0.119  fast 0.051  slew 1  cap 0
   round 5: 1 nets over a limit on the extraction: stack_drive_84_net
   round 5: ... 0 nets changed ...
   kept round 4: 1 classes missed, worst setup 0.250 ns, 1 electrical misses in the worse mode
   A0  fail slew/func/slow_1p08V_125C: 1 pins over; worst fanout21732/A 2.664 ns (at most 2.507)
   A0  SIGNOFF FAIL mbaff (not signed off): 28 passed; failed: electrical

The net over the limit is driven by ``stack_drive_84``, the ``buf_8`` that the fourth
round had put beside a west-channel driver at (36.5, 744.7) um, and the electrical round
leaves a net alone whose driver is such a buffer. Its loads are ``fanout21731`` beside it
(0.18 ns of slew) and ``fanout21732`` in channel 0 at (450.7, 1035.7) um (2.665 ns). Its
routed wire reaches x = 1,004 um and y = 1,223 um: the router took it round the stack and
into channel 0 from the east. The stack's mouth split (``split_stack_nets``) serves such a
load, but from the west it splits only nets on failing paths. The electrical round now
splits every net over a limit at the mouth of the channel that holds its loads (2525a3b).

E24 ran that round alone (``ROUND_PHASE=electrical``, ``flow/post_route_round.tcl`` of
2525a3b) on R24's round-4 database and extraction, and timed its layout with
``flow/post_route_timing.tcl`` as the stage does:

.. code-block:: text

   round 5: 1 nets over a limit on the extraction: stack_drive_84_net; 1 mouth buffers, 0 drive buffers
   round 5: ... 2 nets changed, global route overflow 0, router violations 0, antenna nets 0
   round 5  func  setup slow 0.250  hold slow 0.119  fast 0.051  slew 0  cap 0  fanout 0  clock 0
   round 5  shift setup slow 3.368  hold slow 0.119  fast 0.051  slew 0  cap 0  fanout 0  clock 0

R24's A1 took change 2's reading of ``u_decision.left_write`` through the inverter pair
``spare_159_09`` and ``spare_171_09``, beside the register, at (1001.8, 931.8) and
(1060.8, 931.8) um, and tapped the net for that one load. It did not help: A1's sign-off
read ``A_WEN`` at 1.356 ns against 0.5952 ns at the slow corner (1.196 ns in R22), 0.7991
ns against 0.476 ns at the typical corner and 0.4618 ns against 0.38 ns at the fast one.
On R25's A0 the register ``u_decision.left_write`` (an ``sdfrbpq_1`` at (969.1, 1432.6) um)
drives ``A_WEN`` at (920.5, 1465.0) um (the line memory's corner is at (625.0, 1465.0) um,
which an earlier edit of this record gave as the pin) with 0.324 ns of slew at the slow corner, and three
cells beside it. The pair "beside the driver" stood 500 um south of it: the ECO takes
spares only from those that it judged free near the patch's anchor, and the nearest of
those to the register was ``spare_159_09``. The tap then hung about 500 um of wire on
the net of a register of the smallest drive. The fix is E26's (below).

R25
---

R25 is ``make signoff SIGNOFF_FLAGS="-j 7 --record"`` in a clean checkout of 2525a3b on a
copy of R24's build through the post-route stage's fourth round, with E24's layout as the
post-route stage's result (the round that 2525a3b's stage runs after R24's four rounds,
which equal its own): finish, GDS, views, project checks, both sign-offs and A1 ran anew.

.. code-block:: text

   A0  pass setup 0.421658 ns (func, slow), hold 0.074559 ns (func, fast)
   A0  pass power_mw 84.682 (at most 92); clock power 8.882 mW
   A0  pass electrical 19 of 19; clocks 16 of 16: clock slew 116.25 ps (typ), port skew 0.096 ns
   A0  pass ir 0.141%, drc 0, lvs, routing (0 router violations), goals
   A0  SIGNOFF PASS mbaff: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   clock report: PASS; clk 2.810 to 3.068 ns slow (mean 2.948, skew 0.258), 1.197 to 1.309 ns fast (mean 1.245)
     ring_clk mean 1.276 ns slow, 0.520 ns fast; SRAM leads 1.001 ns and more slow, 0.407 ns and more fast
   scan flush 16 chains, 1,244 bits: PASS; reset check 510 samples: PASS; strict antenna deck: 0 gates

Cell area 881,056 um2 and wire 3,781,458 um, against R22's 881,033 um2 and 3,784,340 um:
the mouth buffer added one cell and the split net lost its 2.9 mm detour.

``make power-breakdown STAGE=6_final`` on R25's build (typical corner, final SPEF, the
workload's activity):

.. code-block:: text

   clk tree buffers and delay cells      961 cells   3.03 internal  5.84 switching  8.87 mW
   clk gates                              19                                     0.06 mW
   ring_clk tree                          32                                     0.11 mW
   flops on clk, gated / ungated        4317 / 912                    22.35 / 5.07 mW
   banks                                   8                                    25.99 mW
   other logic                                                                  22.24 mW
   total                                                                        84.85 mW
   flops: 5380, of which gated 4317 (80.2%)
   clk tree cells: 529 buf_2, 271 buf_4, 69 buf_8, 40 buf_16, 29 dlygate4sd2_1, 12 dlygate4sd1_1, 11 dlygate4sd3_1

R24's A1 sign-off: SIGNOFF FAIL, 29 passed (``frozen``, ``goals``, ``equiv`` among them),
failed ``electrical`` alone; power 84.692 mW, setup +0.422 ns, hold +0.074 ns.

R25's A1 sign-off had not ended when its machine stopped, and its build was lost; its
verdict is unknown.

E26 and R26
-----------

R26 is the release run of 1.1, on one clean checkout and one build:

1. ``make build/mbaff/6_final.gds`` in a clean checkout of 2e1178a (A0's stages, 106 min
   on 15 cores).
2. The checkout taken forward to 7a3df0d, which changes ``flow/eco.tcl`` only, and ``make
   signoff SIGNOFF_FLAGS="-j 7 --record"``: make found A0's stages up to date and built
   A1, the views, the project checks and both sign-offs.
3. The checkout taken forward to 1193820 (``signoff/pending`` emptied, ``runs/signoff.csv``
   from step 2, documents), then ``make signoff`` and ``make handoff``: every build stage
   of A0 and A1 up to date, the project checks and both sign-offs run again, and the
   record check comparing A0's figures with step 2's.

A0's stages equal R24's and R25's: the post-route rounds read -0.920, -0.879, -0.804,
+0.169 and +0.250 ns in ``func`` and the electrical round, the fifth, added E24's mouth
buffer (2 nets changed, 0 misses); the layout picture is byte for byte R25's.

E26 tested 7a3df0d's ECO before step 2, in its own build: change 2 alone on R26's routed
database before the post-route rounds (``5_route.odb`` as A0), and ``A_WEN``'s slew read
by OpenRCX and OpenSTA at the slow corner (a probe script outside the repository):

.. code-block:: text

   A0, 5_route.odb                                      A_WEN 0.324 ns rise, 0.268 ns fall
   eco.tcl with spares judged near the driver too,
     pair spare_099_09/10 at (1068.5, 1430.7) um, 87 um from the register  0.549 ns rise
   eco.tcl of 7a3df0d: left_write through u_predictor.u_line_mem.g1 (to _40485_)
     and spare_094_09 at (974.9, 1351.3) um                                 0.323 ns rise
   both routed with 0 violations and 0 nets over the antenna ratio

The register ``u_decision.left_write`` is an ``sdfrbpq_1`` centred at (985.4, 1434.4) um;
the nearest spare inverters, ``spare_095_09`` and ``spare_095_10`` 12 to 14 um from it,
have every access point of a pin under A0's Metal2 and are not taken. The line memory's
inverter ``g1`` reads ``left_write`` beside the register and drives one nand2 input, so
the patch reads its output through one spare inverter, and the SRAM's net gains no load.

Step 2 (sign-off with ``--record``):

.. code-block:: text

   A0  SIGNOFF PASS mbaff: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   A0  power_mw=84.682 setup_slack_ns=0.42166 hold_slack_ns=0.074559 cell_area_um2=8.8106e+05 wire_length_um=3.7815e+06
   A0  scan flush 16 chains, 1244 bits; reset 510 samples; clock report PASS (clk skew 0.258 slow); strict antenna 0 gates
   A1  change 2: 29 spares, left_write read through u_predictor.u_line_mem.g1 and spare_094_09; route 0 violations
   A1  change 1: first route left 1 violation at spare_191_12, which the second try left out; 0 violations
   A1  XOR PASS 34 layers compared, no layer below Metal1 differs; changed masks Metal1 Via1 Metal2 Via2 Metal3
   A1  xor-bad: XOR FAIL layers below Metal1 differ: Activ.drawing (1/0) Cont.drawing (6/0) pSD.drawing (14/0) Recog.diode (99/31)
   A1  scan flush 1244 bits, reset 510 samples, clock report PASS (clk skew 0.257 slow), strict antenna 0 gates
   A1  FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row mbaff_a1:electrical: remove the row
         slew/func/slow_1p08V_125C pass: 0 pins over; worst u_channel_2.g_banks.u_ref_bank_p1_b2.u_macro/A_DIN[20] 0.5873 ns (at most 0.5952)
         slew/func/typ_1p20V_25C pass: worst u_channel_0.g_banks.u_ref_bank_p0_b0.u_macro/A_DIN[33] 0.4153 ns (at most 0.476)
         slew/func/fast_1p32V_m40C pass: worst u_channel_0.g_banks.u_ref_bank_p0_b0.u_macro/A_DIN[33] 0.3044 ns (at most 0.38)
   A1  SIGNOFF FAIL mbaff_a1 (not signed off): 29 passed; failed: electrical
   A1  power_mw=84.686 setup_slack_ns=0.42166 hold_slack_ns=0.075077 cell_area_um2=8.8106e+05 wire_length_um=3.7948e+06

A1's only miss was the pending row of R24's ``A_WEN``, with nothing left under it; every
limit of ``electrical`` passed. The row was removed (1193820) for step 3.

Step 3 (``make signoff``, then ``make handoff``; 35 min for the sign-off target):

.. code-block:: text

   A0  PASS  record  16 of 16 items passed (A0's figures equal step 2's in runs/signoff.csv)
   A0  SIGNOFF PASS mbaff: 30 passed; not applicable: frozen, rebuilt, levels, faults
   A0  figures as step 2: power_mw=84.682 setup_slack_ns=0.42166 hold_slack_ns=0.074559
   A1  XOR PASS 34 layers compared, no layer below Metal1 differs
   A1  PASS  electrical, frozen, goals (6 of 6), equiv (6 of 6), drc, lvs, routing, antenna, ir
   A1  SIGNOFF PASS mbaff_a1: 30 passed; not applicable: rebuilt, levels, faults, record
   A1  figures as step 2: power_mw=84.686 setup_slack_ns=0.42166 hold_slack_ns=0.075077
   make handoff: build/handoff/A0 and build/handoff/A1, each with LEF, netlists, three
     Liberty views and SPEFs, both SDCs, GDS, synthesis netlist and sign-off report; A1
     with xor.txt

Sign-off's ``rtl`` check rests on 20,000 random cycles for 103 of 18,072 compare points
on A0 and 85 of 18,075 on A1, and its mutant check names the two control survivors 106
and 108 on both revisions (``doc/verification.rst``).

``make power-breakdown STAGE=6_final`` on R26's build gives R25's table above line for
line: ``clk`` tree 961 cells and 8.87 mW, flops gated 4,317 of 5,380 (80.2%), total
84.85 mW against sign-off's 84.682 mW.
