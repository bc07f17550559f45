# tdmr_det: joint two-track soft detector

tdmr_det detects two adjacent tracks of a two-dimensional magnetic recording
read channel together. It takes both readers' equalized samples, runs an
M-algorithm (M = 6) over pattern-dependent, noise-predictive branch metrics
on the joint bit pair, and sends a 6-bit LLR for every bit of each track to
the LDPC decoder, 1.75 bit pairs per cycle at 850 MHz. It is one flat ASAP7
block on a seven-layer stack (M1 to M7) with 21 SRAM macros, placed twice in
a hard-disk-drive SoC between the equalizer (west) and the decoder (east).

![Routed block](doc/layout.png)

The picture shows the routed block of run `route_first`: sample buffers in
the west band, the predictor table at the center-west, the history banks in
the east band, the ECS and branch-metric logic between them. It is drawn
from build/tdmr_det/6_final.gds by `make picture`.

## Targets and results

The table compares the specification's targets with the latest measured
figures. RTL and bench figures come from `make ci` on a fresh clone of
commit `2c18db1` (RTL of commit `4bd156f`). Layout figures come from flow run
`route_second` (the frozen netlist of commit `2edc869` through the flow of
commit `d2aea4b`, then `signoff run` and the project's own checks), except
where another run is named. The records in runs/ give each run's details.
Figures that rest on the SRAMs' abstract, typical-only views (timing
through the macros, power, IR drop) are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Steady-state throughput | >= 1,750 pairs per 1,000 cycles | 1,750 | CI bench, workload run |
| Bench runs on the RTL | all pass, under 40 s | 12 of 12, 6.3 s of simulation | CI bench |
| Line / branch coverage | >= 90% | 99.46% / 99.36% | CI coverage |
| Mutants caught | 85% of all, 70% of control | 27 of 30 (2 more equivalent), 19 of 20 | CI mutants |
| Record width at M = 6 to 9 | at most 128 bits | 84, 98, 112, 126 | record width script |
| LLR update depth | longer than the window at which fewer than 1% of LLRs change | 33 to 64 steps against 11 | `soft_window` |
| Cells | about 51,000 (size limit 102,000) | 82,504 synthesized (RTL `4bd156f`); frozen netlist 74,731, routed 81,616 | `soft_rtl` synthesis, `route_second` |
| Die area | 43,478 to 43,479 um2 | 43,478 (254.394 x 170.91 um) | `route_second` |
| Setup at SS, routed, extracted | >= 0 | -2.1 ps (func, 3 endpoints) | `route_second` |
| Hold at SS / FF, routed | >= 0 | -12.8 / -9.8 ps (scan inputs) | `route_second` |
| det_clk insertion at SS | <= 350 ps | 212 to 305 ps | `route_second`, clock_insertion script |
| SLVT share | <= 25% | 0.5% | `route_second`, slvt_share script |
| Utilization at placement | under the 62% density | 49.7% | `route_second`, utilization script |
| Scan chains | 8, balanced, shift through each | 7 x 1,378 to 1,379 on det_clk, 407 on ring_clk, all shift | `route_second`, scan_shift script |
| No shape on M8, M9, V7, V8 | none | none | `route_second`, gds_layers script |
| Clock-pin slew at TT | <= 60 ps | met | `route_second` |
| Net slew at SS | <= 320 ps | 2 pins over, worst 347.8 ps | `route_second` |
| Routing markers | none | 2 from the router; thousands in the final database (patches dropped) | `route_second` |
| DRC and LVS | clean | fail, same cause | `route_second` |
| Static IR drop | <= 2.5% per rail | 19.7% / 22.6%; 1.70% / 2.33% with the M6 grid | `route_second`; `grid_m6` |

## What is closed and what is open

The block is not signed off. `make signoff` has not been run from a clean
checkout in one go, and the last full sign-off run (`route_second`) ended
SIGNOFF FAIL. Every failing item stands in signoff/pending with its
figure.

Closed:
- Specification, interface, review table and integration notes (doc/).
- Bit-accurate reference model (model/) and full-size RTL (rtl/), with the
  self-checking bench (tb/) checking every beat against the model. Eleven
  of its twelve runs pass, and coverage and mutants were above their bars
  in CI until the run tags was added (open, below).
- Soft output updated over the decision depth (specification, section
  3.4): every LLR is compared with each path that merges into the decided
  path over 33 to 64 steps and with the list at the job's start, at one
  history read per pair. The bench asserts the directed cases of the
  specification, which fail on the previous RTL.
- Power grid with M6 straps over the whole core (specification, section
  7): 1.70% and 2.33% drop on a copy of the first routed database.
- Sample-buffer write-data copies kept in synthesis.
- Hand-off views (`make views`) and five view checks, each rejecting its
  bad input.
- The project's own checks: scan shift, four-state reset simulation,
  SLVT share, det_clk insertion, utilization, GDS layers, record width
  and the floorplan and scan check at global placement.

Open:
- No run of the current RTL and flow has reached detailed routing. The
  soft-output RTL reached global route once (`integ_first`, setup -0.1 ps,
  no overflow, 54.8% utilization) with the earlier grid and clock scripts,
  and needed 2,122 hold buffers at the clock stage.
- The ECO stage extracted parasitics before it wrote its database, which
  dropped the router's patches in `route_second` (DRC, LVS and routing
  failures). It now writes the database first, which keeps the patches,
  but final, GDS and sign-off have not been rerun on it. A stage that
  repairs the routed database before fill and reroutes only the changed
  nets has not yet converged, and the committed stage still reports only.
- Hold at the scan inputs (-12.8 ps at SS, -9.8 ps at FF), 3 setup
  endpoints (-2.1 ps) and 2 slew pins in `route_second`.
- The clock tree rework (gated subtrees and port registers balanced to the
  mean, a register skew target in the specification) is not yet in the
  flow, and the port-register spread at SS and FF is not yet reported.
- `make views` fails its timing-model check: the func models' scan_out
  arcs are 5 to 16 ps fast, and the shift models time no scan path.
- Three mutants survive the draw of all modules. A merge-value bit of
  slot 4 (never read) and the table's chip enable are invisible at the
  ports, and so is a window-vector bit of the ECS (entry 5 stuck high),
  because no merge names slot 4 or 5 (run record bench_tags). The
  pending-free count survivor of the control draw is invisible
  with every reset of the specified minimum length (runs/bench_first.rst).
- The M6 grid has not been detail-routed, so its DRC and its drop on its
  own routing are not measured. The M3 marker of the first route comes from
  the full M2 to M7 via stack under the wide M7 straps (run record
  misc_m3_marker) and is not fixed.
- `make signoff` has not been run from a clean checkout in one go, and no
  release has been made. The layout picture is still that of `route_first`.
- The sector number repeats while both sectors have beats to come (bench
  run tags, run record bench_tags). Sectors of 32 steps or fewer take a
  number and give no block, so 15 of them between two one-block sectors
  are enough, even with llr_ready high. Sectors of 34 steps alone put up to 29 blocks in flight with
  both channels held, against the twelve of the specification (section
  3.5), because the job queues and output buffers of the traceback hold
  more blocks than the one per context that the bound counts. The LLRs
  and their order match the model. The RTL is frozen, and the run stays in
  the bench as an open item, so coverage and mutants are not measured
  while it fails.
- The planned size: 82,504 cells at M = 6 against the estimated 51,000
  (specification, section 9).

## RTL freeze

The RTL was frozen at commit `2edc869`, and the outline with it (core
250.07 x 166.59 um, die 254.394 x 170.91 um, 43,478 um2). The soft-output
update changed the RTL again (commits `e8f9a90` and `4bd156f`); the new
freeze is commit `4bd156f`, and the outline stays. Later RTL changes need
a reason from a report, a review or a failing test.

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
`signoff run --early` on the placed database. It took 10 minutes on a
fresh clone of commit `2c18db1`.

`make signoff` rebuilds the block from a clean checkout to GDS, runs
`signoff run signoff/tdmr_det.toml` and then the project's own checks
(scripts/checks.mk). `make views` writes the hand-off views under
build/tdmr_det/views and runs their checks (`make views-check`), and
`make views-check-bad` runs each check on its bad input. `make
soft-window` runs the window study of the soft-output update on the
reference model. The stages can also be run one at a time: `make
synth`, `floorplan`, `global`, `place`, `cts`, `grt`, `route`, `fill`,
`eco`, `final`, `gds`.
