Runs
====

One line per run that decided something. Slack is at the slow corner with 5% derates and
0.2 ns setup uncertainty; before the clock tree the clocks are ideal. Overflow is the
global-route estimate's total with the layer adjustments of ``flow/settings.tcl``. Area is
the standard-cell area at the floorplan with scan flops and spares (macros 474,763 um2
apart).

===== ==================================== =============== ========= ========= ========= ========= ===== ============
run   change                               stage reached   WNS ns    TNS ns    hold ns   overflow  DRC   area um2
===== ==================================== =============== ========= ========= ========= ========= ===== ============
S0    first synthesis, C = 16 and 12       synthesis       n/a       n/a       n/a       n/a       n/a   n/a
P0    plan floorplan, no fences            global route    +0.465    0         n/a       3,917     n/a   not kept
P1    engines and channels fenced          global route    -0.067    -0.083    n/a       10,085    n/a   807,950
C0    stitch, tree, repair on P1           global route    +0.036    0         +0.015    9,880     n/a   807,950
P2    transport registers at east ends     global route    -0.357    -0.524    n/a       5,820     n/a   807,950
P3    engine fence round the line memory   global route    -0.174    -0.387    n/a       2,703     n/a   807,950
P4    bank channels of 20 rows             global place    n/a       n/a       n/a       n/a       n/a   807,950
P5    input logic in a wider west channel  global route    +0.023    0         n/a       6,624     n/a   807,950
===== ==================================== =============== ========= ========= ========= ========= ===== ============

Hold is the worst of both corners. Records: :doc:`s0_synthesis_count`,
:doc:`p0_first_placement`, :doc:`p1_unit_fences`, :doc:`c0_first_clock_tree`,
:doc:`p2_transport_fences`, :doc:`p3_line_memory_fence`, :doc:`p4_taller_channels`,
:doc:`p5_west_channel_fence`. P4 and P5 were run on copies of the flow with the settings
their records give; the committed flow is that of P3.

``3_place.png`` is the placed layout of run P3, written by ``make image`` (``flow/image.py``).
