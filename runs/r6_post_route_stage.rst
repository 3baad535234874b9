R6: tree splits, SRAM input buffers and the post-route stage
============================================================

R6 is ``make signoff`` with ``ALLOW_OVERFLOW=1`` from a clean checkout of 2a8ab66. Its
detailed route was restarted from the routing stage's saved database with the
``flow/repair.tcl`` and ``flow/post_route.tcl`` of 484b32a (the routed antenna repair
accepting congestion, the post-route stage's full global route), which no earlier stage
reads. Synthesis, placement and the tree are those of R5 and T7, figure for figure
(49,215 cells; clk skew 0.342 ns on the tree stage's global route).

What changed against R5
-----------------------

* Tree nets over the fanout limit split by place (:doc:`t6_tree_splits`, T7).
* SRAM inputs over their own slew limit (0.6 ns at the slow corner) get a buffer between
  the two banks that they feed, in the routing stage's repair and in the post-route stage.
* After the detailed route, the routed antennas are repaired until none is left.
* One round of the post-route stage (:doc:`q1_post_route`).

Stage figures
-------------

Slow-corner setup, fast-corner hold and electrical misses in each stage's own timing
(``func`` constraints with the test controls free).

==================================== ========= ========= ========= ======= ===== ======
stage                                setup ns  TNS ns    hold ns   slew    cap   fanout
==================================== ========= ========= ========= ======= ===== ======
tree, placement parasitics           +0.015    0         -0.044    n/a     n/a   0
routing stage, before repair (GR)    -1.903    -86.3     -0.096    469     95    6
routing stage, after repair (GR)     -1.775    -9.0      -0.096    8       0     0
routed, extracted                    -1.313    -36.6     -0.073    43      67    7
post-route round 1, extracted        -1.083    -12.0     -0.020    12      28    2
==================================== ========= ========= ========= ======= ===== ======

The routing stage's global route overflowed by 52 after its repair (35 before it), at the
channels' east mouths. The detailed route left no violation; 36 nets broke the antenna
rule on the routed wires, one after the first repair round and none after the second.
The post-route round changed 616 nets; its global route overflowed by 1 and its detailed
route and antenna repair ended clean.

The worst path after the round is a write enable into a bank of channel 2:

.. code-block:: text

     8    0.25    1.56    1.14    8.17 ^ fanout21664/X (sg13g2_buf_1)
     ...
                  0.36    0.00    9.79 ^ u_channel_2.g_banks.u_ref_bank_p1_b2.u_macro/A_WEN
                                 -1.08   slack (VIOLATED)

``fanout21664`` was added by the round on the placement estimate of its net, which the new
route made 250 fF. A second round repairs it on its extraction.

Further rounds (Q5)
-------------------

Run Q5 ran the post-route stage again on R6's post-route database, in rounds in one
session:

==================== ========= ========= ========= ======= ===== ====== =============
after round          setup ns  TNS ns    hold ns   slew    cap   fanout nets changed
==================== ========= ========= ========= ======= ===== ====== =============
1 (R6)               -1.083    -12.0     -0.020    12      28    2      616
2                    -0.336    -1.175    -0.021    4       24    0      101
3                    -0.141    -0.234    -0.022    4       24    0      28
==================== ========= ========= ========= ======= ===== ====== =============

Each round's global route overflowed by 0 and its detailed route and antenna repair ended
clean. The fourth round stopped in the repair with RSZ-0074 (a net's global route that the
resizer could not follow): once a session has run a global route, the resizer builds its
trees from the global routes. The stage now runs each round in a session of its own. The
misses that the rounds leave are the reference port register's bits
(``u_ref_in.data_q[48]`` at 0.74 pF against 0.6 pF), a few SRAM data outputs at 0.07 pF
against 0.06 pF, and a scan input's hold into ``u_ref_in.data_q[32]`` (-0.022 ns at the
fast corner), which the repairs leave alone.

Clock report after routing
--------------------------

.. code-block:: text

   clk       all            slow    5221     3.281     3.461     3.695     0.414
   clk       all            fast    5221     1.448     1.548     1.679     0.231
   ring_clk  all            slow     151     1.353     1.451     1.688     0.335
   clock nets across the stack: 0
   FAIL clk skew 0.414 ns at the slow corner, over 0.35 ns

Every SRAM leads its launch and capture flops by 1.200 to 1.289 ns at the slow corner and
0.522 to 0.551 ns at the fast one. The zones' own skew rose with the split leaves (the
south band 0.360 ns, the east column 0.344 ns).

Sign-off
--------

``signoff run signoff/mbaff.toml -j 8 --record`` ended ``SIGNOFF FAIL mbaff (not signed off):
24 passed; failed: antenna, clocks; open: slack, electrical``. Antenna and clocks failed
only on their pending rows, which nothing failed under any more:

.. code-block:: text

   fail pending/*: nothing fails under the pending row mbaff:antenna: remove the row
   fail pending/*: nothing fails under the pending row mbaff:clocks: remove the row
   fail setup/func/slow_1p08V_125C: -1.3181 ns (at least 0), u_ref_in.refill_x[4]$_DFFE_PN0P_/Q to u_channel_2.g_banks.u_ref_bank_p1_b2.u_macro/A_WEN; 91 of 11132 endpoints miss, by 24.65 ns in all
   fail slew/func/slow_1p08V_125C: 46 pins over; worst u_ref_in.g572/A1 3.518 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 51 pins over; worst u_ref_in.data_q[48]$_DFF_P_/Q 820.1 fF (at most 600)

Both rows are gone. Every other check passed, drc (3,172 s; density not checked), lvs,
routing, ir (0.25% on VDD, 0.26% on VSS at the 96 feed points a rail) and mutants
included. Against R5: no antenna net (28), no fanout miss (11), clock slew met (163 ps on
5 pins), setup -1.318 ns (-3.318 ns), slew and capacitance misses 46 and 51 (329 and 110).
``runs/signoff.csv`` holds R6's figures. ``make signoff`` then started A1 and was stopped;
A1 was built from R6's database in runs of its own (``doc/respin.rst``).

Project checks
--------------

Scan flush (16 chains, 1,252 bits compared) and the four-state reset check pass on R6's
netlist; the clock report fails on the skew above. The kit's stricter antenna deck
(``make antenna-strict``) marks 8 gates on R6's GDS, worst ratio 201.46, none over the
allowance of 220 (ratio 200 plus 10%).

A round in a session of its own (Q6)
------------------------------------

Run Q6 ran the stage with each round in a session of its own on Q5's last database. Its
first round stopped with a segmentation fault in ``repair_timing -setup``, on the first
move, so the stage kept its input, which is Q5's layout. The stage now keeps the last
round's database when a round fails and says so in its summary. Q6 then wrote the final
views and GDS, and ``signoff run signoff/mbaff.toml --only slack,electrical,clocks,antenna``
judged Q5's layout:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.33841 ns (at least 0), u_ref_in.refill_x[4]$_DFFE_PN0P_/Q to u_channel_0.g_banks.u_ref_bank_p0_b0.u_macro/A_WEN; 45 of 11132 endpoints miss, by 4.403 ns in all
   fail slew/func/slow_1p08V_125C: 28 pins over; worst u_ref_in.g572/A1 3.525 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 49 pins over; worst u_ref_in.data_q[48]$_DFF_P_/Q 825 fF (at most 600)

Hold passed in both modes at every corner, and so did the clocks check and the antennas.

======================================= ============= =============
sign-off, slow corner                   R6 (1 round)  Q6 (3 rounds)
======================================= ============= =============
setup worst / total                     -1.318 ns     -0.338 ns
                                        -24.65 ns     -4.403 ns
endpoints missing setup                 91            45
slew / capacitance misses               46 / 51       28 / 49
hold                                    met           met
======================================= ============= =============
