# tdmr_det: joint two-track soft detector

tdmr_det detects two adjacent tracks of a two-dimensional magnetic recording
read channel together. It takes both readers' equalized samples, runs an
M-algorithm (M = 6) over pattern-dependent, noise-predictive branch metrics
on the joint bit pair, and sends a 6-bit LLR for every bit of each track to
the LDPC decoder, 1.75 bit pairs per cycle at 850 MHz. It is one flat ASAP7
block on a seven-layer stack (M1 to M7) with 21 SRAM macros, placed twice in
a hard-disk-drive SoC between the equalizer (west) and the decoder (east).

![Routed block](doc/layout.png)

The picture shows the routed block (run `route_first`): sample buffers in
the west band, the predictor table at the center-west, the history banks in
the east band, the ECS and branch-metric logic between them. It is drawn
from build/tdmr_det/6_final.gds by `make picture`.

## Targets and results

The table compares the specification's targets with the latest measured
figures. The RTL and bench figures come from the RTL and bench of commit
`4581080`. The layout figures come from flow run `route_first` and the
sign-off runs on its final database and GDS, made with the flow as it
stood before the changes listed as not yet run under Open. The records in
runs/ give each run's details. Figures that rest on the SRAMs' abstract,
typical-only views (timing through the macros, power, IR drop) are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Steady-state throughput | >= 1,750 pairs per 1,000 cycles | 1,750 | bench workload run (`bench_first`) |
| Bench runs on the RTL | all pass, under 40 s | 12 of 12, 29 s | `bench_first` |
| Gate-level bench runs | all pass | 24 of 24 (placed netlist) | `bench_first` |
| Line / branch coverage | >= 90% | 99.4% / 99.4% | `bench_first` |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | `bench_first` |
| Cells | about 51,000 (size limit 102,000) | 74,731 synthesized, 81,153 routed | `route_first` |
| Setup at SS, placed | WNS within about -60 ps | -4.2 ps | `place_third` |
| Setup at SS, routed, extracted | >= 0 | +3.4 ps (func), +535.5 ps (shift) | `route_first` |
| Hold at SS / FF, routed | >= 0 | +5.7 / -0.2 ps (one endpoint) | `route_first` |
| det_clk insertion at SS | <= 350 ps | 202 to 317 ps | `route_first`, clock_insertion script |
| SLVT share | <= 25% | 0.6% | `route_first`, slvt_share script |
| Utilization at floorplan / routed | 46% / under the 62% density | 46% / 49.7% | `route_first`, utilization script |
| Scan chains | 8, balanced, shift through each | 7 x 1,378 to 1,379 on det_clk, 407 on ring_clk, all shift | `route_first`, scan_shift script |
| No shape on M8, M9, V7, V8 | none | none | `route_first`, gds_layers script |
| DRC and LVS | clean | clean | `route_first` |
| Routing markers | none | 9 | `route_first` |
| Static IR drop | <= 2.5% per rail | 20.4% VDD, 22.1% VSS | `route_first` |
| Clock-pin slew at TT | <= 60 ps | 75.7 ps at 10 pins | `route_first` |
| Net slew at SS | <= 320 ps | 569 pins over, worst 364.7 ps | `route_first` |

## What is closed and what is open

The block is not signed off: the sign-off command has not given SIGNOFF
PASS. Every failing item stands in signoff/pending with its figure.

Closed:
- Specification, interface, review table and integration notes (doc/).
- Bit-accurate reference model (model/) and full-size RTL (rtl/), with the
  self-checking bench (tb/) passing all twelve runs against the model, and
  coverage and mutants above their bars in CI.
- Flow from synthesis to GDS with the floorplan, power grid, scan chains,
  clock tree, routing, fill, ECO stage and hand-off views; CI through
  global placement with the floorplan check and `signoff --early`.
- The project's own checks: scan shift, four-state reset simulation,
  SLVT share, det_clk insertion, utilization, GDS layers and record width.

Open:
- IR drop (20.4% and 22.1% against 2.5%): the core grid has no horizontal
  strap layer above M2, so current between the M7 feed straps crosses on
  the rails, and the east history column has no feed strap.
- Nine routing markers, a 0.2 ps hold miss at FF, clock-pin slew on one
  gated branch, net slew on 569 pins and two scan ports without a port
  buffer. The flow now spaces the history banks, keeps slew margin at
  global route and buffers the scan ports, but those changes have not yet
  been run to GDS.
- `make views` fails its own check on this database, because the det_clk
  pin stands 0.12 um outside the die edge; the floorplan now pushes the pin
  inside, and that has not been run to GDS either.
- Synthesis merges the four write-data copies that smp_split keeps for the
  sample-buffer pairs, since the keep attribute on the wire does not stop
  Yosys from merging equal registers.
- The soft-output margin update over the decision depth (specification,
  section 10).
- The planned size: 74,731 cells at M = 6 against the estimated 51,000
  (specification, section 9).
- Three mutants survive (runs/bench_first.rst). Two are shown to be
  invisible at the ports; why the third is not seen is not settled.

## RTL freeze

The RTL is frozen at commit `2edc869` (the last RTL change). At 46%
utilization of the frozen netlist and 1.5:1 the core is 250.07 x 166.59 um
and the die 254.39 x 170.91 um (43,478 um2). Later RTL changes need a
reason from a report, a review or a failing test.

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
`signoff run signoff/tdmr_det.toml --only lock,design,bench,coverage,mutants`,
the record width check, the four-state reset simulation, the GDS layer
check's negative test, the flow through global placement with its checks
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies), the floorplan check and its negative test, and
`signoff run --early` on the placed database. It takes about 8 minutes.

`make signoff` rebuilds the block from a clean checkout to GDS, runs
`signoff run signoff/tdmr_det.toml` and then the project's own checks
(scripts/checks.mk). `make views` writes the hand-off views under
build/tdmr_det/views. The stages can also be run one at a time: `make
synth`, `floorplan`, `global`, `place`, `cts`, `grt`, `route`, `fill`,
`eco`, `final`, `gds`.
