P2: transport registers at the channels' east ends
==================================================

The transport registers of each channel got their own fence, 100.8 um wide, east of the
pair and as tall as the pair. The global-route layer adjustments went from 0.65, 0.5, 0.15
and 0.15 (Metal2 to Metal5) to a flat 0.3, so that the estimate reads the channels' Metal3
at the same reserve as the other layers.

=================== ========== ========== ==========
figure              P0         P1         P2
=================== ========== ========== ==========
worst setup slack   +0.465 ns  -0.067 ns  -0.357 ns
total negative      0          -0.083 ns  -0.524 ns
overflow Metal2     947        1,948      1,656
overflow Metal3     392        2,638      1,721
overflow Metal4     2,402      4,476      1,837
overflow Metal5     176        1,023      606
overflow total      3,917      10,085     5,820
=================== ========== ========== ==========

::

    Total          1145029        544829           47.58%            19 / 20 / 5820
    [INFO GRT-0303] Global routing runtime = 00:13:03

Overflow per region from ``reports/4_groute.txt`` (R6 of the review):

=============== ============ ============
region          horizontal   vertical
=============== ============ ============
west channel    13           32
east column     0            0
north band      1,621        1,630
south band      3            117
channel 0       11           0
channel 1       59           45
channel 2       63           18
channel 3       80           0
bank strips     469          1,659
=============== ============ ============

The strips' overflow fell by two thirds. What remains is in the north band between x = 600
and 1,000 um and y = 1,300 and 1,600 um, under and beside the line memory, on the frame
engine's own adder nets, ``u_frame_engine.pair_sum``, ``frame_sad`` and the line
memory's read data. The south band, with the field engine at a higher density (64.2%),
routes almost clean, so the cause is local: the east end of the frame engine's fence meets
the line memory's pins and the SAD bus to the east column in the same corner.

Placement timing is within the target of -0.38 ns: the worst path is the frame engine's
S4 stage (absolute difference and first adder level, 7.27 ns of logic against 6.92 ns
required), which repair after the clock tree and upsizing are expected to close.

Still open: the overflow. The next step is to relieve the north-east corner (the frame
engine's fence kept clear of the line memory's pin side, and the engine spread lower).
