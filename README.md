# tdmr_det: joint two-track soft detector

tdmr_det detects two adjacent tracks of a two-dimensional magnetic recording
read channel together. It takes both readers' equalized samples, runs an
M-algorithm (M = 6) over pattern-dependent, noise-predictive branch metrics
on the joint bit pair, and sends a 6-bit LLR for every bit of each track to
the LDPC decoder, 1.75 bit pairs per cycle at 850 MHz. It is one flat ASAP7
block on a seven-layer stack (M1 to M7) with 21 SRAM macros, placed twice in
a hard-disk-drive SoC between the equalizer (west) and the decoder (east).

![Routed block](doc/layout.png)

The picture shows the routed block of run `clean_eleventh` (commit
`0385437`), drawn from its final database with flow/lib/picture.tcl.
Registers are coloured by unit and other cells are grey. The sample
buffers stand in the west band and the history banks in the east band,
with the predictor table at the center-west.

**Signed-off block: release 1.2, commit `0385437`.** Its release run
`clean_eleventh` (`make signoff RECORD=1` from a fresh clone of that
commit, build/ a new cache folder, 8 threads, nothing in the clone changed
during the run) ended SIGNOFF PASS with 28 groups passed and 6 not
applicable, and every own check of `make signoff` passed (run record
runs/clean_eleventh.rst). `signoff run --release` on that build then
ended SIGNOFF PASS with 29 groups passed, the record among them. The
targets table gives that run's figures.

Release 1.1 (commit `d8073c3`, run `clean_fifth`) stays buildable from its
commit. The table compares the two release runs (sign-off's report and the
own checks; SRAM leads from a session on each final database with
sign-off's parasitics).

| Figure | clean_fifth (1.1) | clean_eleventh (1.2) |
|---|---|---|
| Register skew at SS (sign-off) | 84.6 ps | 55.2 ps (target 58.8 ps) |
| Port skew (sign-off figure) | 40.4 ps | 32.1 ps |
| det_clk insertion at SS (script) | 216.9 to 318.0 ps | 224.1 to 339.7 ps (limit 350 ps) |
| Worst clock-path slew at SS, any tree pin | 143.7 ps | 82.5 ps (limit 85 ps) |
| Register clock-pin slew at TT | 58.7 ps | 34.9 ps (limit 60 ps) |
| SRAM clock lead over its reading registers, FF | -20.3 to 41.8 ps | 22.3 to 55.5 ps (target 40 ps) |
| Hold buffers: clock stage, global route, port, SRAM inputs | 991, 1,157, 180, 783 | 652, 455, 134, 323 |
| Placed cells | 94,971 | 92,316 |
| Hold at FF | +1.4 ps | +3.8 ps |
| Setup at SS (func) | +3.9 ps | +3.7 ps |
| Power, workload at TT | 96.0 mW | 95.8 mW |
| Static IR drop, worst rail | 2.26% | 2.31% |

## Targets and results

The table compares the specification's targets with run `clean_eleventh`:
`make signoff RECORD=1` on a fresh clone of commit `0385437`, which ran
`signoff run` and the project's own checks (run record
runs/clean_eleventh.rst). Figures that rest on the SRAMs' abstract,
typical-only views (timing through the macros, power, IR drop) are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Steady-state throughput | >= 1,750 pairs per 1,000 cycles | 1,750 | `clean_eleventh`, workload run |
| Bench runs on the RTL | all pass, under 40 s | 12 of 12, 6.0 s of simulation | `clean_eleventh` |
| Line / branch coverage | >= 90% | 99.49% / 99.40% | `clean_eleventh` |
| Mutants caught | 85% of all, 70% of control | 27 of 30 (2 more equivalent), 19 of 20 | `clean_eleventh` |
| Record width at M = 6 to 9 | at most 128 bits | 84, 98, 112, 126 | record width script (CI) |
| LLR update depth | longer than the window at which fewer than 1% of LLRs change | 33 to 64 steps against 11 | `soft_window` |
| Cells | about 51,000 (size limit 102,000) | 83,433 synthesized, 92,316 placed | `clean_eleventh` |
| Die area | 43,478 to 43,479 um2 | 43,478 (254.394 x 170.91 um) | `clean_eleventh` |
| Setup at SS, routed, extracted | >= 0 | +3.7 ps (func), +620.2 ps (shift) | `clean_eleventh` |
| Hold at SS / TT / FF | >= 0 | +21.9 / +12.1 / +3.8 ps | `clean_eleventh` |
| Port skew at det_clk registers | <= 58.8 ps | 23.3 ps (func, SS); 32.1 ps in shift, whose limit is 500 ps | `clean_eleventh` |
| Register skew | 58.8 ps (specification, section 8) | 55.2 ps | `clean_eleventh` |
| det_clk insertion at SS | <= 350 ps | 224.1 to 339.7 ps | `clean_eleventh`, clock_insertion script |
| Clock-pin slew at TT | <= 60 ps | 34.9 ps | `clean_eleventh` |
| Clock-path slew at SS, every tree pin | <= 85 ps (specification, section 8) | 82.5 ps (two u_ecs1 clock gates) | `clean_eleventh`, clock_slew script |
| Net slew and capacitance | <= 320 ps, within Liberty | 0 pins over (worst 300.2 ps) | `clean_eleventh` |
| SLVT share | <= 25% | 0.54% | `clean_eleventh`, slvt_share script |
| Utilization | under the 62% density | 53.82% (script), 55.4% (sign-off) | `clean_eleventh`, utilization script |
| Scan chains | 8, balanced, shift through each | 7 x 1,732 to 1,733 on det_clk, 407 on ring_clk, all shift | `clean_eleventh`, scan_shift script |
| Routing, DRC, LVS | clean | 0 router markers; routing, DRC and LVS pass | `clean_eleventh` |
| Equivalence with synthesis | proved | pass, 12,533 of 12,533 registers | `clean_eleventh` |
| RTL against the final netlist | proved, random runs equal | pass; 354 of 39,211 points rest on random cycles, 0 differences in 64 random runs | `clean_eleventh` |
| Static IR drop | <= 2.5% per rail | VDD 1.80%, VSS 2.31% | `clean_eleventh` |
| Power, workload at TT | reported | 95.8 mW (50.9 mW in the SRAMs) | `clean_eleventh` |
| No shape on M8, M9, V7, V8 | none | none, in 6_final.gds and the view GDS | `clean_eleventh`, gds_layers script |
| Hand-off views | all built, checks pass | all built; pins, trial, timing (models within 0.96 ps), feeds, SDC and GDS pass, each bad input rejected | `clean_eleventh`, views checks |

## What is closed and what is open

Closed (at commit `0385437`, run in clean_eleventh):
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
  regions, clock gates at the centre of their registers, leaf buffers at
  the centre of their registers, and a buffer chain from the region root
  to each SRAM clock, sized for a 40 ps lead at FF (run records
  clock_structure and leaf_drivers). Register skew is 55.2 ps against the
  specification's 58.8 ps.
- Clock-path slew: a limit of 85 ps at SS on every pin of both trees
  (specification, section 8), set in the SDC and read on the final layout
  by scripts/clock_slew.sh in every mode and corner (run record
  clock_slew). Register clock pins read 34.9 ps at TT.
- The ECO stage between route and fill: repair on the routed block's own
  extraction with the specification's 4 ps hold margin at FF, unchanged
  cells locked, only the changed nets rerouted, a rerun that destroys the
  wire of a net whose pin the router can't reach (DRT-1231), and a route
  check that stops on a marker or an unrouted net (run records eco_stage
  and clean_tenth). In clean_eleventh it added 18 cells, rerouted 38 nets
  and one scan-enable net after DRT-1231, and ended with 0 markers.
- scan_en timed in the shift mode to every scan flop's SE pin and every
  clock gate's test enable, with the proof of each exception on it in its
  comment and the specification, section 5.3 (run record scan_enable).
- RTL comparison: registers of unpacked arrays are named by element and
  bit after synthesis, as the comparison reads them, and the comparison
  passes (run record register_names).
- Static IR drop on both rails (run record ir_buffers).
- Scan chains stitched at global placement and reordered by clock arrival
  after the tree (run record clean_third).
- The project's own checks: scan shift, four-state reset simulation, SLVT
  share, det_clk insertion (fails without the sign-off SS parasitics),
  utilization, GDS layers, record width, clock-path slew, route markers,
  the floorplan and scan check at global placement, and the view checks,
  each with a bad input that it rejects.

Open (listed in signoff/pending where a check judges it; the rest are
targets of the specification and known weaknesses):
- Sign-off's electrical check does not judge the SDC's clock-path slew
  limit, in signoff 1.6d as before; scripts/clock_slew.sh stands in
  ('tool:' row clock_path_slew).
- Clock-path slew has 2.5 ps left at SS: the east_south gate head drives
  two u_ecs1 merge-thread clock gates 35 um away, whose clock pins read
  82.5 ps (run record clean_eleventh).
- The worst setup path at SS (+3.7 ps, u_bm0.step_4[24] to
  u_ecs0.beat_b[231]) still pays 62 ps of clock skew between its launch
  (334.1 ps) and the ECS expand gate's capture (272.2 ps), and the worst
  hold path at FF (+3.8 ps) 41 ps between the west_north and west_south
  regions. Regions are balanced on placement estimates, and their roots
  moved by -17.5 to +16.2 ps from the estimate to the routed layout in
  clean_ninth (run record trunk_layers).
- The trunk is routed on the clock layers M5 to M7, not on M6 and M7 as
  the specification, section 5.1 asks. Raising the clock layers to M6 and
  M7 routed globally with 0 overflow (trial layers_l1) but has not been
  routed in detail or signed off.
- ring_clk register skew at the clock stage is 35.9 ps in clean_eleventh,
  against 19.8 ps with the tree builder's tree, since its gated trees are
  padded like det_clk's (its port skew at sign-off is 20.1 ps, limit
  500 ps).
- The ECO stage's 4 ps margin rests on one set of forced edits, and a pin
  that fails access twice stops it (run record eco_stage).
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
  clean_fifth); the views of release 1.2 are built by `make views` from
  its layout, and the notes were not rewritten from them.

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
`signoff run --early` on the placed database. It took 6 min 56 s on a
fresh clone of commit `3c84668` with an empty HOME, with every group and
check passing and exit status 0; the later commits change the README only.

`make signoff` rebuilds the block from a clean checkout to GDS, runs
`signoff run signoff/tdmr_det.toml` and then the project's own checks
(scripts/checks.mk). `make signoff RECORD=1` also renews runs/signoff.csv,
after a change that moves the recorded figures. The stages can also be run
one at a time: `make synth`, `floorplan`, `global`, `place`, `cts`, `grt`,
`route`, `eco`, `fill`, `final`, `gds`. The ECO stage repairs the routed
block on its own extraction and reroutes only the changed nets; with
nothing to repair it passes the routed database on unchanged. `make picture` draws doc/layout.png
and `make clock-picture` runs/clock_tree.png from the build, `make
spares-picture` runs/spare_cells.png from the clock-stage database, and
`make soft-window` runs the window study of the soft-output update on the
reference model. `make check-spares` holds the spare cells of the final
database to the plan (specification, section 10); `SPARES_DB=` points it at
another database.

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
| 1.2 | `0385437` | `clean_eleventh` | SIGNOFF PASS, 28 groups; `signoff run --release` on its build SIGNOFF PASS, 29 groups |

Before release 1.2, runs `clean_sixth` to `clean_ninth` (commits
`ab190b5` to `4aa8062`) failed sign-off and `clean_tenth` (commit
`a11f9f4`) stopped in the ECO stage (run records of each). Releases 1.1
and 1.2 stay buildable from their commits: `make signoff` on a clone of
`d8073c3` or `0385437` rebuilds them. Commits after `0385437` change run
records, pictures and the README only.
