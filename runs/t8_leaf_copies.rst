T8, T8b, T9 and T10: split leaves, SRAM lead, root buffers out of the fences
==========================================================================

All three ran the tree stage (``flow/cts.tcl``) on R6's stitched database with the corner
parasitics of 825f869 (slow capacitance times 1.12, as sign-off takes it). T8b is that
commit's tree stage; T8 adds the split of leaves at their own level; T9 adds the SRAM lead
of 0.80 ns to T8.

Diagnosis
---------

R6's routed layout, timed at the slow corner on its extraction with the capacitance
scaled as sign-off scales it, gives clk arrivals from 3.336 to 3.823 ns (0.487 ns). The
108 flops below the 54 buffers that the leaf split added arrive from 3.508 to 3.823 ns;
without them the range is 3.336 to 3.742 ns. The latest of all hang on
``clk_root_south_band_15``:

.. code-block:: text

   late leaves, slow corner, R6 final: 3.763 clkbuf_4_14_0_clk_root_south_band_15_net_split_38/X
                                       3.807 clkbuf_4_13_0_clk_root_south_band_15_net_split_36/X
                                       3.823 clkbuf_4_4_0_clk_root_south_band_15_net_split_28/X

The split hung each group of a wide leaf below a new buffer, one stage below its
neighbours, where the root matching, which sees only whole roots, cannot even it out.

Fix
---

Where the leaf's parent net has room for the new buffers within the fanout limit of
eight, the driver keeps the first group and moves to its centroid, and each further group
gets a copy of the driver on the parent net, so every flop keeps its stage count. Elsewhere
the split stays as it was.

R6's SRAM branches led the earliest flop by 1.03 to 1.09 ns at this stage and by 1.20 to
1.29 ns after routing, against the 0.85 ns that the SRAM inputs' hold needs at the slow
corner; every path into an SRAM loses the lead from its setup budget, R6's worst path
among them. T9 aims the lead at 0.80 ns on placement estimates.

Result
------

Tree stage's own figures on its global route, slow corner with the scaled capacitance.

====================================== ============== ============== ==============
figure                                 T8b            T8             T9
====================================== ============== ============== ==============
leaf split                             added stage    own level      own level
sram_lead (placement)                  0.95 ns        0.95 ns        0.80 ns
buffers added by the split             74             53 (21 leaves  as T8
                                                      at own level)
clk skew, global route, after trim     0.341 ns       0.302 ns       0.356 ns
east column's own skew                 n/a            0.301 ns       0.356 ns
SRAM lead, slow (global route)         n/a            1.18-1.30 ns   1.02-1.12 ns
SRAM lead, fast (global route)         n/a            0.48-0.55 ns   0.43-0.47 ns
====================================== ============== ============== ==============

The split at the leaf's own level took 0.04 ns off the skew (T8 against T8b). T9's lead
came out as aimed, with 0.08 ns of margin at the fast corner. T9's skew rose to 0.356 ns
for another reason: its trim left the east column's roots with mid-ranges 0.14 ns apart
(3.38 to 3.51 ns at placement), since the smallest delay cell adds 0.149 ns. The trim on
the global route now also makes a root buffer one size smaller (``sg13g2_buf_8`` to
``_4`` to ``_2``) where a root is short by 0.03 ns to one delay cell (commit 1dfaf22);
run R8 is the first to use it.

T10: root buffers drawn into their tap's fence
----------------------------------------------

R8 (``make signoff`` on a clean checkout of 1dfaf22, the trim above included) ended its
tree stage with clk skew 0.482 ns on the global route, all of it inside one root:

.. code-block:: text

   clk_root_east_column_1_net         east_column    sg13g2_buf_8      3.240    3.721

That root's 128 flops stand at y = 393 to 560 um in the east column, but the root buffer
stood at (958.6, 1156.7) um, in the north band, with the first levels of its tree; seven
of its eight third-level buffers stood at y = 1156 to 1315 um and drove leaves 700 um
south, the eighth stood among the flops, and the leaves below it arrived 0.15 to 0.28 ns
earlier. The root buffer and its tree's upper levels were members of the ``north_band``
group. The legalizer's fence step (``join_fences`` in ``flow/load.tcl``) adds a buffer to
a fence when all its grouped neighbours are in it: once the tree is built, a root buffer's
only grouped neighbour is its tap, which stands in the north band, so the root joined the
north band and each tree buffer above the leaves followed it. R6's east column roots stood
there too (y = 1160 to 1176 um).

Clock buffers now join a fence only by where they stand. T10 ran R8's tree stage again on
R8's stitched database with that change:

====================================== ============== ==============
figure (tree stage, global route)      R8             T10
====================================== ============== ==============
clk skew, slow                         0.482 ns       0.260 ns
east column's own skew                 0.482 ns       0.131 ns
south band's own skew                  0.261 ns       0.260 ns
SRAM lead, slow                        n/a            1.055-1.110 ns
SRAM lead, fast                        n/a            0.435-0.472 ns
setup slow after the tree's repair     -0.019 ns      -0.012 ns
hold fast after the tree's repair      -0.015 ns      -0.023 ns
====================================== ============== ==============

The south band's own 0.260 ns is now the largest zone skew.
