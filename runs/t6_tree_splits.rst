T6 and T7: tree nets over the fanout limit split
================================================

Both runs ran the tree stage (``flow/cts.tcl``) on R5's stitched database.

Diagnosis
---------

Sign-off of R5 (electrical, slow corner) gave 11 pins over the fanout limit, each a
first-level buffer of the tool's tree below a root:

.. code-block:: text

   fanout/func/slow_1p08V_125C: 11 pins over; worst clkbuf_0_clk_root_channel_0_4_net/X 16 (at most 8)

The tool puts no buffer at a branch point closer than its buffer distance, so a root of up
to 150 flops drives the 16 buffers of its fourth level directly. The clocks check gave
163 ps of clock pin slew at the typical corner on 5 pins; the leaf net
``clknet_5_13_0_ring_clk`` joins two ``ring_clk`` flops at (597, 1565) um with three at
(1184, 1349) um, some 600 um apart, from one ``sg13g2_buf_8`` at (576, 1467) um.

Fix
---

After the tool's trees, the loads of every net that a tree buffer drives are split by place
(halves along the longer side) until each group has at most eight loads and, on a leaf net,
spans at most ``leaf_span``; each group gets a buffer of the driver's size at its centroid.
The root matching that follows evens out the added stage between roots.

Result
------

Tree stage's figures: skew on its own global route after the root matching, skew and slack
on placement parasitics after its timing repair.

===================================== ============= ============= =============
figure                                T5 (R5's)     T6            T7
===================================== ============= ============= =============
leaf span                             none          150 um        300 um
buffers added by the split            0             195           74
clk skew, global route, slow          0.332 ns      0.439 ns      0.342 ns
clk skew, placement, slow             0.497 ns      n/a           0.461 ns
ring_clk skew, placement, slow        0.191 ns      n/a           0.367 ns
fanout over 8 after the tree          11 pins       n/a           0
setup slow after the tree's repair    -0.174 ns     n/a           +0.015 ns
hold fast after the tree's repair     -0.089 ns     n/a           -0.044 ns
===================================== ============= ============= =============

T6 split 184 leaf nets whose added stage the root matching cannot see inside a root: every
zone's own skew rose (the south band from 0.129 to 0.267 ns) and clk skew went over the
budget. T6 then stopped: its script was edited while it ran, and its last figures are lost.
T7 keeps the split for fanout and for leaves over 300 um, which keeps clk skew on the
global route within the budget; the ``ring_clk`` leaves that it split raised that clock's
own skew to 0.367 ns on placement parasitics, which its hold repair has to carry. T7's
settings are the flow's (``leaf_span`` 300 um).
