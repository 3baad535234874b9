# ADRASTEA-MBAFF

ADRASTEA-MBAFF is the frame/field adaptive macroblock-pair decision unit of a 1080i H.264
broadcast encoder. For every vertical macroblock pair it searches two frame macroblocks and
two field macroblocks against the reference window, adds lambda-weighted motion-vector
bits to each SAD, and decides frame or field coding with the programmed field bias. It is
one flat block (top module `mbaff`) in IHP SG13G2 at 133 MHz, with nine SRAM macros of the
kit, built with 12 candidates per engine.

![routed layout](runs/6_final.png)

A0's routed layout of release 1.2 from run R30, drawn by `flow/image.py` from the final
DEF (die 1,226.40 by 1,580.04 um).

**Release 1.2 is signed off: A0 and A1 give SIGNOFF PASS in run R30**, one `make signoff
SIGNOFF_FLAGS="-j 7 --record"` from a clean checkout of 0c266cb, with effa09d (which only
empties `signoff/pending`) taken in before its sign-off, followed by `make handoff`, which
built both revisions' views. The commits after effa09d change only run records,
`runs/signoff.csv` (R30's, written by that run) and documents. The run's record is
`runs/r30_release_1_2.rst`. Release 1.2 repairs two faults of release 1.1's RTL and lays
A0 out again on a smaller outline:

- An input counts the beat of a cycle only when its pin's valid is high, so a sender that
  drops its valid at a pair's last beat is still accepted (release 1.1 could hang there).
- The configuration crossing marks lambda, bias and the committed geometry when software
  writes them, a ring reset clears the marks, and the core loads only marked values, so no
  transfer after a ring reset alone carries the ring's reset values into the core.
- The top-level testbench has two new runs, `test=sender_valid` and `test=ring_rewrite`,
  which fail on release 1.1's RTL (32bffdb) and pass on release 1.2's.
- The outline is 1,216.80 by 1,572.48 um (die 1,226.40 by 1,580.04 um), a utilization of
  0.5582 with spares at the floorplan, and the floorplan check holds it to 56% within half
  a point.
- A post-route round whose earlier steps leave every net routed takes the wires off the
  worst path's nets before its repair, which then works on the placement estimates; R30's
  third round repaired the last setup miss that way.

Release 1.0 (commit 8ede7b2; runs R15, R16) and release 1.1 (commit 32bffdb; run R26) are
signed off too, and each builds from its commit with `make signoff` then `make handoff`.
Their records are `runs/r16_release.rst` and `runs/r22_release_1_1.rst`, and the release
notes (`doc/release_notes.rst`) give all three. Release 1.1's RTL has the two faults
above, and its outline gives 0.5549, under the floorplan check of today.

| figure, A0 | release 1.0 (R16) | release 1.1 (R26) | release 1.2 (R30) | limit |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS (A0 and A1) | SIGNOFF PASS (A0 and A1) | SIGNOFF PASS (A0 and A1) | every check passes |
| power, typical corner, workload | 107.42 mW | 84.68 mW | 84.55 mW | at most 92 mW |
| setup slack, slow corner | +0.131 ns | +0.422 ns | +0.417 ns | >= 0 |
| hold slack, fast corner | +0.071 ns | +0.075 ns | +0.070 ns | >= 0 |
| `clk` skew, slow corner (clock report) | 0.281 ns | 0.258 ns | 0.289 ns | 0.35 ns |
| `clk` insertion delay, mean, slow / fast | 3.426 / 1.456 ns | 2.948 / 1.245 ns | 2.994 / 1.265 ns | reported |
| clock slew, typical corner | 77.61 ps | 116.25 ps | 118.29 ps | 150 ps |
| clock buffers and delay cells on `clk` | 1,820 (1,601 `buf_8`) | 961 (529 `buf_2`, 271 `buf_4`, 69 `buf_8`, 40 `buf_16`, 52 delay cells) | 1,015 (588 `buf_2`, 268 `buf_4`, 64 `buf_8`, 42 `buf_16`, 53 delay cells) | reported |
| `clk` tree power (project breakdown) | 24.38 mW (W1) | 8.87 mW (R26) | 8.95 mW (R30) | reported |
| gated flops | 3,088 of 5,372 (57.5%) | 4,317 of 5,380 (80.2%) | 4,317 of 5,386 (80.2%) | reported |
| cell area after routing | 918,620 um2 | 881,056 um2 | 881,533 um2 | reported |

The power figures are sign-off's estimates from the workload's activity; the tree power,
the buffer counts and the gated flops are the project's breakdown (`make
power-breakdown STAGE=6_final`, runs W1, R26 and R30; the breakdown's total on R30 is
84.69 mW against sign-off's 84.55 mW). A1 of R30 draws 84.55 mW, with setup +0.415 ns
and hold +0.070 ns; its XOR against A0 finds no difference below Metal1, and the changed
masks are Metal1, Via1, Metal2, Via2 and Metal3.

### Release 1.2 figures

All figures are from run R30 (sign-off's report of each revision, and the project checks
of `make signoff`), at 0c266cb and effa09d.

| target | limit | A0 | A1 |
|---|---|---|---|
| core clock, setup | 7.52 ns at the slow corner, slack >= 0 in both modes at every corner | +0.417 ns (`ref_valid` to `u_ref_in.ref_ready`); shift +4.517 ns | +0.415 ns (the same path) |
| hold, recovery, removal | slack >= 0 in both modes at every corner | hold +0.070 ns (fast corner); recovery +3.741 ns, removal +0.529 ns | hold +0.070 ns |
| port register skew | 0.5 ns from the mean | 0.147 ns on `clk`, 0.076 ns on `ring_clk` (slow corner) | 0.149 ns, 0.078 ns |
| clock slew | 150 ps at the typical corner | 118.29 ps | 118.29 ps |
| `clk` skew | 0.35 ns between any two flops, slow corner | 0.289 ns (clock report, extracted) | 0.284 ns |
| SRAM clock lead | about 0.85 ns slow, at least 0.35 ns fast | 1.083 ns and more slow, 0.444 ns and more fast | the clock report passes |
| electrical | Liberty's slew, capacitance and fanout limits | no miss; worst `A_DIN[37]` slew 0.583 ns against 0.595 ns (slow) | no miss |
| antennas | no net over the ratio | none at sign-off; the kit's stricter deck marks no gate | the same on A1's GDS |
| throughput | at most 800 cycles a pair | 708 cycles | 708 cycles |
| decision latency | at most 8 cycles after the last accumulation | 7 cycles, held by an RTL assertion | 7 cycles |
| size | 62,000 cells at most | 47,922 cells after synthesis (45,421 logic cells) | 47,951 (45,450) |
| outline, utilization | die at most 1,947,033 um2, height 1.3 x width; 56% with spares | 1,226.40 x 1,580.04 um (1,937,761 um2), core aspect 1.292; 55.8% at the floorplan | same outline |
| spares | at least 4% of cell area, every cell within 75 um | 235 groups, 6.00%, every row position within 69.4 um | 63 spare gates used |
| scan | 16 chains, 0 to 14 on `clk` balanced | 348 or 349 flops in chains 0 to 14, 157 on `ring_clk` in chain 15; the flush passes (1,238 bits compared) | the flush passes on A1's netlist |
| routing | Metal1 to Metal5, no overflow, no violation | no overflow, no detailed-route violation; sign-off's routing check passes | ECO routes on Metal2 and Metal3, clean |
| static IR drop | 3% a rail, fed where TopMetal2 pairs cross the straps | 0.146% VDD, 0.152% VSS (estimate, typical-corner power) | same |
| power | at most 92 mW | 84.55 mW at the typical corner (estimate from the workload's activity) | 84.55 mW |
| DRC, LVS | clean | the kit's deck finds nothing (862 rules; density not checked); LVS matches | clean, matches |
| function | bench, mutants, coverage | bench 16 of 16 items; mutants 30 of 30 and 18 of 20 caught; lines 100%, branches 99.74% | same on the patched RTL |
| metal-only respin | nothing below Metal1 changes; no cell added, moved or resized | | XOR clean below Metal1; changed masks Metal1, Via1, Metal2, Via2, Metal3; frozen and goals pass; netlist proved equal to the synthesised netlist |

## Status

Release 1.0's RTL was frozen at commit e4d80b5, and A1's changes are patches on it in
`eco/`. Release 1.1 added ten clock gates (3a46e0d), and d59b0b0 repairs the inputs' ready
logic and the configuration crossing. The standard-cell area at the floorplan is
803,054 um2 (R27, R30): 680,104 um2 of cells and ties, 74,768 um2 more for the scan flops and
48,181 um2 of spare groups (the kit has no tap cells), in a core of 1,216.80 by 1,572.48 um.

Closed:

- The two faults of release 1.1's RTL are repaired (d59b0b0) with the model, and the
  top-level testbench's `test=sender_valid` and `test=ring_rewrite` fail on release 1.1's
  RTL (32bffdb) and pass on the repaired RTL. The configuration crossing's unit testbench
  passes on it, and its bad input still fails.
- The floorplan check holds 56% within half a point again; it fails release 1.1's
  floorplan (0.5549) and passes the new outline (0.5582, R27 and R30).
- Release 1.2's A0 and A1: SIGNOFF PASS in R30, one `make signoff` from a clean checkout
  (0c266cb, with effa09d taken in before the sign-off), with setup +0.417 ns (A1
  +0.415 ns) and hold +0.070 ns at every corner in both modes, power 84.55 mW, clock slew
  118.29 ps, every electrical limit, DRC, LVS, routing, antennas, grid and drop; for A1
  also `frozen`, `goals` and `equiv`, with the XOR clean below Metal1. The scan flush, the
  reset check, the clock report (`clk` skew 0.289 ns on A0, 0.284 ns on A1) and the
  stricter antenna deck pass on both layouts, and `make handoff` built both revisions'
  views. `runs/signoff.csv` holds R30's figures.
- The post-route rounds repair on placement estimates in every round: a round whose
  earlier steps leave every net routed takes the wires off the worst path's nets first
  (0c266cb; probe P30 and R30's third round).
- Specification, interface, unit interfaces, floorplan and clocking, design review tables
  (R1 to R12, S1 to S4, the respin's C1 to C3 and the power recovery's P1 to P3),
  verification plan, integration notes and release notes (`doc/`).
- RTL at 12 candidates, reference model, self-checking testbench, and unit testbenches of
  the configuration crossing, the predictor and the selection's clock gates; every
  function check in CI, with the respin's patched RTL.
- Release 1.0: A0 and A1 SIGNOFF PASS from a clean checkout (R15, R16) and under
  `--release` (R15r), hand-off views of both revisions.
- Release 1.1's power goal: 84.68 mW against 92 mW (sign-off, R26; A1 84.69 mW). The
  power breakdown (`make power-breakdown`) judges a stage before a full run.
- Release 1.1's A0 and A1: SIGNOFF PASS in R26, with setup +0.422 ns and hold +0.075 ns
  at every corner in both modes, clock slew 116.25 ps, every electrical limit, DRC, LVS,
  routing, antennas, grid and drop; for A1 also `frozen`, `goals` and `equiv`, with the
  XOR clean below Metal1. The scan flush, the reset check, the clock report (`clk` skew
  0.258 ns on A0, 0.257 ns on A1; SRAM leads 1.001 ns slow and 0.407 ns fast) and the
  stricter antenna deck pass on both layouts, and `make handoff` built both revisions'
  views.
- On release 1.1's layout the post-route rounds swap no pins, the fourth round completes
  (R22), and an electrical round after the last one splits or drives a net that the last
  reroute left over a limit (E24, R25, R26).
- The ECO reads a patch input on an A0 net into an SRAM without loading that net: through
  an A0 inverter that already reads it and one spare inverter beside it (change 2 reads
  `u_decision.left_write` through the line memory's own inverter), or through a spare
  pair near the net's driver. The line memory's `A_WEN`, 1.356 ns against 0.5952 ns in
  R24's A1, is within its limit in R26's A1 (E26, R26).

Open:

- A single clean run takes about two hours and three quarters here (R30: 161 min for
  `make signoff` from synthesis, A1 included; `make handoff` then takes seconds).
- R30 is not one untouched checkout of the closing commit: its build stages ran at
  0c266cb and its sign-off at effa09d, which only empties `signoff/pending`, and the
  commits after effa09d change only run records, documents and `runs/signoff.csv` (the
  figures that R30 itself wrote). A0's sign-off alone, run again at cdfe3b3 on R30's build
  (R30c), gave SIGNOFF PASS with the record check (16 of 16); a repeat of the whole of R30
  from a clean checkout of the closing commit has not been run.
- The rounds' estimates still read better than their extraction
  (`runs/q7_round_estimates.rst`), so the stage keeps the best of its rounds.
- Lever not taken: downsizing on routed slack and holding the difference lanes' operands.
  The predictor and the configuration crossing keep their clocks ungated, because their
  locked unit testbenches have no scan enable port.
- Change 1 waits for the customer's picture-quality approval. Should it be withdrawn,
  `make signoff A1_CHANGES=change2` builds A1 with change 2 alone, which gave SIGNOFF
  PASS from R16's A0 (run R16c2).
- Sign-off's mutant check counts two control mutants as survivors: the predictor's
  `step[2]` stuck at 1 (mutant 107 on ac44152), caught by `make predictor-unit-bad`, and
  the selection's gate enable held at 1 (mutant 109), caught by `make select-gate-bad`. Sign-off's bench
  cannot reach inside the design (`doc/verification.rst`).
- The block has no metal fill, and the kit's density rules were not run.
- Sign-off's equivalence of RTL and netlist rests on 20,000 random cycles for 90 of
  18,090 compare points on A0 and 98 of 18,093 on A1 (R30), not on a proof.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, unit interfaces, floorplan notes, verification plan, design review |
| `rtl/` | SystemVerilog RTL, one module per file, top `mbaff` |
| `model/` | reference model and the generator of the bench's expected decisions |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | generated plans and expected decisions, and the bad input of the floorplan check |
| `constraints/` | SDC by mode (`func`, `shift`), by clock and interface |
| `flow/` | Yosys and OpenROAD scripts, one per stage, each saving a database |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | run table, run records, layout picture |

## Tools

The project needs the installed `signoff` command (the sign-off; only SIGNOFF PASS is signed
off), Yosys with its built-in `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`. `.ci/run` installs what Debian provides.

## Test command

```
signoff run signoff/mbaff.toml --only lock,design,bench,mutants,coverage
```

CI (`.ci/run`) runs it, checks that the committed cases equal the model's output, runs the
configuration crossing's unit testbench and its bad input (`make config-cases
config-cases-bad`), runs the predictor's unit testbench and its bad input (`make
predictor-unit predictor-unit-bad`) and the selection's gate testbench and its bad input
(`make select-gate select-gate-bad`), patches a copy of the sources for respin A1 and runs
`signoff run signoff/mbaff_a1.toml --only lock,design,bench` on it, runs the flow through
global placement with its own checks (`make flow-ci`), runs the stricter antenna deck on
its bad case (`make check-antenna-strict-bad`), and runs
`signoff run signoff/mbaff.toml --early` on the globally placed database. On a clean
checkout of commit cdfe3b3 it passed (10 passed, 0 failed) in 10 min 20 s, as root with
an empty HOME, beside a sign-off run; the commit after it changes only run records and
this file.

## Building

| command | result |
|---|---|
| `make cases` | regenerates `tests/cases/` from the model |
| `make predictor-unit` | the predictor's unit testbench on the RTL |
| `make predictor-unit-bad` | the same bench on a copy of the predictor with `step[2]` held at 1; passes only if the bench fails |
| `make select-gate` | the selection's unit testbench of its clock gates on the RTL |
| `make select-gate-bad` | the same bench on a copy of the selection whose select gate enable is held at 1; passes only if the bench fails |
| `make synth floorplan place` | synthesis, floorplan with scan flops, power grid and spares, placement |
| `make groute image` | global-route estimate and the layout picture |
| `make flow-ci` | the CI part of the flow with the floorplan check |
| `make stitch cts route post-route final gds` | scan stitching, clock trees, routing, the post-route rounds, final views, GDS |
| `make views` | hand-off views: abstract LEF, netlists with and without supplies, a SPEF and a Liberty model for each corner, SDC of both modes |
| `make project-checks` | scan flush, four-state reset check, clock report and the kit's stricter antenna deck on the final layout |
| `make check-antenna-strict-bad` | the stricter antenna deck on a gate under a long Metal2 wire; passes only if the deck fails |
| `make check-clock-report-bad` | the clock report on a late SRAM, on a clock net round the stack and on an address flop clocked with its bank; passes only if it fails on all three |
| `make power-breakdown STAGE=4_cts` | typical-corner power of a stage's netlist on the workload's activity (gate-level simulation, SAIF, the flow's power report), grouped by clock zone and level, flops by unit and gating, banks and logic; `STAGE=6_final` takes the final SPEF |
| `make clock-slew STAGE=4_cts` | the clock pins' slew at the typical corner on a stage's database, on the placement estimate or on `SPEF=...`, with the worst pins and their nets; a report for judging a tree before a full run |
| `make power-breakdown-bad` | the same on a netlist whose bench fails; passes only if the breakdown stops |
| `make a1-function A1_CHANGES="change2 change1"` | the respin's patched sources, cases and design file in `build/a1/` |
| `make a1-synth` | synthesis of the patched sources |
| `make eco xor xor-bad` | A1's database, views and GDS from A0's routed database in `build/a1/`, the XOR of both GDS, and the XOR's bad case |
| `make signoff-a1` | A1 from A0's final database: patched sources, ECO steps, XOR and its bad case, A1's views, A1's project checks, `signoff run signoff/mbaff_a1.toml` |
| `make a1-project-checks` | scan flush, four-state reset check, clock report and the stricter antenna deck on A1's layout |
| `make signoff` | everything above from a clean build: A0's hand-off views, the project checks and `signoff run signoff/mbaff.toml -j 7` (its record check compares the main figures with `runs/signoff.csv`; `SIGNOFF_FLAGS="-j 7 --record"` renews them), with `make signoff-a1` running beside them into `build/mbaff/logs/signoff_a1.log`, whose sign-off records A1's figures (each part runs even after another fails) |
| `make handoff` | after `make signoff`: each revision's views, GDS, synthesis netlist and sign-off report in `build/handoff/A0` and `build/handoff/A1`, with A1's XOR summary |

Build results go to `build/mbaff/` and A1's to `build/a1/`, the hand-off views
(`make views`) to `views/` in each. The routing stage stops when the global route after
the tree overflows; `ALLOW_OVERFLOW=1` goes on into the detailed route, so that every
later check runs and lists its failures (runs R5, R6). Since the global-route adjustments
of run G7, the routing stage of a clean build has ended with no overflow (runs R8 to R11); in R11 the incremental route after the repair left one track, and the stage now routes the whole design again when that happens. The design is flat, so its own sign-off timing is
the flat timing.
