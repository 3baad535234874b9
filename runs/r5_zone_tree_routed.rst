R4 and R5: the zone tree routed
===============================

Both runs are ``make signoff`` with ``ALLOW_OVERFLOW=1`` from clean checkouts, on the
flow of T5 (zone clock trunk, reset by zone) with the routing stage's repair on
global-route parasitics. R4 is commit 73cd124. R5 is the same commit with the routing
stage's settings of commit 89fa553 (30 congestion rounds, one repair pass, no hold repair
on the global route), started from R4's tree database, which is T5's bit for bit.

R4: 100 congestion rounds
-------------------------

With 100 rounds and the SRAM diodes in place, the global route ended with 14 tracks of
overflow (16 minutes), but hold on its parasitics read -0.913 ns at
``u_channel_0.frame_word[8]/SCD``, where T5's tree stage had -0.089 ns. The extra rounds
sent clock nets round the crowded channel mouths. ``repair_timing -hold`` found 251
endpoints and had printed no progress after 40 minutes, so the run was stopped. The
routing stage now keeps 30 rounds and leaves hold to the routed layout.

R5: 30 congestion rounds
------------------------

The routing stage's own report (``5_1_groute_timing.txt``, global-route parasitics):

.. code-block:: text

   before repair      setup slow  -2.385 ( -79.990)  hold slow 0.004  fast -0.114  slew 485  cap 90  fanout 17
   1: design repair   setup slow  -1.194 ( -25.457)  hold slow 0.004  fast -0.114  slew 200  cap  0  fanout 11
   1: setup repair    setup slow   0.056 (   0.000)  hold slow 0.004  fast -0.114  slew 196  cap  0  fanout 11
   1: rerouted        setup slow  -0.074 (  -0.158)  hold slow 0.004  fast -0.114  slew 215  cap  2  fanout 11

The global route after the repair overflowed by 52 tracks; the detailed route ended with
no violation (26,810, 10,267, 9,660, then 2, 2 and 0). ``check_antennas`` found 28 nets
over the ratio after it (R3: 31). The finish stage's timing on the extracted parasitics
(OpenROAD, slow corner): setup -2.670 ns, total -59.2 ns, hold -0.069 ns; 325 slew misses.

The clock report on the routed layout (``make clock-report``, extracted parasitics):

============== ====== ========= ========= ========= ========
zone           flops  min ns    mean ns   max ns    skew ns
============== ====== ========= ========= ========= ========
channel 0      156    3.402     3.474     3.506     0.103
channel 1      156    3.292     3.316     3.384     0.092
channel 2      156    3.380     3.418     3.441     0.061
channel 3      220    3.441     3.505     3.530     0.089
east column    1,495  3.297     3.479     3.711     0.414
north band     1,294  3.365     3.439     3.529     0.164
south band     1,541  3.453     3.541     3.642     0.189
west channel   203    3.448     3.462     3.484     0.035
all, slow      5,221  3.292     3.481     3.711     0.419
all, fast      5,221  1.465     1.562     1.722     0.257
============== ====== ========= ========= ========= ========

No clock net crosses the stack, and every SRAM leads its launch and capture flops by
1.105 to 1.293 ns at the slow corner and 0.481 to 0.566 ns at the fast one. The report
fails on the skew, 0.419 ns against 0.35 ns; the east column alone spreads over 0.414 ns,
every other zone over at most 0.19 ns. In the same run the report first stopped with a
Tcl error: run alone, its failure path called itself. That is fixed.

============================ ============ ============ ============
figure                       R3           P27          R5
============================ ============ ============ ============
setup, sign-off, slow        -6.32 ns     n/a          -3.318 ns
hold, sign-off, worst        -1.96 ns     n/a          met
recovery, sign-off           -3.29 ns     n/a          met
port register skew           1.27 ns      n/a          met
``clk`` skew, extracted      2.277 ns     1.769 ns     0.419 ns
SRAMs after their flops      4            0            0
least SRAM lead, slow        -1.60 ns     n/a          1.105 ns
setup, OpenROAD extracted    -5.24 ns     -3.77 ns     -2.670 ns
hold, OpenROAD extracted     -1.84 ns     -0.55 ns     -0.069 ns
router violations            0            0            0
antenna nets                 31           n/a          28
============================ ============ ============ ============

Causes of what is left
----------------------

* Setup and slew. The routing stage repairs on the global route, but the detailed route
  still detours the nets through the crowded west channel and channel mouths: the worst
  slews (up to 7 ns) are on the reference port register's bits (``u_ref_in``) and the
  transport registers' inputs in channels 0 and 1. The scripted repair on extracted
  parasitics after the detailed route is not part of the flow yet.
* Clock fanout. The tool's root buffer below 11 of the 150-flop roots drives 16 loads,
  over Liberty's 8; the fix is smaller roots or a cluster limit at the tree's first level.
* Skew. The east column's roots are matched on the tree stage's own global route, and the
  final route of that crowded zone differs from it by up to 0.2 ns.
* Overflow. 52 tracks after the repair, at the channels' east mouths and the west edge,
  each of one to three tracks; the detailed route clears them, but the stage needs
  ``ALLOW_OVERFLOW=1``.

Sign-off
--------

``signoff run signoff/mbaff.toml -j 8 --record`` ended with ``SIGNOFF OPEN mbaff (not
signed off): 24 passed; open: antenna, slack, clocks, electrical``. The open checks:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed
         28 nets break an antenna rule: _00623_ on Metal4 at u_channel_1.field_word[8]$_DFF_P_/D (ratio 227.78, at most 200.00), ...
   OPEN  electrical   1 of 19 items passed
         slew/func/slow_1p08V_125C: 329 pins over; worst u_channel_1.g11/B 7.846 ns (at most 2.507)
         capacitance/func/slow_1p08V_125C: 110 pins over; worst u_ref_in.data_q[34]$_DFF_P_/Q 896.4 fF (at most 300)
         fanout/func/slow_1p08V_125C: 11 pins over; worst clkbuf_0_clk_root_channel_0_4_net/X 16 (at most 8)
   OPEN  slack        37 of 39 items passed
         setup/func/slow_1p08V_125C: -3.3175 ns, u_scheduler.issue_cycle[5]$_DFFE_PN0P_/Q to u_channel_1.bank_read_address[2]$_DFF_PN0_/D; 244 of 11132 endpoints miss, by 123.1 ns in all
         setup/func/typ_1p20V_25C: -0.18403 ns, same path; 4 of 11132 endpoints miss
   OPEN  clocks       14 of 16 items passed
         slew/func/typ_1p20V_25C: 163.22 ps (at most 150), u_config_sync.u_status_request_sync.q$_DFF_PN0_/CLK; 5 of 5372 pins over

and PASS for design, size, structure, equiv, crossings, placement, bench, parasitics,
corners, grid, routing, coverage, rtl, constrained, sdc, gatesim, power, lvs, mutants,
ir, drc (3 of 3 items, 3,140 s; density not checked), macros, exceptions and goals. Hold,
recovery and removal now pass in both modes at every corner, and so does port register
skew; R3 had hold -1.96 ns, recovery -3.29 ns and port register skew 1.27 ns. The
project's scan flush (16 chains, 5,372 flops) and four-state reset check pass on R5's
netlist; ``runs/signoff.csv`` holds R5's figures.
