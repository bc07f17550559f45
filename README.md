# tdmr_det: joint two-track soft detector

tdmr_det detects two adjacent tracks of a two-dimensional magnetic recording
read channel together. It takes both readers' equalized samples, runs an
M-algorithm (M = 6) over pattern-dependent, noise-predictive branch metrics
on the joint bit pair, and sends a 6-bit LLR for every bit of each track to
the LDPC decoder, 1.75 bit pairs per cycle at 850 MHz. It is one flat ASAP7
block on a seven-layer stack (M1 to M7) with 21 SRAM macros, placed twice in
a hard-disk-drive SoC between the equalizer (west) and the decoder (east).

![Routed block](doc/layout.png)

The picture shows the routed block of run `clean_second`, drawn from its
final database by `make picture`. Registers are coloured by unit and other
cells are grey. The sample buffers stand in the west band and the history
banks in the east band, with the predictor table at the center-west.

**The block is not signed off.** The release run (`make signoff` from a
clean checkout of commit `02ecfe1`, run `clean_second`) ended SIGNOFF FAIL:
static IR drop on VSS reads 2.5034% against 2.5%, the RTL comparison finds
24 cycle-0 differences at history-macro write data, and the bench run tags
shows the 4-bit sector number repeating while the earlier sector still has
beats in flight. signoff/pending lists every open item with its figure.

## Targets and results

The table compares the specification's targets with run `clean_second`
(commit `02ecfe1`, RTL of commit `4bd156f`): `make signoff RECORD=1` on a
fresh clone, which ran `signoff run` and the project's own checks. Bench,
coverage and mutant figures without the run tags come from the scratch
configuration of run record bench_tags. Figures that rest on the SRAMs'
abstract, typical-only views (timing through the macros, power, IR drop)
are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Steady-state throughput | >= 1,750 pairs per 1,000 cycles | 1,750 | `clean_second`, workload run |
| Bench runs on the RTL | all pass, under 40 s | 11 of 12 (tags fails), 7.4 s of simulation | `clean_second` |
| Line / branch coverage | >= 90% | not measured while tags fails; 99.46% / 99.36% without it | `clean_second`; bench_tags |
| Mutants caught | 85% of all, 70% of control | not drawn while tags fails; 27 of 30, 19 of 20 without it | `clean_second`; bench_tags |
| Record width at M = 6 to 9 | at most 128 bits | 84, 98, 112, 126 | record width script (CI) |
| LLR update depth | longer than the window at which fewer than 1% of LLRs change | 33 to 64 steps against 11 | `soft_window` |
| Cells | about 51,000 (size limit 102,000) | 82,520 synthesized, 92,757 placed | `clean_second` |
| Die area | 43,478 to 43,479 um2 | 43,478 (254.394 x 170.91 um) | `clean_second` |
| Setup at SS, routed, extracted | >= 0 | +3.1 ps (func) | `clean_second` |
| Hold at SS / TT / FF | >= 0 | +24.4 / +15.0 / +3.5 ps | `clean_second` |
| Port skew at det_clk registers | <= 58.8 ps | 43.6 ps (SS) | `clean_second` |
| Register skew | 58.8 ps (specification, section 8) | 84.1 ps | `clean_second` |
| det_clk insertion at SS | <= 350 ps | 220.7 to 316.8 ps | `clean_second`, clock_insertion script |
| Clock-pin slew at TT | <= 60 ps | 47.9 ps | `clean_second` |
| Net slew and capacitance | <= 320 ps, within Liberty | 0 pins over (worst 289.2 ps) | `clean_second` |
| SLVT share | <= 25% | 0.53% | `clean_second`, slvt_share script |
| Utilization | under the 62% density | 53.35% (script), 55.2% (sign-off) | `clean_second`, utilization script |
| Scan chains | 8, balanced, shift through each | 7 x 1,712 to 1,713 on det_clk, 407 on ring_clk, all shift | `clean_second`, scan_shift script |
| Routing, DRC, LVS | clean | 0 router markers; routing, DRC and LVS pass | `clean_second` |
| Equivalence with synthesis | proved | pass | `clean_second` |
| RTL against the final netlist | proved, random runs equal | all proved; 24 cycle-0 differences in random runs | `clean_second` |
| Static IR drop | <= 2.5% per rail | VDD 1.76%, VSS 2.5034% | `clean_second` |
| Power, workload at TT | reported | 95.4 mW (50.9 mW in the SRAMs) | `clean_second` |
| No shape on M8, M9, V7, V8 | none | none, in 6_final.gds and the view GDS | `clean_second`, gds_layers script |
| Hand-off views | all built, checks pass | all built; pins, trial, timing (models within 0.72 ps), feeds, SDC and GDS pass, each bad input rejected | `clean_second`, views checks |

## What is closed and what is open

Closed:
- Specification, interface, review table and integration notes (doc/).
- Bit-accurate reference model (model/) and full-size RTL (rtl/), with the
  self-checking bench (tb/) checking every beat against the model.
- Soft output updated over the decision depth (specification, section
  3.4): every LLR is compared with each path that merges into the decided
  path over 33 to 64 steps and with the list at the job's start, at one
  history read per pair. The bench asserts the directed cases of the
  specification, which fail on the previous RTL.
- Timing at every corner and mode, slew and capacitance, clock-pin slew,
  port skew, routing, DRC, LVS, equivalence with synthesis and gate
  simulation of every passing run, in run `clean_second`.
- Power grid with M6 straps over the whole core (specification, section
  7), with VDD at 1.76%.
- Scan chains stitched at global placement and reordered by clock arrival
  after the tree, keeping each chain's functional buffers in place.
- The project's own checks: scan shift, four-state reset simulation,
  SLVT share, det_clk insertion, utilization, GDS layers, record width,
  the floorplan and scan check at global placement, and the view checks.

Open (the first three stand in signoff/pending; the rest are targets that
sign-off does not judge, and known weaknesses):
- Sector number in flight (design review, case S9). Sectors of 32 steps or
  fewer take a number and give no block, and the traceback's job queues
  and output buffers hold several short blocks per context, so the 4-bit
  number repeats while the earlier sector still has beats to come (bench
  run tags, first at det cycle 2011 with llr_ready high). The RTL is
  frozen, so the run fails, and coverage, mutants and the run's gate
  simulation are not judged while it does. The fix named in the review is
  to hold smp_ready low at smp_first while the next number is still in
  flight.
- Static IR drop on VSS: 2.5034% at the top-left corner of the die, in the
  SRAM band farthest from the VSS feed points (run record clean_second).
- RTL comparison: 24 differences in cycle 0 of the random runs, at
  write-data bits 13, 27, 41 and 55 of the six lo history macros. They are
  the top bit of the competitor field of slots 0 to 3, held in registers
  without reset, and 0 from the first clock edge on. Which side of the
  comparison starts them differently was not traced.
- Register skew is 84.1 ps against the specification's 58.8 ps target. A
  balancing of gates and port leaves to the mean was tried on the frozen
  and the soft-output netlists and widened every spread on the latter
  (run record clock_tree); the flow keeps the tree builder's own tree.
- The ECO stage reads the routed slack and passes the database on. An ECO
  that reroutes only the changed nets did not converge (run record
  eco_held); the last violations were instead closed by margins at global
  route, derived from run `clean_first`.
- Two survivors of the default mutant draw are invisible at the ports (a
  slot-4 merge bit and the table's chip enable), a window-vector bit of the
  ECS is shown equivalent (run record bench_tags), and the pending-free
  count survivor of the control draw is invisible with every reset of the
  specified minimum length (run record bench_first).
- The planned size: 82,520 cells at M = 6 against the estimated 51,000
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
`signoff run --early` on the placed database. It took 6 min on a fresh
clone of commit `4f936ad` with an empty HOME, and ends with the bench,
coverage and mutants groups OPEN on the listed run tags.

`make signoff` rebuilds the block from a clean checkout to GDS, runs
`signoff run signoff/tdmr_det.toml` and then the project's own checks
(scripts/checks.mk). `make signoff RECORD=1` also renews runs/signoff.csv,
after a change that moves the recorded figures. The stages can also be run
one at a time: `make synth`, `floorplan`, `global`, `place`, `cts`, `grt`,
`route`, `fill`, `eco`, `final`, `gds`. `make picture` draws doc/layout.png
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

## Release 1.0

Release 1.0 is the commit tagged v1.0. Its flow, constraints,
RTL and configuration are those of commit `02ecfe1`, at which `make signoff
RECORD=1` ran once from a clean checkout (run `clean_second`, run record
runs/clean_second.rst); the later commits change documents, run records,
the pictures, signoff/pending and the picture script only.

- Verdict: SIGNOFF FAIL, with 22 groups passed, rtl and ir failed, and
  bench, coverage, mutants and gatesim open on the listed run tags. The
  project's own checks all passed, and each check with a bad input
  rejected it. The whole run took 1 h 55 min.
- Open items, exactly as signoff/pending lists them:

  - `tdmr_det:bench:run/test=tags`: bench run tags: a sector number repeats while the earlier sector still has beats to come (first at det cycle 2011, with llr_ready high), after 15 sectors of 32 steps or fewer, which take a number but give no block, and with one-block sectors of 34 steps, which put 29 blocks in flight against the twelve of the specification (design review, case S9; the RTL is frozen)
  - `tdmr_det:coverage:run`: bench run tags fails on the RTL, so coverage is not measured; without that run the bench covers 99.46% of lines and 99.36% of branches (run record bench_tags)
  - `tdmr_det:mutants:run`: bench run tags fails on the RTL, so no mutant is drawn; without that run the bench catches 27 of 30 and 19 of 20 (run record bench_tags)
  - `tdmr_det:gatesim:synth/test=tags`: bench run tags fails on the synthesized netlist as on the RTL (design review, case S9)
  - `tdmr_det:gatesim:final/test=tags`: bench run tags fails on the final netlist as on the RTL (design review, case S9)
  - `tdmr_det:ir:drop/VSS`: clean_second: 2.5034% (17.5 mV) at clock_sram_u_split_u_buffer_0_u_macro (12.15, 168.48), the top-left corner of the die in the SRAM band, 22 um above the last row of VSS feed points; limit 2.5%; VDD 1.76%
  - `tdmr_det:rtl:random`: clean_second: 24 differences in the random runs, all in cycle 0, at write-data bits 13, 27, 41 and 55 of the six lo history macros, which are the top bit of the competitor field Q of slots 0 to 3 (write_record, no reset); that bit is 0 after the first clock edge, since competitors come from slots 0 to 3 only, and every output, register, clock, reset and macro input is proved equal; which side of the comparison starts it differently was not traced

- Not run: `signoff run --release`, since not every check passes. The
  views were built and checked from the database of run `clean_second` as
  part of its own checks.

The block is not signed off, and the release goes on from the routed
database of run `clean_second`, the best so far.
