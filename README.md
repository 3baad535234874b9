# ADRASTEA-MBAFF

ADRASTEA-MBAFF is the frame/field adaptive macroblock-pair decision unit of a 1080i H.264
broadcast encoder. For every vertical macroblock pair it searches two frame macroblocks and
two field macroblocks against the reference window, adds lambda-weighted motion-vector
bits to each SAD, and decides frame or field coding with the programmed field bias. It is
one flat block (top module `mbaff`) in IHP SG13G2 at 133 MHz, with nine SRAM macros of the
kit, built with 12 candidates per engine.

![routed layout](runs/6_final.png)

The routed layout of run R6, written by `flow/image.py` from the final DEF.

Figures are from the runs named (records in `runs/`, table in `runs/runs.rst`). R6 is
`make signoff` with `ALLOW_OVERFLOW=1` from a clean checkout of commit 2a8ab66; its
detailed route was restarted with the scripts of commit 484b32a (the routed antenna repair
and the post-route stage's full global route), which no earlier stage reads. R6 ran one
post-route round; the flow now runs the rounds until both modes meet their limits, and
runs Q5 and Q6 ran further rounds on R6's database. The design is not signed off: A0's
sign-off of R6 is open on setup and on the electrical limits, and A1 has not passed.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner | 7.52 ns, setup slack >= 0 | -1.318 ns at sign-off after one post-route round (91 endpoints, TNS -24.65 ns; met at the typical and fast corners; R5: -3.318 ns); -0.338 ns at sign-off after two more rounds (45 endpoints, TNS -4.40 ns) | R6, Q6 |
| hold, recovery, removal | slack >= 0 in both modes at every corner | met at sign-off in both modes at every corner | R6 |
| port register skew, clock slew | within 0.5 ns of the mean; 150 ps at the typical corner | both met at sign-off (clocks check passes; R5: clock slew 163 ps) | R6 |
| `clk` skew, slow corner | 0.35 ns between any two flops | 0.342 ns on the tree stage's global route; 0.414 ns on the extracted layout (R5: 0.419 ns, R3: 2.28 ns) | T7, R6 |
| SRAM clock lead | about 0.85 ns slow, at least 0.35 ns fast, over launch and capture flops | 1.200 to 1.289 ns slow, 0.522 to 0.551 ns fast on the extracted layout; no clock net crosses the stack | R6 |
| electrical | slew, capacitance and fanout within Liberty's limits | fanout met; 46 slew and 51 capacitance misses at the slow corner at sign-off (R5: 329, 110 and 11 fanout); 28 and 49 after two more post-route rounds | R6, Q6 |
| antennas | no net over the ratio | none at sign-off (R5: 28); the kit's stricter deck marks 8 gates, worst ratio 201.46, none over the allowance of 220 | R6 |
| throughput | at most 800 cycles a pair | 708 cycles a pair | bench `test=workload` |
| decision latency | at most 8 cycles after the last accumulation | 7 cycles, held by an RTL assertion in every run | bench |
| size | 31,000 cells planned, 62,000 ceiling | 46,614 logic cells at 12 candidates (49,215 cells) | synthesis, R6 |
| utilization | 56% with spares | 56.1% at the floorplan | CI floorplan check |
| outline | die at most 1,947,033 um2, height 1.3 x width | 1,226.40 x 1,587.60 um die (1,947,033 um2), core aspect 1.299, fixed at the freeze | CI floorplan check |
| spares | at least 4% of cell area, every cell within 75 um | 235 groups, 5.93%, every row position within 69.4 um | CI floorplan check |
| scan | 16 chains, 0 to 14 on `clk` balanced | 348 or 349 flops in chains 0 to 14, 151 in chain 15; flushed through all 5,372 flops | CI floorplan check, R6 |
| routing | Metal1 to Metal5, no overflow | 52 in the routing stage's global route after its repair (35 before it); no detailed-route violation; routing check passes | R6 |
| static IR drop | 3% per rail, fed where the chip's TopMetal2 pairs cross the straps | 0.25% on VDD, 0.26% on VSS with TopMetal2 pairs at a 200 um pitch (96 feed points a rail) | R6 |
| DRC, LVS | clean | the kit's DRC deck finds nothing on R6 (density not checked); LVS matches | R6 |
| function | bench, mutants, coverage | 12 runs pass; mutants 30 of 30 and 19 of 20 caught; lines 100%, branches 99.7% | CI |
| configuration crossing | the four cases of the second review | all pass, at two ring clock phases | `make config-cases` in CI |
| respin A1, function | bench on the patched RTL | lock, design and bench pass with change 2 alone and with both changes | CI |
| respin A1, layout | metal-only, sign-off to A0's limits | built from R6 with both changes (E7) and with change 2 alone (E8): no cell added, moved or resized, nothing below Metal1 changed (XOR), changed masks Metal1 to Metal4 and Via1 to Via3; E8's sign-off: 27 checks pass (frozen, goals, equiv, drc, lvs and routing among them), slack and electrical fail on A0's inherited misses, record fails (no A1 figures recorded) | E7, E8 |

## Status

The RTL is frozen at commit e4d80b5. The standard-cell area at the floorplan is
812,494 um2: 689,748 um2 of cells and ties, 74,565 um2 more for the scan flops and
48,181 um2 of spare groups (the kit has no tap cells). The outline stays that of the
freeze and is a locked goal. After the freeze, an RTL change needs a reason from a report,
a review or a failing test.

Closed:

- Specification, interface, unit interfaces, review tables (R1 to R12, S1 to S4, and the
  respin's C1 to C3) and verification plan (`doc/`).
- The full RTL at 12 candidates, the reference model, the self-checking testbench and the
  unit testbenches of the configuration crossing and of the predictor. CI runs every
  function check (lock, design, bench, mutants, coverage), both unit testbenches with their
  bad inputs, and lock, design and bench on the respin's patched RTL.
- Clock distribution by zone: a placed trunk through the west channel and the north band
  to one tap per zone, the tool's trees below them with every tree net over the fanout
  limit split by place, delay padding matched on placement and again on a global route,
  every SRAM on a branch of its own with a designed lead (`doc/floorplan.rst`, Clocking;
  runs T1 to T7). No clock net crosses the stack, and the clock report checks it on every
  layout and fails on a bad case. Sign-off's clocks check passes (R6).
- Reset release by zone through the same trunk and a buffer tree per zone; recovery and
  removal met.
- Hold at every corner in both modes (R6).
- Antennas: diodes at every SRAM input and every gate on an SRAM output before the global
  route, and repair on the routed wires until none is left; none at sign-off, and the
  kit's stricter deck (`make antenna-strict`, with its bad case) passes on R6's GDS.
- Post-route stage (`flow/post_route.tcl`): rounds of repair on extracted parasitics in
  both modes, each in a session of its own, with the changed nets routed again and the
  antennas repaired, until both modes meet their limits.
- Supply feed points for the drop check where the chip's TopMetal2 would cross the
  block's straps (`scripts/feed_points.tcl`).
- Respin A1, function: both changes as patches in `eco/` with their model, specification,
  bench and verification-plan changes; `signoff/mbaff_a1.toml`. `make signoff` builds A0
  and then A1 (`make signoff-a1`).
- The predictor's surviving mutant is caught by the predictor's unit testbench
  (`make predictor-unit-bad`); sign-off's mutant check still counts it as a survivor,
  because a bench that reaches inside the design is refused (`doc/verification.rst`).

Open (each failing sign-off item stands in `signoff/pending` with its figure and cause):

- Setup: -1.318 ns at the slow corner at sign-off of R6 (91 endpoints), after one
  post-route round; the worst path is a write enable into a channel 2 bank through a
  buffer that the round sized on its placement estimate. Two further rounds reached
  -0.141 ns on the stage's own extraction (Q5) and -0.338 ns at sign-off (45 endpoints,
  Q6). The flow now runs the rounds,
  but no `make signoff` has run them yet.
- Electrical: 46 slew and 51 capacitance misses at the slow corner (R6), most on the
  reference port register's bits, which fan out to three channels, and on nets rerouted by
  the post-route round.
- Clock: `clk` skew 0.414 ns after routing against 0.35 ns; the zones' own skew rose with
  the split leaves (south band 0.360 ns). The clock report fails on it.
- Routing: the routing stage's global route overflows by 52 tracks after its repair, at
  the channels' east mouths, so `make signoff` runs with `ALLOW_OVERFLOW=1`; the detailed
  route clears them. With 100 congestion rounds the overflow fell to 14, but clock nets
  detoured and hold read -0.91 ns (run R4). Splitting the nets that join bank channels at
  the channels' mouths made it worse (run G6).
- Respin A1: A1 inherits A0's open setup and electrical items, so it is not signed off
  either; the sign-off of E7 (both changes) had not ended at landing. Metal4 and Via3
  change because the ECO routes a spare group's tie net again on Metal2 and Metal3, and one
  such A0 route had climbed to Metal4 (not traced to its net). A1's figures are not in
  `runs/signoff.csv` (its sign-off ran without `--record`).
- Release 1.0: not made. `signoff run --release` was not run, since A0 is not signed off;
  no release notes are written.
- Mutants: the predictor mutant above stays a survivor in sign-off's count.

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
predictor-unit predictor-unit-bad`), patches a copy of the sources for respin A1 and runs
`signoff run signoff/mbaff_a1.toml --only lock,design,bench` on it, runs the flow through
global placement with its own checks (`make flow-ci`), runs the stricter antenna deck on
its bad case (`make check-antenna-strict-bad`), and runs
`signoff run signoff/mbaff.toml --early` on the globally placed database. On a clean
checkout of commit 96d66af it passed (9 passed, 0 failed) in 20 min 53 s, as root with an
empty HOME, while the machine also ran a sign-off, an ECO and a post-route run.

## Building

| command | result |
|---|---|
| `make cases` | regenerates `tests/cases/` from the model |
| `make predictor-unit` | the predictor's unit testbench on the RTL |
| `make predictor-unit-bad` | the same bench on a copy of the predictor with `step[2]` held at 1; passes only if the bench fails |
| `make synth floorplan place` | synthesis, floorplan with scan flops, power grid and spares, placement |
| `make groute image` | global-route estimate and the layout picture |
| `make flow-ci` | the CI part of the flow with the floorplan check |
| `make stitch cts route post-route final gds` | scan stitching, clock trees, routing, the post-route rounds, final views, GDS |
| `make views` | hand-off views: abstract LEF, netlists with and without supplies, SPEF, SDC of both modes, a Liberty model for each corner |
| `make project-checks` | scan flush, four-state reset check, clock report and the kit's stricter antenna deck on the final layout |
| `make check-antenna-strict-bad` | the stricter antenna deck on a gate under a long Metal2 wire; passes only if the deck fails |
| `make check-clock-report-bad` | the clock report on a late SRAM and on a clock net round the stack; passes only if it fails on both |
| `make a1-function A1_CHANGES="change2 change1"` | the respin's patched sources, cases and design file in `build/a1/` |
| `make a1-synth` | synthesis of the patched sources |
| `make eco xor xor-bad` | A1's database, views and GDS from A0's routed database in `build/a1/`, the XOR of both GDS, and the XOR's bad case |
| `make signoff-a1` | A1 from A0's final database: patched sources, ECO steps, XOR and its bad case, A1's views, `signoff run signoff/mbaff_a1.toml` |
| `make signoff` | everything above from a clean build, the hand-off views, the project checks, then `signoff run signoff/mbaff.toml -j 8 --record`, then `make signoff-a1` (each part runs even after another fails) |

Build results go to `build/mbaff/` and A1's to `build/a1/`, the hand-off views
(`make views`) to `views/` in each. The routing stage stops when the global route after
the tree overflows; `ALLOW_OVERFLOW=1` goes on into the detailed route, so that every
later check runs and lists its failures (runs R5, R6). The design is flat, so its own sign-off timing is
the flat timing.
