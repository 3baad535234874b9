R15 and R16: release runs
=========================

R15 was the first ``make signoff`` to give SIGNOFF PASS for both revisions from a clean
checkout (76255fd), with nothing taken in from an earlier build. R15r ran ``signoff run
--release`` on its files. Their build folder did not survive the machine's replacement, so
R16 ran ``make signoff`` and then ``make handoff`` on a clean checkout of 595d99b, whose
flow, constraints, sources and sign-off configuration are those of 76255fd. Every excerpt
below is from R16's files. Where R15's figures were recorded, R16's equal them.

Both runs took place in a checkout beside the locked limits, so ``lock`` compared them, as
root with an empty HOME. R16 took 2 h 12 min for A0, A1 and both sign-offs. ``make handoff`` then only
copied, since the sign-off had already written both revisions' views.

A0
--

The post-route stage kept its third round, as in R14 and R15:

.. code-block:: text

   round 0  func  setup slow  -0.697 (  -10.945)  hold slow   0.093  fast  -0.026 (   -0.062)  slew  101  cap   60
   round 1  func  setup slow  -0.283 (   -0.912)  hold slow   0.108  fast  -0.007 (   -0.007)  slew   13  cap    6
   round 2  func  setup slow  -0.706 (   -5.263)  hold slow   0.207  fast   0.048 (    0.000)  slew    0  cap    1
   round 3  func  setup slow   0.005 (    0.000)  hold slow   0.207  fast   0.050 (    0.000)  slew    0  cap    0
   kept round 3: 0 classes missed, worst setup 0.005 ns, 0 electrical misses in the worse mode

Sign-off then read +0.131 ns of setup and +0.071 ns of hold on the extracted layout:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 350 s
   PASS  clocks       16 of 16 items passed, 510 s
   PASS  ir           2 of 2 items passed, 528 s
   PASS  drc          3 of 3 items passed, 1180 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mbaff: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's checks on the same layout:

.. code-block:: text

   PASS scan flush: 16 chains, 1252 bits compared
   PASS reset: no control output unknown in 510 samples
   clk       all            slow    5221     3.302     3.426     3.583     0.281
   clk       all            fast    5221     1.398     1.456     1.535     0.137
   ring_clk  all            slow     151     1.319     1.351     1.506     0.187
   PASS clk skew within 0.35 ns, no clock net across the stack, every SRAM leads its flops by the designed lead
   PASS 2 gates marked, 0 markers over the allowance, worst ratio 200.18

A1
--

Change 2 took 28 spare gates and change 1 took 35. Change 2's first route left three
violations at one spare's pins, and its second try, without that spare
(``spare_181_15``), routed clean. Change 1 routed clean at once and kept one repair-layer
patch under a via that stays:

.. code-block:: text

   change2: 59 nets routed, 61532 held, 8066 of them drawn as fixed shapes
   change1: _02544_ keeps a Metal3 patch of 0.820 x 0.200 um under its via at (1152.000, 732.060)
   change1: 71 nets routed, 61560 held, 5867 of them drawn as fixed shapes
   change1: 130493 instances as in the input, 64454 of them fill

The XOR of A1 against A0, changed layers only:

.. code-block:: text

   layer    name                 kind     shapes     area_um2
   8/0      Metal1.drawing       metal        24        0.142
   10/0     Metal2.drawing       metal       852     1515.400
   19/0     Via1.drawing         metal       132        3.980
   29/0     Via2.drawing         metal      1137       41.046
   30/0     Metal3.drawing       metal       522     1480.590
   changed masks: Metal1 Via1 Metal2 Via2 Metal3
   XOR PASS 34 layers compared, no layer below Metal1 differs

Its bad case, A1 with one antenna diode moved by 0.48 um, failed as it must:

.. code-block:: text

   XOR FAIL layers below Metal1 differ: Activ.drawing (1/0) Cont.drawing (6/0) pSD.drawing (14/0) Recog.diode (99/31)

A1's sign-off:

.. code-block:: text

   frozen pass placement 0 changes
   frozen pass base_layers 0 changes
   frozen pass clock_tree 0 changes
   goals pass cells_added 0 (at most 0)
   goals pass cells_moved 0 (at most 0)
   goals pass cells_resized 0 (at most 0)
   SIGNOFF PASS mbaff_a1: 30 passed; not applicable: rebuilt, levels, faults, record

After the run, A1's layout went through the project's checks by the commands that ``make
a1-project-checks`` now holds (the flush reads A0's stitch report, since A1 keeps A0's
chains):

.. code-block:: text

   PASS scan flush: 16 chains, 1252 bits compared
   PASS reset: no control output unknown in 510 samples
   clk       all            slow    5221     3.302     3.426     3.583     0.281
   clk       all            fast    5221     1.398     1.457     1.535     0.137
   PASS clk skew within 0.35 ns, no clock net across the stack, every SRAM leads its flops by the designed lead
   PASS 2 gates marked, 0 markers over the allowance, worst ratio 200.18

A0 against A1
-------------

================================ ============ ============
figure (sign-off)                A0           A1
================================ ============ ============
setup slack, slow corner         +0.131 ns    +0.131 ns
hold slack, fast corner          +0.071 ns    +0.071 ns
typical-corner setup slack       +2.059 ns    +2.052 ns
port register skew, ``clk`` slow 0.1174 ns    0.1168 ns
clock slew, typical corner       77.61 ps     77.61 ps
drop VDD / VSS                   0.165% /     0.165% /
                                 0.226%       0.226%
power, typical corner            107.421 mW   107.427 mW
cells after synthesis            49,215       49,272
wire length                      3.8674 m     3.8813 m
vias                             422,696      423,574
branch coverage                  99.73%       99.73%
================================ ============ ============

A1 with change 2 alone (R16c2)
------------------------------

R16c2 ran ``make signoff-a1 A1_CHANGES=change2`` in a clean checkout of 595d99b on a copy
of R16's A0 build, in 32 min. Its ECO step took the same 28 spare gates as R16's change 2
step, again on the second try without ``spare_181_15``. XOR against A0:

.. code-block:: text

   8/0      Metal1.drawing       metal        18        0.105
   10/0     Metal2.drawing       metal       408      623.833
   19/0     Via1.drawing         metal        68        1.972
   29/0     Via2.drawing         metal       525       18.953
   30/0     Metal3.drawing       metal       233      640.394
   changed masks: Metal1 Via1 Metal2 Via2 Metal3
   XOR PASS 34 layers compared, no layer below Metal1 differs

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 211 s
   PASS  equiv        6 of 6 items passed, 190 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_pair_cycles=708 synth_cells=49262 ... setup_slack_ns=0.13065 hold_slack_ns=0.071172
   SIGNOFF PASS mbaff_a1: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures were recorded in that checkout's copy of ``runs/signoff.csv`` only, since the
committed file holds A1 with both changes. ``make a1-project-checks`` then ran on it, the
target's first use, in 12 min:

.. code-block:: text

   PASS scan flush: 16 chains, 1252 bits compared
   PASS reset: no control output unknown in 510 samples
   PASS clk skew within 0.35 ns, no clock net across the stack, every SRAM leads its flops by the designed lead
   PASS 2 gates marked, 0 markers over the allowance, worst ratio 200.18

make signoff with A1's project checks (R16b)
--------------------------------------------

``make signoff-a1`` has run ``make a1-project-checks`` since b4c093e. R16b ran ``make
signoff`` in a clean checkout of 35b5e3e on a copy of R16's A0 build up to the GDS
(touched, so that the A0 flow stood up to date), in 54 min. A0's views, project checks
and sign-off, and all of A1 from the patched RTL to its sign-off, ran again:

.. code-block:: text

   SIGNOFF PASS mbaff: 30 passed; not applicable: frozen, rebuilt, levels, faults
   XOR PASS 34 layers compared, no layer below Metal1 differs
   PASS scan flush: 16 chains, 1252 bits compared                  (A1)
   PASS reset: no control output unknown in 510 samples            (A1)
   PASS clk skew within 0.35 ns, no clock net across the stack, every SRAM leads its flops by the designed lead   (A1)
   PASS 2 gates marked, 0 markers over the allowance, worst ratio 200.18   (A1)
   SIGNOFF PASS mbaff_a1: 30 passed; not applicable: rebuilt, levels, faults, record

The record check passed on A0, and A1's recorded figures left ``runs/signoff.csv``
unchanged.

Current density
---------------

Sign-off does not judge current density, so R16's current files (``ir/VDD.current.csv``,
``ir/VSS.current.csv``) were read for the largest current on each layer and compared by
hand with the technology LEF's DC limits. The largest are 0.101 mA in a Metal1 rail
(0.44 mA allowed at 0.44 um), 0.148 mA in a Metal5 strap, 0.224 mA through a
Metal5-to-TopMetal1 via stack (1.4 mA allowed for one TopVia1 cut), 0.105 mA through a
Metal1-to-Metal4 stack (0.4 mA for one cut) and 0.856 mA in a TopMetal1 strap at a feed
(33 mA for 2.2 um). Each via figure is the whole stack's current, so each is under the
limit of a single cut.

What failed or went unchecked
-----------------------------

* The tree stage prints ``FAIL clk skew 0.378 ns at the slow corner, over 0.35 ns`` on
  its own global-route estimate. That line is informational; the clock report on the
  extracted layout is the check and passed at 0.281 ns.
* Sign-off's ``rtl`` check proved all but 88 of 18,000 compare points and passed those 88
  (bits of ``u_field_engine.accumulator``) on 20,000 random cycles.
* Sign-off's ``drc`` did not check density, and the block holds no metal fill.
* One control mutant survived in both configurations (``u_predictor.step[2]`` held at 1).
