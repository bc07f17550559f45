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
Release 1.4 keeps every cell of that layout in place. Registers are
coloured by unit and other cells are grey. The sample buffers stand in the
west band and the history banks in the east band, with the predictor
table at the center-west. runs/spare_cells.png shows where the 75 spare
groups stand.

**Signed-off block: release 1.4, commit `1cfbccf`.** Release 1.4 is the
metal-only revision 0x01 of release 1.3: STATUS bit 2 (cmd_lost) tells a
dropped COMMAND from a dropped data write, and the ID reads 0x7D3E_0101
(interface specification, sections 3.2 and 3.4). It keeps release 1.3's
base layers and changes M1 to M7 and V1 to V6. Its release run
`clean_thirteenth` (`make signoff RECORD=1` from a fresh clone of that
commit, build/ a new cache folder, 8 threads, nothing in the clone changed
during the run) rebuilt release 1.3, matched it to the release 1.3
fingerprint in all 18 sections, applied eco/cmd_lost and ended SIGNOFF
PASS on signoff/tdmr_det_meco.toml with 29 groups passed and 5 not
applicable. Every own check of `make signoff` passed on the revision, and
make exited 0 after 2 h 58 min (run record runs/clean_thirteenth.rst).
`signoff run --release` on that build then ended SIGNOFF PASS with 30
groups passed, the record among them. Release 1.3 (commit `d2ae31b`, run
`clean_twelfth`) stays signed off as the base that the masks were made
from.

The table compares the two releases (sign-off's report, the own checks,
and sessions on each final database with sign-off's parasitics for the
paths; skew is the launch arrival less the capture arrival, before the
clock reconvergence pessimism that the path gets back). The metal edit
moved no det_clk figure.

| Figure | clean_twelfth (1.3) | clean_thirteenth (1.4) |
|---|---|---|
| ID / STATUS bits | 0x7D3E_0100 / busy, overrun | 0x7D3E_0101 / busy, overrun, cmd_lost |
| Register skew at SS (sign-off) | 48.7 ps | 48.7 ps (target 58.8 ps) |
| Port skew (sign-off figure, shift) / func det_clk at SS | 26.9 / 19.0 ps | 26.9 / 19.0 ps |
| det_clk insertion at SS (script) | 219.9 to 321.0 ps | 219.9 to 321.0 ps (limit 350 ps) |
| Worst clock-path slew at SS, any tree pin | 73.7 ps | 73.7 ps (limit 85 ps) |
| Register clock-pin slew at TT | 51.4 ps | 51.4 ps (limit 60 ps) |
| Worst setup path at SS | +9.8 ps, u_bm1.h0_diff[0][2] to u_bm1.error_big[0][1], skew 63.8 ps, 6.0 ps given back | the same path and slack |
| Worst hold path at FF | +6.0 ps, u_split.run_index[1][0] to u_split.g_lane[1].issue_q[0], skew 43.7 ps, 7.7 ps given back | the same path and slack |
| cmd_lost flop D, hold at FF / setup at SS | none | +24.9 / +4,839.0 ps |
| Placed cells | 93,704, of which 1,500 spares | 93,704, of which 1,500 spares, 10 in use |
| Synthesized cells / registers | 83,509 / 12,533 | 83,537 / 12,534 |
| Utilization (script after placement / sign-off) | 54.24% / 55.84% | 54.24% / 55.84% |
| Wire length | 691,736 um | 691,831 um |
| Power, workload at TT | 95.8 mW | 95.8 mW |
| Static IR drop, VDD / VSS | 1.76% / 2.30% | 1.76% / 2.30% |

## Targets and results

The table compares the specification's targets with run
`clean_thirteenth`: `make signoff RECORD=1` on a fresh clone of commit
`1cfbccf`, which ran `signoff run signoff/tdmr_det_meco.toml` on the
release 1.4 revision and the project's own checks (run record
runs/clean_thirteenth.rst). Figures that rest on the SRAMs' abstract,
typical-only views (timing through the macros, power, IR drop) are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Steady-state throughput | >= 1,750 pairs per 1,000 cycles | 1,750 | `clean_thirteenth`, workload run |
| Bench runs on the RTL | all pass, under 40 s | 12 of 12 on the release 1.4 RTL, 6.2 s of simulation | `clean_thirteenth` |
| Line / branch coverage | >= 90% | 99.50% / 99.40% | `clean_thirteenth` |
| Mutants caught | 85% of all, 70% of control | 27 of 30 (2 more equivalent), 19 of 20; the draws reach none of the cmd_lost logic, whose 11 hand mutants are all caught | `clean_thirteenth`, cmd_lost_mutants script |
| Record width at M = 6 to 9 | at most 128 bits | 84, 98, 112, 126 | record width script (CI) |
| LLR update depth | longer than the window at which fewer than 1% of LLRs change | 33 to 64 steps against 11 | `soft_window` |
| Cells | about 51,000 (size limit 102,000) | 83,537 synthesized, 93,704 placed | `clean_thirteenth` |
| Die area | 43,478 to 43,479 um2 | 43,478 (254.394 x 170.91 um) | `clean_thirteenth` |
| Setup at SS, routed, extracted | >= 0 | +9.8 ps (func), +569.3 ps (shift) | `clean_thirteenth` |
| Hold at SS / TT / FF | >= 0 | +15.9 / +15.8 / +6.0 ps | `clean_thirteenth` |
| Port skew at det_clk registers | <= 58.8 ps | 19.0 ps (func, SS); 26.9 ps in shift, whose limit is 500 ps | `clean_thirteenth` |
| Register skew | 58.8 ps (specification, section 8) | 48.7 ps | `clean_thirteenth` |
| det_clk insertion at SS | <= 350 ps | 219.9 to 321.0 ps | `clean_thirteenth`, clock_insertion script |
| Clock-pin slew at TT | <= 60 ps | 51.4 ps | `clean_thirteenth` |
| Clock-path slew at SS, every tree pin | <= 85 ps (specification, section 8) | 73.7 ps (leaf buffer inputs of the ecs_west_north register tree) | `clean_thirteenth`, clock_slew script |
| Net slew and capacitance | <= 320 ps, within Liberty | 0 pins over (worst 289.4 ps) | `clean_thirteenth` |
| SLVT share | <= 25% | 0.57% | `clean_thirteenth`, slvt_share script |
| Utilization | under the 62% density | 54.24% (script), 55.84% (sign-off) | `clean_thirteenth`, utilization script |
| Spare cells | 75 groups as planned, every register within 30 um (specification, section 10) | 1,500 cells, 10 of them in use by the revision, farthest register 28.0 um | `clean_thirteenth`, check_spares script |
| Scan chains | 8, balanced, shift through each | 7 x 1,732 to 1,733 on det_clk, 407 on ring_clk, all shift; 150 spare flops off the chains, the cmd_lost flop among them | `clean_thirteenth`, scan_shift script |
| Routing, DRC, LVS | clean | 0 router markers; routing, DRC and LVS pass | `clean_thirteenth` |
| Frozen base layers, pins, outline | equal to release 1.3 | 0 changes; the rebuilt base matched the release 1.3 fingerprint in 18 of 18 sections | `clean_thirteenth`, base-check |
| Equivalence with synthesis | proved | pass, 12,534 of 12,534 registers, against the release 1.4 RTL's synthesis | `clean_thirteenth` |
| RTL against the final netlist | proved, random runs equal | pass; 324 of 39,214 points rest on random cycles, 0 differences in 64 random runs | `clean_thirteenth` |
| Revision field | 0x01 (interface specification, section 3.2) | reads 0x01 from the tie cells | `clean_thirteenth`, check_revision script |
| Static IR drop | <= 2.5% per rail | VDD 1.76%, VSS 2.30% | `clean_thirteenth` |
| Power, workload at TT | reported | 95.8 mW (50.9 mW in the SRAMs) | `clean_thirteenth` |
| No shape on M8, M9, V7, V8 | none | none, in 6_final.gds and the view GDS | `clean_thirteenth`, gds_layers script |
| Hand-off views | all built, checks pass | all built from the revision; pins, trial, timing (models within 1.19 ps), feeds, SDC and GDS pass, each bad input rejected | `clean_thirteenth`, views checks |
| Metal-only ECO drill on release 1.3 | route with 0 markers; frozen, equivalence, routing, DRC and LVS pass | 0 markers in one round, all five pass | `meco_drill_final` (run record metal_eco_drill, section 1.5) |

## What is closed and what is open

Closed (at commit `1cfbccf`, run in clean_thirteenth; release 1.3's items
ran in clean_twelfth and again, on the rebuilt base, in clean_thirteenth):
- Release 1.4, the metal-only revision 0x01 (eco/cmd_lost; specification,
  section 10.6; interface specification, sections 3.2 and 3.4; integration
  notes, section 13): STATUS.cmd_lost set by a COMMAND dropped while busy
  and cleared by writing 1 to bit 2 or by the ring_clk reset, and the ID
  at 0x7D3E_0101 through revision bit 0's tie-high. One spare flop on a
  ring_clk leaf and nine spare gates of group ecs_west_north_g6 build it,
  with no cell added, moved, resized or swapped. The flop stays off the
  scan chains.
- The bench's cases for the new bit (eco/cmd_lost/tb.patch, listed with
  the bench's diff against release 1.3 in eco/cmd_lost/BENCH.rst) and the
  ID at 0x7D3E_0101, run by CI on the release 1.4 RTL; 11 hand mutants of
  the cmd_lost logic, all caught in CI and in `make signoff` (`make
  check-cmd-lost-mutants`).
- A metal-only ECO route that ends clean: the changed nets are routed
  alone in a session where every other wire and patch is held, with no M2
  and M3 capacity for them, and spliced back; a marker on a held net
  frees it for another round. The drill on release 1.3 ended with 0
  markers and passed frozen, equivalence, routing, DRC and LVS (run
  record metal_eco_drill), and the cause of the old shorts, a reroute of
  every net from its old guides, is recorded there.
- The base fingerprint of release 1.3 (eco/base/release_1_3.txt, from
  clean_twelfth's database, with its generator) and `make base-check`,
  which `make signoff` runs before the ECO and which rejects a base with
  one register moved. A rebuild of `d2ae31b` on 8 threads matched it (run
  record base_rebuild), and so did clean_thirteenth's base.
- The spare group places' generator (scripts/spare_places.tcl, `make
  spare-places`; run record spare_places), which reproduces 70 of the 75
  places from release 1.3's global placement.
- The cause of the TT clock-pin slew rise (run record clock_slew_tt), and
  the review findings W1 to W5 in the design review, section 5, with the
  runs that close W1 to W3 and the base revision that W4 and W5 wait for.
- The revision's hand-off views, their differences from release 1.3's
  (`make views-diff`), and the revision check of the ID's tie cells.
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
  section 3.2) read from tie cells that a metal change can swap.
- The metal-only ECO procedure: `make meco ECO=NAME` from a released
  final database and a patch folder eco/NAME/, with its own sign-off
  configuration (signoff/tdmr_det_meco.toml).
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
  route markers, the floorplan and scan check at global placement, the
  base fingerprint, the revision field, the cmd_lost hand mutants, and the
  view checks, each with a bad input that it rejects.

Open (listed in signoff/pending where a check judges it; the rest are
targets of the specification and known weaknesses):
- Sign-off's electrical check does not judge the SDC's clock-path slew
  limit: OpenSTA looks the limit up only on pins of an ideal clock.
  scripts/clock_slew.sh stands in ('tool:' row clock_path_slew). Tried
  again on clean_thirteenth's database with the own check's weak SRAM
  clock buffer (120.4 ps at the SRAM clock pin at SS), the electrical
  group still passed 13 of 13 items.
- Sign-off's mutant draws reach none of the cmd_lost logic: they drew the
  mutants of release 1.3 (one of them two lines lower in ring_node), with
  the same survivors. The hand-mutant check stands in for the new logic.
- The cmd_lost flop is on no scan chain, so its next-state gates (about
  10 cells and 30 pins) are not tested by scan (specification, section
  10.6).
- The ECO route holds the unchanged wires as special wires, and the
  router does not judge every corner rule against them. Keeping the
  changed nets off M2 and M3 cleared the one case seen, on a development
  run of eco/cmd_lost, but it is not shown to hold for every patch;
  sign-off's routing check stays the judge (run record metal_eco_drill,
  section 1.4).
- drc samples 94 of the die's 468 windows, and whether they cover the
  revision's changed wires was not read.
- The worst setup path at SS (+9.8 ps) runs inside u_bm1 from a register
  below its target gate in centre_west_south to one in ecs_west_south's
  register tree, and pays 63.8 ps of skew with 6.0 ps given back, since the
  branch-metric unit spans two regions. The worst hold path at FF (+6.0 ps)
  runs from a splitter register of both lanes in west_north to lane 1's
  issue register in west_south (43.7 ps). Both fixes need base layers
  (design review, finding W5; run record worst_paths).
- The regions are balanced on placement estimates. A balance on the
  global route was tried and not kept: a pad is worth 22 ps there, more
  than the spread, and the next estimate stopped with EST-0104 (run record
  worst_paths).
- Register clock-pin slew at TT is 51.4 ps (limit 60 ps), at one u_ecs0
  leaf net whose far registers stand 14 to 28 um from their buffer. The
  fix, a buffer of their own for registers over 20 um from their leaf
  buffer, waits for the next base revision (run record clock_slew_tt).
- The ECO stage stops on markers that its rounds can't clear: run dev_d1
  ended with 13 after rerouting the marker nets and then the 531 nets
  within 2 um. It shares the cause of the old metal-only ECO shorts, and
  the main flow's stage is left as it is because a change there would
  move the release 1.3 base (run records eco_stage and metal_eco_drill).
  Its pass-through copy keeps the routed database's date, so make runs it
  again after later targets, with identical output.
- The spare place generator reproduces 70 of the 75 places of release
  1.3; the other five differ by 0.1 to 4 um (run record spare_places).
- ring_clk register skew at the clock stage is 28.0 ps.
- Survivors of the mutant draws: write_record bit 65 and the table's chip
  enable are invisible at the ports, an ECS window-vector bit is shown
  equivalent (run record bench_tags), and the pending-free count survivor
  of the control draw is invisible with every reset of the specified
  minimum length (run record bench_first).
- The bench's release bound for a held sector number (eight det_clk
  cycles, interface specification, section 2.1) is the bench's own limit;
  the RTL took at most four.
- The planned size: 83,537 cells at M = 6 against the estimated 51,000
  (specification, section 9).
- The shift mode's scan_en timing assumes that the SoC meets both scan_en
  budgets at once and changes scan_en only with both clocks at the shift
  period (specification, section 5.3).

## RTL freeze and the two releases' sources

The RTL was frozen at commit `2edc869`, and the outline with it (core
250.07 x 166.59 um, die 254.394 x 170.91 um, 43,478 um2). The soft-output
update changed it at commits `e8f9a90` and `4bd156f`. Two failing checks
changed it again: the RTL comparison's cycle-0 differences (commit
`ab9e3e9`) and the bench run tags of design review case S9 (commit
`9b8256b`). The metal-programmable revision of the ID register changed
it at commit `ae20c59` (design review, finding V1). The freeze is commit
`ae20c59`, and the outline stays.

rtl/, tb/, model/ and sim/ hold release 1.3, the function of the base
layers from which the masks were made, and they stay as they are so that
make rebuilds that base exactly. Release 1.4 changes the function in metal
alone, so its RTL and bench are patches: eco/cmd_lost/rtl.patch and
eco/cmd_lost/tb.patch. `make release-1.4-sources` applies them to copies
of the committed files and writes build/release_1_4/ (rtl/, tb/, model/,
sim/ and design.json, which signoff/tdmr_det_meco.toml names as its
design). It stops if any of its inputs differs from the last commit. CI
runs the bench, coverage and mutants on those copies.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL of release 1.3, one module per file, with SRAM, clock-gate and synchronizer wrappers |
| sim/ | simulation models of the three fakeram7 macros and of the tie cells, for the project's own Icarus check |
| model/ | bit-accurate reference model (tdmr_ref_pkg) |
| tb/ | self-checking top-level bench of release 1.3 |
| constraints/ | SDC by clock and interface, and the flow, func and shift entry files |
| flow/ | stage library (flow/lib), the block's setup, floorplan, power, clock, spare and ECO files (flow/tdmr_det), stack set-up (flow/stack) |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and run records |
| eco/ | metal-only ECO patches: eco/cmd_lost (release 1.4: RTL, bench and metal patches with their notes), eco/drill_revision (the drill), and the base fingerprint of release 1.3 (eco/base) |
| tests/cases/ | inputs that the project's negative tests build from |
| tests/meco/ | builder of the test base on which the ECO procedure was first tried |
| tests/mutants/ | hand mutants of the release 1.4 cmd_lost logic, as patches on the release 1.4 RTL |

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

The test command is `make ci`, which `.ci/run` calls. It writes the
release 1.4 sources and runs `signoff run signoff/tdmr_det_meco.toml
--only lock,design,bench,coverage,mutants` on them, then the hand mutants
of the cmd_lost logic and their negative test, the record width
check, the GDS layer check's negative test, the four-state reset
simulation of the release 1.4 RTL, the flow through global placement with
its checks (unconstrained endpoints, constraints that match nothing,
illegal macros, unconnected supplies), the floorplan check and its
negative test, the spare check and its negative test on the globally
placed database, and `signoff run --early` on that database. Without the
hand mutants it took 11 min 52 s on a fresh clone of commit `1cfbccf` with
an empty HOME, beside the release run, with every group and check passing
and exit status 0. The hand mutants run beside the flow through global
placement (`make -j 3`); in sequence they had taken CI to 16 min 13 s.
CI took 12 min 42 s on a fresh clone of commit `b5c50b2` with an empty
HOME, every group and check passing and exit status 0.

`make signoff` signs off release 1.4. It rebuilds release 1.3 from a clean
checkout to GDS and checks the feed points, holds the rebuilt base to the
release 1.3 fingerprint (`make base-check`), applies eco/cmd_lost to it
(`make meco`), writes the release 1.4 sources, runs `signoff run
signoff/tdmr_det_meco.toml` on the revision, and then runs the project's
own checks, the revision and spare checks and the hand-off views on the
revision's database (`make revision-checks`). `make signoff RECORD=1` also
renews runs/signoff.csv. `make signoff-base` signs off the rebuilt base
alone with signoff/tdmr_det.toml and its own checks, as release 1.3 was.

The stages can also be run one at a time: `make synth`, `floorplan`,
`global`, `place`, `cts`, `grt`, `route`, `eco`, `fill`, `final`, `gds`.
The ECO stage repairs the routed block on its own extraction and reroutes
only the changed nets; with nothing to repair it passes the routed
database on unchanged. `make picture` draws doc/layout.png and `make
clock-picture` runs/clock_tree.png from the build, `make spares-picture`
runs/spare_cells.png from the clock-stage database, `make spare-places`
regenerates the spare group places from the global placement (run record
spare_places), and `make soft-window` runs the window study of the
soft-output update on the reference model. `make check-spares` holds the
spare cells of the final database to the plan (specification, section
10); `SPARES_DB=` points it at another database.

## Metal-only ECO

A fix after tape-out that changes metal alone is a patch folder eco/NAME/
(metal.eco, the spare and tie connections, rtl.patch, the RTL change, and
for a release tb.patch, the bench change). `make meco ECO=NAME` (default
cmd_lost) applies it to the released final database (`MECO_BASE`, default
build/tdmr_det/6_final.odb) by reconnecting spare and tie cells only, and
stops if any cell would change. It routes the changed nets alone in a
session where every other wire is held fixed, with no capacity on M2 and
M3 for them, frees a held net that a router marker names for the next
round, splices the routed nets into the edited DEF, and writes the
database, netlist and GDS under build/meco/NAME/ with the patched RTL's
synthesis beside them. Because make rebuilds that base, `make base-check`
first holds it to the fingerprint of the released layout
(eco/base/release_1_3.txt: cells, fill, pins, outline and every layer's
shapes). signoff/tdmr_det_meco.toml judges the result with the locked
limits: the base layers, pins and outline must equal the release's, and
the layout must equal the changed RTL. The integration notes, sections 12
and 13, describe the procedure and release 1.4. eco/drill_revision raises
the revision and puts a spare buffer pair into one net; it is a drill and
no release (run record metal_eco_drill).

## Views

The views of release 1.4 are written under build/meco/cmd_lost/views from
the revision's database by `make revision-views`, which `make signoff`
runs with their checks and bad inputs. `make views` writes those of the
base under build/tdmr_det/views and runs their checks (`make
views-check`), `make views-check-bad` runs each check on its bad input,
and `make views-diff` compares the two sets (integration notes, section
13.3). The views are the GDS, the netlists with and without physical
cells and the power-aware one, the abstract LEF, Liberty timing models and
SPEF at SS and FF, standalone SDC for func and shift, and the stack-cut
script. doc/integration.rst describes them and gives the pin, clock, power
and scan figures that the SoC needs.

## Release

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | `4f936ad` | `clean_second` | routed, not signed off |
| 1.1 | `d8073c3` | `clean_fifth` (flow of commit `c46c288`, record width script of commit `6afc9b7`) | SIGNOFF PASS, 28 groups; `signoff run --release` on its build SIGNOFF PASS, 29 groups |
| 1.2 | `0385437` | `clean_eleventh` | SIGNOFF PASS, 28 groups; `signoff run --release` on its build SIGNOFF PASS, 29 groups |
| 1.3 | `d2ae31b` | `clean_twelfth` | SIGNOFF PASS, 28 groups; `signoff run --release` on its build SIGNOFF PASS, 29 groups |
| 1.4 (revision 0x01 of 1.3) | `1cfbccf` | `clean_thirteenth` | SIGNOFF PASS on signoff/tdmr_det_meco.toml, 29 groups; `signoff run --release` on its build SIGNOFF PASS, 30 groups |

Before release 1.2, runs `clean_sixth` to `clean_ninth` (commits
`ab190b5` to `4aa8062`) failed sign-off and `clean_tenth` (commit
`a11f9f4`) stopped in the ECO stage (run records of each). Before release
1.3, run `dev_d1` (commit `e85e075`) stopped in the ECO stage (run record
eco_stage). Before release 1.4, a first start of `clean_thirteenth` on
commit `451da6e` was cut off in the clock stage when its machine was shut
down. Releases 1.1 to 1.3 stay buildable from their commits: `make
signoff` on a clone of `d8073c3`, `0385437` or `d2ae31b` rebuilds them,
and `make signoff-base` runs release 1.3's sign-off and own checks on the
base rebuilt at a later commit (it was not run at `1cfbccf`). Commits
after `1cfbccf` change run records and the table of runs,
runs/signoff.csv (taken from the run), the integration notes and the
README, and add the hand-mutant check to `make ci`; the design, flow,
constraints, patches and checks that `make signoff` runs are those of
`1cfbccf`.
