P12 to P18 and C1: repair buffers, scan chain order, port pins
==============================================================

These runs start from the synthesized netlist of commit e4d80b5 (49,090 cells, 46,501
logic cells, 5,137 flops). P12 is P3's flow on that netlist; each later run adds the
change named. All overflow figures are the global route's totals with the layer reserves
of the run.

Changes
-------

P13
  * A flow buffer (repair, port, hold) whose neighbours all lie in one fence joins that
    fence, passed along buffer chains; a bank counts as its channel. In P12 the buffers on
    the field engine's ``current`` nets were legalized into the west channel, because the
    rows of their own fence lay across a strip, and their nets crossed the bottom strip.
  * A cell that ends outside its fence is moved to the nearest point of the fence before
    legalization, so the legalizer's search stays short (P9 failed for want of this).
  * After the placement timing repair only the cells it adds, resizes or moves into a
    fence are legalized; the rest are locked (P7 and P8).
  * The current pair's data register, which serves only channel 3's banks, joins channel
    3's fence. In P12 the global placer pushed it out of the channel to the east column,
    so the 64 port nets crossed the stack and the write data ran back along the channel.
  * Metal4 and Metal5 keep 0.15 of their tracks in reserve instead of 0.3. Both carried a
    quarter to a third of their capacity in P3 (25% and 31%).
P14
  P13 with the routability-driven global placer.
P15
  P13's placement restitched: each chain walks its bands out and back, so that it
  starts and ends at its westmost flops.
P16
  Chains made of whole 20 um bands, walked out and back.
P17
  10 um bands, and the scan port buffers of chains below the stack's top moved to the
  west edge at the height of the chain's first and last flop. The scan pins are on the
  north edge, and ``buffer_ports`` leaves a port's buffer beside the chain end, so in P13
  16 ``scan_out`` nets ran straight across the stack.
P18
  The north fence as one rectangle below the line memory, 50.4 um wider. The global
  placer spreads a fenced unit over its fence's bounding box, and P13's stepped fence
  left 946 frame engine cells over the line memory, which legalization packed beneath it
  (density above 100% in 50 um bins at 650 to 950 um, 1,400 to 1,450 um).
C1
  Clock trees and scan stitching (P15's chain order) on P13's placement, with the post-CTS
  global route of the routing stage.

Figures
-------

===== ============ ============ ============ ============ ============ ============
run   WNS (ns)     TNS (ns)     Metal2       Metal3       Metal4       overflow
===== ============ ============ ============ ============ ============ ============
P12   -0.169       -0.169       724          623          1,331        2,850
P13   -0.036       -0.061       95           70           349          617
P14   n/a          n/a          n/a          n/a          n/a          n/a
P15   (P13)        (P13)        77           107          420          701
P16   (P13)        (P13)        44           100          287          532
P17   (P13)        (P13)        74           133          168          478
P18   n/a          n/a          n/a          n/a          n/a          n/a
C1    -0.016       -0.028       828          928          1,697        3,845
===== ============ ============ ============ ============ ============ ============

Metal5 carried 172, 103, 97, 101, 103 and 392 of the totals. P14 and P18 stopped in global
placement::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing
    relative to minimum,and the HPWL has significantly worsened. Consider re-running with
    a smaller max_phi_cof value.

P18 stopped the same way with ``-max_phi_coef 1.03``; its fence stays as in P3.

P13's placement slack is after placement's own estimate. On the global route's
parasitics it read -3.42 ns (TNS -119.7 ns), on the frame engine's adder tree, where nets
detour round the crowded rows below the line memory. The routing stage therefore repairs
timing again on the global route's parasitics and routes the changed nets again.

P17's chains hold 348 or 349 flops (chains 0 to 14) after cutting by height instead of
by whole bands, which gave 302 to 417.

After the clock tree (C1) the global route overflowed by 3,845, six times P13's estimate
before the tree. Of it, 1,916 is vertical over the strips, 618 horizontal over the strips
and 854 in the north band. The nets named most often were ``cur_data`` (694 entries),
``u_frame_engine.pair_sum`` (373), ``cur_write_data`` (217), ``frame_sad`` (214), the
clock tree's ``clk_regs`` leaves (187) and delay nets (155), and ``cur_write_address``
(106). The hold repair had put a delay buffer on every ``cur_data`` input, between the
pin and its input buffer, and the buffer joined channel 3; the pins were spread over the
whole height of the lowest pair, two thirds of it beside a strip, so each such net ran
from its pin across a strip into the channel. The ``clk`` tree's skew at the slow corner
was 1.06 ns (0.49 ns in C0).

P19: pins facing the channel mouths
-----------------------------------

P19 took P17's chain order (cut by height, 10 um bands, port buffers to the west edge)
into the flow and moved the west pins so that they face the channels' mouths only: the
reference pins 44, 44 and 42 to channels 0, 1 and 2, the current-pair pins to channel 3.
Its global placement stopped with GPL-0307, like P14 and P18, right after the placer took
its own timing buffers over. P19b is P19 with the placer keeping none of them
(``-keep_resize_below_overflow 0``), which leaves the buffering to ``repair_design`` in
the placement stage as before. P19c is P19b with P13's pins, on the stock placer, to part
the two changes. Both were taken through the tree, and the global route of the routing
stage was run on the tree's database.

=================== ============ ============ ============
figure              C1           P19b         P19c
=================== ============ ============ ============
placement WNS       -0.036 ns    +0.005 ns    +0.021 ns
tree setup, slow    -0.016 ns    -0.008 ns    -0.032 ns
tree hold, fast     +0.007 ns    +0.025 ns    +0.011 ns
clk skew, slow      1.061 ns     0.839 ns     1.009 ns
hold buffers        509          707          504
overflow Metal2     828          336          982
overflow Metal3     928          444          1,106
overflow Metal4     1,697        715          1,742
overflow Metal5     392          266          455
overflow total      3,845        1,761        4,285
=================== ============ ============ ============

The pins make the difference: with P13's pins the overflow after the tree stays where C1
had it. The flow takes P19b's settings.
