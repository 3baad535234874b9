C0: first scan stitch, clock tree and global route
==================================================

The back-end stages were run on a copy of the placed database of P1 (unit fences, before
the transport fences): scan stitching, clock tree synthesis with timing repair, and the
global route that opens the routing stage.

Scan stitching put 5,347 scan flops (functional and spare) into 16 chains: 347 or 348
flops in each of chains 0 to 14 on ``clk`` and 132 in chain 15 on ``ring_clk``. Two
synchroniser first stages were moved to the head of their chains, so no chain ends on
one.

After the tree, with slow and fast corners loaded and placement-estimated parasitics:

=========== ============ ============ ============
corner      setup WNS    setup TNS    hold WNS
=========== ============ ============ ============
slow        +0.036 ns    0            +0.016 ns
fast        +2.203 ns    0            +0.015 ns
=========== ============ ============ ============

============ ============================== ==============================
clock        slow: insertion min/mean/max   fast: insertion min/mean/max
============ ============================== ==============================
clk          2.36 / 2.62 / 2.84 ns          1.17 / 1.30 / 1.48 ns
             skew 0.485 ns                  skew 0.307 ns
ring_clk     1.37 / 1.39 / 1.68 ns          0.72 / 0.73 / 0.96 ns
             skew 0.303 ns                  skew 0.239 ns
============ ============================== ==============================

The tree builder first delayed the SRAM branch to the mean register latency, which left
every SRAM clock pin 0.08 to 0.59 ns after its earliest capture flop. ``flow/cts.tcl`` now
moves each SRAM clock pin up its branch until it leads that flop by 0.1 ns (slow) and
0.05 ns (fast); after the move every SRAM leads its capture flops by 0.19 to 0.39 ns at the
slow corner and 0.047 to 0.10 ns at the fast one. Hold repair added 604 buffers.

The global route overflowed (Metal2 2,515, Metal3 2,386, Metal4 4,017, Metal5 962, total
9,880), as the P1 estimate had, so ``flow/route.tcl`` stopped before detailed routing.
Nothing after it was run on this database: detailed route, antennas, fill, GDS, DRC, LVS,
extraction and sign-off.

The setup margin after the tree rests on recovery paths through a reset tree of buf_1
stages built at placement, and is thin.
