R14: routing passes, closing rounds and early clock roots
=========================================================

R12's sign-off left setup (-0.910 ns), electrical (3 slew, 4 capacitance) and the clock
report (0.379 ns) open; R13's rounds had reached -0.576 ns after two rounds when the last
record was written. This record follows each class to its cause on the routed layouts
of R13 and of runs made from them, and gives the fixes that went into R14, a
``make signoff`` on a clean checkout.

Tree stage: far leaves
----------------------

R12's late root ``clk_root_south_band_1`` held the leaf buffer that the tree stage had
moved 381 um to its four flops (``clkbuf_5_24_0_clk_root_south_band_1_net``); the move
lengthened the leaf's parent net inside the root's own tree, where the root matching
cannot see it. From 13165fd the tree stage moves far leaf drivers only outside the
matched ``clk`` roots; ``ring_clk``'s leaf, the case that the move was written for, is
still moved (R14's tree stage: ``leaf driver clkbuf_5_5_0_ring_clk moved 695 um to its
5 sinks``, one leaf moved).

Routing stage: a second pass after the whole route
--------------------------------------------------

R11's routing stage (``reports/5_1_groute_timing.txt``) repaired to +0.059 ns with no
electrical miss, the incremental route of the repaired nets overflowed, and the whole
route that followed was taken into detailed routing unrepaired:

.. code-block:: text

   1: rerouted            setup slow   0.059 (    0.000)  ... slew    6  cap    0
   routed again whole     setup slow  -0.155 (   -0.485)  ... slew   37  cap    8
   incremental route overflow 1, whole route overflow 0

R11's detailed route then read 172 slew and 94 capacitance misses at round 0. From
59b24c9 the repair runs again after a whole route (two passes), at an electrical margin
of 20% instead of 10%. G14 ran that routing stage on R11's tree-stage database:

.. code-block:: text

   before repair          setup slow  -2.179 ( -116.588)  ... slew  340  cap   45
   1: rerouted            setup slow   0.059 (    0.000)  ... slew    4  cap    0
   1: routed again whole  setup slow  -0.109 (   -0.303)  ... slew    6  cap    1
   1: incremental route overflow 3, whole route overflow 0
   2: rerouted            setup slow   0.018 (    0.000)  ... slew    0  cap    0

Rounds on R13's layout
----------------------

Each run below is one post-route round on a copy of the database before it, with the
stage's own figures at the slow corner on the extraction (``func`` unless named):

========== ============== ========= ========= ========= ===== ===== ======= ===========
run        input          setup ns  hold slow hold fast slew  cap   changed GR overflow
========== ============== ========= ========= ========= ===== ===== ======= ===========
R13 rd 2   R13 round 1    -0.576    +0.218    +0.048    10    4     226     1
R13x       R13 round 2    +0.223    +0.218    +0.045    1     4     62      0
R13y       R13 round 2    -0.100    +0.218    +0.042    7     7     265     9
R13z       R13x           +0.248    +0.218    +0.045    0     0     28      0
R13z shift R13x           +2.508    +0.218    +0.045    0     0
========== ============== ========= ========= ========= ===== ===== ======= ===========

- R13x ran the rounds of 13165fd, which no longer split again a net that a mouth buffer
  already drives (R12's worst path ran through nine mouth buffers in series). Setup met.
  Its electrical misses were four flops' outputs over 300 fF (315 to 351 fF, transport
  registers in the east column driving a bank channel and a band, and
  ``u_cur_in.beats[5]`` in the west channel) and a ``buf_4`` that the repair had put in
  channel 2, which drove loads in channels 0 and 1 across the banks (983 fF routed).
- R13y ran 47a6068's rounds on the same input: the repairs estimated at the 80th
  percentile of the long nets' own ratio (1.280 against the mean 1.218), at a 20%
  electrical margin, and nets behind a drive buffer were split at mouths inside the
  channels (12 mouth buffers). It changed 265 nets, its global route overflowed by 9, and
  it ended worse (-0.100 ns, 7 and 7 misses); 508f440 took those changes out.
- R13z ran the rounds of 1fd95d9 without its early-root repair: a flop's output net over a
  limit gets a ``buf_8`` beside the flop, and a net driven from inside a channel across
  other channels is split at the mouths. Both modes met setup, hold and every electrical
  limit on the stage's own figures.

The clock on R13's layouts stayed 0.363 to 0.367 ns wide (earliest flop 3.274 ns, latest
3.638 ns): the late root, ``clk_root_south_band_1``, has no matching cells left and its
own buffer is already a ``buf_8``. From 1fd95d9 a round closes the skew from the other
side: a root whose earliest flop comes more than 0.30 ns before the latest gets
``buf_2`` stages in front of it, each counted at the slowest such stage already in the
tree, never so many that its latest flop would come after the latest of ``clk``. On R13x's
layout that put one stage (0.180 ns) in front of ``clk_root_north_band_6``,
``clk_root_north_band_8`` and ``clk_root_channel_1_1``, and the estimate read 0.293 ns.

R13w and R13s: the early roots, then sign-off
---------------------------------------------

R13w ran one round with all of 1fd95d9 on R13z's layout: the early-root repair put one
``buf_2`` stage in front of the same three roots, 8 nets changed, and the round kept
setup (+0.254 ns ``func``, +2.508 ns ``shift``), hold (+0.218 ns slow, +0.045 ns fast)
and every electrical limit. ``scripts/clock_report.tcl`` on that layout:

.. code-block:: text

   clk       south_band     slow    1541     3.345     3.432     3.638     0.293
   clk       all            slow    5221     3.345     3.448     3.638     0.293
   PASS clk skew within 0.35 ns, no clock net across the stack, every SRAM leads its flops by the designed lead

R13s is ``make signoff`` on a copy of R13's build through the detailed route with R13w's
layout as the post-route stage's result (``/var/cache`` copy of 1fd95d9). Its project
checks passed: scan flush (16 chains, 1,252 bits), the four-state reset check (510
samples), the clock report (above) and the stricter antenna deck (0 gates marked). Its
``signoff run signoff/mbaff.toml -j 7 --record`` failed only on the pending rows that no
longer had a miss under them:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 909 s
           fail pending/*: nothing fails under the pending row mbaff:electrical: remove the row
   FAIL  slack        39 of 40 items passed, 911 s
           fail pending/*: nothing fails under the pending row mbaff:slack: remove the row
   PASS  drc          3 of 3 items passed, 3417 s
   figures: ... setup_slack_ns=0.41892 hold_slack_ns=0.073424 ...

Every other check passed (design, size, structure, equiv, bench, crossings, placement,
antenna, coverage, grid, power, parasitics, corners, routing, lvs, rtl, constrained,
exceptions, clocks, sdc, macros, ir, gatesim, mutants, drc, goals; DRC density not
checked). Its copy lay outside the project's folder, so ``lock`` had nothing to compare.
fceb8c3 removed the rows, and R13t ran ``signoff run signoff/mbaff.toml -j 6 --record``
on R13s's three sign-off files (synthesis netlist, final database and GDS) in a checkout
of fceb8c3 beside the locked limits:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 387 s
   PASS  slack        39 of 39 items passed, 389 s
   PASS  drc          3 of 3 items passed, 3248 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mbaff: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

R13s is not a clean build: its routing stage is R11's (2fc033b with 673cfa6's stage), and
its five rounds come from four commits (4bd1885, 13165fd twice, 1fd95d9 without and with
the early roots). It shows what the rounds of 1fd95d9 reach on a routed layout; R14 is the
clean run of the same scripts.

A1 on R13s's layout
-------------------

R13s's ``make signoff-a1`` stopped in change 1's ECO step: ``128 free spares near the
anchor have a pin whose access points A0's wires all cover`` and ``no free spare
sg13g2_nand2_1`` (change 1 needs 15, and its anchor, at (1188.0, 742.5) um, stands at the
east edge). From b4ea2a1 a change whose cells are short within ``access_reach`` (250 um)
judges the spares again within 1.5 times the distance, at most twice.

R14: the clean run
------------------

R14 is ``make signoff`` on a clean checkout of 13165fd. Each later commit of the flow's
scripts was taken into its build before the stage that reads it began: 59b24c9 (routing
stage) before the routing stage, 508f440 and 1fd95d9 (rounds) before the post-route stage,
b4ea2a1 (A1 ECO) before A1. Every stage therefore ran the scripts of b4ea2a1, except that
the detailed route read ``flow/repair.tcl`` as 47a6068 left it, whose changed procedure
(``split_stack_nets``) only the rounds call.

Tree stage: one leaf moved (``ring_clk``'s); ``clk`` skew 0.260 ns on the tree's global
route (R11: 0.259 ns). Routing stage (``reports/5_1_groute_timing.txt``):

.. code-block:: text

   before repair          setup slow  -2.704 (  -98.608)  ... slew  320  cap   38
   1: rerouted            setup slow  -1.101 (  -11.729)  ... slew    7  cap    0
   2: rerouted            setup slow  -0.039 (   -0.041)  ... slew    0  cap    0
   2: routed again whole  setup slow  -0.232 (   -0.367)  ... slew   13  cap    6
   2: incremental route overflow 1, whole route overflow 0

The second pass took the first incremental route's -1.101 ns to -0.039 ns; its own
incremental route then left one track over, and the whole route that followed is
unrepaired, as in R11 (-0.155 ns, 37 slew, 8 capacitance). The detailed route was clean
with 0 antenna nets after its repair (``reports/5_route.txt``).

Post-route stage (``reports/5_3_post_route.txt``, slow corner, ``func``):

===== ========= ========= ========= ========= ===== ===== ======= ======= ===========
round setup ns  TNS ns    hold slow hold fast slew  cap   moved   changed GR overflow
===== ========= ========= ========= ========= ===== ===== ======= ======= ===========
0     -0.697    -10.95    +0.093    -0.026    101   60
1     -0.283    -0.91     +0.108    -0.007    13    6     0       840     46
2     -0.706    -5.26     +0.207    +0.048    0     1     23      155     4
3     +0.005    0         +0.207    +0.050    0     0     15      81      2
===== ========= ========= ========= ========= ===== ===== ======= ======= ===========

Round 0 started better than R11's (-0.927 ns, 172 slew, 94 capacitance). Round 2's
setup repair ended at +0.023 ns on its estimates, short of the 0.25 ns margin, and its
worst path (``u_ref_in.refill_x[1]`` to channel 2's bank ``A_MEN``) ran through a
``nand3_1`` that drove 0.11 pF with 1.44 ns of slew. Round 3 met setup, hold and every
electrical limit in both modes (``shift``: +2.683 ns), so the stage stopped there and kept
round 3. The roots' own measure of ``clk`` stayed within the budget in every round
(0.275 to 0.286 ns), so no root was repaired.

After the final stage and the GDS, the sign-off recipe's own ``make views`` and ``make
signoff-a1`` found ``flow/repair.tcl`` newer than the routing stage's database (the
commits above changed it after that stage) and began the routing stage again. They were
stopped during its detailed route; the routing stage's rerun had given the same figures
line for line (``reports/5_1_groute_timing.txt``), but the detailed route's log of R14 is
lost to the stopped rerun. The finished stages' files were kept, dated again in their
order (``make -q`` then found ``6_final.gds`` up to date), and the recipe's parts were run
from them: ``make views``, ``make -k project-checks`` and ``make signoff-a1`` in R14's
build, and ``signoff run signoff/mbaff.toml -j 7 --record`` (R14s) on R14's three
sign-off files in a checkout of fceb8c3 beside the locked limits, so that ``lock`` is
compared.

R14s: sign-off of R14
~~~~~~~~~~~~~~~~~~~~~

Project checks on R14's layout (``make -k project-checks``): scan flush passes (16 chains,
1,252 bits), the four-state reset check passes (no control output unknown in 510
samples), the clock report passes (``clk`` 0.281 ns, earliest flop 3.302 ns, latest
3.583 ns; SRAM leads at least 0.990 ns slow and 0.413 ns fast; no clock net across the
stack), and the stricter antenna deck marks 2 gates, none over the allowance (worst ratio
200.18 against 220).

``signoff run signoff/mbaff.toml -j 7 --record`` on R14's synthesis netlist, final
database and GDS in a checkout of fceb8c3:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2856 s
   SIGNOFF PASS mbaff: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... cell_area_um2=9.1862e+05 wire_length_um=3.8674e+06 power_mw=107.42
     period_ns=7.52 setup_slack_ns=0.13065 hold_slack_ns=0.071172 ...

============================ ================= ================= =================
figure                       R12 (sign-off)    R13s (sign-off)   R14s (sign-off)
============================ ================= ================= =================
setup, slow, ``func``        -0.910 ns         +0.419 ns         +0.131 ns
hold, worst                  +0.074 ns         +0.073 ns         +0.071 ns
slew / capacitance misses    3 / 4             0 / 0             0 / 0
``clk`` skew (clock report)  0.379 ns (fail)   0.293 ns          0.281 ns
DRC                          0                 0                 0
verdict                      OPEN, 26 passed   FAIL on 2 stale   PASS, 29 passed
                                               rows (R13t: PASS)
============================ ================= ================= =================

R14s's worst setup path runs from ``u_ref_in.refill_x[1]`` to channel 1's bank
``u_ref_bank_p1_b1`` (``A_MEN``), the path that round 2 had left at -0.706 ns. Port
register skew is 0.117 ns on ``clk`` and 0.148 ns on ``ring_clk`` at the slow corner, the
worst clock slew 77.61 ps at the typical corner, and the drop 0.16% on VDD and 0.23% on
VSS. ``runs/signoff.csv`` and ``runs/6_final.png`` are R14's.

A1 from R14's A0
----------------

``make signoff-a1`` in R14's build (the ECO of b4ea2a1): change 2's first route left 3
violations at ``spare_181_15``, which the retry left out; its second route (59 nets) was
clean with no net over the antenna ratio. Change 1 found enough spares within 250 um and
routed 71 nets clean. The XOR of A0's and A1's GDS:

.. code-block:: text

   changed masks: Metal1 Via1 Metal2 Via2 Metal3
   XOR PASS 34 layers compared, no layer below Metal1 differs

The recipe's own A1 views and sign-off were stopped (the sign-off in R14's build would
not have compared the lock); R14a is ``signoff run signoff/mbaff_a1.toml -j 12 --record``
on R14's A1 files in a checkout of 1b2684b beside the locked limits. Every check that
had ended when this record was written passed except ``routing``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 326 s
   PASS  equiv        6 of 6 items passed, 124 s
   PASS  slack        39 of 39 items passed, 263 s
   PASS  electrical   19 of 19 items passed, 261 s
   FAIL  routing      5 of 6 items passed, 761 s
           fail rules/Min_Area/Metal3: 1 in .../routing/violations.txt: _02544_ at 1152.000 732.060 um
   PASS  lvs          11 of 11 items passed, 844 s

Change 1 cuts ``_02544_`` (``u_decision.g646/Y``) and taps it for its source; the ECO's own
detailed-route check reported no violation there. The shape has not been traced yet; a
remainder of the cut wire under the minimum area is the likely cause. The miss stands in
``signoff/pending`` as ``mbaff_a1:routing``. R14a's DRC had not ended when this record was written.
