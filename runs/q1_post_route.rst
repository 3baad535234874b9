Q1 to Q4: repair on extracted parasitics after routing
======================================================

Runs Q1 to Q4 ran the post-route stage (``flow/post_route.tcl``) on R5's routed database,
Q4 with four routing threads. The stage extracts the routed design, times it in both modes
in sessions of their own, repairs design, setup and hold on the extracted parasitics (a
net that the repair changes falls back to its placement estimate), legalizes only the
added and resized cells, routes the changed nets again, repairs the antennas on the new
wires and fills.

Diagnosis
---------

R5's misses at sign-off were on single nets that the detailed route took far round the
stack (the worst, ``wire17869``'s net, has 6.84 mm of wire for 550 um of Manhattan
distance, see :doc:`g6_strip_split`), and the routing stage's repair could not see them,
since it repairs on the global route. The same design timed on its own extraction:

.. code-block:: text

   before   func  setup slow  -2.670 (  -59.199)  hold slow   0.091  fast  -0.025 (   -0.054)  slew  243  cap   68  fanout    4  clock   11
   repaired (estimates for changed nets) setup slow   0.053 (    0.000)  hold slow   0.238  fast   0.052 (    0.000)  slew    7  cap   24  fanout    0  clock   11
   changed nets: 795; SRAM input nets buffered: 57

(The ``clock`` column counts misses on clock nets, which the repair leaves alone: R5's 11
roots with a fanout of 16.)

Routing the changed nets again
------------------------------

=== ================================================= ========================================
run route of the changed nets                         result
=== ================================================= ========================================
Q1  incremental global route on the routed database   overflow 560; the detailed route stuck at
                                                      691 violations after 10 rounds (643
                                                      Metal4 shorts over the banks)
Q3  full global route, detailed route keeps the other overflow 3; detailed route 7,479
    nets' wires                                       violations in round 0, none after 4
                                                      rounds; stopped in the antenna repair
                                                      (DRT-0352, guides congested)
Q4  Q3 with the antenna repair's own incremental      overflow 3; detailed route and antenna
    route accepting congestion                        repair clean (43 antenna nets, then 3,
                                                      then none)
=== ================================================= ========================================

Started on a routed database, the global router's incremental mode set up a grid of half
the routing stage's resources (668,789 against 1,286,103 tracks) and ran the changed nets
over the banks on Metal4. A full global route gives every net new guides; the detailed
route then routes the nets without wires and leaves the others' wires in place. The
antenna repair inserts diodes and routes their nets with its own incremental global route,
which must accept the congestion, or the detailed route that follows stops on congested
guides.

Q4 after its one round, on its own extraction:

.. code-block:: text

   after    func  setup slow  -3.893 (  -34.406)  hold slow   0.234  fast   0.048 (    0.000)  slew   38  cap   35  fanout    7  clock   11

The round met hold and cut the total negative slack from -59.2 to -34.4 ns, but the worst
path got worse: the changed nets were repaired on their placement estimates and then
routed round the stack again. One round is not enough; on R6's database the rounds went
-1.083, -0.336 and -0.141 ns (run Q5, :doc:`r6_post_route_stage`), and the stage now runs
in rounds, each in a session of its own.
