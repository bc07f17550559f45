# tdmr_det: joint two-track soft detector

tdmr_det detects two adjacent tracks of a two-dimensional magnetic recording
read channel together. It takes both readers' equalized samples, runs an
M-algorithm (M = 6) over pattern-dependent, noise-predictive branch metrics
on the joint bit pair, and sends a 6-bit LLR for every bit of each track to
the LDPC decoder, 1.75 bit pairs per cycle at 850 MHz. It is one flat ASAP7
block on a seven-layer stack (M1 to M7) with 21 SRAM macros, placed twice in
a hard-disk-drive SoC between the equalizer (west) and the decoder (east).

![Routed block](doc/layout.png)

The picture shows the routed block of run `clean_twelfth` (commit
`d2ae31b`), drawn from its final database with flow/lib/picture.tcl.
Registers are coloured by unit and other cells are grey. The sample
buffers stand in the west band and the history banks in the east band,
with the predictor table at the center-west. runs/spare_cells.png shows
where the 75 spare groups stand.

**Signed-off block: release 1.3, commit `d2ae31b`.** Its release run
`clean_twelfth` (`make signoff RECORD=1` from a fresh clone of that
commit, build/ a new cache folder, 8 threads, nothing in the clone changed
during the run) ended SIGNOFF PASS with 28 groups passed and 6 not
applicable, and every own check of `make signoff` passed (run record
runs/clean_twelfth.rst). `signoff run --release` on that build then
ended SIGNOFF PASS with 29 groups passed, the record among them. The
targets table gives that run's figures.

Release 1.3 adds spare cells and a metal-programmable revision
(specification, section 10), the metal-only ECO procedure (`make meco`,
integration notes), and the clock changes of run record worst_paths. The
table compares it with release 1.2 (sign-off's report, the own checks, and
sessions on each final database with sign-off's parasitics for the paths
and the SRAM leads; skew is the launch arrival less the capture arrival,
before the clock reconvergence pessimism that the path gets back).

| Figure | clean_eleventh (1.2) | clean_twelfth (1.3) |
|---|---|---|
| Register skew at SS (sign-off) | 55.2 ps | 48.7 ps (target 58.8 ps) |
| Port skew (sign-off figure, shift) / func det_clk at SS | 32.1 / 23.3 ps | 26.9 / 19.0 ps |
| det_clk insertion at SS (script) | 224.1 to 339.7 ps | 219.9 to 321.0 ps (limit 350 ps) |
| Worst clock-path slew at SS, any tree pin | 82.5 ps | 73.7 ps (limit 85 ps) |
| Register clock-pin slew at TT | 34.9 ps | 51.4 ps (limit 60 ps) |
| Worst setup path at SS | +3.7 ps, u_bm0.step_4[24] to u_ecs0.beat_b[231], skew 62 ps, 13.8 ps given back | +9.8 ps, u_bm1.h0_diff[0][2] to u_bm1.error_big[0][1], skew 63.8 ps, 6.0 ps given back |
| Worst path into the ECS expand gate's registers | the above | +20.9 ps, u_bm0.step_4[24] to u_ecs0.beat_b[244], skew 56.3 ps, 22.6 ps given back |
| Worst hold path at FF | +3.8 ps, splitter issue to read pair, skew 41 ps | +6.0 ps, u_split.run_index[1][0] to u_split.g_lane[1].issue_q[0], skew 43.7 ps, 7.7 ps given back |
| SRAM clock lead over its reading registers, FF | 22.3 to 55.5 ps | 32.7 to 55.0 ps (target 40 ps) |
| Hold buffers: clock stage, global route, port, SRAM inputs | 652, 455, 134, 323 | 597, 348, 213, 214 |
| Placed cells | 92,316 | 93,704, of which 1,500 spares |
| Utilization (script after placement / sign-off) | 53.82% / 55.4% | 54.24% / 55.84% |
| Hold at FF | +3.8 ps | +6.0 ps |
| Setup at SS (func) | +3.7 ps | +9.8 ps |
| Power, workload at TT | 95.8 mW | 95.8 mW |
| Static IR drop, VDD / VSS | 1.80% / 2.31% | 1.76% / 2.30% |

## Targets and results

The table compares the specification's targets with run `clean_twelfth`:
`make signoff RECORD=1` on a fresh clone of commit `d2ae31b`, which ran
`signoff run` and the project's own checks (run record
runs/clean_twelfth.rst). Figures that rest on the SRAMs' abstract,
typical-only views (timing through the macros, power, IR drop) are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Steady-state throughput | >= 1,750 pairs per 1,000 cycles | 1,750 | `clean_twelfth`, workload run |
| Bench runs on the RTL | all pass, under 40 s | 12 of 12, 5.2 s of simulation | `clean_twelfth` |
| Line / branch coverage | >= 90% | 99.49% / 99.40% | `clean_twelfth` |
| Mutants caught | 85% of all, 70% of control | 27 of 30 (2 more equivalent), 19 of 20 | `clean_twelfth` |
| Record width at M = 6 to 9 | at most 128 bits | 84, 98, 112, 126 | record width script (CI) |
| LLR update depth | longer than the window at which fewer than 1% of LLRs change | 33 to 64 steps against 11 | `soft_window` |
| Cells | about 51,000 (size limit 102,000) | 83,509 synthesized, 93,704 placed | `clean_twelfth` |
| Die area | 43,478 to 43,479 um2 | 43,478 (254.394 x 170.91 um) | `clean_twelfth` |
| Setup at SS, routed, extracted | >= 0 | +9.8 ps (func), +569.3 ps (shift) | `clean_twelfth` |
| Hold at SS / TT / FF | >= 0 | +15.9 / +15.8 / +6.0 ps | `clean_twelfth` |
| Port skew at det_clk registers | <= 58.8 ps | 19.0 ps (func, SS); 26.9 ps in shift, whose limit is 500 ps | `clean_twelfth` |
| Register skew | 58.8 ps (specification, section 8) | 48.7 ps | `clean_twelfth` |
| det_clk insertion at SS | <= 350 ps | 219.9 to 321.0 ps | `clean_twelfth`, clock_insertion script |
| Clock-pin slew at TT | <= 60 ps | 51.4 ps | `clean_twelfth` |
| Clock-path slew at SS, every tree pin | <= 85 ps (specification, section 8) | 73.7 ps (leaf buffer inputs of the ecs_west_north register tree) | `clean_twelfth`, clock_slew script |
| Net slew and capacitance | <= 320 ps, within Liberty | 0 pins over (worst 289.4 ps) | `clean_twelfth` |
| SLVT share | <= 25% | 0.57% | `clean_twelfth`, slvt_share script |
| Utilization | under the 62% density | 54.24% (script), 55.84% (sign-off) | `clean_twelfth`, utilization script |
| Spare cells | 75 groups as planned, every register within 30 um (specification, section 10) | 1,500 cells, 169.5 um2 (1.24% of the cell area), farthest register 28.0 um | `clean_twelfth`, check_spares script |
| Scan chains | 8, balanced, shift through each | 7 x 1,732 to 1,733 on det_clk, 407 on ring_clk, all shift; 150 spare flops off the chains | `clean_twelfth`, scan_shift script |
| Routing, DRC, LVS | clean | 0 router markers; routing, DRC and LVS pass | `clean_twelfth` |
| Equivalence with synthesis | proved | pass, 12,533 of 12,533 registers | `clean_twelfth` |
| RTL against the final netlist | proved, random runs equal | pass; 365 of 39,211 points rest on random cycles, 0 differences in 64 random runs | `clean_twelfth` |
| Static IR drop | <= 2.5% per rail | VDD 1.76%, VSS 2.30% | `clean_twelfth` |
| Power, workload at TT | reported | 95.8 mW (50.9 mW in the SRAMs) | `clean_twelfth` |
| No shape on M8, M9, V7, V8 | none | none, in 6_final.gds and the view GDS | `clean_twelfth`, gds_layers script |
| Hand-off views | all built, checks pass | all built; pins, trial, timing (models within 1.19 ps), feeds, SDC and GDS pass, each bad input rejected | `clean_twelfth`, views checks |
| Metal-only ECO drill | frozen base layers, equivalence with the changed RTL, routing, DRC and LVS pass | not met on release 1.3: the edits applied, and the route ended with 6 shorts, so no database was judged; all five passed on a test base of release 1.2 | `meco_drill_13` (run record metal_eco_drill) |

## What is closed and what is open

Closed (at commit `d2ae31b`, run in clean_twelfth):
- Specification, interface, review table and integration notes (doc/).
- Bit-accurate reference model (model/) and full-size RTL (rtl/), with the
  self-checking bench (tb/) checking every beat against the model.
- Soft output updated over the decision depth (specification, section
  3.4), with the directed cases of the specification asserted in the bench.
- Sector numbers and blocks in flight (design review, case S9, run record
  sector_hold).
- Spare cells (specification, section 10, run record spare_cells): 75
  groups of 20 cells in the ten det_clk regions and the north strip,
  created at global placement, tied low and kept through the flow, with a
  table for metal fixes written by the final stage and an own check that
  holds them to the plan.
- The ID register's revision field (bits 7:0, interface specification,
  section 3.2) read from tie cells that a metal change can swap; the ID
  still reads 0x7D3E_0100 and the bench passes unchanged.
- The metal-only ECO procedure: `make meco ECO=NAME` from a released
  final database and a patch folder eco/NAME/, with its own sign-off
  configuration (signoff/tdmr_det_meco.toml). Its drill passed frozen,
  equivalence, routing, DRC and LVS on a test base of release 1.2 (run
  record metal_eco_drill); on release 1.3 it is open (below).
- The det_clk structure of the specification, section 5.1: a trunk on M6
  and M7 from the south pin to ten region roots, with branches that bend
  round the SRAMs, register and gate heads in each region with pads that
  balance the groups and the regions, lane units clocked from their lane's
  half, the ECS expand gates on the region of the branch-metric registers
  that launch into them, distant clock gates on heads of their own, leaf
  buffers at the centre of their registers, and a buffer chain from the
  region root to each SRAM clock, sized for a 40 ps lead at FF (run
  records clock_structure, leaf_drivers and worst_paths).
- Clock-path slew: a limit of 85 ps at SS on every pin of both trees
  (specification, section 8), set in the SDC and read on the final layout
  by scripts/clock_slew.sh in every mode and corner; 73.7 ps, 11.3 ps
  under the limit.
- The ECO stage between route and fill, with the pin-access rerun and the
  marker rounds (run record eco_stage); clean_twelfth needed no repair
  there.
- scan_en timed in the shift mode to every scan flop's SE pin and every
  clock gate's test enable (run record scan_enable).
- RTL comparison with array registers named by element and bit (run
  record register_names).
- Static IR drop on both rails (run record ir_buffers).
- The project's own checks: scan shift, four-state reset simulation, SLVT
  share, det_clk insertion (fails without the sign-off SS parasitics),
  utilization, spare cells, GDS layers, record width, clock-path slew,
  route markers, the floorplan and scan check at global placement, and the
  view checks, each with a bad input that it rejects.

Open (listed in signoff/pending where a check judges it; the rest are
targets of the specification and known weaknesses):
- Sign-off's electrical check does not judge the SDC's clock-path slew
  limit: OpenSTA looks the limit up only on pins of an ideal clock.
  scripts/clock_slew.sh stands in ('tool:' row clock_path_slew).
- The worst setup path at SS (+9.8 ps) runs inside u_bm1 from a register
  below its target gate in centre_west_south to one in ecs_west_south's
  register tree, and pays 63.8 ps of skew with 6.0 ps given back, since the
  branch-metric unit spans two regions. The worst hold path at FF (+6.0 ps)
  runs from a splitter register of both lanes in west_north to lane 1's
  issue register in west_south (43.7 ps). The ECS expand gate's registers
  now share a root with the branch-metric registers but not with the ECS
  registers of the east column that also launch into them (run record
  worst_paths).
- The regions are balanced on placement estimates. A balance on the
  global route was tried and not kept: a pad is worth 22 ps there, more
  than the spread, and the next estimate stopped with EST-0104 (run record
  worst_paths).
- The metal-only ECO drill on the release 1.3 database applied its edits
  (revision bit 0 to its tie-high, two spare buffers of the nearest
  group) and ended its route with 6 shorts on M2 and M3, at the spare
  group and on a scan-enable net that the pin-access rerun had rerouted.
  The session stops before writing a database, so frozen, equivalence,
  routing, DRC and LVS have no verdict on release 1.3 (run record
  metal_eco_drill).
- The ECO stage stops on markers that its rounds can't clear: run dev_d1
  ended with 13 after rerouting the marker nets and then the 531 nets
  within 2 um (run record eco_stage).
- Register clock-pin slew at TT rose from 34.9 to 51.4 ps (limit 60 ps),
  at u_ecs0's registers.
- ring_clk register skew at the clock stage is 28.0 ps.
- The spare groups stand at places chosen from one global placement; the
  script that chose them is not kept, and check_spares reports a register
  that falls out of reach.
- Survivors of the mutant draws: write_record bit 65 and the table's chip
  enable are invisible at the ports, an ECS window-vector bit is shown
  equivalent (run record bench_tags), and the pending-free count survivor
  of the control draw is invisible with every reset of the specified
  minimum length (run record bench_first).
- The bench's release bound for a held sector number (eight det_clk
  cycles, interface specification, section 2.1) is the bench's own limit;
  the RTL took at most four.
- The planned size: 83,509 cells at M = 6 against the estimated 51,000
  (specification, section 9).
- The shift mode's scan_en timing assumes that the SoC meets both scan_en
  budgets at once and changes scan_en only with both clocks at the shift
  period (specification, section 5.3).

## RTL freeze

The RTL was frozen at commit `2edc869`, and the outline with it (core
250.07 x 166.59 um, die 254.394 x 170.91 um, 43,478 um2). The soft-output
update changed it at commits `e8f9a90` and `4bd156f`. Two failing checks
changed it again: the RTL comparison's cycle-0 differences (commit
`ab9e3e9`) and the bench run tags of design review case S9 (commit
`9b8256b`). The metal-programmable revision of the ID register changed
it at commit `ae20c59` (design review, finding V1); the ID still reads
0x7D3E_0100. The freeze is now commit `ae20c59`, and the outline stays.
Later RTL changes need a reason from a report, a review or a failing test.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, with SRAM, clock-gate and synchronizer wrappers |
| sim/ | simulation models of the three fakeram7 macros and of the tie cells, for the project's own Icarus check |
| model/ | bit-accurate reference model (tdmr_ref_pkg) |
| tb/ | self-checking top-level bench |
| constraints/ | SDC by clock and interface, and the flow, func and shift entry files |
| flow/ | stage library (flow/lib), the block's setup, floorplan, power, clock, spare and ECO files (flow/tdmr_det), stack set-up (flow/stack) |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and run records |
| eco/ | metal-only ECO patches (eco/drill_revision, the drill) and the base fingerprint of release 1.3 (eco/base) |
| tests/cases/ | inputs that the project's negative tests build from |
| tests/meco/ | builder of the test base on which the ECO procedure was first tried |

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
unconnected supplies), the floorplan check and its negative test, the
spare check and its negative test on the globally placed database, and
`signoff run --early` on that database. It took 9 min 5 s on a fresh clone
of commit `d2ae31b` with an empty HOME, beside the release run, and 7 min
34 s on a fresh clone of commit `25af285`, each with every group and check
passing and exit status 0.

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

## Metal-only ECO

A fix after tape-out that changes metal alone is a patch folder eco/NAME/
(metal.eco, the spare and tie connections, and rtl.patch, the RTL change).
`make meco ECO=NAME` applies it to the released final database
(`MECO_BASE`, default build/tdmr_det/6_final.odb) by reconnecting spare
and tie cells only, stops if any cell would change, reroutes the changed
nets, and writes the database, netlist and GDS under build/meco/NAME/ with
the patched RTL's synthesis beside them. Because make rebuilds that base,
`make base-check` first holds it to the fingerprint of the released layout
(eco/base/release_1_3.txt: cells, fill, pins, outline and every layer's
shapes). `signoff run
signoff/tdmr_det_meco.toml --only frozen,equiv,routing,drc,lvs` judges the
result: the base layers, pins and outline must equal the release's, and
the layout must equal the changed RTL. The integration notes describe the
patch commands. eco/drill_revision raises the revision to 0x01 and puts a
spare buffer pair into one net; it is a drill, and the product keeps
revision 0x00 (run record metal_eco_drill).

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
| 1.3 | `d2ae31b` | `clean_twelfth` | SIGNOFF PASS, 28 groups; `signoff run --release` on its build SIGNOFF PASS, 29 groups |

Before release 1.2, runs `clean_sixth` to `clean_ninth` (commits
`ab190b5` to `4aa8062`) failed sign-off and `clean_tenth` (commit
`a11f9f4`) stopped in the ECO stage (run records of each). Before release
1.3, run `dev_d1` (commit `e85e075`) stopped in the ECO stage (run record
eco_stage). Releases 1.1 to 1.3 stay buildable from their commits: `make
signoff` on a clone of `d8073c3`, `0385437` or `d2ae31b` rebuilds them.
Commits after `d2ae31b` change the metal-only ECO script (flow/lib/meco.tcl,
which `make signoff` does not run: at `d2ae31b` it stopped on the release
database at its first spare, whose dont_touch it did not lift), run
records, pictures, the integration notes and the README.
