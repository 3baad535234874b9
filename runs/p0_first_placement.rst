P0: first placement
===================

The first run of the whole flow through placement and a global-route estimate, at 12
candidates, with the stack, channels and spare grid of the plan but no unit fences.

Placement met timing at the slow corner with ideal clocks (worst slack +0.465 ns, no
failing endpoint), and the SRAM read into the capture flops had 1.53 ns to spare. The
global route did not fit:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          127462         90569           71.06%             0 /  3 / 947
    Metal3          218792        159456           72.88%             2 /  0 / 392
    Metal4          314173        114389           36.41%             1 /  6 / 2402
    Metal5          369890        132565           35.84%             3 /  1 / 176

Region densities from the first placement (R7 of the review):

=============== ========= ========== ========
region          free um2  cells um2  density
=============== ========= ========== ========
west channel    38,157    21,290     55.8%
east column     283,789   183,068    64.5%
north band      428,516   266,047    62.1%
south band      432,823   264,197    61.0%
channel 0 to 3  41,515    19,302 to  46.5 to
                each      19,775     47.6%
=============== ========= ========== ========

Diagnosis. The placer put cells of both engines on both sides of the stack, and the
transport and port registers along the middle of the strips. No vertical layer crosses a
strip (Metal1 to Metal4 are blocked and Metal5 runs east-west), so every such net either
overflowed over the strips or detoured. Most of the Metal4 overflow lay over the stack.

Fix for the next run: fence each engine to its band and each channel's logic to its
channel (P1).
