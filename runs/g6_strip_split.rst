G6: nets split at the channel mouths (rejected)
===============================================

Run G6 ran the routing stage (``flow/route.tcl``) on R5's tree database with one change: before the
global route, every net whose loads lay in a bank channel other than its driver's was split at
the channels' mouths, with a buffer in the corridor beside each far channel and one at the
driver's own channel mouth.

Diagnosis that led to it
------------------------

R5's worst setup path at sign-off (``u_scheduler.issue_cycle[5]`` to
``u_channel_1.bank_read_address[2]``, -3.318 ns) spends 5.127 ns in one wire:

.. code-block:: text

     6 1414.2438    0.2814    0.4020    8.0165 ^ wire17869/X (sg13g2_buf_8)
     1    6.4134    0.8552    5.1268   13.1434 v u_channel_1.g467/Y (sg13g2_nand2_1)

The net of ``wire17869`` (driver in channel 2 at x = 572 um, six loads at x = 433 to 452 um in
channels 2, 1 and 0) is 6.84 mm of routed wire (Metal2 1.61 mm, Metal3 1.87 mm, Metal4 1.27 mm,
Metal5 2.09 mm) in a box from (6.7, 179.3) to (1061.3, 1436.4) um, against some 550 um of
Manhattan distance: the global route sent it round the crowded stack.

The split rested on the reading that no layer crosses a strip. That reading is wrong: the
banks block Metal1 to Metal3 whole, but their Metal4 obstruction is 139 upright bars of 2.29 um
at a 5.62 um pitch (24,461 of 50,489 um2), so Metal4 crosses a strip between the bars.

Result
------

====================================== ================ ================
figure (routing stage's global route)  R5               G6
====================================== ================ ================
nets split / buffers added             0 / 0            840 / 983
overflow, first route                  42               876 (Metal4 654)
wire length, first route               5,006,772 um     5,282,467 um
setup slow before repair               -2.385 ns        -3.616 ns
hold slow / fast before repair         +0.004 / -0.114  -0.912 / -0.853
slew misses after design repair        200              53
setup slow after repair and reroute    -0.074 ns        -1.987 ns
====================================== ================ ================

The split took the crossing nets off Metal4 over the stack and sent every one of them round a
strip end: the wire grew by 5.5%, the corridors beside the mouths overflowed, and the clock
nets detoured round them (hold -0.9 ns, as in R4). The stage then stopped in a placement
check. The split is not in the flow; the detours of single nets are left to the repair on
extracted parasitics after routing.
