Runs
====

One line per run that decided something. Slack is at the slow corner with 5% derates and
0.2 ns setup uncertainty; before the clock tree the clocks are ideal. Overflow is the
global-route estimate's total with the layer adjustments of ``flow/settings.tcl``. Area is
the standard-cell area at the floorplan with scan flops and spares (macros 474,763 um2
apart).

===== ==================================== =============== ========= ========= ========= ========= ====== ============
run   change                               stage reached   WNS ns    TNS ns    hold ns   overflow  DRC    area um2
===== ==================================== =============== ========= ========= ========= ========= ====== ============
S0    first synthesis, C = 16 and 12       synthesis       n/a       n/a       n/a       n/a       n/a    n/a
P0    plan floorplan, no fences            global route    +0.465    0         n/a       3,917     n/a    not kept
P1    engines and channels fenced          global route    -0.067    -0.083    n/a       10,085    n/a    807,950
C0    stitch, tree, repair on P1           global route    +0.036    0         +0.015    9,880     n/a    807,950
P2    transport registers at east ends     global route    -0.357    -0.524    n/a       5,820     n/a    807,950
P3    engine fence round the line memory   global route    -0.174    -0.387    n/a       2,703     n/a    807,950
P4    bank channels of 20 rows             global place    n/a       n/a       n/a       n/a       n/a    807,950
P5    input logic in a wider west channel  global route    +0.023    0         n/a       6,624     n/a    807,950
P6    write drivers in their channels      global route    -0.640    -1.711    n/a       32,050    n/a    807,950
P7    P6, repair after legalization        placement       -0.447    -0.472    n/a       n/a       n/a    807,950
P8    P7, only changed cells legalized     placement       -0.278    -0.359    n/a       n/a       n/a    807,950
P9    write selects at channel west ends   placement       n/a       n/a       n/a       n/a       n/a    807,950
P10   P3 floorplan, P8 placement stage     global route    -0.001    -0.001    n/a       13,357    n/a    807,950
P12   P3 flow, RTL of e4d80b5              global route    -0.169    -0.169    n/a       2,850     n/a    811,685
P13   buffers join by neighbours           global route    -0.036    -0.061    n/a       617       n/a    811,685
P14   P13, routability-driven placer       global place    n/a       n/a       n/a       n/a       n/a    811,685
P15   P13, chains out and back             global route    -0.036    -0.061    n/a       701       n/a    811,685
P16   P15, chains of whole bands           global route    -0.036    -0.061    n/a       532       n/a    811,685
P17   P16, scan port buffers to the west   global route    -0.036    -0.061    n/a       478       n/a    811,685
P18   north fence one rectangle            global place    n/a       n/a       n/a       n/a       n/a    811,685
C1    tree on P13                          routing's GR    -0.016    -0.028    +0.007    3,845     n/a    811,685
P19   pins facing the channel mouths       global place    n/a       n/a       n/a       n/a       n/a    811,685
P19b  P19, placer keeps no buffering       tree's GR       -0.008    -0.008    +0.025    1,761     n/a    811,685
P19c  P19b with P13's pins, stock placer   tree's GR       -0.032    -0.032    +0.011    4,285     n/a    811,685
R1    first full pass on P19b              GDS, sign-off   -11.68    -1301     -0.908    1,761     23,546 811,685
R2    R1 rebuilt by make signoff           GDS, sign-off   -11.68    -1301     -0.908    1,761     23,546 811,685
P21   cells off the line memory            tree's GR       +0.068    0         +0.021    763       n/a    812,494
P22   write paths and port register fenced tree's GR       +0.074    0         +0.025    785       n/a    812,494
P23   P22, west channel 75.36 um           tree's GR       +0.089    0         +0.023    381       n/a    812,494
P24   P23, all input logic in west channel tree's GR       +0.077    0         +0.025    46        n/a    812,494
P25   P24, transport fences narrowed       tree's GR       +0.094    0         +0.026    350       n/a    812,494
P26   P24, a clock buffer for each zone    tree's GR       +0.039    0         +0.026    1,376     n/a    812,494
R3    P24 flow by make signoff             GDS, sign-off   -6.32     -381.7    -1.96     69        0      812,494
P27   R3, SRAM clock pins off the tree     final views     -3.765    -280.7    -0.551    48        0      812,494
T1    zone trunk, one root a zone          tree            +0.088    0         +0.026    n/a       n/a    812,494
T2    roots of 150 flops, SRAM branches    tree            +0.059    0         +0.024    n/a       n/a    812,494
T3    gates' flops split into roots        tree            +0.085    0         +0.015    n/a       n/a    812,494
T4    zone delay ahead of taps, legalized  tree's GR       +0.066    0         +0.023    29        n/a    812,494
T5    T4, roots matched on a global route  tree's GR       -0.174    -0.898    -0.089    32        n/a    812,494
R4    T5 by make signoff, 100 GR rounds    routing's GR    n/a       n/a       -0.913    14        n/a    812,494
R5    T5 by make signoff, 30 GR rounds     GDS, sign-off   -3.318    -123.1    met       52        0      812,494
G6    R5's tree, nets split at mouths      routing's GR    -1.987    -26.8     -0.912    851       n/a    812,494
T6    tree nets split, leaves over 150 um  tree's GR       n/a       n/a       n/a       n/a       n/a    812,494
T7    tree nets split, leaves over 300 um  tree            +0.015    0         -0.044    n/a       n/a    812,494
Q1    R5 post-route, incremental GR        post-route DR   n/a       n/a       n/a       560       691    812,494
Q3    R5 post-route, full GR               post-route DR   n/a       n/a       n/a       3         0      812,494
Q4    Q3, antenna repair with congestion   post-route      -3.893    -34.4     +0.048    3         0      812,494
R6    T7 by make signoff, post-route stage GDS, sign-off   -1.318    -24.65    met       52        0      812,494
Q5    R6, post-route rounds 2 and 3        post-route      -0.141    -0.234    -0.022    0         0      812,494
Q6    Q5, a round in a session of its own  sign-off        -0.338    -4.403    met       n/a       n/a    812,494
R7    R6 post-route, corner parasitics     post-route 1    -3.872    -24.24    -0.035    7         0      812,494
G7    R6's tree, Metal3 0.2, Metal5 0.05   routing's GR    -1.567    -139.1    -0.050    0         n/a    812,494
T8b   R6's stitch, corner parasitics       tree's GR       -0.108    -0.322    -0.041    n/a       n/a    812,494
T8    T8b, split leaves at own level       tree's GR       -0.128    -0.157    -0.052    n/a       n/a    812,494
T9    T8, SRAM lead 0.80 ns                tree's GR       -0.154    -0.233    -0.034    n/a       n/a    812,494
G8    T8's tree, whole routing stage       routing's GR    +0.051    0         -0.029    0         n/a    812,494
R7b   R7, no buffer under buf_4            post-route 1    -4.982    -22.73    -0.042    8         0      812,494
R8    clean checkout of 1dfaf22            detailed route  -1.125    -13.44    -0.071    0         0      812,494
T10   R8's stitch, clock buffers unfenced  tree's GR       -0.012    -0.012    -0.023    n/a       n/a    812,494
R7c   R7b, repair on global-route RC       post-route 1    n/a       n/a       n/a       n/a       n/a    812,494
R7d   R7b, nets split at the mouths        post-route 1    n/a       n/a       n/a       n/a       n/a    812,494
R7e   R7d, estimates again after the split post-route 1    n/a       n/a       n/a       183       6      812,494
R7g   R7e, east mouths only, rerouting     post-route 1    -1.612    -24.75    -0.034    5         0      812,494
R9    clean checkout of 492e19e            routing's GR    +0.050    0         -0.413    0         n/a    812,494
R10   clean checkout of 4b6a3f0            GDS, sign-off   -0.516    -1.587    met       0         0      812,494
R10b  R10 to sign-off after round 2        GDS, sign-off   -0.881    -3.326    met       6         0      812,494
R10x  R10 round 1, later split             post-route 1    -2.918    -23.79    -0.056    121       0      812,494
R10y  R10 round 4, west driver buffers     post-route 4    n/a       n/a       n/a       n/a       n/a    812,494
R10z  R10 round 4, calibrated rounds       post-route 4    -0.308    -1.065    +0.046    8         0      812,494
R10w  R10z, clocked cells keep their size  post-route 4    -0.380    -0.380    +0.046    8         0      812,494
R11   clean checkout of 2fc033b            GDS, sign-off   -1.653    -2.78     met       69        0      812,494
R11x  R11 round 2, path cells moved        post-route 2    -0.179    -0.179    +0.051    2         0      812,494
R12   R11's route, rounds of a31aa57       GDS, sign-off   -0.910    -5.858    met       1         0      812,494
R13   R11's route, rounds of 4bd1885       post-route 2    -0.576    -1.219    +0.048    1         0      812,494
G14   routing stage of 59b24c9 on R11      global route    +0.018    0         n/a       0         n/a    812,494
R13x  R13 round 3, rounds of 13165fd       post-route 3    +0.223    0         +0.045    0         0      812,494
R13y  R13 round 3, rounds of 47a6068       post-route 3    -0.100    -0.100    +0.042    9         0      812,494
R13z  R13x round 4, rounds of 1fd95d9      post-route 4    +0.248    0         +0.045    0         0      812,494
R13w  R13z round 5, early roots            post-route 5    +0.254    0         +0.045    0         0      812,494
R13s  R13w to sign-off (stale rows)        GDS, sign-off   +0.419    0         met       0         0      812,494
R13t  R13s's files, rows removed           sign-off PASS   +0.419    0         met       0         0      812,494
R14   clean checkout of 13165fd            post-route 3    +0.005    0         +0.050    2         0      812,494
R14s  R14's files, sign-off                sign-off PASS   +0.131    0         met       2         0      812,494
R14a  A1 from R14's A0, sign-off           A1 sign-off     +0.131    0         met       n/a       n/a    812,494
R15   release: clean make signoff 76255fd  A0+A1 PASS      +0.131    0         met       2         0      812,494
R15r  --release on R15's files             A0+A1 PASS      +0.131    0         met       2         0      812,494
R16   release: clean make signoff 595d99b  A0+A1 PASS      +0.131    0         met       2         0      812,494
R16c2 A1, change 2 alone, on R16's A0      A1 PASS         +0.131    0         met       n/a       0      812,494
R16b  make signoff of 35b5e3e on R16's A0  A0+A1 PASS      +0.131    0         met       2         0      812,494
W1    power breakdown of R16's databases   power report    n/a       n/a       n/a       n/a       n/a    812,494
T20   eight-way trees by zone and gate     tree's GR       -0.040    -0.040    -0.194    n/a       n/a    812,494
T21   T20, gates at tree tops, branches    tree's GR       -0.056    -0.087    -0.061    n/a       n/a    812,494
R17   clean checkout of ed192dc, gates     tree stage      n/a       n/a       n/a       n/a       n/a    803,454
W2    power breakdown of R17's tree stage  power report    n/a       n/a       n/a       n/a       n/a    803,454
T22   R17's stitch, 64-flop roots          tree's GR       -0.111    -0.194    -0.051    n/a       n/a    803,454
Q7    R16's rounds timed on two views      post-route 2    n/a       n/a       n/a       n/a       n/a    812,494
R18   clean make signoff of 3a46e0d        A0 sign-off     +0.441    0         +0.039    0         0      803,454
T23   R18's stitch, flops keep their size  tree's GR       +0.029    0         +0.010    n/a       n/a    803,454
T25   tree buffers off the macros          tree's GR       -0.030    -0.058    -0.058    n/a       n/a    803,454
T27   one ring tree a zone, 400 um leaves  tree stage      n/a       n/a       n/a       n/a       n/a    803,454
T28   ring branches along the north band   tree's GR       +0.047    0         +0.001    n/a       n/a    803,454
T29   ring zones matched at their tops     tree's GR       +0.088    0         +0.027    n/a       n/a    803,454
T30   SRAM branches lead by 1.0 ns         tree's GR       +0.088    0         +0.027    n/a       n/a    803,454
Q8    R18's round 4 in two sessions        post-route 4    +0.251    0         +0.024    0         0      803,454
Q9    Q8 with SRAM floors on the roots     post-route 4    +0.251    0         +0.019    0         0      803,454
R19   clean make signoff of 9514896        A0 sign-off     +0.115    0         +0.074    0         0      803,454
R22   clean make signoff of 7ee0243        A1 sign-off     +0.422    0         +0.075    0         0      803,454
R23   clean make signoff of d35b562        post-route 1    -0.920    -32.97    -0.071    0         0      803,454
R24   clean make signoff of 0c4dfdc        A1 sign-off     +0.422    0         +0.075    0         0      803,454
E24   R24's round 4, electrical round      post-route 5    +0.250    0         +0.051    0         0      803,454
R25   2525a3b on R24's build with E24      A1 sign-off     +0.422    0         +0.075    0         0      803,454
E26   ECO change 2 on R26's 5_route        A1 change 2     n/a       n/a       n/a       n/a       0      803,454
R26   clean 2e1178a to 1193820, release    A1 sign-off     +0.422    0         +0.075    0         0      803,454
R27   clean A0 stages of d59b0b0           post-route 2    -0.289    -0.289    +0.052    0         0      803,054
R28   clean make signoff of ac44152        A0 sign-off     -0.289    -0.289    +0.052    0         0      803,054
P27   R27's round 3, second try alone      post-route 3    n/a       n/a       n/a       n/a       n/a    803,054
R27b  R27 at 34c8473, make signoff         A1 sign-off     -0.111    -0.111    +0.070    0         0      803,054
P27b  P27 with the estimate read again     post-route 3    n/a       n/a       n/a       n/a       n/a    803,054
P30   R27's round 3, worst path unrouted   post-route 3    +0.250    0         +0.052    0         0      803,054
R30   clean make signoff of 0c266cb        A1 sign-off     +0.417    0         +0.070    0         0      803,054
R30c  A0 sign-off of cdfe3b3 on R30        A0 sign-off     +0.417    0         +0.070    0         0      803,054
E9    R10's change 2, change 1 again       A1 change 1     n/a       n/a       n/a       n/a       0      812,494
E10   R10's A0, ECO of 0233a5d             A1 XOR          -0.673    -2.385    +0.196    n/a       0      812,494
===== ==================================== =============== ========= ========= ========= ========= ====== ============

Hold is the worst of both corners. From C1 on, slack in a row whose stage is a global
route after the tree (GR) is the tree stage's own figure on placement parasitics. Records: :doc:`s0_synthesis_count`,
:doc:`p0_first_placement`, :doc:`p1_unit_fences`, :doc:`c0_first_clock_tree`,
:doc:`p2_transport_fences`, :doc:`p3_line_memory_fence`, :doc:`p4_taller_channels`,
:doc:`p5_west_channel_fence`, :doc:`p6_write_path_and_buffers` (P6 to P10), :doc:`p12_buffers_pins_and_chains` (P12 to P19c), :doc:`r1_first_full_pass`, :doc:`r2_release_pass`,
:doc:`p21_line_memory_and_west_channel` (P21 to P26), :doc:`r3_clean_route` (R3 and P27),
:doc:`t1_zone_clock_trunk` (T1 to T5), :doc:`r5_zone_tree_routed` (R4 and R5),
:doc:`g6_strip_split`, :doc:`t6_tree_splits` (T6 and T7), :doc:`q1_post_route` (Q1 to Q4),
:doc:`r6_post_route_stage` (R6, Q5, Q6), :doc:`r7_corner_parasitics` (R7 to R7f),
:doc:`g7_mouth_capacity` (G7, G8), :doc:`t8_leaf_copies` (T8b, T8, T9, T10), :doc:`r8_clean_route`, :doc:`r9_clean_tree`, :doc:`r10_clean_signoff` (R10, R10b, R10x, R10y), :doc:`r11_calibrated_rounds` (R10z to R13), :doc:`e9_spare_access` (E9, E10), :doc:`r14_closing_rounds` (G14, R13x to R13t, R14, R14s), :doc:`r16_release` (R15, R15r, R16, R16c2, R16b), :doc:`w1_power_baseline`, :doc:`t20_balanced_tree` (T20, T21), :doc:`w2_tree_stage_power` (R17, W2, T22), :doc:`q7_round_estimates`, :doc:`r18_power_release`, :doc:`t23_tree_legalization` (T23 to T30), :doc:`q8_round_phases` (Q8, Q9), :doc:`r22_release_1_1` (R19 to R26, E24, E26), :doc:`r27_repaired_rtl` (R27, R28, R27b, P27, P27b). P4 to P19c were run on copies of the flow with the settings
their records give. R1 and R2 ran P19b's flow with the settings of ``flow/first_pass.tcl``;
R2 is ``make signoff`` from a clean checkout. P21 to P25 ran on copies of the flow from
synthesis. R3 is ``make signoff`` with the flow of P24 and the rows 2.88 um from the
SRAMs' ends, with ``flow/second_pass.tcl``; its DRC column is the router's count, and the
kit's DRC deck found nothing either. P27's slack is OpenROAD's on extracted parasitics in
the finish stage, at the slow corner.
R1's hold figure is the slow corner's -0.908 ns; the fast corner's -0.555 ns stood here
before.

``6_final.png`` is the routed layout of run R30 (release 1.1's, of R25 and R26, is in commit 32bffdb, and release 1.0's, of R14 to R16, in commit 8ede7b2) and ``3_place.png`` the placed layout of run
P3, both written by ``flow/image.py``.
T1 to T5 ran the tree stage on R3's stitched database. R4 and R5 are ``make signoff`` on
clean checkouts (R4 of 73cd124, R5 of 73cd124 with the routing stage of 89fa553), both
with ``ALLOW_OVERFLOW=1``; R4 was stopped in the routing stage's hold repair, and R5's
overflow column is the routing stage's global route after its repair. R5's slack is
sign-off's at the slow corner; its hold, recovery and removal pass at every corner.
G6, T6, T7 and Q1 to Q6 ran single stages on copies of R5's or R6's databases. Slack in the
Q rows is the post-route stage's own, on OpenRCX extraction at the slow corner; R6's and
Q6's are sign-off's (the stage's own: -1.083 and -0.141 ns). Q6's round stopped, so its
layout is Q5's, signed off for slack, electrical, clocks and antennas only. R6 is ``make signoff`` with ``ALLOW_OVERFLOW=1``
on a clean checkout of 2a8ab66, its detailed route onward with the scripts of 484b32a; its
overflow column is the routing stage's global route after its repair.
From R7 on, every figure of the flow's own is on parasitics with the slow corner's
capacitance times 1.12 and the fast corner's times 0.88, as sign-off takes them. R7 and
R7b ran R6's databases from the post-route stage onward (R7 stopped after its first
round); its slack is the stage's own after that round. G7's row is the first global route
of the routing stage alone, without SRAM pin diodes; G8's is the routing stage's last
global route after its repair. T8b, T8 and T9 ran the tree stage on R6's stitched
database; their slack and hold are the tree stage's own after its repair, on placement
parasitics. R8's slack and hold are its post-route stage's own at round 0 (its detailed
route, not yet repaired); its overflow is the routing stage's after its repair. R9's row
is its routing stage's last global route after the repair (hold is left to the post-route
stage).
R10's and R10b's slack is sign-off's at the slow corner; their overflow is the global route
of the last post-route round that each kept (R10: round 4, R10b: round 2). R10x and R10y
each ran one post-route round on a copy of R10's database; their slack and hold are the
stage's own on extraction with the corner capacitance.
R10z and R10w each ran one post-route round on a copy of R10's round-3 database, and R11x
one on R11's round-1 database; their slack and hold are the stage's own in ``func``. R11
is ``make signoff`` on a clean checkout of 2fc033b, resumed after its routing stage
stopped on one overflowing track with that stage of 673cfa6 and the post-route rounds of
2e67bca; its second round stopped, so its slack is sign-off's on its first round's layout,
and its overflow that round's global route. R12 is ``make signoff`` on a copy of R11's
build through the detailed route, with the scripts of a31aa57; its slack is sign-off's, its overflow its
third round's global route. R13 is the same with the
scripts of 4bd1885; its row is the stage's own after its second round (its third was
stopped with the session). E9 and E10 are A1's ECO
steps (record ``e9_spare_access.rst``); their slack is the flow's own final figure, and
their DRC column the ECO route's violations.
G14 ran the routing stage of 59b24c9 on R11's tree-stage database; its row is that stage's
last global route after its second repair. R13x, R13y, R13z and R13w each ran one
post-route round on a copy of the database named (record ``r14_closing_rounds.rst``);
their slack and hold are the stage's own in ``func``. R13s is ``make signoff`` on a copy of
R13's build with R13w's layout as the post-route result; its sign-off failed only on two
pending rows that nothing failed under. R13t is ``signoff run`` on R13s's synthesis netlist,
final database and GDS in a checkout of fceb8c3. R14 is ``make signoff`` on a clean
checkout of 13165fd, each later script commit taken in before the stage that reads it;
its row is its post-route stage's own, its overflow that of the round kept (round 3).
R14s is ``signoff run`` on R14's three sign-off files in a checkout of fceb8c3. R14a is
``signoff run signoff/mbaff_a1.toml`` on A1 cut from R14's A0, in a checkout of 1b2684b; its
slack is sign-off's, and its routing check fails on one minimum-area violation.
R15 is ``make signoff`` on a clean checkout of 76255fd beside the locked limits with nothing
taken in; its slack is sign-off's (A0 and A1 alike), and it gave SIGNOFF PASS for both
configurations. R15r is ``signoff run --release`` on R15's files for both configurations.
R16 is ``make signoff`` and ``make handoff`` on a clean checkout of 595d99b, whose flow,
sources and sign-off configuration are those of 76255fd; every figure equalled R15's.
R16c2 is ``make signoff-a1 A1_CHANGES=change2`` on a copy of R16's A0 build; its slack is
sign-off's.
R16b is ``make signoff`` in a clean checkout of 35b5e3e on a copy of R16's A0 build up to
the GDS, so that the A0 flow was up to date and only views, checks, A1 and both sign-offs
ran; its slack is sign-off's.
W1 and W2 are ``make power-breakdown`` on copies of the databases named; they time nothing.
T20 and T21 ran the tree stage on R16's stitched database, T22 on R17's; their slack and
hold are the tree stage's own after its repair, on placement parasitics, and hold is the
fast corner's. R17 is ``make signoff`` on a clean checkout of ed192dc, stopped in the
routing stage. Q7 timed R16's round databases again on their extraction and on the view
that each round's repair saw. R18 is ``make signoff`` on a clean checkout of 3a46e0d; its
slack is sign-off's, and sign-off failed its clocks and electrical checks. Area from R17
on is that of the RTL with the new clock gates.
T23 to T30 ran the tree stage on R18's stitched database, each with the commit's
``flow/cts.tcl`` in a copy of the flow; their slack and hold are the tree stage's own after
its repair, on placement parasitics, hold at the fast corner. T27 stopped in the stage's
clock report; T24 and T26 stopped after the first legalization and have no row. Q8 and Q9
ran a fourth post-route round on R18's third-round database; their slack and hold are
``flow/post_route_timing.tcl``'s in ``func``, hold at the fast corner.
R19 and R22 are ``make signoff`` on clean checkouts (R22 with de4c34c, which only empties
``signoff/pending``, taken in before its sign-off); their slack is sign-off's, hold at the
fast corner, and their overflow the routing stage's. R20 (208915c) and R21 (ed78ac2) were
stopped in their post-route stages and have no row. R23 repeats R22 on a new machine from
d35b562 (R22's flow, records only); it was paused in its first post-route round, where its
row is round 0's timing in ``func`` (R22's to the picosecond), so that R24 could have the
cores.
R24 is ``make signoff`` on a clean checkout of 0c4dfdc; its slack is sign-off's. E24 ran
2525a3b's electrical round alone on R24's round-4 database; its row is
``flow/post_route_timing.tcl``'s in ``func``. R25 is ``make signoff`` in a clean checkout of
2525a3b on a copy of R24's build through the fourth round, E24's layout taken as the
post-route result; its slack is sign-off's, and A0 gave SIGNOFF PASS.
E26 ran 7a3df0d's ECO change 2 alone on R26's routed database before its post-route
rounds, in a build of its own; its row has no slack, and DRC is the router's count. R26
is the release run: A0's stages from a clean checkout of 2e1178a, then ``make signoff``
in the same checkout at 7a3df0d and again at 1193820 (the commits between change no input
of A0's stages), and ``make handoff``; its slack is sign-off's, A0's and A1's alike.
R27 to P27 lay out A0 from the repaired RTL on the outline of 1,216.80 by 1,572.48 um.
R27 is ``make build/mbaff/6_final.gds`` on a clean checkout of d59b0b0, and R28 ``make
signoff`` on a clean checkout of ac44152, stopped in A0's sign-off; their A0 stages are
equal, and their rows are the post-route stage's own timing of the round that it kept
(round 2, the third round having stopped twice). R27b is ``make signoff`` in R27's
checkout taken forward to 34c8473 (the post-route stage again, which kept round 2 as
well); its slack is sign-off's, A0's and A1's alike. P27 and P27b ran the repair phase of round 3 alone on R27's round-3 database,
and both stopped too.
P30 ran the repair phase of 0c266cb's round 3 alone on R27's round-3 input, then routed
and timed it; its row is ``flow/post_route_timing.tcl``'s in ``func``, hold at the fast
corner. R30 is ``make signoff SIGNOFF_FLAGS="-j 7 --record"`` on a clean checkout of
0c266cb, with effa09d (which only empties ``signoff/pending``) taken in before its
sign-off, and ``make handoff``; its slack is sign-off's, A0's (A1 +0.415 ns), and A0
and A1 gave SIGNOFF PASS. R30c is A0's sign-off alone, without ``--record``, in R30's
checkout taken forward to cdfe3b3, on R30's build; it gave SIGNOFF PASS with the record
check (16 of 16).
