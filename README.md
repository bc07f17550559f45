# tdmr_det: joint two-track soft detector

tdmr_det detects two adjacent tracks of a two-dimensional magnetic recording
read channel together. It takes both readers' equalized samples, runs an
M-algorithm (M = 6) over pattern-dependent, noise-predictive branch metrics
on the joint bit pair, and sends a 6-bit LLR for every bit of each track to
the LDPC decoder, 1.75 bit pairs per cycle at 850 MHz. It is one flat ASAP7
block on a seven-layer stack (M1 to M7) with 21 SRAM macros, placed twice in
a hard-disk-drive SoC between the equalizer (west) and the decoder (east).

![Placed floorplan](doc/layout.png)

The picture shows the placed block (run `place_first`): sample buffers in
the west band, the predictor table at the center-west, the history banks in
the east band, the ECS and branch-metric logic between them.

## Targets and results

The table compares the specification's targets with the latest measured
figures. Figures come from commit `FIGURES_COMMIT` and the runs named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Steady-state throughput | >= 1,750 pairs per 1,000 cycles | 1,750 | `signoff --only design,bench`, workload run |
| Bench runs | all pass | 12 of 12 | `signoff --only design,bench` |
| Line / branch coverage | >= 90% | 99.4% / 99.3% | `signoff --only coverage,mutants` |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | `signoff --only coverage,mutants` |
| Cells | about 51,000 (limit 102,000) | 74,803 synthesized, 78,392 placed | `place_first` |
| Setup at SS, placed | WNS within about -60 ps | -2.0 ps | `place_second` |
| Utilization at floorplan | 46% | 46% (49.2% placed) | `place_first` |
| SLVT share | <= 25% | 0.1% placed | `place_first` |
| det_clk insertion at SS | <= 350 ps | 402 ps (first tree) | `cts_first` |
| Setup and hold, both modes, SS and FF | >= 0 | not signed off | open |
| Static IR drop | <= 2.5% per rail | not run | open |
| No shape on M8, M9, V7, V8 | none | not run | open |

## What is closed and what is open

Closed:
- Specification, interface, review table and integration notes (doc/).
- Bit-accurate reference model (model/) and full-size RTL (rtl/), with the
  self-checking bench (tb/) passing all twelve runs against the model.
- Flow through placement and a first clock tree, with the floorplan, power
  grid and scan chains, and CI through global placement.

Open:
- Clock insertion delay (402 ps against 350 ps), routing, GDS and the full
  sign-off run; signoff/pending lists each open item with its figure.
- The soft-output margin update over the decision depth (specification,
  section 10).
- The planned size: 74,803 cells at M = 6 against the estimated 51,000
  (specification, section 9).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, with SRAM, clock-gate and synchronizer wrappers |
| sim/ | simulation models of the three fakeram7 macros |
| model/ | bit-accurate reference model (tdmr_ref_pkg) |
| tb/ | self-checking top-level bench |
| constraints/ | SDC by clock and interface, and the flow, func and shift entry files |
| flow/ | stage library (flow/lib), the block's setup, floorplan, power, clock and ECO files (flow/tdmr_det), stack set-up (flow/stack) |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and run records |
| tests/cases/ | inputs that the project's negative tests build from |

## Tools

The project needs the `signoff` command of this machine, which is the
project's sign-off: only its verdict SIGNOFF PASS signs the block off. It
also uses Yosys (with read_slang), Verilator, Icarus Verilog, OpenROAD,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
`build/` holds every generated file and may be a link to a cache folder.

## Commands

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run signoff/tdmr_det.toml --only lock,design,bench`, the flow
through global placement with its checks, the floorplan check and its
negative test, and `signoff run --early` on the placed database.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`.
