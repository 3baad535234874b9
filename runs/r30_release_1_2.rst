P30 and R30: the third post-route round runs, and the repaired RTL signs off
=============================================================================

R27, R28 and R27b left A0 of the repaired RTL at -0.111 ns at sign-off (one endpoint),
because the post-route stage's third round stopped twice with a segmentation fault and
the stage kept round 2 (``runs/r27_repaired_rtl.rst``). P30 found the cause on R27's
round-3 input, 0c266cb removes it, and R30 is the release run of 0c266cb.

The cause
---------

``repair_timing`` asks ``design_is_routed`` before it repairs, and when every signal net
has a wire it sets the parasitics' source to ``detailed_routing``. The resizer then
builds its buffer trees from global routes (``makeBufferedNetGroute``) and follows its
changes in the global router (an incremental session that adds each changed net to the
router's dirty list). The round's repair session reads a routed database and has run no
global route, so the router has no grid: the first move that needs it stops the tool,
whichever move it is (``getPinGridPositions`` under the buffer removal, ``addDirtyNet``
under an upsizing, and, in R18's and R19's fourth rounds, ``addDirtyNet`` under a pin
swap).

Rounds 1 and 2 did not stop because their earlier steps had added cells before the
repair (drive buffers, mouth buffers, clock-root stages), whose new nets have no wire, so
the design did not count as routed and the resizer kept to the placement estimates that
the round sets up. Round 3 on R27's layout added none (no late root, no net across the
stack, no net over a limit), so its repair was the first to see a fully routed design.

The round now takes the wires off the nets of the worst path when the design counts as
routed, fails if it still does, and names those nets in its summary. The route that
follows routes them again with the changed nets. The repair then keeps to the calibrated
placement estimates, as in every round before.

P30
---

P30 ran round 3's repair phase of 0c266cb alone on R27's round-3 input (its roots
database and round 2's extraction), in a build of its own, and then timed the result with
``flow/post_route_timing.tcl`` (a probe outside the repository):

.. code-block:: text

   round 3: 21 nets of the worst path unrouted before the repair: _22439_, ..., u_frame_engine.current\[39\]
   repair_timing: 0* WNS -0.289 (u_frame_engine.pair_sum[60]) -> final WNS +0.250; 3 cells sized up, 2 buffers
   round 3 repaired  setup slow 0.250  hold slow 0.205  fast 0.052  slew 0  cap 0  fanout 0  clock 0
   round 3: 12 nets changed, global route overflow 0, router violations 0, antenna nets 0
   extracted, func:  setup slow +0.250  hold slow +0.205  fast +0.052  slew 0  cap 0  fanout 0
   extracted, shift: setup slow +4.362  hold slow +0.205  fast +0.052

The repaired endpoint no longer binds: on the extraction ``u_frame_engine.pair_sum[60]``
keeps +0.26 ns, and the worst paths, ``u_frame_engine.pair_sum[26]`` and
``u_field_engine.pair_sum[98]`` at +0.25 ns, were not touched by the round.

R30
---

R30 is ``make signoff SIGNOFF_FLAGS="-j 7 --record"`` then ``make handoff`` on a clean
checkout of 0c266cb, as root with an empty HOME, with ``build/`` a link to an empty
folder. effa09d, which only empties ``signoff/pending``, was taken into the checkout
while A0's post-route stage ran, before either sign-off started; no input of a build stage
differs between the two commits. The target took 161 min (104 min to A0's GDS), and
``make handoff`` 1.4 s.

Synthesis gives 47,922 cells (45,421 logic cells), the floorplan 0.5582 with spares, and
the routing stage no overflow, no router violation and no antenna net, all as in R27.
The post-route stage's rounds 0 to 2 equal R27's to the picosecond, and round 3 equals
P30:

.. code-block:: text

   round 0  func  setup slow  -0.798 (  -18.986)  hold slow  -0.066  fast  -0.054
   round 1  func  setup slow  -0.759 (   -1.676)  hold slow   0.205  fast   0.045
   round 2  func  setup slow  -0.289 (   -0.289)  hold slow   0.205  fast   0.052  slew 0  cap 0
   round 3: 21 nets of the worst path unrouted before the repair: _22439_, ..., u_frame_engine.current\[39\]
   round 3  func  setup slow   0.250 (    0.000)  hold slow   0.205  fast   0.052  slew 0  cap 0
   kept round 3: 0 classes missed, worst setup 0.250 ns, 0 electrical misses in the worse mode

A0's project checks and sign-off (``make signoff``):

.. code-block:: text

   PASS scan flush: 16 chains, 1238 bits compared
   PASS reset: no control output unknown in 510 samples
   PASS clk skew within 0.35 ns, no clock net across the stack, every SRAM leads its flops by the designed lead
        clk all slow 2.803 to 3.092 ns, mean 2.994, skew 0.289; fast 1.175 to 1.311 ns, skew 0.136
        least SRAM lead 1.083 ns slow (0.850 needed), 0.444 ns fast (0.350 needed)
   PASS 0 gates marked, 0 markers over the allowance, worst ratio none      (stricter antenna deck)
   PASS  slack        39 of 39 items passed
         setup/func/slow_1p08V_125C 0.41672 ns, ref_valid to u_ref_in.ref_ready$_DFF_PN0_/D
         hold/func/fast_1p32V_m40C 0.070222 ns, spare_201_00/Q to u_cur_in.write_data[23]$_DFF_P_/SCD
   PASS  electrical   19 of 19 items passed (worst slew A_DIN[37] 0.5826 ns against 0.5952)
   PASS  clocks       16 of 16 items passed (clock slew 118.29 ps; port register skew 0.147 ns clk, 0.076 ns ring_clk)
   PASS  ir           2 of 2 items passed (VSS 0.152%, VDD 0.146%)
   PASS  drc          3 of 3 items passed (862 KLayout rules; density not checked)
   PASS  lvs          11 of 11 items passed (129,410 instances, 62,421 nets, 318 ports)
   PASS  mutants      2 of 2 items passed (30 of 30; control 18 of 20, survivors 107 and 109)
   figures: power_mw=84.549 setup_slack_ns=0.41672 hold_slack_ns=0.070222 cell_area_um2=8.8153e+05 wire_length_um=3.7892e+06
   SIGNOFF PASS mbaff: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The old worst endpoint, ``u_frame_engine.pair_sum[60]``, which R27b's sign-off gave
-0.111 ns, no longer binds: the worst setup path is now the input ``ref_valid`` into the
reference input's ready flop, +0.417 ns against its port budget.

A1, built by its ECO from R30's A0 beside A0's sign-off (``make signoff-a1``):

.. code-block:: text

   change2: 57 nets routed, 59588 held
   change1: 69 nets routed, 59614 held
   XOR PASS 34 layers compared, no layer below Metal1 differs   (changed masks: Metal1 Via1 Metal2 Via2 Metal3)
   xor-bad: XOR FAIL layers below Metal1 differ: Activ.drawing (1/0) Cont.drawing (6/0) pSD.drawing (14/0) Recog.diode (99/31)
   PASS scan flush: 16 chains, 1238 bits compared; PASS reset; PASS clock report (clk skew 0.284 ns slow)
   PASS 0 gates marked (stricter antenna deck)
   PASS  frozen       5 of 5 items passed (placement, base layers, pins, outline, clock tree: 0 changes)
   PASS  goals        cells_added 0, cells_moved 0, cells_resized 0, power_mw 84.553 (at most 92)
   figures: power_mw=84.553 setup_slack_ns=0.41517 hold_slack_ns=0.070222
   SIGNOFF PASS mbaff_a1: 30 passed; not applicable: rebuilt, levels, faults, record

``make handoff`` then wrote both revisions' views (abstract LEF, netlists with and without
supplies, a SPEF and a Liberty model for each corner, SDC of both modes), GDS, synthesis
netlist and sign-off report to ``build/handoff/A0`` and ``build/handoff/A1``, with A1's
XOR summary. ``runs/signoff.csv`` holds the figures that R30's ``--record`` wrote, and
``runs/6_final.png`` is R30's A0.

``make power-breakdown STAGE=6_final`` on R30's A0 (after the hand-off, in the same
checkout) gives 84.69 mW in all against sign-off's 84.55 mW: the ``clk`` tree's 1,015
buffers and delay cells (588 ``buf_2``, 268 ``buf_4``, 64 ``buf_8``, 42 ``buf_16``, 53
delay cells) draw 8.95 mW, and 4,317 of 5,386 flops (80.2%) are behind a gate.

R30c
----

R30c is ``signoff run signoff/mbaff.toml -j 7`` (no ``--record``, output in a folder of its
own) in R30's checkout taken forward to cdfe3b3, on R30's build: the committed
``runs/signoff.csv`` now counts, so the record check runs.

.. code-block:: text

   PASS  record       16 of 16 items passed
   SIGNOFF PASS mbaff: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 25 min 23 s, beside the CI run of cdfe3b3 (10 passed, 0 failed, 10 min 20 s).
A1's sign-off was not run again, since ``make signoff-a1`` records A1's figures on every
run and has no record check to add.

Not done
--------

- R30 is not one untouched checkout of the closing commit: effa09d was taken in before
  the sign-off, and the commits after it change only records, documents and
  ``runs/signoff.csv``. A repeat from a clean checkout of the closing commit has not been
  run.
- A0's rounds still read better on their estimates than on the extraction, so the stage
  keeps the best round; here the third round met every limit on the extraction.
