Respin A1: the physical ECO
===========================

A1 is built from A0's final routed database by one ECO step for each change. A step wires
spare gates of the floorplan's spare groups into A0's netlist and routes the changed
connections on Metal2 and Metal3 only. No cell is added, moved, resized or removed, fill
included, and nothing below Metal1 is drawn again. The steps run in the order of
``A1_CHANGES`` (``change2 change1`` by default), each on the database of the step before
it, so ``A1_CHANGES=change2`` builds A1 without the tie-break. What the changes do is
specified with the patched RTL (``eco/change2.patch``, ``eco/change1.patch``); this note
covers how they are built in metal.

Figures marked *E1* come from ``make eco xor ECO_A0=<copy of R3> A1_CHANGES=change2``
and those marked *E2* from ``make eco xor xor-bad ECO_A0=<copy of R3>``, both run on a
copy of run R3's final database. Runs E3 to E6 built A1 from R5's database and E7 from
R6's (see Runs below). The release runs R15 and R16 built it within ``make signoff``
from their own A0 (see A1 at release, at the end).


Targets
-------

============== ==================================================================== =====================
target         does                                                                 writes
============== ==================================================================== =====================
``eco-gates``  maps each change's new logic onto the spare cell types               ``eco/CHANGE_gates.tcl``
``eco``        one ECO step a change, then the A0 flow's final views and GDS        ``build/a1/6_final.*``
``xor``        XOR of A0's and A1's GDS on every layer                              ``build/a1/reports/xor.txt``
``xor-bad``    the XOR on A1 with one cell moved; passes only if the XOR fails      ``build/a1/checks/``
============== ==================================================================== =====================

``ECO_A0`` (default ``build/mbaff``) names the A0 build and ``ECO_BUILD`` (default
``build/a1``) the A1 build. A step is ``flow/eco.tcl`` with the settings of
``flow/eco_settings.tcl``, and it writes ``eco_N_CHANGE.odb`` and a report
``reports/eco_CHANGE.txt`` (spares taken, pins moved, nets pruned, tapped and routed,
antenna rounds). The last step's database becomes A1's ``5_route.odb``, from which
``flow/finish.tcl`` and ``flow/stream.py`` write ``6_final.odb``, ``.def``, ``.v``,
``_pg.v``, ``.sdc``, ``.spef`` and ``.gds`` under the same names as A0's. Every step runs
OpenROAD on four threads, and the XOR runs KLayout on four.


Gate-level patches
------------------

No tool computes a functional patch, so each change's logic is cut out of the patched RTL
and mapped onto the cell types that a spare group holds. ``flow/eco_gates.py`` reads the
patched design whole, so that the unit gets its parameters from the top (12 candidates),
and takes the unit through the generic steps of ``flow/synth.tcl``, which name every
register after its RTL signal as in A0. The change is the fan-in cone of one signal of
the unit, cut at registers and at the signals that the change reads from A0 as they are.
Such a cut has no RTL name in A0's netlist, so it is found there by function: among the
unit's gate outputs whose cone ends on the same registers, exactly one must compute the
cut or its inverse, by a SAT proof in Yosys. ABC maps the cone onto the spare cell types,
a second SAT proof holds the mapped gates to the cone, and the result is written as a
patch. Patches are generated files, committed, and written again by ``make eco-gates``
after A0 or a change's RTL changes.

A patch has three kinds of lines:

================================== ========================================================
line                               meaning
================================== ========================================================
``input NAME register REG``        the output of A0's register ``REG`` (its RTL name)
``input NAME pin INST/PIN``        the net on an A0 pin
``gate NAME CELL PIN SOURCE ...``  one spare gate of type ``CELL``, its inputs from
                                   inputs or earlier gates
``output GATE tied_pin REG``       the gate drives the pin that a tie cell drives in the
                                   next-state logic of ``REG``
``output GATE loads_of INST/PIN``  the gate takes over every load of that A0 driver
================================== ========================================================

=========== =========================== ========================== ===========================================
change      signal of ``u_decision``    joins A0 at                spare gates (E1, E2)
=========== =========================== ========================== ===========================================
change 2    ``ev_vector_edge``          the tied input of status   28: 7 o21ai, 5 a21oi, 5 nor2, 4 and2, 4 inv,
                                        bit 5's sticky flop        2 or2, 1 nand2
                                        (``u_config_sync.g26/A``)
change 1    ``mode``, cut at            the loads of A0's mode     35: 15 nand2, 14 nor2, 2 o21ai, and2, or2,
            ``cost_mode``               (``u_decision.g646/Y``,    inv, mux2
                                        which A0 holds inverted)
=========== =========================== ========================== ===========================================

For change 1 the cut is A0's own mode, so only the tie test, the left-pair gate and the
mux are new. A0 computes that mode inverted at the root of its buffer tree, so the patch
reads the root as it is and drives the tree with the inverse of the new mode.


Spare choice
------------

Spare gates are found by query: the floorplan's cells named ``spare_NNN_MM`` whose inputs
are all on tie nets and whose output drives nothing, within 250 um of the change's anchor,
the mean of the A0 pins it joins. A0 was routed freely over the pins of unused spares, so
each pin's access points are checked for other nets' Metal2 within a via and its spacing
(0.355 um): the tied inputs' own points, and for the unused output every point that the
same pin of the same cell has elsewhere in A0. A spare with a pin whose points are all
covered is left out (171 near change 2's anchor in E1, 129 near change 1's in E2), and one
with some covered counts as lying up to 100 um further away. Gates are then taken in the
patch's order, each from the free spares of its type nearest to the mean of its inputs,
its A0 loads and the anchor, and each moves to the free spare of its type with the least
total distance to what it connects to, until none moves.

A register output is read from its own net or from any net that carries it through
buffers, whichever lies nearest the anchor with room under the library's fanout limit of
eight; change 2 reads ``dec_mode`` from the port buffer of ``dec_data[0]``, whose net has
one load. A signal with more than eight loads would drive them through pairs of spare
inverters, each taking up to eight loads nearest to it. Neither change needs a pair (E1,
E2): change 1 drives the three loads that A0's mode root drove, and A0's buffer tree
behind them stays.

An SRAM input allows 0.595 ns of slew at the slow corner, and change 2 reads
``u_decision.left_write``, whose register (an ``sdfrbpq_1``) drives the line memory's
``A_WEN`` at 0.324 ns in A0. Tapped for a gate near the patch, whose anchor lies 750 um
from the register, the net read 1.196 ns (R22); read through a spare inverter pair that stood 500 um from the register,
1.356 ns (R24), since spares were judged only near the anchor. A patch input on an A0 net
into an SRAM is therefore read where the net gains no load: where an A0 inverter already
reads the net and its output net has room and no SRAM input, through that output and one
spare inverter taken nearest the A0 inverter; otherwise through a spare inverter pair
nearest the net's driver. Spares are judged near each such driver as well as near the
anchor. Change 2 reads ``left_write`` through the line memory's own inverter
``u_predictor.u_line_mem.g1`` and ``spare_094_09`` (29 spare gates in all), and on
R26's routed database ``A_WEN`` stayed at 0.323 ns (run E26); a pair 87 um from the
register gave 0.549 ns there.


Rewiring and layers
-------------------

Pins of the kit's cells are on Metal1 and every ECO connection starts or ends at one, so
Via1 must change. Beyond it we route on one vertical and one horizontal layer, Metal2 and
Metal3, with Via2 between them, as in the repair by partial metal-layer revision of the
reference work (section II, two repair layers). A0's own wires are kept wherever they can
be:

* A new net, from a spare gate's output, is routed whole.
* A pin that leaves an A0 net (a spare input untied, the flag's tie, A0's mode driver)
  takes only the branch that served it: the path that lands on the pin, and from there
  every path that then ends in nothing, up to the first junction or the first path off
  the repair layers, which stays as a stub. A via whose pad on one layer then touches
  nothing goes as well, since that pad alone is under the layer's minimum area (the kit's
  DRC found six such Metal2 pads and four Metal3 pads in a build of E0). The remaining
  pins must still be joined, and nothing left may touch the leaving pin or cover it on
  Metal2; otherwise the net is routed again whole. The spare groups' tie nets often run over the pins they tie, so most
  of them are routed again; they use Metal2 and Metal3 only.
* Loads that join an A0 net are routed as a temporary net to a segment of the net's own
  wire on Metal2 or Metal3, the one nearest to them of at least 3 um. For the route the
  segment stands as a pin of the temporary net, with one access point on the track grid
  at least 0.6 um from its ends, and the route is then added to the net's wires. The
  router cannot see the segment and may run along it, so such runs are cut back to the
  segment's end first, because the extraction does not join wires that overlap lengthwise
  (in E0 one tapped load of ``dec_bottom_x[4]`` was left out of the SPEF).
* Change 1 swaps drivers instead of moving A0's loads: ``g646/Y`` moves to a net of its
  own, which feeds the mux, and the mux joins A0's net, which keeps its loads and wires.

The detailed router moves the wires of nets next to the ones it routes, and it drops the
wires of special nets when it writes its result, though it reads only their special
wires. For the route every other net is therefore made special and its own wires are
detached; within 30 um of the routed nets' guides they are drawn again as special wires,
which stand as fixed shapes (about 7,600 nets in E1). Afterwards the special wires go, the
nets' own wires are attached again, and each is compared with its state before the route.
The routed nets get guides over their pins on Metal1 to Metal3, and the router's layers
are set to Metal2 and Metal3. A route left with a violation stops the step and names the
spares within a micron of it (or, failing that, the spares of the new nets in it); the
step is then run again without them, up to ``ECO_TRIES`` (3) times. In E2, change 1's
first route left two violations, at ``spare_195_05`` and at ``spare_183_07``, a nor2 whose
output pin lies under the Metal2 of a spare flop's scan net, and the second try, without
them, was clean.

The XOR of A0's and A1's GDS (see XOR below) shows which masks change. Every other layer,
Metal4 to TopMetal2 and Via3 to TopVia2 included, is the same in A0 and A1.

========= ====================== ====================== ==============================================
mask      E1 shapes, area (um2)  E2 shapes, area (um2)  why it changes
========= ====================== ====================== ==============================================
Metal1    18, 0.105              27, 0.165              a Via1's Metal1 pad (0.29 by 0.21 um) reaches
                                                        past the pin's metal in places; no Metal1
                                                        wire is drawn
Via1      44, 1.520              107, 3.596             every pin that joins or leaves a net is on
                                                        Metal1
Metal2    339, 531.599           743, 1,331.019         vertical repair layer, and branches taken out
Via2      435, 15.704            1,013, 36.569          between the two repair layers
Metal3    204, 752.164           477, 1,420.060         horizontal repair layer, and branches taken
                                                        out
========= ====================== ====================== ==============================================

Two routing layers are the fewest that can join pins in both directions, since the kit's
Metal2 runs vertically and Metal3 horizontally, and the lowest pair keeps the new vias
short. Via1 and the Metal1 slivers come with the cells' pins, which are all on Metal1.


Antennas
--------

Antenna diodes would be cells, so none is added. After each route the whole design is
checked (``check_antennas``) and the routed, tapped and pruned nets are judged; A0's own
violations stay as they are. A net over the ratio is routed again with a jumper at each
violating pin: its Metal2 guide keeps only the pin's own global-route cell and leaves out
the eight cells around it, so the pin climbs to Metal3 at once and joins the rest of the
net there. Metal3 is etched when the driver's diffusion is already connected, so the long
Metal2 runs no longer count against the gate. A tap whose A0 pins go over the ratio is
moved to a Metal3 segment, with jumpers at its new loads. If a net were still over the
ratio after three routes, the step would stop and say that a diode is needed.

In E1 and E2 no new or changed net went over the ratio after its first route, so no
jumper was needed and no diode. The jumper was exercised in a development run of the step
(E0) on the same A0, where the output net of change 2 ran 360 um to the flag's gate and its
Metal2 stood at a ratio of 290 against the kit's 200. A second route with a jumper at the
gate brought it under the ratio, with the same spares.


Fill and placement
------------------

Fill was placed in A0 before the detailed route, so the final database holds it. Each
step compares every instance (master, location, orientation, status) with its input and
stops on any difference; E1 and E2 end with all 129,310 instances as in A0, 66,163 of them
fill. The XOR below checks the same in the GDS.


XOR
---

``scripts/gds_xor.py`` XORs A0's and A1's GDS flat on every layer that either holds, in
100 um tiles on four threads, and writes the differing shapes and area for each layer and
the masks that changed (a drawing layer that differs). Layer names come from the kit's
layer properties. Metal1 to TopMetal2 and the vias between them may differ; any other
layer that differs, contacts included, fails the check, and so does a missing file or an
error. ``make xor-bad`` builds A1's GDS with its first standard cell other than fill moved
by one site (``tests/cases/gds_moved_cell.py``) and passes only if the XOR fails on a layer
below Metal1.

The XOR of the full GDS (1,226.4 by 1,587.6 um, 34 layers) took 147 s in E1 and 138 s in
E2 on four threads, after 5 to 6 s to read the two files. It found the differences of the
layers table above and no other, ended with ``changed masks: Metal1 Via1 Metal2 Via2
Metal3`` and passed. ``make xor-bad`` on E2 moved the first such cell, an antenna diode
(``sg13g2_antennanp`` at 867.84, 797.58 um), by 0.48 um, and the XOR failed as it must, on
Activ, Cont, pSD, NWell and the diode recognition layer (149 s).


Runs
----

E1 and E2 start from a copy of run R3's final database, views and GDS (``ECO_A0``), E3 to
E6 from R5's and E7 from R6's, with the patches in ``eco/`` as generated from the patched
RTL of both changes.

==== ==================================================================================
run  command
==== ==================================================================================
E0   development versions of the step, with earlier spare choices (not kept)
E1   ``make eco xor ECO_A0=<R3 copy> ECO_BUILD=<E1> A1_CHANGES=change2``
E2   ``make eco xor xor-bad ECO_A0=<R3 copy> ECO_BUILD=<E2>``
E3   ``make eco xor xor-bad ECO_A0=<R5 copy>``, then ``signoff run signoff/mbaff_a1.toml``
E4   E3's steps with the tap windows (stopped after one try)
E5   E4 with the tap shorts not counted (stopped on a script error)
E6   E5 (stopped, no free spare AND gate left for change 2)
E7   ``make signoff-a1`` on a copy of R6's build
E8   ``make signoff-a1 A1_CHANGES=change2`` on a copy of R6's build, from E7's change 2 step
==== ==================================================================================

Timing figures are the flow's own final report (``6_final_timing.txt``, slow corner, OpenRCX
parasitics), not sign-off.

================================= ============ =================== =============================
figure                            R3 (A0)      E1                  E2
================================= ============ =================== =============================
spare gates used                               28                  28, 35
nets routed by the steps                       55                  55, 70
A0 nets tapped                                 18                  18, 22
A0 nets pruned / routed whole                  22 / 9              22 / 9, 19 / 13
router violations left            0            0                   0 (change 1 on try 2)
new nets over the antenna ratio                0                   0
instances as in A0                             129,310             129,310 (66,163 fill)
SPEF nets with a pin not reached  0            0                   0
worst setup slack                 -5.244 ns    -5.244 ns           -5.245 ns
total negative slack              -255.367 ns  -256.027 ns         -256.351 ns
worst hold slack                  -1.840 ns    -1.840 ns           -1.840 ns
new logic, setup / hold slack                  +2.077 / +2.399 ns  change 2: +1.914 / +2.399 ns
                                                                   change 1: +1.169 / +1.576 ns
changed masks (XOR)                            Metal1 to Metal3,   Metal1 to Metal3,
                                               Via1, Via2          Via1, Via2
run time, four threads                         8.9 min             25.3 min
================================= ============ =================== =============================

The total negative slack moves because the taps load A0's register outputs and the new
wires couple to their neighbours: 89 failing register inputs move in E1 and 94 in E2, by
-32 to +3 ps, and one more input fails, by 7 ps (``u_ref_in.refill_x[7]``). In E1 the step
took 3.9 min, the final views 2.1 min, the GDS 0.3 min and the XOR 2.6 min. E2 took 4.3
min for change 2, 13.2 min for change 1 (two tries), 2.3 min for the views, 2.5 min for
``xor`` and 2.8 min for ``xor-bad``. E1 and E2 ran at the same time.

The kit's DRC deck was run by hand, without its front-end and density rules, on a window of
286 by 705 um (940 to 1,226.4 um in x, 530 to 1,235 um in y) cut from A0's and from E2's
GDS, which holds every difference of the XOR. Both windows give the same 1,100 findings
in 31 rules, all from the cut itself, since R3 is clean on the whole layout. Each window
took 15.5 min on two processes. This is how the Metal2 and Metal3 pads under the minimum
area were found in E0, and E2 has none.

Sign-off of A1 on later databases
---------------------------------

``make eco-gates`` on R5's final netlist wrote the same two patches as on R3's, so the
committed ones serve R5 and R6 as they are.

E3 built A1 from R5's database with both changes (change 2 on its second try) and ran
``signoff run signoff/mbaff_a1.toml``. The XOR passed (34 layers, nothing below Metal1
differs) and so did its bad case; ``frozen`` (placement, base layers, pins, outline and
clock tree against A0's final database), ``equiv`` against the patched RTL and ``goals``
(no cell added, moved or resized) passed. ``routing`` and ``lvs`` failed on shorts that the
step's own route had not reported:

.. code-block:: text

   fail shorts: 7 shorts: change2_g23 to net17710 on Metal2 at 1146.240 839.160 um, ...
   fail shorts: 3 shorts: change2_g25 [spare_146_16/A2 (962.16, 867.51)] with net17710 [...], ...

A tapped A0 net's segment was left out of the route's fixed shapes whole, and only the
tap's pin window around its access point stood for it, so other new nets were routed
across the rest of the segment. The step now keeps the segment as a fixed shape outside a
window of the pin and 0.3 um either side (too narrow for another wire), and it no longer
counts the router's short between a net and its own tap, which the join removes. E4 to E6
were development runs of that change on R5's database. E4 was stopped after its first
try, whose route reported seven violations, five of them between a net and its own tap.
E5 stopped on a script error. In E6 the first try left two real violations with A0 nets
after 12 routing rounds, the step left out the 11 spares near them, and the second try
found no free spare AND gate. The route now takes up to 30 rounds.

E7 built A1 from R6's database with both changes. Change 2 routed clean on its second try
and change 1 on its third, each try leaving out the spares at the last try's violations
(a spare pin under ``scan_out[7]``'s Metal2, and pins beside A0 nets that the route could
not clear in 30 rounds). E8 took E7's change 2 step alone, as A1 would be built if change 1
were withdrawn. The XOR of E8 against R6:

.. code-block:: text

   8/0      Metal1.drawing       metal        19        0.137
   10/0     Metal2.drawing       metal       374      711.817
   19/0     Via1.drawing         metal        69        1.945
   29/0     Via2.drawing         metal       539       19.300
   30/0     Metal3.drawing       metal       261      622.491
   49/0     Via3.drawing         metal         2        0.072
   50/0     Metal4.drawing       metal         1        0.814
   changed masks: Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4
   XOR PASS 34 layers compared, no layer below Metal1 differs

Metal1 and Via1 change at the spare pins, as in E1 and E2, and Metal2, Via2 and Metal3
carry the new routes. The two Via3 cuts and the Metal4 shape
(0.81 um2) are old wiring that the step removed: it routes a spare group's tie net again
whole on Metal2 and Metal3 when the net cannot keep its wires, and one such A0 tie route
had climbed to Metal4. Which tie net it was has not been traced, so Via3 and Metal4 stay on
the list of changed masks for change 2.

The XOR of E7 (both changes) against R6 changes the same masks, and no layer below Metal1:

.. code-block:: text

   8/0      Metal1.drawing       metal        30        0.194
   10/0     Metal2.drawing       metal       819     1601.288
   19/0     Via1.drawing         metal       132        3.854
   29/0     Via2.drawing         metal      1188       42.659
   30/0     Metal3.drawing       metal       564     1304.166
   49/0     Via3.drawing         metal         2        0.072
   50/0     Metal4.drawing       metal         1        0.814
   changed masks: Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4
   XOR PASS 34 layers compared, no layer below Metal1 differs

``xor-bad`` failed the XOR on E7's GDS with one cell moved, as it must (Activ, pSD, Cont
and the diode recognition layer differ). E7 and E8 kept all 130,917 instances of R6 in
place (65,128 of them fill) and took 28 spare gates for change 2 and 35 for change 1.

E8 ran ``signoff run signoff/mbaff_a1.toml -j 4`` on A1 with change 2 alone and ended
``SIGNOFF FAIL mbaff_a1 (not signed off): 27 passed; failed: slack, electrical, record``.
Frozen (placement, base layers, pins, outline and clock tree against R6's final database),
goals (no cell added, moved or resized), equiv against the patched RTL, drc, lvs, routing,
antenna, clocks, gatesim and mutants passed; unlike E3, routing and LVS find no short.
Slack and electrical fail on A0's own misses, which A1 inherits (setup -1.318 ns, 91
endpoints, 24.68 ns in all against A0's 24.65 ns; 46 slew and 51 capacitance misses), and
now stand in ``signoff/pending`` for A1 too. Change 2's new path into the status flag meets
setup by 0.674 ns and hold by 0.753 ns at the slow corner. Record failed because the run
was made without ``--record`` and ``runs/signoff.csv`` holds no A1 figures. E7's sign-off
(both changes) had not ended at landing.

A1 at release
-------------

R13s and R14 built A1 from their own A0 within ``make signoff``. R14's A1 (R14a) failed
sign-off's routing check on one Metal3 pad under the minimum area, on change 1's tapped
net ``_02544_``: the pruning had kept a Via3 that reaches above the repair layers and
taken away every Metal3 wire that touched its pad. The step now cuts a patch for such a
pad from the removed wire inside its A0 outline, long enough for the layer's minimum
area, and routes the net again whole when no removed wire touches the pad.

R15 (``make signoff`` on a clean checkout of 76255fd) and R16 (the same on 595d99b) built
A1 the same way. Change 2 took 28 spare gates. Its first route left three violations at
the pins of ``spare_181_15``, and the second try, without it, was clean. Change 1 took 35
gates, routed clean at once and kept one patch
(``_02544_ keeps a Metal3 patch of 0.820 x 0.200 um under its via at (1152.000,
732.060)``). The step skips spares whose tie nets run above Metal3 (11 near change 2's anchor), so
no net routed again whole has A0 wires above the repair layers, and Via3 and Metal4 no
longer change:

.. code-block:: text

   8/0      Metal1.drawing       metal        24        0.142
   10/0     Metal2.drawing       metal       852     1515.400
   19/0     Via1.drawing         metal       132        3.980
   29/0     Via2.drawing         metal      1137       41.046
   30/0     Metal3.drawing       metal       522     1480.590
   changed masks: Metal1 Via1 Metal2 Via2 Metal3
   XOR PASS 34 layers compared, no layer below Metal1 differs

``xor-bad`` failed on A1 with one diode moved, as it must. ``signoff run
signoff/mbaff_a1.toml -j 7 --record`` gave ``SIGNOFF PASS mbaff_a1: 30 passed`` in both
runs, with frozen (placement, base layers, pins, outline and clock tree against A0's
final database), goals (no cell added, moved or resized) and equiv against the patched
RTL among them. A1's setup and hold slack equal A0's (+0.131 ns and +0.071 ns), since
its worst paths are A0's own. R15r passed ``signoff run --release`` on A1 too (31
passed, record included). The figures are in ``runs/signoff.csv`` and the record
``runs/r16_release.rst``.

R16c2 built A1 with change 2 alone from a copy of R16's A0 (``make signoff-a1
A1_CHANGES=change2``), as it would be built if change 1 were withdrawn. The step took
the same 28 spares, changed the same five masks and nothing below Metal1 (Metal2 408
shapes, Metal3 233, Via2 525, Via1 68, Metal1 18), and the sign-off passed with 30
checks, frozen, goals and equiv among them.
