.. ============================================================================
.. clean_thirteenth.rst: release run of release 1.4
.. ============================================================================

========================================================
Run Record: Release Run of Release 1.4
========================================================

1 Run
=====

``make signoff RECORD=1`` ran on a fresh clone of commit ``1cfbccf``, with
build/ a new cache folder, on 8 threads (4 for the metal-only ECO). Nothing
in the clone changed during the run. A first start on commit ``451da6e``
was cut off in the clock stage when its machine was shut down, and the
commit after it changed only the specification, the integration notes and
a run record. A CI run and the drill of run record metal_eco_drill
(section 1.5) shared the machine, the drill reading this run's base
database in place.

The steps of ``make signoff`` and their times are listed below.

=====================================================  ==============
Step                                                   Ended
=====================================================  ==============
Synthesis to placement of the base                     06:08
Clock stage                                            06:30
Global route                                           06:58
Detailed route                                         07:39
ECO stage (nothing to repair), fill, final stage       07:44
GDS of the base                                        07:47
base-check against eco/base/release_1_3.txt            07:48
Synthesis of the release 1.4 RTL                       07:50
Metal edits of eco/cmd_lost                            07:54
ECO route, two rounds                                  08:04
Final database, GDS and wire comparison                08:05
Timing of base and revision on the flow's extraction   08:10
``signoff run signoff/tdmr_det_meco.toml --record``    08:25
Own checks on the revision                             08:46
Hand-off views of the revision and their checks        09:00
=====================================================  ==============

The ECO stage's pass-through copy keeps the routed database's date, so
make ran that stage again after base-check, as in clean_twelfth. It found
nothing to repair, and the fill, final and GDS stamps were unchanged, so
the base's final database kept its date of 07:43:58 and was not rebuilt.
RECORD=1 added the tdmr_det_meco rows to runs/signoff.csv in the clone,
and that file is taken as the release record.

2 Base
======

The rebuilt base matched the release 1.3 fingerprint in all 18 sections:

.. code-block:: text

   base_check: cells    match       93725 items, reference     93725 items
   base_check: fill     match      149666 items, reference    149666 items
   base_check: pins     match         289 items, reference       289 items
   base_check: outline  match        2437 items, reference      2437 items
   base_check: M7       match      149898 items, reference    149898 items
   PASS base_check 18 sections match eco/base/release_1_3.txt

3 Metal Edits and Route
=======================

.. code-block:: text

   meco: 10 spares used, 23 nets to reroute
   meco_route: 92984 nets held with 159223 patches, 23 changed and 0 freed nets to route
   meco_route: 1 markers, held nets freed for the next round: _061487_
   meco_route: 92983 nets held with 159223 patches, 23 changed and 1 freed nets to route
   meco_route: 0 markers, none on a held net
   meco_splice: 23 nets spliced into build/meco/cmd_lost/6_final.def.new
   meco: 0 markers, 0 unrouted nets

The edits used the flop, three NAND2, three NOR2, two AOI21 and the
inverter of group ecs_west_north_g6, and moved revision bit 0 to its
tie-high. Of the 23 changed nets, 22 were routed; u_ring.revision[0] kept
only its tie-low pin and has no wire. The first round's marker named the
held net ``_061487_``, which the second round routed again, so one net was
rerouted beyond the patch's own. The wire comparison found 24 nets with
other routing (10 new, 14 existing), the components, pins and supply nets
unchanged, and statements changed on M1 to M7. The changed nets' wiring by
layer is listed below.

=====  ===========  ==========  ====  ===========  ==========
Layer  Base (um)    ECO (um)    Via   Base         ECO
=====  ===========  ==========  ====  ===========  ==========
M2     42.8         18.8        V1    119          130
M3     89.1         35.5        V2    196          174
M4     35.2         94.2        V3    65           135
M5     91.6         112.7       V4    19           121
M6     44.4         54.0        V5    4            15
M7     0            82.6        V6    0            5
=====  ===========  ==========  ====  ===========  ==========

The M2 and M3 figures equal those of the last development run on
clean_twelfth's database (meco_cmd_m4, run record metal_eco_drill,
section 1.4), whose base and inputs were the same.

4 Verdict
=========

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 455 s
   PASS  equiv        6 of 6 items passed, 298 s
   PASS  slack        36 of 36 items passed, 274 s
   PASS  clocks       16 of 16 items passed, 629 s
   PASS  routing      7 of 7 items passed, 808 s
   PASS  drc          3 of 3 items passed, 867 s
   PASS  rtl          7 of 7 items passed, 877 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tdmr_det_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

frozen found 0 changes in base_layers, pins and outline, with 24 nets
rerouted and no cell added, removed, resized or moved. equiv proved 12,534
of 12,534 registers and 100 of 100 outputs equal to the synthesis of the
release 1.4 RTL. rtl proved 12,239 of 12,563 registers' next states equal
to the release 1.4 RTL; 324 of 39,214 compare points rest on random
cycles, and 64 random runs of 20,000 cycles found 0 differences. bench passed its 12 runs on the release 1.4 RTL, gatesim passed
them on the synthesized and final netlists, and mutants caught 27 of 30
(2 more equivalent) and 19 of 20 in the control draw.

The project's own checks of ``make signoff`` passed on the revision's
database:

.. code-block:: text

   PASS scan_shift 8 chains, 12533 flops, 1989 shifts, lengths 0:1732 1:1732 2:1732 3:1733 4:1732 5:1732 6:1733 7:407
   scan_shift: 1 spare flops in use, off the chains: spare_ecs_west_north_g6_flop_0
   PASS x_check 0 unknown control outputs in 462 det_clk and 51 ring_clk cycles from the time each reset acts
   PASS slvt_share 0.57% SLVT (535 of 93704 standard cells, limit 25%)
   PASS clock_insertion SS max 321.0 ps, min 219.9 ps, limit 350 ps, 12147 sinks
   PASS utilization 54.24% of the core (limit 62%)
   PASS gds_layers 0 shapes on M8, M9, V7 and V8 in 6_final.gds (tdmr_det, 150 cells)
   PASS clock_slew 6 mode and corner sessions, worst slew 73.7 ps (func SS)
   PASS check_spares 1500 spares in 75 groups as planned, 10 used, every register within 30.0 um
   PASS check_revision revision field reads 0x01
   PASS cmd_lost_mutants 11 of 11 mutants caught in 377 s

Each bad input was rejected: insertion without the SS SPEF, the clock
slew check's weak SRAM clock buffer, the spare check's deleted group, the
route check's marker and removed wire, the GDS layer check's M8 shape, the
revision check's raised bit 7, base-check's moved register, and the
hand-mutant check's mutant that clears before it sets. The views of the
revision were built, and every view check passed and rejected its bad
input; the timing models agreed with flat timing within 1.19 ps
(llr_valid[1]). ``make signoff`` ended with exit status 0 after 2 h 58 min
37 s, at a peak of 16.6 GB.

``signoff run --release`` on the build, with a folder of its own for its
logs, ended:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tdmr_det_meco: 30 passed; not applicable: antenna, rebuilt, levels, faults

After the run, the release 1.3 views were written from the rebuilt base in
the same clone (``make views``), and ``make views-diff`` compared the
revision's views with them (integration notes, section 13.3): 14 pins of
the SS models and 9 of the FF models moved by more than 0.5 ps or
0.05 fF, all of them ring pins, the largest ring_in_data[2]'s setup at SS
(63.5 to 142.3 ps), and the abstract is equal. The base fingerprint of the
revision's database (scripts/base_check.sh) matched cells, fill, pins,
outline and V0 and found M1 to M7 and V1 to V6 changed.

5 Figures
=========

Figures come from sign-off's report (report.json) and the own checks.
The new flop's paths come from sessions on the final database with
sign-off's parasitics and the func SDC, one corner loaded in each. The
figures of clean_twelfth are those of its run record.

========================================  ==================  ==================
Figure                                    clean_twelfth       clean_thirteenth
========================================  ==================  ==================
Setup at SS, func / shift                 +9.8 / +569.3 ps    +9.8 / +569.3 ps
Hold at SS / TT / FF                      +15.9 / +15.8 /     +15.9 / +15.8 /
                                          +6.0 ps             +6.0 ps
cmd_lost flop D, hold at FF / SS          none                +24.9 / +58.7 ps
cmd_lost flop D, setup at SS              none                +4,839.0 ps
Register skew at SS (sign-off)            48.7 ps             48.7 ps
Port skew, func det_clk at SS             19.0 ps             19.0 ps
det_clk insertion at SS                   219.9 to 321.0 ps   219.9 to 321.0 ps
Worst clock-path slew at SS               73.7 ps             73.7 ps
Register clock-pin slew at TT             51.4 ps             51.4 ps
Placed cells                              93,704              93,704 (10 spares
                                                              in use)
Synthesized cells / registers             83,509 / 12,533     83,537 / 12,534
Utilization, script / sign-off            54.24% / 55.84%     54.24% / 55.84%
Wire length                               691,736 um          691,831 um
Power, workload at TT                     95.8 mW             95.8 mW
Static IR drop, VDD / VSS                 1.76% / 2.30%       1.76% / 2.30%
Mutants, all / control                    27 of 30 /          27 of 30 /
                                          19 of 20            19 of 20
========================================  ==================  ==================

The worst setup path (u_bm1.h0_diff[0][2] to u_bm1.error_big[0][1]) and
the worst hold path at FF (u_split.run_index[1][0] to
u_split.g_lane[1].issue_q[0]) are those of clean_twelfth, with the same
slack. The cmd_lost flop's hold path at FF runs from its own QN through
the AOI21 of its next-state term:

.. code-block:: text

   117.8 ^ spare_ecs_west_north_g6_flop_0/CLK (SDFHx1_ASAP7_75t_L)
   151.9 ^ spare_ecs_west_north_g6_flop_0/QN (SDFHx1_ASAP7_75t_L)
   157.5 v spare_ecs_west_north_g6_aoi21_0/Y (AOI21x1_ASAP7_75t_L)
   157.5 v spare_ecs_west_north_g6_flop_0/D (SDFHx1_ASAP7_75t_L)
   132.6   data required time
    24.9   slack (MET)

6 Open After This Run
=====================

- signoff/pending keeps one 'tool:' row (clock_path_slew). The electrical
  group passed 13 of 13 items on this run, and again on a copy of its
  database with one SRAM clock buffer set to BUFx2 (the clock slew check's
  bad input, 120.4 ps at u_split.u_buffer_2.u_macro/clk at SS), with
  ``signoff run signoff/tdmr_det_meco.toml --only electrical``.
  scripts/clock_slew.sh stands in.
- The mutant draws of sign-off reach none of the new logic: they are the
  draws of release 1.3, with the same survivors. The hand-mutant check
  (scripts/cmd_lost_mutants.sh) covers the cmd_lost logic.
- The cmd_lost flop is on no scan chain, so its next-state gates are not
  tested by scan.
- The worst setup and hold paths above cross regions, and the register
  clock-pin slew at TT stays at 51.4 ps; both fixes need base layers
  (design review, findings W4 and W5).
- The ECO stage's copy keeps the routed database's date (section 1).
- drc drew 94 of the die's 468 windows, and whether they cover the
  changed wires was not read.
