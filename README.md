# ADRASTEA-MBAFF

ADRASTEA-MBAFF is the frame/field adaptive macroblock-pair decision unit of a 1080i H.264
broadcast encoder. For every vertical macroblock pair it searches two frame macroblocks and
two field macroblocks against the reference window, adds lambda-weighted motion-vector
bits to each SAD, and decides frame or field coding with the programmed field bias. It is
one flat block (top module `mbaff`) in IHP SG13G2 at 133 MHz, with nine SRAM macros of the
kit, built with 12 candidates per engine.

![routed layout](runs/6_final.png)

The routed layout of run R5, written by `flow/image.py` from the final DEF.

Figures are from the runs named (records in `runs/`). R3 is `make signoff` on a clean
checkout of commit 3085133 with the stock clock tree. R5 is `make signoff` with
`ALLOW_OVERFLOW=1` on commit 73cd124 from a clean checkout, with the routing stage's
settings of commit 89fa553 (the same commands as the landed flow); the zone clock tree,
the reset by zone and the repair on the global route's parasitics are R5's. The design
is not signed off.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner | 7.52 ns, setup slack >= 0 | -0.240 ns after placement; -0.174 ns after the tree (placement estimates); -0.074 ns after the routing stage's repair (global route); -3.318 ns at sign-off (244 endpoints; -0.184 ns at the typical corner; R3: -6.32 ns) | R5 |
| hold, recovery, removal | slack >= 0 in both modes at every corner | met at sign-off in both modes at the slow, typical and fast corners (R3: hold -1.96 ns, recovery -3.29 ns) | R5 |
| port register skew, clock slew | within 0.5 ns of the mean; 150 ps at the typical corner | port register skew met (R3: 1.27 ns); clock slew 163 ps on 5 of 5,372 pins | R5 |
| `clk` skew, slow corner | 0.35 ns between any two flops | 0.332 ns on the tree stage's global route; 0.419 ns on the extracted layout, 0.414 ns of it in the east column (R3: 2.28 ns) | T5, R5 |
| SRAM clock lead | about 0.85 ns slow, at least 0.35 ns fast, over launch and capture flops | 1.105 to 1.293 ns slow, 0.481 to 0.566 ns fast on the extracted layout; no clock net crosses the stack | R5 |
| throughput | at most 800 cycles a pair | 708 cycles a pair | bench `test=workload` |
| decision latency | at most 8 cycles after the last accumulation | 7 cycles, held by an RTL assertion in every run | bench |
| size | 31,000 cells planned, 62,000 ceiling | 46,614 logic cells at 12 candidates (49,215 cells) | synthesis, R3 |
| utilization | 56% with spares | 56.1% at the floorplan | CI floorplan check |
| outline | die at most 1,947,033 um2, height 1.3 x width | 1,226.40 x 1,587.60 um die (1,947,033 um2), core aspect 1.299, fixed at the freeze | CI floorplan check |
| spares | at least 4% of cell area, every cell within 75 um | 235 groups, 5.93%, every row position within 69.4 um | CI floorplan check |
| scan | 16 chains, 0 to 14 on `clk` balanced | 348 or 349 flops in chains 0 to 14, 151 in chain 15; flushed through all 5,372 flops | CI floorplan check, R3 |
| routing | Metal1 to Metal5, no overflow | no overflow in the placed design's global-route estimate; 52 in the routing stage's global route after its repair; no detailed-route violation after 6 rounds; 28 antenna nets | R5 |
| static IR drop | 3% per rail, fed where the chip's TopMetal2 pairs cross the straps | 0.281% on VDD, 0.280% on VSS with TopMetal2 pairs at a 200 um pitch on R3's layout | R3 |
| DRC, LVS | clean | clean on R5: the kit's DRC deck finds nothing (density not checked); LVS matches | R5 |
| function | bench, mutants, coverage | 12 runs pass; mutants 30 of 30 and 19 of 20 caught; lines 100%, branches 99.7% | CI |
| configuration crossing | the four cases of the second review | all pass, at two ring clock phases | `make config-cases` in CI |
| respin A1, function | bench on the patched RTL | lock, design and bench pass with change 2 alone and with both changes | CI |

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
  to one tap per zone, the tool's trees below them, delay padding matched on placement
  and again on a global route, every SRAM on a branch of its own with a designed lead
  (`doc/floorplan.rst`, Clocking; runs T1 to T5). No clock net crosses the stack, and the
  clock report checks it on every layout and fails on a bad case.
- Reset release by zone through the same trunk and a buffer tree per zone.
- Design and setup repair on the global route's parasitics, and antenna diodes at every
  SRAM input and every gate on an SRAM output before the global route.
- Supply feed points for the drop check where the chip's TopMetal2 would cross the
  block's straps (`scripts/feed_points.tcl`), 0.28% on each rail on R3's layout.
- Respin A1, function: both changes as patches in `eco/` with their model, specification,
  bench and verification-plan changes; `signoff/mbaff_a1.toml`.
- Respin A1, layout machinery (`doc/respin.rst`): one ECO step a change on A0's routed
  database, with spare gates found by query and mapped from the patched RTL's cones,
  rewiring on Metal2 and Metal3 only and no cell added, moved or resized; and the KLayout
  XOR of both GDS, which fails on any layer below Metal1 (shown on A1 with one cell
  moved). Runs E1 (change 2) and E2 (both changes) built A1 from R3's database: changed
  masks Metal1, Via1, Metal2, Via2 and Metal3, nothing below Metal1.

Open (each failing sign-off item stands in `signoff/pending` with its figure and cause):

- Setup on the routed layout: -3.318 ns at the slow corner at sign-off (244 endpoints),
  329 slew and 110 capacitance misses (run R5). The routing stage
  repairs design and setup on the global route, but the detailed route still detours
  nets through the west channel and the channel mouths. The scripted ECO stage on the
  routed database (repair on extracted parasitics at both corners and in both modes,
  incremental reroute, antenna repair on the routed wires, fill) is not yet part of the
  flow.
- Clock: `clk` skew 0.419 ns after routing against 0.35 ns, from the east column, whose
  roots are matched on the tree stage's own global route; 11 of the tool's root buffers
  below the 150-flop roots drive 16 loads against Liberty's 8. The clock report fails on
  the skew.
- Routing: the routing stage's global route after its repair overflows by 52 tracks at
  the channels' east mouths and the west edge (one to three tracks each), so R5 ran with
  `ALLOW_OVERFLOW=1`; the detailed route clears them. With 100 congestion rounds the
  overflow fell to 14, but clock nets detoured and hold read -0.91 ns (run R4).
- Antennas: 28 nets over the ratio after the detailed route; no repair on the routed
  wires yet, and the stricter deck of the kit's closing notes has not been run.
- Clock pin slew 163 ps at the typical corner on 5 pins of the ring-side status
  synchroniser, against 150 ps.
- Sign-off of R5 ended `SIGNOFF OPEN` (24 checks passed; open: antenna, slack, clocks,
  electrical); `runs/signoff.csv` holds its figures.
- Respin A1 on the closing A0: the ECO steps, the XOR and A1's sign-off have not been run
  on R5's database (the patches must be generated again there, `make eco-gates`), and
  `make signoff` does not yet build A1; release 1.0 and its notes are not written.
- Mutants: one control mutant survives (a predictor pass rewritten before use); no test
  can see it from the pins, with the reason in `doc/verification.rst`.

## Layout of the repository## Layout of the repository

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
global placement with its own checks (`make flow-ci`), and runs
`signoff run signoff/mbaff.toml --early` on the globally placed database. On a clean
checkout of commit 7473dbb it took 18 min 7 s, as root with an empty HOME, while the
machine also ran a sign-off.

## Building

| command | result |
|---|---|
| `make cases` | regenerates `tests/cases/` from the model |
| `make predictor-unit` | the predictor's unit testbench on the RTL |
| `make predictor-unit-bad` | the same bench on a copy of the predictor with `step[2]` held at 1; passes only if the bench fails |
| `make synth floorplan place` | synthesis, floorplan with scan flops, power grid and spares, placement |
| `make groute image` | global-route estimate and the layout picture |
| `make flow-ci` | the CI part of the flow with the floorplan check |
| `make stitch cts route final gds` | scan stitching, clock trees, routing, final views, GDS |
| `make views` | hand-off views: abstract LEF, netlists with and without supplies, SPEF, SDC of both modes, a Liberty model for each corner |
| `make project-checks` | scan flush, four-state reset check and clock report on the final netlist |
| `make check-clock-report-bad` | the clock report on a late SRAM and on a clock net round the stack; passes only if it fails on both |
| `make a1-function A1_CHANGES="change2 change1"` | the respin's patched sources, cases and design file in `build/a1/` |
| `make a1-synth` | synthesis of the patched sources |
| `make eco xor xor-bad` | A1's database, views and GDS from A0's routed database in `build/a1/`, the XOR of both GDS, and the XOR's bad case |
| `make signoff` | everything above from a clean build, the hand-off views, the project checks, then `signoff run signoff/mbaff.toml -j 8 --record` (each part runs even after another fails) |

Build results go to `build/mbaff/`, the hand-off views (`make views`) to
`build/mbaff/views/`. The routing stage stops when the global route after the tree
overflows; `ALLOW_OVERFLOW=1` goes on into the detailed route, so that every later check
runs and lists its failures (run R5). The design is flat, so its own sign-off timing is
the flat timing.
