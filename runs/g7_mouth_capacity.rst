G7 and G8: horizontal capacity at the channel mouths
===================================================

G7 ran the routing stage's first global route alone (SRAM pin diodes left out, four
threads) on R6's tree database, once for each setting below. G8 ran the whole routing
stage (``flow/route.tcl``) on T8's tree database with the settings that the flow now has.

Diagnosis
---------

R6's routing stage ended its global route, after the repair on global-route parasitics,
with an overflow of 52 (35 before the repair), so ``make signoff`` needed
``ALLOW_OVERFLOW=1``. The router's congestion report puts 46 of the 52 in horizontal
edges of the last two columns of cells before the banks' east ends (x = 849.6 to 864 um),
39 of them in channel 1:

.. code-block:: text

   violation type: Horizontal congestion
   	srcs: net:_00511_ net:_00530_ ... net:u_ref_in.data_q\[48\] net:u_ref_in.data_q\[55\] ...
   	comment: capacity:24 usage:26 overflow:2
   	bbox = (856.8000, 856.8000) - (864.0000, 864.0000) on Layer -

Every net that leaves a bank channel for the east column crosses the mouth on Metal3 or
Metal5, the only horizontal layers there; Metal1 carries no routes. A cell row of 7.2 um
has 17 tracks on each, of which the adjustments of 0.3 (Metal3) and 0.15 (Metal5) left the
route 23 to 25, against 24 to 29 wanted. The rest are single nets to flops beside the
banks' east ends that the route turned inside cells that the banks cover (capacity 0,
usage 1). The power grid's Metal5 straps lie over the banks only; over the channels
Metal5 carries only the via stacks from TopMetal1 to the rails, so the adjustment there
kept back tracks that are free.

Result
------

====================================== =========== =========== =========== =========== ===========
figure (first global route, R6's tree) 0.3 / 0.15  Metal3 0.2  60 rounds   CUGR        Metal3 0.2,
                                                                                       Metal5 0.05
====================================== =========== =========== =========== =========== ===========
overflow                               28          23          73          4,865 (own  0
                                                                           count)
resources                              1,286,103   1,338,436   1,286,103   n/a         1,393,589
setup slow on the route's parasitics   -3.395 ns   -1.753 ns   -5.465 ns   -5.775 ns   -1.567 ns
hold fast on the route's parasitics    -0.097 ns   -0.055 ns   -0.092 ns   -0.258 ns   -0.050 ns
====================================== =========== =========== =========== =========== ===========

Metal3 at 0.2 alone gained about one track a cell at the mouths and left 23. Sixty
congestion rounds instead of 30 ended worse (73), as 100 rounds had detoured the clock
nets in run R4. The router's CUGR mode ended in 11 s with an overflow of its own count in
the thousands and was not followed. Metal3 at 0.2 with Metal5 at 0.05 routed with no
overflow and the best slack of the five; the flow takes it (``layer_adjustment`` in
``flow/settings.tcl``), and the tree stage's global route trim uses it too.

G8 ran the whole routing stage with the new settings on T8's tree database (T8's tree
stage, the corner parasitics of 825f869), SRAM pin diodes and the repair on global-route
parasitics included:

.. code-block:: text

   before repair          setup slow  -1.892 ( -135.812)  hold slow   0.106  fast  -0.029 (   -0.236)  slew  396  cap   76  fanout    6
   1: design repair       setup slow  -1.318 (  -38.069)  hold slow   0.106  fast  -0.029 (   -0.236)  slew    0  cap    0  fanout    0
   1: 67 SRAM input nets buffered
   1: setup repair        setup slow   0.025 (    0.000)  hold slow   0.106  fast  -0.029 (   -0.236)  slew    0  cap    0  fanout    0
   1: rerouted            setup slow   0.051 (    0.000)  hold slow   0.106  fast  -0.029 (   -0.236)  slew    2  cap    0  fanout    0
   overflow           0

R6's routing stage, with the old adjustments, had lost its repair to the reroute
(setup +0.056 ns after the repair, -1.775 ns rerouted, overflow 52); G8 kept it (+0.025 ns
after the repair, +0.051 ns rerouted) with no overflow, so the stage needs no
``ALLOW_OVERFLOW``.
