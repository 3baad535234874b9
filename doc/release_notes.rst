ADRASTEA-MBAFF release notes
============================

Release 1.2
-----------

Release 1.2 repairs two faults of release 1.1's RTL, which both revisions of release 1.1
carry, and lays A0 out again on a smaller outline. A0 and A1 give SIGNOFF PASS in run R30:
``make signoff SIGNOFF_FLAGS="-j 7 --record"`` from a clean checkout of 0c266cb, with
effa09d (which only empties ``signoff/pending``) taken in before the sign-off, then ``make
handoff``. The commits after effa09d change only run records, documents and
``runs/signoff.csv``, which holds R30's figures (record ``runs/r30_release_1_2.rst``).

What changed:

* A sender that drops its valid at a pair's last beat could leave that beat unaccepted
  for ever, because each input counted the beat of every cycle with ready high. An input
  now counts it only when its pin's valid is high too, so ``cur_valid`` and ``ref_valid``
  steer their next ready directly (:doc:`interface`, Ports).
* After a ring reset alone, the first transfer carried the ring's reset geometry, lambda
  and bias into the core. The crossing now marks each value when software writes it (the
  geometry at a commit), a ring reset clears the marks, and the core loads only marked
  values (:doc:`specification`, Configuration and Ring reset alone).
* The top-level testbench has two new runs, ``test=sender_valid`` and
  ``test=ring_rewrite``, which fail on release 1.1's RTL and pass on release 1.2's.
* The outline is 1,216.80 by 1,572.48 um (die 1,226.40 by 1,580.04 um), two rows less,
  for a utilization of 0.558 with spares at the floorplan. The floorplan check holds 56%
  within half a point, which release 1.1's outline (0.5549) misses.
* A post-route round whose earlier steps leave every net routed takes the wires off the
  worst path's nets before its repair, so that the repair works on the placement
  estimates; R30's third round repaired the last setup miss so.
* The function, throughput (708 cycles a pair), decision latency (7 cycles), pins, macro
  placement, spare groups, scan chains and limits are those of release 1.1. A1's changes
  apply to the repaired sources unchanged.

=================================== ==================== ==================== ==============
figure (R30)                        A0                   A1                   limit
=================================== ==================== ==================== ==============
verdict                             SIGNOFF PASS         SIGNOFF PASS         every check
                                                                              passes
power, typical corner               84.55 mW             84.55 mW             92 mW
setup slack, slow corner            +0.417 ns            +0.415 ns            >= 0
hold slack, fast corner             +0.070 ns            +0.070 ns            >= 0
``clk`` skew, slow corner           0.289 ns             0.284 ns             0.35 ns
``clk`` insertion, slow / fast      2.994 / 1.265 ns     2.995 / 1.266 ns     reported
clock slew, typical corner          118.29 ps            118.29 ps            150 ps
port register skew                  0.147 ns             0.149 ns             0.5 ns
IR drop, worse rail                 0.152% (VSS)         0.152% (VSS)         3%
gated flops                         80.2%                not measured         reported
cell area after routing             881,533 um2          881,533 um2          reported
=================================== ==================== ==================== ==============

The power and the drop are sign-off's estimates from the workload's activity. The skews
and insertion delays are the clock report's on the extracted parasitics, and the port
register skew is sign-off's at the slow corner. On the project's breakdown (``make
power-breakdown STAGE=6_final``, R30) the ``clk`` tree has 1,015 buffers and delay cells
and draws 8.95 mW. A1's XOR against A0 is clean below Metal1 (Metal1, Via1, Metal2, Via2
and Metal3 changed), and it uses 63 spare gates.

Open in release 1.2:

* R30 is not one untouched checkout of the closing commit (see above).
* The post-route rounds still rest on the best of four; each round's estimate reads
  better than its extraction (record ``runs/q7_round_estimates.rst``).
* Cells are not yet downsized on routed slack, and the difference lanes' operands are not
  held while their engine is idle.
* The predictor and the configuration crossing have no clock gates, because their locked
  unit testbenches have no scan enable port.
* Sign-off's mutant check has two control survivors, the predictor's ``step[2]`` (mutant
  107) and the selection's gate enable (mutant 109); the unit testbenches catch both
  (``make predictor-unit-bad``, ``make select-gate-bad``).

Release 1.1
-----------

Release 1.1 keeps release 1.0's function, outline, pins, macro placement, spare groups,
scan chains and limits, and brings the block's power on the sustained workload from
107.42 mW to 84.68 mW at the typical corner (sign-off, run R26), against the goal of
92 mW that the limits now hold. A0 and A1 give SIGNOFF PASS in R26, one clean checkout
and one build taken from 2e1178a (A0's build stages) to 1193820 (both sign-offs and the
hand-off package), the commits between changing no input of A0's stages. A0's figures
equal R25's. Release 1.0 stays buildable from commit 8ede7b2.

What changed:

* The clock tree below each zone's tap is an eight-way tree of our own, built level by
  level from the sinks, with leaves sized by their load, leaf groups no wider than
  400 um, and no flop resized or moved by the tree stage's legalization. In R26 it has
  961 buffers and delay cells on ``clk`` against 1,820, and draws 8.87 mW against
  24.38 mW (project breakdown, runs W1 and R26). ``ring_clk`` has one tree a zone, the
  two matched at their tops.
* Ten new clock gates, each with a registered enable, stop the clock of 1,373 flops that
  load once a group or once a pair: the cost results, the selection's costs and bests, the
  decision's sums and difference, the scheduler's pair fields and the refill position.
  80.2% of the flops are now behind a gate (57.5% before). Throughput stays 708 cycles a
  pair and decision latency 7 cycles.
* Each SRAM's lead counts its launch flops as well as its capture flops; the tree sets
  every SRAM branch to lead by 1.0 ns on the placement estimate, and the post-route rounds
  keep the flops around an SRAM at least 0.95 ns after it at the slow corner.
* The banks were not changed. The scheduler already reads no bank in the frame engine's
  idle slots.
* The post-route rounds match the clock roots in a session of their own, swap no pins and
  resize no clocked cell. An electrical round after the last round splits at its channel's
  mouth, or drives beside its driver, each net that the last reroute left over a limit.
* A1's ECO reads a patch input on an A0 net into an SRAM without loading that net:
  change 2 reads ``u_decision.left_write``, which drives the line memory's ``A_WEN``,
  through the line memory's own inverter and one spare inverter beside it (29 spare
  gates in change 2). In R24's A1 a spare pair 500 um from the register had brought
  ``A_WEN`` to 1.356 ns against 0.5952 ns.

=================================== ==================== ==================== ==============
figure, A0                          release 1.0 (R16)    release 1.1 (R26)    limit
=================================== ==================== ==================== ==============
verdict                             SIGNOFF PASS         SIGNOFF PASS         every check
                                                                              passes
power, typical corner               107.42 mW            84.68 mW             92 mW
setup slack, slow corner            +0.131 ns            +0.422 ns            >= 0
hold slack, fast corner             +0.071 ns            +0.075 ns            >= 0
``clk`` skew, slow corner           0.281 ns             0.258 ns             0.35 ns
``clk`` insertion, slow / fast      3.426 / 1.456 ns     2.948 / 1.245 ns     reported
clock slew, typical corner          77.61 ps             116.25 ps            150 ps
port register skew                  0.148 ns             0.096 ns             0.5 ns
gated flops                         57.5%                80.2%                reported
cell area after routing             918,620 um2          881,056 um2          reported
=================================== ==================== ==================== ==============

The power is sign-off's estimate from the workload's activity. The tree of R26 has 961
buffers and delay cells on ``clk`` (1,820 in release 1.0) and draws 8.87 mW (24.38 mW),
on the project's breakdown (``make power-breakdown``, runs W1 and R26). A1 of R26 gives
SIGNOFF PASS with ``frozen``, ``goals`` and ``equiv``: power 84.69 mW, setup +0.422 ns,
hold +0.075 ns; its XOR against A0 is clean below Metal1 (Metal1, Via1, Metal2, Via2 and
Metal3 changed).

Open in release 1.1:

* R26 is not one uninterrupted ``make signoff`` of the closing commit (see above).
* The post-route rounds still rest on the best of four; each round's estimate reads
  better than its extraction (record ``runs/q7_round_estimates.rst``).
* Cells are not yet downsized on routed slack, and the difference lanes' operands are not
  held while their engine is idle.
* The predictor and the configuration crossing have no new gates, because their locked
  unit testbenches have no scan enable port.
* Sign-off's mutant check has a second survivor in the selection's gate enable (mutant
  108); the selection's unit testbench catches it (``make select-gate-bad``).

Release 1.0
-----------


Release 1.0 delivers ``mbaff`` in two revisions of one layout in IHP SG13G2 at 133 MHz.
A0 is the base revision. A1 is its metal-only respin, which adds the decision tie-break
(change 1) and the search range edge flag (change 2) with spare cells that A0 already
holds. Both revisions give SIGNOFF PASS from the installed ``signoff`` command against the
specification's locked limits, and both are built by one ``make signoff`` from a clean
checkout.

The figures in these notes come from run R15, a clean ``make signoff`` of commit 76255fd,
from R15r, ``signoff run --release`` on R15's files, and from R16, the same ``make
signoff`` on a clean checkout of 595d99b, which repeated R15 figure for figure. The RTL,
constraints, flow scripts and sign-off configuration of 595d99b are those of 76255fd.
Later commits add A1's project checks to ``make signoff-a1`` and change documents and run
records.


Contents
~~~~~~~~

``make signoff`` followed by ``make handoff`` writes one folder a revision under
``build/handoff``:

==================================== ============================================================
file                                 contents
==================================== ============================================================
``6_final.gds``                      the layout, SRAMs merged
``mbaff.lef``                        abstract with pins, supply straps and obstructions
``mbaff.v``, ``mbaff_pg.v``          final netlist, without and with supply connections
``mbaff_<corner>.spef``              parasitics at the slow, typical and fast corners
``mbaff_<corner>.lib``               timing model of each corner, each written on its own SPEF
``func.sdc``, ``shift.sdc``          constraints of the two modes
``1_synth.v``                        synthesis netlist, as sign-off reads it
``signoff_report.json``              report of the revision's last sign-off run
``xor.txt`` (A1 only)                XOR summary against A0 and the list of changed masks
==================================== ============================================================

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C). How
the chip joins the block (pins, clocks, port budgets, resets, scan, supply and keep-outs)
is in :doc:`integration`.


Sign-off
~~~~~~~~

Both revisions are timed in ``func`` and ``shift`` at every corner. Slack is at the slow
corner for setup and at the fast corner for hold, as sign-off reports it.

============================== ==================== ==================== ======================
figure                         A0                   A1                   limit
============================== ==================== ==================== ======================
verdict                        SIGNOFF PASS, 30     SIGNOFF PASS, 30     every check passes
                               checks               checks
setup slack                    +0.131 ns            +0.131 ns            >= 0 at 7.52 ns
hold slack                     +0.071 ns            +0.071 ns            >= 0
recovery / removal slack       +3.971 / +1.413 ns   met                  >= 0
slew, capacitance, fanout      no miss              no miss              Liberty's limits
port register skew, ``clk``    0.117 ns             0.117 ns             0.5 ns
clock slew, typical corner     77.61 ps             77.61 ps             150 ps
``clk`` skew, slow corner      0.281 ns             0.281 ns             0.35 ns
SRAM clock lead, slow / fast   0.990 / 0.413 ns     0.990 / 0.413 ns     0.85 / 0.35 ns
                               or more              or more
static IR drop, VDD / VSS      0.165% / 0.226%      0.165% / 0.226%      3% a rail
power, typical corner          107.42 mW            107.43 mW            reported
DRC, LVS                       clean (862 rules)    clean                clean
cells after synthesis          49,215               49,272               62,000
wire length                    3.867 m              3.881 m              reported
============================== ==================== ==================== ======================

Every figure in the table is R16's, and R15's equal them where R15 recorded them. The
power is sign-off's estimate at the typical corner from the workload's activity, and the
drop rests on it, so both are estimates. The ``clk`` skew and the SRAM clock leads come
from the project's clock report on the extracted layout.

The project's own checks passed on both layouts: the scan flush through all 16 chains
(1,252 bits compared), the four-state reset check (510 samples), the clock report and the
kit's stricter antenna deck (on A0, 2 gates marked, worst ratio 200.18 against the
allowance of 220). Function sign-off passed for both revisions: the bench, the mutants
(30 of 30 data mutants and 19 of 20 control mutants caught) and coverage (lines 100%,
branches 99.73%).


Respin A1
~~~~~~~~~

A1 keeps every layer below Metal1, every cell's placement and every cell's size of A0,
and takes its new logic from the pre-placed spare groups only. Its ``frozen`` check
compares placement, base layers, pins, outline and clock tree with A0's final database and
passed, as did its ``goals`` (no cell added, moved or resized) and ``equiv`` against the
patched RTL.

=========== ================================================ =============================
change      function                                         register bit
=========== ================================================ =============================
change 1    a pair whose frame and field costs, bias         none, the decision word
            included, differ by less than 8 takes the left   carries d
            pair's mode, and frame at a row start
change 2    sticky flag, set once for each decided pair      status bit 5, cleared by
            with a vector on its search range edge           bit 5 of ``status_clear``
=========== ================================================ =============================

The rules and boundary values are in the specification's respin section of the patched
sources (``eco/change1.patch``, ``eco/change2.patch``), and the build in metal in
:doc:`respin`. The XOR of A1's GDS against A0's on all 34 layers finds no difference below
Metal1. The changed masks are Metal1, Via1, Metal2, Via2 and Metal3: the spare pins are
reached on Metal1 and Via1, and the new routes use Metal2, Via2 and Metal3.

Change 1 waits for the broadcast customer's picture-quality approval. ``make signoff
A1_CHANGES=change2`` builds A1 with change 2 alone. Run R16c2 built that A1 from R16's A0
(``make signoff-a1 A1_CHANGES=change2``): 28 spare gates, changed masks Metal1, Via1,
Metal2, Via2 and Metal3, nothing below Metal1 changed, and SIGNOFF PASS with 30 checks
passed, frozen, goals and equiv among them (setup +0.131 ns, hold +0.071 ns).


Release runs
~~~~~~~~~~~~

===== ============================================================ =========================
run   command                                                      result
===== ============================================================ =========================
R15   ``make signoff`` on a clean checkout of 76255fd              A0 and A1 SIGNOFF PASS
R15r  ``signoff run --release`` on R15's files, A0 and A1          A0 30, A1 31 passed
R16   ``make signoff``, then ``make handoff``, on a clean          A0 and A1 SIGNOFF PASS,
      checkout of 595d99b                                          every figure as R15
R16c2 ``make signoff-a1 A1_CHANGES=change2`` on a copy of          SIGNOFF PASS, 30 passed
      R16's A0
R16b  ``make signoff`` of 35b5e3e on a copy of R16's A0 up to the  A0 and A1 SIGNOFF PASS,
      GDS                                                          A1's project checks pass
===== ============================================================ =========================

R15 and R16 ran beside the locked limits, so the ``lock`` check compared them, with nothing
taken in from an earlier build. A1's project checks were run on R16's A1 by the commands
that ``make a1-project-checks`` now holds, after the run. R16b then ran ``make signoff``
of 35b5e3e, which includes them, from R16's A0 GDS onward. The run records are in the
runs table (``runs/runs.rst``, record ``runs/r16_release.rst``).


Known limitations
~~~~~~~~~~~~~~~~~

* Worst setup slack is +0.131 ns, from the reference port register ``u_ref_in.refill_x[1]``
  to the write enable (``A_MEN``) of channel 1's bank ``u_ref_bank_p1_b1``.
* Sign-off's mutant check counts one control mutant as a survivor (``u_predictor.step[2]``
  held at 1, which only adds passes to the predictor). The predictor's unit testbench
  catches it (``make predictor-unit-bad``), but sign-off's bench cannot reach inside the
  design.
* The block holds filler cells but no metal fill, and the kit's density rules were not run.
  The chip's fill and density check must cover the outline.
* Sign-off does not judge current density. The largest currents were read from R16's
  current files and lie under the technology LEF's limits (:doc:`integration`, Power).
* Sign-off's equivalence of the RTL and the synthesis netlist rests on 20,000 random
  cycles for 88 of its 18,000 compare points (bits of ``u_field_engine.accumulator``);
  the rest are proved.
* The block defines no scan capture mode and ships no test patterns.
* The typical corner's insertion delay is given only at the port registers.
