T1 to T5: clock and reset distribution by zone
===============================================

Runs T1 to T5 ran the tree stage (``flow/cts.tcl``) on R3's stitched database, which a
clean ``make stitch`` of commit 5877cf8 rebuilds bit for bit, and stopped at the tree
stage's own reports. T4's tree was also routed globally with the routing stage's settings.

Cause
-----

R3 routed clean but left ``clk`` skew of 2.28 ns after extraction, and with it setup
-6.32 ns, hold -1.96 ns and port register skew of 1.27 ns. The tree builder assumes free
routing, so its trunk and latency chains joined buffers on both sides of the bank strips,
whose routes then ran round the stack. P27 moved only the SRAM pins and left 1.77 ns. The
core reset had the same fault: placement had buffered ``core_rst_n`` by fanout, with
``sg13g2_buf_1`` drivers at both ends of nets that cross the stack (R3: recovery
-3.29 ns, slews up to 10.99 ns).

Fix
---

The tree stage now builds the distribution from the floorplan:

* every ``clk`` sink leaves the port's net and is sorted into its zone (north band, south
  band, east column, west channel, each bank channel, the line memory);
* a trunk of ``sg13g2_buf_16`` placed by query runs from the pin down into the north band,
  along its south edge to the east column, and down the west channel with a node at each
  bank channel's mouth and one beyond the stack for the south band, with repeaters every
  400 um;
* each zone has a tap at the centroid of its flops, which drives a root buffer for each
  group of at most 150 flops and each of the zone's clock gates; a gate drives a root
  buffer for each group of its own flops. The tool builds a tree below each root only
  (``-clk_nets``), so no net below a tap leaves its zone;
* the banks of a channel have a branch of their own from the trunk node at the channel's
  mouth, the line memory one from the trunk's root;
* delay cells (``sg13g2_dlygate4sd1/2/3_1``, ``sg13g2_buf_2``) match the roots: a zone's
  common delay ahead of its tap, then each root's rest in rounds, each round legalized
  before it is measured. The SRAM branches are then delayed until each SRAM leads the
  earliest flop by 0.95 ns at the slow corner;
* the roots are matched again on a global route of the built tree, with incremental
  routes between the rounds;
* the placement's fanout buffers on ``core_rst_n`` are removed, and the release reaches its
  434 loads through the same trunk and a buffer tree per zone, eight loads a buffer.

``scripts/clock_report.tcl`` now gives skew and insertion delay per zone, each SRAM's lead
over its launch and capture flops at both corners, and fails when a clock net joins a
driver and a load on opposite sides of a strip by a detour of more than 50 um. Its first
rule, any net with pins in two zones on opposite sides of a strip, stopped T3 on a trunk
node that the legalizer had pulled into channel 0 by its neighbours' fence (a real fault,
fixed in T4), and T4 on the node that feeds channel 3 and the south band from the west
channel, which crosses no strip. The detour rule passes T5 and fails on
``tests/cases/clock_span.tcl`` (a south flop on a north leaf, 660 um round the stack).

Runs
----

==== ==================================================== ========== ========== ===========
run  change                                               skew, est. skew, GR   SRAM lead
==== ==================================================== ========== ========== ===========
R3   stock tree, SRAM pins moved up their branch          1.029      n/a        -1.60 (ext.)
T1   zone trunk, one root a zone, SRAMs on the channel     0.385      n/a        0.80 / 0.35
     tap
T2   roots of at most 150 flops, SRAM branches,            0.420      n/a        1.00 to 1.09
     legalized before matching
T3   gates' flops split into roots                         0.600      n/a        n/a
T4   zone delay ahead of the tap, every round legalized,   0.258      0.517      1.00 to 1.06
     new cells join the fence they stand in
T5   T4, roots matched again on the global route           0.497      0.332      1.05 (slow),
                                                                                 0.51 (fast)
==== ==================================================== ========== ========== ===========

Skew is between any two ``clk`` flops at the slow corner, in ns, on placement estimates
(est.) and on the global route (GR); lead is the least of the nine SRAMs over their launch
and capture flops, slow and fast where both are given. T3's overshoot came from delay
cells that the legalizer moved away from their roots in the crowded east column. T4's
east column spread over 0.45 ns on the global route; after T5's two rounds it is 0.33 ns,
and every other zone is within 0.15 ns.

T5 per zone on the global route (``4_cts_clocks_groute.txt``):

============== ====== ======== ======== ======== ========
zone           flops  min ns   mean ns  max ns   skew ns
============== ====== ======== ======== ======== ========
channel 0      156    3.449    3.496    3.521    0.071
channel 1      156    3.394    3.415    3.481    0.086
channel 2      156    3.431    3.457    3.484    0.053
channel 3      220    3.420    3.458    3.491    0.071
east column    1,497  3.328    3.456    3.660    0.332
north band     1,292  3.380    3.440    3.529    0.148
south band     1,541  3.397    3.447    3.526    0.129
west channel   203    3.463    3.478    3.510    0.047
all            5,221  3.328    3.450    3.660    0.332
============== ====== ======== ======== ======== ========

After the tree stage's own repair (placement estimates) T5 has setup -0.174 ns and hold
-0.089 ns (fast), left to the routing stage's repair on global-route parasitics, and 77
slew misses on SRAM data pins. The insertion delay is about 3.45 ns, 0.8 ns more than the
stock tree's, because the south band's trunk is about 2 mm long and every other zone is
padded to it. Port budgets count from the mean arrival, so the insertion costs no budget.

Not run on T1 to T5: detailed routing, extraction and sign-off. Those figures come from
the closing run.
