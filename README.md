# tdmr_det: joint two-track soft detector

tdmr_det detects two adjacent tracks of a two-dimensional magnetic recording
read channel together. It takes both readers' equalized samples, runs an
M-algorithm (M = 6) over pattern-dependent, noise-predictive branch metrics
on the joint bit pair, and sends a 6-bit LLR for every bit of each track to
the LDPC decoder, 1.75 bit pairs per cycle at 850 MHz. It is one flat ASAP7
block on a seven-layer stack (M1 to M7) with 21 SRAM macros, placed twice in
a hard-disk-drive SoC between the equalizer (west) and the decoder (east).

![Routed block](doc/layout.png)

The picture shows the routed block of run `clean_ninth` (commit
`4aa8062`, not signed off), drawn from its final database with
flow/lib/picture.tcl. Registers are coloured by unit and other cells are
grey. The sample buffers stand in the west band and the history banks in
the east band, with the predictor table at the center-west.

**Signed-off block: release 1.1, commit `d8073c3`.** Its release run
(`make signoff RECORD=1` from a clean checkout of commit `c46c288`, run
`clean_fifth`) ended SIGNOFF PASS with all 28 groups passed, and the
project's own checks passed (run record runs/clean_fifth.rst). The targets
table below gives that run's figures.

**Release 1.2 is not signed off.** The current commit carries its
implementation changes: the region clock structure, the clock-path slew
limit and its check, the ECO stage before fill, and scan_en timed in the
shift mode. Its clean run `clean_ninth` (`make signoff RECORD=1` from a
fresh clone of commit `4aa8062`, 8 threads, run record
runs/clean_ninth.rst) ended SIGNOFF FAIL on two checks, both listed in
signoff/pending:
- clocks: 64.8 ps of clock-pin slew at TT against 60 ps on 7 register
  pins of one trace job leaf;
- rtl: 814 registers left unmatched or undecided by the RTL comparison,
  a limit of that check on the region clock tree ('tool:' row; the final
  netlist is proved equal to the synthesized netlist, which is byte for
  byte the one whose RTL comparison passed in clean_fifth, and
  scripts/synth_match.sh stands in).

The project's own checks of clean_ninth that ran passed, insertion and
clock-path slew among them. The run's own-check pass was stopped by hand
after the clock slew check, so its view checks and the bad-input runs of
the clock slew and route checks were not run on it. `signoff run
--release` was not run on its build.

The table compares run clean_ninth with the signed-off run clean_fifth
(sign-off's report and the own checks; SRAM leads from a session on each
final database with sign-off's parasitics).

| Figure | clean_fifth (1.1) | clean_ninth (1.2 candidate) |
|---|---|---|
| Register skew at SS (sign-off) | 84.6 ps | 67.7 ps (target 58.8 ps) |
| Port skew (sign-off) | 40.4 ps | 41.0 ps |
| det_clk insertion at SS (script) | 216.9 to 318.0 ps | 219.7 to 347.0 ps (limit 350 ps) |
| Worst clock-path slew at SS, any tree pin | 143.7 ps | 70.4 ps (limit 85 ps) |
| Register clock-pin slew at TT | 58.7 ps | 64.8 ps (limit 60 ps, 7 pins over) |
| SRAM clock lead over its reading registers, FF | -20.3 to 41.8 ps | 27.2 to 66.0 ps (target 40 ps) |
| Hold buffers: clock stage, global route, port, SRAM inputs | 991, 1,157, 180, 783 | 654, 496, 109, 469 |
| Placed cells | 94,971 | 92,650 |
| Hold at FF | +1.4 ps | +4.6 ps |
| Setup at SS (func) | +3.9 ps | +18.0 ps |
| Power, workload at TT | 96.0 mW | 96.1 mW |
| Static IR drop, worst rail | 2.26% | 2.31% |

## Targets and results

The table compares the specification's targets with run `clean_fifth`:
`make signoff RECORD=1` on a fresh clone of commit `c46c288`, which ran
`signoff run` and the project's own checks (run record
runs/clean_fifth.rst). Figures that rest on the SRAMs' abstract,
typical-only views (timing through the macros, power, IR drop) are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Steady-state throughput | >= 1,750 pairs per 1,000 cycles | 1,750 | `clean_fifth`, workload run |
| Bench runs on the RTL | all pass, under 40 s | 12 of 12, 7.8 s of simulation | `clean_fifth` |
| Line / branch coverage | >= 90% | 99.49% / 99.40% | `clean_fifth` |
| Mutants caught | 85% of all, 70% of control | 27 of 30 (2 more equivalent), 19 of 20 | `clean_fifth` |
| Record width at M = 6 to 9 | at most 128 bits | 84, 98, 112, 126 | record width script (CI) |
| LLR update depth | longer than the window at which fewer than 1% of LLRs change | 33 to 64 steps against 11 | `soft_window` |
| Cells | about 51,000 (size limit 102,000) | 83,433 synthesized, 94,971 placed | `clean_fifth` |
| Die area | 43,478 to 43,479 um2 | 43,478 (254.394 x 170.91 um) | `clean_fifth` |
| Setup at SS, routed, extracted | >= 0 | +3.9 ps (func), +602.6 ps (shift) | `clean_fifth` |
| Hold at SS / TT / FF | >= 0 | +22.2 / +11.3 / +1.4 ps | `clean_fifth` |
| Port skew at det_clk registers | <= 58.8 ps | 40.4 ps (SS) | `clean_fifth` |
| Register skew | 58.8 ps (specification, section 8) | 84.6 ps | `clean_fifth` |
| det_clk insertion at SS | <= 350 ps | 216.9 to 318.0 ps | `clean_fifth`, clock_insertion script |
| Clock-pin slew at TT | <= 60 ps | 58.7 ps | `clean_fifth` |
| Net slew and capacitance | <= 320 ps, within Liberty | 0 pins over (worst 283.8 ps) | `clean_fifth` |
| SLVT share | <= 25% | 0.59% | `clean_fifth`, slvt_share script |
| Utilization | under the 62% density | 53.82% (script), 55.9% (sign-off) | `clean_fifth`, utilization script |
| Scan chains | 8, balanced, shift through each | 7 x 1,732 to 1,733 on det_clk, 407 on ring_clk, all shift | `clean_fifth`, scan_shift script |
| Routing, DRC, LVS | clean | 0 router markers; routing, DRC and LVS pass | `clean_fifth` |
| Equivalence with synthesis | proved | pass | `clean_fifth` |
| RTL against the final netlist | proved, random runs equal | pass; 0 differences in 64 random runs | `clean_fifth` |
| Static IR drop | <= 2.5% per rail | VDD 1.85%, VSS 2.26% | `clean_fifth` |
| Power, workload at TT | reported | 96.0 mW (50.9 mW in the SRAMs) | `clean_fifth` |
| No shape on M8, M9, V7, V8 | none | none, in 6_final.gds and the view GDS | `clean_fifth`, gds_layers script |
| Hand-off views | all built, checks pass | all built; pins, trial, timing (models within 1.06 ps), feeds, SDC and GDS pass, each bad input rejected | `clean_fifth`, views checks |

## What is closed and what is open

Closed (the items of release 1.2 are in the current commit and were run
in clean_ninth, which is not signed off):
- Specification, interface, review table and integration notes (doc/).
- Bit-accurate reference model (model/) and full-size RTL (rtl/), with the
  self-checking bench (tb/) checking every beat against the model.
- Soft output updated over the decision depth (specification, section
  3.4), with the directed cases of the specification asserted in the bench.
- Sector numbers and blocks in flight (design review, case S9, run record
  sector_hold).
- The det_clk structure of the specification, section 5.1: a trunk from
  the south pin to ten region roots placed from the floorplan, register and
  gate heads in each region with pads that balance the groups and the
  regions, clock gates at the centre of their registers, and a buffer chain
  from the region root to each SRAM clock, sized for a 40 ps lead at FF
  (run record clock_structure).
- Clock-path slew: a limit of 85 ps at SS on every pin of both trees
  (specification, section 8), set in the SDC and read on the final layout
  by scripts/clock_slew.sh in every mode and corner (run record
  clock_slew).
- The ECO stage between route and fill: repair on the routed block's own
  extraction with the specification's 4 ps hold margin at FF, unchanged
  cells locked, only the changed nets rerouted, and a route check that
  stops on a marker or an unrouted net (run record eco_stage).
- scan_en timed in the shift mode to every scan flop's SE pin and every
  clock gate's test enable, with the proof of each exception on it in its
  comment and the specification, section 5.3 (run record scan_enable).
- Static IR drop on both rails (run record ir_buffers).
- RTL comparison with random runs (run record rtl_random).
- Scan chains stitched at global placement and reordered by clock arrival
  after the tree (run record clean_third).
- The project's own checks: scan shift, four-state reset simulation, SLVT
  share, det_clk insertion (fails without the sign-off SS parasitics),
  utilization, GDS layers, record width, clock-path slew, route markers,
  the floorplan and
  scan check at global placement, and the view checks, each with a bad
  input that it rejects.

Open (listed in signoff/pending where a check judges it; the rest are
targets of the specification and known weaknesses):
- Release 1.2 is not signed off: run `clean_ninth` failed sign-off's
  clock-pin slew at TT (64.8 ps on 7 pins of the u_trace0 job-entry leaf
  that global route now leaves as built) and the RTL comparison. The
  comparison's fault was the register names of unpacked arrays, which
  synthesis now names by element and bit as the RTL reading does; with
  those names the comparison passed on a copy of clean_ninth's final
  database (run record register_names). Runs `clean_seventh` and `clean_eighth` cloned slow clock nets on
  global route and stopped there on EST-0104, and run `clean_sixth`
  split them, which took insertion to 365.1 ps (run records clean_sixth,
  clean_ninth and clock_structure).
- Register skew is 67.7 ps in clean_ninth against the specification's
  58.8 ps. The worst ECS stage path pays 67 ps of it: its branch-metric
  launch arrives at 332.5 ps and the ECS expand gate's capture at 265.6 ps
  (run record clean_ninth, section 4).
- ring_clk skew rose from 19.8 to 33.8 ps at the clock stage, since its
  gated trees are padded like det_clk's.
- Sign-off's electrical check does not judge the SDC's clock-path slew
  limit; scripts/clock_slew.sh stands in ('tool:' row).
- The trunk is routed on the clock layers M5 to M7, not on M6 and M7
  alone, since this OpenROAD sets one clock layer range for every clock
  net.
- The ECO stage's rerun after a pin access failure (DRT-1231) has never
  run, and its 4 ps margin rests on one set of forced edits (run record
  eco_stage).
- Survivors of the mutant draws: write_record bit 65 and the table's chip
  enable are invisible at the ports, an ECS window-vector bit is shown
  equivalent (run record bench_tags), and the pending-free count survivor
  of the control draw is invisible with every reset of the specified
  minimum length (run record bench_first).
- The bench's release bound for a held sector number (eight det_clk
  cycles, interface specification, section 2.1) is the bench's own limit;
  the RTL took at most four.
- The planned size: 83,433 cells at M = 6 against the estimated 51,000
  (specification, section 9).
- The shift mode's scan_en timing assumes that the SoC meets both scan_en
  budgets at once and changes scan_en only with both clocks at the shift
  period (specification, section 5.3).
- The integration notes give the figures of release 1.1 (run
  clean_fifth); the shift-mode views in them were rewritten from that
  layout with scan_en free.

## RTL freeze

The RTL was frozen at commit `2edc869`, and the outline with it (core
250.07 x 166.59 um, die 254.394 x 170.91 um, 43,478 um2). The soft-output
update changed it at commits `e8f9a90` and `4bd156f`. Two failing checks
changed it again: the RTL comparison's cycle-0 differences (commit
`ab9e3e9`) and the bench run tags of design review case S9 (commit
`9b8256b`). The freeze is now commit `9b8256b`, and the outline stays.
Later RTL changes need a reason from a report, a review or a failing test.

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
project's sign-off: only its verdict SIGNOFF PASS signs the block off.
Its electrical check reads the SDC's clock-path slew limit but does not
hold the clock pins to it, so scripts/clock_slew.sh stands in for that
limit (signoff/pending, row clock_path_slew). It also uses Yosys (with read_slang), Verilator, Icarus Verilog, OpenROAD,
KLayout, ImageMagick (for the pictures) and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` holds every generated
file and may be a link to a cache folder.

## Commands

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run signoff/tdmr_det.toml --only lock,design,bench,coverage,mutants`,
the record width check, the four-state reset simulation, the GDS layer
check's negative test, the flow through global placement with its checks
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies), the floorplan check and its negative test, and
`signoff run --early` on the placed database. It took 7 min 51 s on a
fresh clone of commit `4e30547` with an empty HOME, with every group and
check passing; the later commits change run records and the README only.

`make signoff` rebuilds the block from a clean checkout to GDS, runs
`signoff run signoff/tdmr_det.toml` and then the project's own checks
(scripts/checks.mk). `make signoff RECORD=1` also renews runs/signoff.csv,
after a change that moves the recorded figures. The stages can also be run
one at a time: `make synth`, `floorplan`, `global`, `place`, `cts`, `grt`,
`route`, `eco`, `fill`, `final`, `gds`. The ECO stage repairs the routed
block on its own extraction and reroutes only the changed nets; with
nothing to repair it passes the routed database on unchanged. `make picture` draws doc/layout.png
and `make clock-picture` runs/clock_tree.png from the build, and `make
soft-window` runs the window study of the soft-output update on the
reference model.

## Views

`make views` writes the hand-off views under build/tdmr_det/views from the
final database and runs their checks (`make views-check`); `make
views-check-bad` runs each check on its bad input. The views are the GDS,
the netlists with and without physical cells and the power-aware one, the
abstract LEF, Liberty timing models and SPEF at SS and FF, standalone SDC
for func and shift, and the stack-cut script. doc/integration.rst describes
them and gives the pin, clock, power and scan figures that the SoC needs.

## Release

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | `4f936ad` | `clean_second` | routed, not signed off |
| 1.1 | `d8073c3` | `clean_fifth` (flow of commit `c46c288`, record width script of commit `6afc9b7`) | SIGNOFF PASS, 28 groups; `signoff run --release` on its build SIGNOFF PASS, 29 groups |
| 1.2 | not reached | `clean_ninth` of commit `4aa8062` | SIGNOFF FAIL on clocks (slew at TT) and rtl, see above |

Release 1.1 stays buildable from its commit: `make signoff` on a clone of
`d8073c3` rebuilds it.
