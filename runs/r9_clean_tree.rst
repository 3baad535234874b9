R9: a clean build with the tree fixes
====================================

R9 is ``make signoff`` on a clean checkout of 492e19e: the corner parasitics, the routing
adjustments of G7, the tree stage with split leaves at their own level, the SRAM lead of
0.80 ns, the trim with smaller root buffers and clock buffers kept out of the fences by
their neighbours. It ran at the lowest scheduling priority beside the R7 runs; its figures
do not depend on that, since every stage runs at its pinned thread count.

========================================== ===================================
stage                                      R9
========================================== ===================================
synthesis, floorplan                       49,215 cells, utilization 0.561
tree: leaf nets split                      19 at their own level, 39 buffers in all
tree: clk skew on its global route, slow   0.260 ns (south band 0.260 ns, east column
                                           0.131 ns, north band 0.163 ns)
tree: setup / hold after its repair        -0.012 ns slow / -0.023 ns fast
routing stage: overflow                    0 before and after its repair
routing stage: setup after the reroute     +0.050 ns (slew 14, capacitance 1)
routing stage: hold before the post-route  -0.413 ns slow, -0.338 ns fast (hold is left
stage                                      to the post-route rounds)
========================================== ===================================

The tree stage's figures equal T10's line for line; T10 ran the same tree stage on R8's
stitched database, so R9's earlier stages very likely gave the same database (the two
databases were not compared). The hold misses that the routing stage
hands on are larger than R6's (-0.060 and -0.096 ns); the post-route rounds' hold repair
takes them.
