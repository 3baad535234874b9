R11: calibrated post-route rounds, late clock roots and drive buffers
=====================================================================

R10's sign-off left three classes open, each with a cause that its reports show.

- Setup (-0.516 ns). Every round's repair met its own margin (+0.022 to +0.055 ns) and the
  routed result missed by 0.6 to 2.4 ns. The resizer estimates every net that it touches,
  the extraction stays only on the nets that it leaves, and the estimate runs each net
  straight: on R10's third round the extraction gave 1.21 times the estimate's wire
  capacitance summed over every eighth signal net, and 1.2 to 1.8 times on the nets of
  the worst paths.
- Electrical (24 slew, 25 capacitance). The reference port register's bits stand in the
  west channel and drive loads in three bank channels, routed round the banks at up to
  1,058 fF on a flop's Q. They lie on no failing path, so the rounds did not split them,
  and the design repair judged them on its estimate and left them.
- Clock. ``clk`` skew 0.467 ns: channel 0's capture gate drove 1,902 um of routed wire
  (west on Metal3 to the west channel, then over the top bank on Metal5) to the trim
  buffer of root ``clk_root_channel_0_4`` 440 um east of it, and that root arrived 0.33 ns
  after its match on the tree stage's global route. Clock slew 151.91 ps: ring_clk's leaf
  buffer ``clkbuf_5_5_0_ring_clk`` stood 684 um from its five flops (837 um of wire).

Fixes
-----

- Tree stage (2fc033b): a leaf driver more than 300 um from its sinks' centroid is moved
  to it before the zone matching. In R11 it moved ``clkbuf_5_5_0_ring_clk`` 695 um and
  ``clkbuf_5_24_0_clk_root_south_band_1_net`` 381 um; the tree's skew on its global route
  was 0.259 ns (R10: 0.260 ns).
- Routing stage (673cfa6): R11's first try stopped with one horizontal track over at
  channel 1's east mouth, left by the incremental route of the repaired nets after its 30
  rounds. When that happens the whole design is now routed once more from the start; in
  R11 that gave no overflow, and setup on the global route moved from +0.059 to -0.155 ns
  (37 slew, 8 capacitance misses), which the post-route rounds take up.
- Post-route rounds: the signal wire's resistance and capacitance per unit length are
  scaled, for the estimates, by the ratio of extracted to estimated wire capacitance
  measured on the round's own layout; setup is repaired to a margin of 0.25 ns instead of
  0.05 ns; a root whose latest flop arrives more than 0.30 ns after the earliest flop of
  ``clk`` loses the matching cells in front of it, nearest first, until their timed delays
  make up the excess; a net across the stack driven from the west channel and broken
  only electrically gets a buf_8 on its driver's west side, which takes every load; no
  cell with a clock pin is chosen as a new size. Three rounds are run instead of four.

Trials on R10's third round
---------------------------

Each ran one post-route round with ``flow/post_route_round.tcl`` on a copy of R10's
round-3 database and SPEF, and timed the result in ``func`` with
``flow/post_route_timing.tcl``, against R10's own fourth round from the same input. They
ran at six threads, R10 at twelve.

============================ ============ ============ ============
figure                       R10 round 4  R10z         R10w
============================ ============ ============ ============
scale on the estimate        none         1.193        1.193
late roots, cells taken out  none         2 roots, 2   2 roots, 2
drive buffers                none         18           18
flops resized                allowed      allowed      barred
repair's own setup           +0.022 ns    +0.137 ns    +0.190 ns
nets changed                 42           415          386
setup, slow                  -0.673 ns    -0.308 ns    -0.380 ns
TNS                          -2.39 ns     -1.07 ns     -0.38 ns
hold slow / fast             +0.196 /     +0.212 /     +0.212 /
                             +0.052 ns    +0.046 ns    +0.046 ns
slew / capacitance misses    24 / 25      18 / 3       15 / 0
clk skew (clock report)      0.474 ns     0.332 ns     0.328 ns
clock nets across the stack  0            1            0
clock report                 FAIL         FAIL         PASS
============================ ============ ============ ============

R10z cut the skew below 0.35 ns and halved setup, but the repair made
``u_field_engine.current[34]`` an sdfrbpq_2, the legalizer found no room for it in the
south band and put it in channel 3, and its leaf net then ran 520 um round the stack, so
the clock report failed on it. R10w holds every cell with a clock pin at its size. A first
try of R10w marked those cells don't-touch instead, and the resizer then stopped on a
buffer that it could not put before a held flop's input (RSZ-3006); they are now barred
from being chosen as a new size instead.

R10w's one failing endpoint is R10's worst, ``u_frame_engine.pair_sum[106]``: its last two
gates, a nand3_1 and a nand2_2, drive 0.09 and 0.07 pF of routed wire with 1.29 and
0.51 ns of slew, 1.8 ns between them, where the round's repair had seen every path met by
at least +0.19 ns.

The slew misses left by R10z are again the reference port register's bits, now on nets
that its round changed and rerouted: ``u_ref_in.data_q[21]`` reads 0.95 pF on 4,542 um of
wire to three nand2 gates in channels 0 to 2, whose direct distance is about 1,300 um.
The west channel, 75 um wide, is where these detours start.

R11
---

R11 is ``make signoff`` on a clean checkout of 2fc033b (the tree stage's far leaves). Its
routing stage stopped on the overflowing track described above; the build went on in the
same folder with the routing stage of 673cfa6 and, from the detailed route, the scripts of
2e67bca. Every stage ran at its pinned thread count.

========================================== ===================================
stage                                      R11
========================================== ===================================
synthesis, floorplan                       49,215 cells, utilization 0.561
placement                                  setup -0.141 ns (9 endpoints, ideal clocks)
tree: clk skew on its global route, slow   0.259 ns
tree: setup / hold after its repair        -0.012 ns slow / -0.023 ns fast
routing stage: overflow                    1 after the incremental route, 0 after
                                           the whole route
routing stage: setup after the whole route -0.155 ns (37 slew, 8 capacitance)
detailed route                             0 violations, 1 antenna net (repaired
                                           in the rounds)
========================================== ===================================

Post-route rounds (the stage's own figures, ``func``; ``shift`` meets setup by 2.6 ns):

===== ========= ========= ========= ========= ===== ===== ================ ======= ===========
round setup ns  TNS ns    hold slow hold fast slew  cap   drive / mouth    changed GR overflow
===== ========= ========= ========= ========= ===== ===== ================ ======= ===========
0     -0.927    -22.96    +0.104    -0.019    172   94    n/a              n/a     n/a
1     -1.837    -3.86     +0.238    +0.047    24    7     51 / 26          1,109   69
2     stopped   n/a       n/a       n/a       n/a   n/a   n/a              n/a     n/a
===== ========= ========= ========= ========= ===== ===== ================ ======= ===========

Round 1 took out one matching cell from ``clk_root_south_band_1`` (late by 0.083 ns) and
scaled the estimates by 1.195. Round 2 scaled them by 1.216, took out five matching cells
from roots late by 0.007 to 0.039 ns, and stopped in the next timing query without a
message from the tool (the log ends after the thread count). The stage then kept round
1's database, and the final stage, the views, the project checks and the sign-off ran on
it.

Sign-off (``signoff run -j 7 --record``, as ``make signoff`` runs it) on that layout:

- Pass: design, size, structure, crossings, antenna, placement, equiv, bench, grid,
  coverage, power, parasitics, corners, macros, exceptions, constrained, sdc, rtl,
  routing, ir (0.16% VDD, 0.22% VSS), gatesim, lvs, mutants.
- Clocks: every item passes, port register skew and clock slew included; the check fails
  only because the pending row written for R10's 151.91 ps still stood, and the row is now
  removed.
- Slack: setup -1.653 ns in ``func`` at the slow corner (5 of 11,132 endpoints, 2.78 ns in
  all, ``u_frame_engine.current[51]`` to ``u_frame_engine.pair_sum[106]``); hold, recovery
  and removal pass in both modes at every corner.
- Electrical: 24 slew and 6 capacitance misses at the slow corner (worst
  ``u_ref_in.g398/B`` 4.464 ns, ``u_ref_in.data_q[126]`` 466.8 fF against 300 fF), 13 and
  4 at typical, 10 and 1 at fast.
- Project checks: scan flush, four-state reset and the stricter antenna deck pass; the
  clock report passes (``clk`` skew 0.339 ns, SRAM leads 0.940 ns and more slow, 0.393 ns
  and more fast, no clock net across the stack).
- DRC: passes, 0 violations (density not checked).
- Verdict: SIGNOFF FAIL, 25 passed; failed: clocks (the stale pending row); open: slack,
  electrical.

The worst path after round 1 shows why setup moved the wrong way. Its last gates stand
alternately in two clusters 200 um apart:

.. code-block:: text

   u_frame_engine.g11022  sg13g2_xnor2_1  (702.2, 1459.1)  0.14 pF  1.12 ns
   u_frame_engine.g11023  sg13g2_inv_2    (516.0, 1466.6)  0.13 pF  0.92 ns
   u_frame_engine.g11037  sg13g2_nand3_1  (721.4, 1459.1)  0.14 pF  1.81 ns
   u_frame_engine.g11038  sg13g2_nand2_2  (518.4, 1466.6)  0.07 pF  0.84 ns
   u_frame_engine.pair_sum[106]           (758.4, 1421.3)

The rounds of a31aa57 therefore move a combinational cell on a failing path that stands
more than 40 um from the median of its nets' other pins to that median before the repair,
keep a late root's matching cells where taking them out would make it the earliest, read
the timing again after the late-root repair, and run a stopped round once more.

R11x and R12
------------

R11x ran one round with the scripts of a31aa57 (before its late-root guard and its
timing refresh) on a copy of R11's round-1 database and SPEF, at six threads, the case in
which R11's own second round had stopped. It scaled the estimates by 1.216, took the
matching cells out of five roots, moved 35 cells on failing paths to their nets and put
15 drive buffers beside west-channel drivers; its repair reached its full margin
(+0.251 ns), 233 nets changed, and its global route overflowed by 2 before the detailed
route, which ended clean.

============================ ============ ============
figure                       R11 round 1  R11x
============================ ============ ============
setup, slow                  -1.837 ns    -0.179 ns
TNS                          -3.86 ns     -0.18 ns
hold slow / fast             +0.238 /     +0.241 /
                             +0.047 ns    +0.051 ns
slew / capacitance misses    24 / 7       11 / 6
============================ ============ ============

Its one failing endpoint is again ``pair_sum[106]``, now through ``g10998`` (xor2_1,
0.07 pF, 0.83 ns) and ``g11036`` (nand2_1, 0.10 pF, 0.76 ns), which the round had not
moved; a further round would meet them as failing-path cells.

R12 is ``make signoff`` on a copy of R11's build through the detailed route, with the
scripts of a31aa57, so its round 0 is R11's. Its rounds (the stage's own, ``func``):

===== ========= ========= ========= ========= ===== ===== ======= ======= ===========
round setup ns  TNS ns    hold slow hold fast slew  cap   moved   changed GR overflow
===== ========= ========= ========= ========= ===== ===== ======= ======= ===========
0     -0.927    -22.96    +0.104    -0.019    172   94    n/a     n/a     n/a
1     -2.606    -27.59    +0.217    +0.047    41    11    123     1,174   64
2     -0.920    -8.21     +0.217    +0.051    11    4     49      369     28
3     -1.023    -6.92     +0.221    +0.047    3     4     10      105     1
===== ========= ========= ========= ========= ===== ===== ======= ======= ===========

Round 1 moved 123 cells on the 23 ns of failing paths that the detailed route left, and
with 1,174 nets changed its global route overflowed by 64 before the detailed route; the
result was worse than R11's own first round (-1.837 ns), which had moved none. Round 2,
on a layout with fewer failing paths, recovered most of it, but stayed well short of
R11x (-0.179 ns), which moved 35 cells on R11's first round. This suggests that moving
cells while the failing paths are many costs more than it gains, so from 4bd1885 the
rounds move cells from the second round on. The third round traded a little of the worst
path for the total (-1.023 ns, 6.92 ns in all) and cleared most electrical misses.

R12's sign-off (``signoff run -j 7 --record``, as ``make signoff`` runs it) gave SIGNOFF
OPEN, 26 passed, open slack and electrical; ``runs/signoff.csv`` and ``runs/6_final.png``
are now R12's:

- Pass: design, size, structure, equiv, crossings, parasitics, corners, power, antenna,
  bench, placement, routing, coverage, lvs, grid, gatesim, rtl, macros, constrained,
  clocks, exceptions, sdc, ir, mutants, drc (0 violations, density not checked).
- Slack: setup -0.910 ns in ``func`` at the slow corner (8 of 11,132 endpoints, 5.86 ns
  in all), from ``u_ref_in.refill_x[6]`` to channel 0's bank ``u_ref_bank_p0_b0``
  (``A_MEN``); hold, recovery and removal pass in both modes at every corner.
- Electrical: 3 slew and 4 capacitance misses at the slow corner (worst
  ``u_ref_in.g401/B`` 3.528 ns, ``u_channel_1.frame_word[25]`` 371.1 fF), against R11's
  24 and 6.
- Project checks: scan flush, four-state reset and the stricter antenna deck pass; the
  clock report fails on ``clk`` skew 0.379 ns (earliest flop 3.293 ns in the north band,
  latest 3.672 ns in the south band). The late root is ``clk_root_south_band_1``, whose
  own tree spans 0.38 ns: its matching cells could not be taken out without making it the
  earliest, and one of its leaf buffers is the one that the tree stage moved 381 um to its
  four flops, which lengthened its parent net.

The worst path at R12's sign-off runs through nine ``stack_mouth`` buffers in three chains
of three: each round split again, at the same mouths, nets that an earlier round had
already split, and a nor3_2 between them drives 166 fF with 1.63 ns of slew.

A1 from R11's A0
----------------

R11's ``make signoff-a1`` cut A1 from R11's final database with the spare checks of
66f0aac: change 2 and change 1 (71 nets) routed clean, the XOR found no layer below Metal1
changed and failed on its moved-cell case as it must, and ``signoff run
signoff/mbaff_a1.toml`` gave SIGNOFF OPEN with 27 checks passed (frozen, equiv, rtl, drc,
lvs, clocks, routing and antenna among them) and slack (-1.653 ns, 2.805 ns in all) and
electrical (24 slew, 6 capacitance) open, both A0's. R12's ``make signoff-a1`` gave the
same verdict on R12's A0: XOR clean, SIGNOFF OPEN with 27 passed, and slack (-0.910 ns)
and electrical (3 slew, 4 capacitance) open, both A0's.

R13
---

R13 runs the rounds of 4bd1885, which move cells only from the second round on, on a copy
of R11's build through the detailed route (the stage's own figures, ``func``):

===== ========= ========= ========= ========= ===== ===== ======= ======= ===========
round setup ns  TNS ns    hold slow hold fast slew  cap   moved   changed GR overflow
===== ========= ========= ========= ========= ===== ===== ======= ======= ===========
1     -1.381    -4.95     +0.218    +0.049    35    13    0       1,076   62
2     -0.576    -1.22     +0.218    +0.048    10    4     31      226     1
===== ========= ========= ========= ========= ===== ===== ======= ======= ===========

Against R12 (-2.606 and -0.920 ns) both rounds gained. R13's third round was stopped
with the session that ran it; the rounds run afterwards on R13's second-round layout, and
their sign-off, are in ``r14_closing_rounds.rst``.

