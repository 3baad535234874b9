# ADRASTEA-MBAFF

ADRASTEA-MBAFF is the frame/field adaptive macroblock-pair decision unit of a 1080i H.264
broadcast encoder. For every vertical macroblock pair it searches two frame macroblocks and
two field macroblocks against the reference window, adds lambda-weighted motion-vector
bits to each SAD, and decides frame or field coding with the programmed field bias. It is
one flat block (top module `mbaff`) in IHP SG13G2 at 133 MHz, with nine SRAM macros of the
kit, built with 12 candidates per engine.

![placed layout](runs/3_place.png)

Figures are from the runs named, on the flow of commit 21ea1c1 (records in `runs/`). The design is not
signed off: the flow has not yet reached a routed layout.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner | 7.52 ns, setup slack >= 0 | -0.174 ns after placement (ideal clocks); +0.036 ns after the clock tree on an earlier placement | P3, C0 |
| hold, fast corner | slack >= 0 with 0.05 ns uncertainty | +0.015 ns after the clock tree (estimated parasitics) | C0 |
| throughput | at most 800 cycles a pair | 708 cycles a pair | bench `test=workload` |
| decision latency | at most 8 cycles after the last accumulation | 7 cycles, held by an RTL assertion in every run | bench |
| size | 31,000 cells planned, 62,000 ceiling | 46,354 logic cells at 12 candidates | CI synthesis |
| utilization | 56% with spares | 55.95% at the floorplan | CI floorplan check |
| outline | height 1.3 x width | 1,224.00 x 1,587.60 um die, core aspect 1.301 | CI floorplan check |
| spares | at least 4% of cell area, every cell within 75 um | 235 groups, 5.96%, every row position within 68.3 um | CI floorplan check |
| routing | Metal1 to Metal5, no overflow | 2,703 overflow in the global-route estimate | P3 |
| static IR drop | 3% per rail | not measured yet | |
| DRC, LVS | clean | not reached | |
| function | bench, mutants, coverage | 11 runs pass; mutants 30 of 30 and 19 of 20 caught; coverage passes | signoff `--only` runs |

## Status

Closed:

- Specification, interface, unit interfaces, review table and verification plan (`doc/`).
- The full RTL at 12 candidates, the reference model and the self-checking testbench, with
  every function check that CI runs passing (lock, design, bench, mutants) and coverage
  passing when run on its own.
- Constraints for `func` and `shift`, and the flow through placement: synthesis,
  floorplan with scan flops, power grid and fixed spare groups, placement with repair,
  global-route estimate, scan stitching and clock trees.

Open:

- Routing overflow in the global-route estimate (2,703 in run P3), over the bank strips
  and in the bank channels, which carry more wires along their length than their tracks
  hold. Taller channels (P4) starved the engines' bands, and moving the input logic to a
  wider west channel (P5) made it worse; the wires still have to be taken out of the
  channels. Detailed routing, GDS and the full sign-off wait for it.
- Placement setup slack of -0.174 ns in the frame engine's absolute-difference stage
  (run P3), within 5% of the period but not met; setup on global-route parasitics reads
  -4.82 ns and is not diagnosed yet.
- One mutant survives (a predictor pass whose result is rewritten before use); it is
  listed in `doc/verification.rst`.
- Not run yet: gate-level simulation, equivalence, IR drop, DRC, LVS and the whole-design
  `signoff run`.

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
flow through global placement with its own checks (`make flow-ci`), and runs
`signoff run signoff/mbaff.toml --early` on the globally placed database.

## Building

| command | result |
|---|---|
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth floorplan place` | synthesis, floorplan with scan flops, power grid and spares, placement |
| `make groute image` | global-route estimate and the layout picture |
| `make flow-ci` | the CI part of the flow with the floorplan check |

Build results go to `build/mbaff/`.
