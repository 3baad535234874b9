# ADRASTEA-MBAFF

ADRASTEA-MBAFF is the frame/field adaptive macroblock-pair decision unit of a 1080i H.264
broadcast encoder. For every vertical macroblock pair it searches two frame macroblocks and
two field macroblocks against the reference window, adds lambda-weighted motion-vector
bits to each SAD, and decides frame or field coding with the programmed field bias. It is
one flat block (top module `mbaff`) in IHP SG13G2 at 133 MHz, with nine SRAM macros of the
kit, built with 12 candidates per engine.

![routed layout](runs/6_final.png)

The routed layout of run R15, written by `flow/image.py` from the final DEF (identical to R14's).

**Release run R15**: `make signoff` on a clean checkout of 76255fd beside the locked limits, nothing taken in, default flow, no `ALLOW_OVERFLOW`. It gave **SIGNOFF PASS** for A0 (`mbaff`, 30 passed, `lock`, `goals` and `record` among them) and for A1 (`mbaff_a1`, 30 passed, `frozen` and `equiv` among them), and every project check passed on its layout (scan flush 16 chains, 1,252 bits; four-state reset; clock report, `clk` skew 0.281 ns; stricter antenna deck, 2 gates, worst 200.18, none over). A1's XOR against A0 passes (no layer below Metal1 differs; changed masks Metal1, Via1, Metal2, Via2, Metal3). `signoff run --release` on R15's files (run R15r, checkout of 76255fd) gave SIGNOFF PASS for both (A0 30 passed, A1 31 passed). `make handoff` (528e299) gathered both revisions' views, GDS, netlists and sign-off reports. R15 repeated R14 figure for figure (post-route rounds -0.697, -0.283, -0.706, +0.005 ns), so the table's R14 and R14s figures are R15's; the A1 row below is superseded by R15: change 1's minimum-area miss of R14a was a bare Metal3 pad under a kept Via3, and the ECO now keeps a 0.82 x 0.20 um patch there.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner | 7.52 ns, setup slack >= 0 | +0.131 ns (`u_ref_in.refill_x[1]` to channel 1's bank `u_ref_bank_p1_b1` `A_MEN`) at sign-off; the post-route stage's own +0.005 ns after its third round (rounds 0 to 3: -0.697, -0.283, -0.706, +0.005 ns); met at the typical and fast corners and in `shift`. R13s: +0.419 ns at sign-off | R14s, R13s |
| hold, recovery, removal | slack >= 0 in both modes at every corner | met at sign-off in both modes at every corner (hold +0.071 ns worst; recovery +3.971 ns and removal +1.413 ns at the slow corner in `func`) | R14s |
| port register skew, clock slew | within 0.5 ns of the mean; 150 ps at the typical corner | both met at sign-off: port register skew 0.117 ns on `clk` and 0.148 ns on `ring_clk` at the slow corner; worst clock slew 77.61 ps at the typical corner | R14s |
| `clk` skew, slow corner | 0.35 ns between any two flops | 0.281 ns on R14's extracted layout (earliest flop 3.302 ns, latest 3.583 ns), and the clock report passes; 0.293 ns on R13s's, after the rounds put a stage in front of three early roots (0.363 ns before); 0.260 ns on R14's tree-stage global route | R14, R13s |
| SRAM clock lead | about 0.85 ns slow, at least 0.35 ns fast, over launch and capture flops | 0.990 ns and more slow, 0.413 ns and more fast on R14's extracted layout; no clock net crosses the stack | R14 |
| electrical | slew, capacitance and fanout within Liberty's limits | no slew, capacitance or fanout miss at any corner in either mode at sign-off (R12: 3 slew, 4 capacitance; R11: 24 and 6); the worst are SRAM pins (`A_DIN[25]` 0.553 ns against 0.595 ns at the slow corner) | R14s, R13s |
| antennas | no net over the ratio | none at sign-off; the kit's stricter deck marks 2 gates on R14's GDS, none over the allowance (worst ratio 200.18) | R14, R14s |
| throughput | at most 800 cycles a pair | 708 cycles a pair | bench `test=workload` |
| decision latency | at most 8 cycles after the last accumulation | 7 cycles, held by an RTL assertion in every run | bench |
| size | 31,000 cells planned, 62,000 ceiling | 46,614 logic cells at 12 candidates (49,215 cells) | synthesis, R14s |
| utilization | 56% with spares | 56.1% at the floorplan | CI floorplan check |
| outline | die at most 1,947,033 um2, height 1.3 x width | 1,226.40 x 1,587.60 um die (1,947,033 um2), core aspect 1.299, fixed at the freeze | CI floorplan check |
| spares | at least 4% of cell area, every cell within 75 um | 235 groups, 5.93%, every row position within 69.4 um | CI floorplan check |
| scan | 16 chains, 0 to 14 on `clk` balanced | 348 or 349 flops in chains 0 to 14, 151 in chain 15; the flush passes on R14's layout (16 chains, 1,252 bits compared) | CI floorplan check, R14 |
| routing | Metal1 to Metal5, no overflow | no overflow in the routing stage's last global route (its second pass's incremental route left one track, and the stage routed the whole design again), no detailed-route violation, every post-route round's detailed route clean; sign-off's routing check passes | R14, R14s |
| static IR drop | 3% per rail, fed where the chip's TopMetal2 pairs cross the straps | 0.16% on VDD, 0.23% on VSS with TopMetal2 pairs at a 200 um pitch (96 feed points a rail) | R14s |
| DRC, LVS | clean | the kit's DRC deck finds nothing on R14's GDS (862 rules; density not checked) nor on R13s's; LVS matches | R14s, R13s |
| function | bench, mutants, coverage | 12 runs pass; mutants 30 of 30 and 19 of 20 caught; lines 100%, branches 99.7% | CI |
| configuration crossing | the four cases of the second review | all pass, at two ring clock phases | `make config-cases` in CI |
| respin A1, function | bench on the patched RTL | lock, design and bench pass with change 2 alone and with both changes | CI |
| respin A1, layout | metal-only, sign-off to A0's limits | from R13s's A0 (`make signoff-a1`, A1 ECO of b4ea2a1): both changes route clean, nothing below Metal1 changed (XOR, whose moved-cell case fails as it must), changed masks Metal1, Via1, Metal2, Via2 and Metal3; `signoff run signoff/mbaff_a1.toml` failed only on the two A1 pending rows that nothing failed under (now removed), with 27 checks passed (frozen, equiv, rtl, drc, lvs among them). From R14's A0 (R14a): both changes route clean (change 2 on its second try), XOR clean below Metal1 with the same changed masks, and `signoff run signoff/mbaff_a1.toml` passes frozen, equiv, slack, electrical, lvs and every other check that had ended, but fails routing on one Metal3 minimum-area violation on change 1's tapped net `_02544_` (pending row `mbaff_a1:routing`); its DRC had not ended at this writing | R13s, R14a |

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
  every SRAM on a branch of its own with a designed lead, and on the routed layout each
  post-route round takes matching cells out of a late root or puts a stage in front of an
  early one (`doc/floorplan.rst`, Clocking). No clock net crosses the stack; the clock
  report checks it on every layout and fails on a bad case. On R14's layout it passes
  (`clk` skew 0.281 ns).
- Reset release by zone through the same trunk and a buffer tree per zone; recovery and
  removal met.
- Routing stage: repair on the global route's parasitics at an electrical margin of 20%,
  in two passes, with the whole design routed again when an incremental route overflows.
- Post-route stage (`flow/post_route.tcl`): rounds of repair on extracted parasitics in
  both modes, each in a session of its own and run once more if it stops, with the changed
  nets routed again and the antennas repaired; the stage keeps its best round of up to
  four. Each round scales the signal wire of its estimates by its own layout's ratio of
  extracted to estimated wire capacitance, repairs setup to a margin of 0.25 ns, repairs
  late and early clock roots, moves a cell on a failing path that stands far from its nets
  (from the second round on), puts a buf_8 beside a flop or a west-channel driver whose net
  breaks a limit, splits nets across the stack at the channel mouths (never again at a
  mouth already split), and keeps every clocked cell at its size (records
  `runs/r11_calibrated_rounds.rst`, `runs/r14_closing_rounds.rst`). R14's stage met setup,
  hold and every electrical limit in both modes in its third round.
- Antennas: diodes at every SRAM input and every gate on an SRAM output before the global
  route, and repair on the routed wires until none is left.
- Corner parasitics as sign-off takes them: every estimate and every extraction that the
  flow reads scales the capacitance by 1.12 at the slow corner and 0.88 at the fast one
  (`flow/corners.tcl`); the hand-off views carry a SPEF for each corner, and each corner's
  Liberty view is written in a session of its own.
- Supply feed points for the drop check where the chip's TopMetal2 would cross the
  block's straps (`scripts/feed_points.tcl`).
- Respin A1, function: both changes as patches in `eco/` with their model, specification,
  bench and verification-plan changes; `signoff/mbaff_a1.toml`. `make signoff` builds A0
  and then A1 (`make signoff-a1`).
- Respin A1, ECO: spares judged at their own pin-access class, taken nearest first, and
  judged again further out where a change finds too few near its anchor (b4ea2a1).
- The predictor's surviving mutant is caught by the predictor's unit testbench
  (`make predictor-unit-bad`); sign-off's mutant check still counts it as a survivor,
  because a bench that reaches inside the design is refused (`doc/verification.rst`).

Open:

- Release notes and the integration notes' refresh to R15's figures are not yet written (R15's figures equal R14's, which those notes carry for insertion delay and drop).
- Mutants: the predictor's surviving mutant stays a survivor in sign-off's count (caught by the unit testbench).
- Setup margin: worst setup slack +0.131 ns (R15), on the reference port register's path into channel 1's bank write enable.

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
checkout of commit b4ea2a1, whose flow, checks and sources later commits keep unchanged
(they change the pending rows, records and this file), it passed (9 passed, 0 failed) in
17 min 57 s, as root with an empty HOME, while the machine also ran R14's and R13s's
sign-off work.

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
| `make views` | hand-off views: abstract LEF, netlists with and without supplies, a SPEF and a Liberty model for each corner, SDC of both modes |
| `make project-checks` | scan flush, four-state reset check, clock report and the kit's stricter antenna deck on the final layout |
| `make check-antenna-strict-bad` | the stricter antenna deck on a gate under a long Metal2 wire; passes only if the deck fails |
| `make check-clock-report-bad` | the clock report on a late SRAM and on a clock net round the stack; passes only if it fails on both |
| `make a1-function A1_CHANGES="change2 change1"` | the respin's patched sources, cases and design file in `build/a1/` |
| `make a1-synth` | synthesis of the patched sources |
| `make eco xor xor-bad` | A1's database, views and GDS from A0's routed database in `build/a1/`, the XOR of both GDS, and the XOR's bad case |
| `make signoff-a1` | A1 from A0's final database: patched sources, ECO steps, XOR and its bad case, A1's views, `signoff run signoff/mbaff_a1.toml` |
| `make signoff` | everything above from a clean build: A0's hand-off views, the project checks and `signoff run signoff/mbaff.toml -j 7` (its record check compares the main figures with `runs/signoff.csv`; `SIGNOFF_FLAGS="-j 7 --record"` renews them), with `make signoff-a1` running beside them into `build/mbaff/logs/signoff_a1.log`, whose sign-off records A1's figures (each part runs even after another fails) |

Build results go to `build/mbaff/` and A1's to `build/a1/`, the hand-off views
(`make views`) to `views/` in each. The routing stage stops when the global route after
the tree overflows; `ALLOW_OVERFLOW=1` goes on into the detailed route, so that every
later check runs and lists its failures (runs R5, R6). Since the global-route adjustments
of run G7, the routing stage of a clean build has ended with no overflow (runs R8 to R11); in R11 the incremental route after the repair left one track, and the stage now routes the whole design again when that happens. The design is flat, so its own sign-off timing is
the flat timing.
