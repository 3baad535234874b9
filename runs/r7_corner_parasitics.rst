R7: corner parasitics as sign-off takes them
==========================================

Diagnosis
---------

R6's post-route stage ended its round with setup -1.083 ns and 28 capacitance misses on
its own extraction; sign-off read -1.318 ns and 51 misses on the same layout. Sign-off
extracts with the same rules and writes one SPEF per corner whose only difference is the
capacitance unit:

.. code-block:: text

   parasitics/slow_1p08V_125C.spef:  *C_UNIT 1.12 PF
   parasitics/typ_1p20V_25C.spef:    *C_UNIT 1 PF

Its note says so (``IHP_rcx_patterns.rules is nominal only: max and min RC are its
capacitance times 1.12 and 0.88``). The flow read its nominal extraction at both corners
and estimated every unrouted wire with the platform's nominal table, so its slow corner
was 12% light on wire capacitance everywhere: the repairs stopped short of sign-off's
limits.

The post-route rounds also repair on placement estimates for every net that they add or
change. On R6's final layout, timed at the slow corner, the routed wire capacitance against
the placement estimate of the same nets was:

============================ ======= ======= ======= =======
estimated wire capacitance   nets    median  mean    p90
============================ ======= ======= ======= =======
under 20 fF                  42,257  1.08    1.08    1.38
20 to 50 fF                  3,312   1.08    1.10    1.30
50 to 100 fF                 1,779   1.12    1.18    1.40
100 to 300 fF                1,603   1.18    1.34    1.90
over 300 fF                  13      1.13    1.35    1.99
all nets (sum)               61,329                  1.29
============================ ======= ======= ======= =======

Fix
---

``flow/corners.tcl``: every estimate takes the platform's wire table with the capacitance
scaled by the corner (1.12 slow, 0.88 fast; a session with one corner loads the slow
libraries and takes 1.12), and every extraction that the flow reads (post-route timing and
rounds, the clock report, the final report) is read through a copy of the SPEF whose
capacitance unit is scaled the same way. The hand-off views carry one SPEF per corner,
made the same way. R7b's post-route rounds lengthened their estimates by a detour factor
of 1.25 on that measurement; that did not serve (below), and the rounds now split the nets
across the stack instead.

R7 to R7f
---------

R7 is ``make signoff ALLOW_OVERFLOW=1`` in a clone of 825f869 that holds R6's databases up
to the detailed route, so that it ran the post-route stage onward with the corner
parasitics (without the detour factor). It was stopped in its second round, after what
its first round showed:

.. code-block:: text

   round 0  func  setup slow  -1.956 ( -130.399)  hold slow  -0.101  fast  -0.068 (   -0.410)  slew  125  cap   99  fanout    7
   round 1 repaired       setup slow   0.052 (    0.000)  hold slow   0.173  fast   0.051 (    0.000)  slew   16  cap   21  fanout    0
   round 1: 1217 nets changed, 1 SRAM input nets buffered, global route overflow 7, router violations 0, antenna nets 0
   round 1  func  setup slow  -3.872 (  -24.241)  hold slow   0.036  fast  -0.035 (   -0.037)  slew   41  cap   29  fanout    6

Round 0 is R6's detailed route timed with the scaled capacitance (R6's own figure on the
nominal extraction: -1.313 ns, 43 slew and 67 capacitance misses). After round 1, the
worst path runs through a buffer that the round's design repair added for fanout:

.. code-block:: text

     5    0.39    0.27    0.30    6.68 ^ wire18119/X (sg13g2_buf_8)
     8    1.05    6.55    3.84   10.52 ^ fanout21675/X (sg13g2_buf_1)
     1    0.01    0.88    3.16   13.68 v u_channel_0.g13/Y (sg13g2_nand2_1)

Its eight loads lie in three bank channels, and the route runs round the stack: 1.05 pF
against a placement estimate that a buf_1 could drive. R6's worst path at sign-off had the
same cause (``fanout21664``, a buf_1 on 271 fF). The rounds now add no buffer smaller than
``sg13g2_buf_4`` (commit 27d0518), beside the detour factor.

R7b is the same as R7 in a clone of 27d0518 (the detour factor of 1.25 and no buffer under
``sg13g2_buf_4``). It was stopped in its second round:

.. code-block:: text

   round 1 repaired       setup slow   0.051 (    0.000)  hold slow   0.173  fast   0.051 (    0.000)  slew   16  cap    9  fanout    0
   round 1: 1361 nets changed, 0 SRAM input nets buffered, global route overflow 8, router violations 0, antenna nets 0
   round 1  func  setup slow  -4.982 (  -22.734)  hold slow   0.029  fast  -0.042 (   -0.042)  slew   47  cap   20  fanout    6

     3    0.97    0.36    0.34    6.70 ^ wire18119/X (sg13g2_buf_8)
     8    1.10    6.89    4.98   11.68 ^ fanout21684/X (sg13g2_dlygate4sd3_1)

With the small buffers barred, the design repair took a delay cell as its fanout buffer,
on the same eight loads in three channels. A longer estimate cannot stand for such a net:
its estimate runs straight over the banks, its route round them at several times the
length. The rounds now repair as the routing stage does, on global-route parasitics: a full
global route with the routed wires standing, the scaled extraction read over it for every
routed net, and the nets that the repair adds or changes routed globally as it goes
(``global_route -start_incremental``); delay cells are barred outside the hold repair
(commit 01bc0a1). The detour factor is gone with the placement estimates.

R7c, R6's databases with the scripts of 01bc0a1, stopped in its first round's repair:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout17754/X' and
   net 'net17735' at grid (1062000, 212400): found route to 6 pins, expected 8

The global route with the wires standing routed no net (usage 0.00%), so a routed net that
the repair changed had no global route for the resizer to follow. The rounds are back on
placement estimates (commit 098bd69), and a net across the stack is now split before the
repair: every net whose pins lie in two or more bank channels and that breaks a limit or
lies on a failing path gets a ``sg13g2_buf_8`` at the mouth of each channel that it
enters, on its driver's side of the stack, driving that channel's loads. On R6's detailed
route, 47 nets qualified (the reference port register's bits among them) and took 106
mouth buffers; setup on the estimates went from -1.956 to -1.605 ns before any repair.

R7d, R6's databases with the scripts of 098bd69, stopped at the first repair after the
split (``[ERROR EST-0104] inconsistent parasitics state``): the split is made in the
database beneath the resizer's parasitics. Every net is now estimated again and the
extraction read again after the split (commit 492e19e; the reader warns of each pin that
a split net lost, STA-1651). Run on R6's detailed route in a session of its own, the
design repair then left 20 slew and 32 capacitance misses of 87 and 123.

R7e, R6's databases with the scripts of 492e19e, repaired and routed its first round, but
the detailed route ended its 64 iterations with 6 shorts, all on Metal5 over bank
``u_ref_bank_p1_b1`` near its west end, where split nets from the reference port register
jogged across the bank's supply straps:

.. code-block:: text

   violation type: Short
   	srcs: net:VDD net:u_ref_in.data_q\[55\]
   	bbox = (129.4600, 897.9800) - (129.6600, 900.1800) on Layer Metal5

The antenna repair's routes that followed did not clear them either, and R7e was stopped.
A round now routes again, from a new global route, the nets named in the router's
remaining violations, up to two tries after the route and again after the antenna repair
(commit 937fc04). R7f, R6's databases with the scripts of 937fc04, was stopped in its
round 0 when R7e's congestion report showed where the split had gone wrong: its global
route overflowed by 183, all but a few tracks vertical in the west channel beside bank
``u_ref_bank_p1_b1`` (x = 0 to 150 um, y = 800 to 950 um). The reference port register's
bits stand at the west edge, and the split had sent each of them up and down the 75 um west
channel to three channel mouths. Only drivers east of the stack's middle are now split, at
the east mouths, where the east column is 355 um wide (commit 6dc08aa).

R7g, R6's databases with the scripts of 6dc08aa:

.. code-block:: text

   round 0  func  setup slow  -1.956 ( -130.399)  hold slow  -0.101  fast  -0.068 (   -0.410)  slew  125  cap   99  fanout    0
   round 1 repaired       setup slow  -0.140 (   -0.140)  hold slow   0.173  fast   0.051 (    0.000)  slew   16  cap   22  fanout    0
   round 1: 47 nets across the stack split by 11 mouth buffers, 1134 nets changed, 1 SRAM input nets buffered, global route overflow 5, router violations 0, antenna nets 0
   round 1  func  setup slow  -1.612 (  -24.746)  hold slow   0.037  fast  -0.034 (   -0.034)  slew   40  cap   30  fanout    0

Its second round:

.. code-block:: text

   round 2: 14 nets across the stack split by 1 mouth buffers, 217 nets changed, 1 SRAM input nets buffered, global route overflow 0, router violations 0, antenna nets 0
   round 2  func  setup slow  -0.286 (   -1.232)  hold slow   0.041  fast  -0.034 (   -0.034)  slew   31  cap   26  fanout    0

The first round now routes clean and ends at -1.612 ns, against -3.872 (R7) and -4.982 ns
(R7b) on the same database, and the second at -0.286 ns (TNS -1.23 ns); slew and capacitance misses fell from 125 and 99 to 40 and 30,
and hold misses to one endpoint at the fast corner (-0.034 ns). The fanout column reads
0 since commit 35015ba, which leaves antenna diodes out.
