.. ============================================================================
.. clean_twelfth.rst: release run of release 1.3
.. ============================================================================

========================================================
Run Record: Release Run of Release 1.3
========================================================

1 Run
=====

``make signoff RECORD=1`` ran on a fresh clone of commit ``d2ae31b``, with
build/ a new cache folder, on 8 threads. Nothing in the clone changed
during the run. A first start on commit ``aab94ec`` was stopped in the
clock stage, when the ECO stage's marker rounds were extended. A CI run,
session probes, the ECO stage trials on dev_d1 and the metal-only ECO
drill shared the machine.

Stages: synthesis to placement 23:12 to 23:18, clock stage to 23:33,
global route to 23:50, detailed route to 00:20, ECO stage (nothing to
repair) and fill, final stage and GDS to 00:26, sign-off 13 min, then the
own checks and the views. RECORD=1 rewrote runs/signoff.csv in the clone,
and that file is taken as the release record.

The ECO stage passes the routed database on unchanged when there is
nothing to repair, by copying it, and the copy keeps the routed
database's date. Make then took the ECO stage's output as older than its
stamp, and the views' targets ran the ECO stage again during the own
checks. It found nothing to repair again, and the fill, final and GDS
stamps were unchanged, so nothing after it was rebuilt.

2 Verdict
=========

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 729 s
   PASS  routing      7 of 7 items passed, 772 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tdmr_det: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks of ``make signoff`` passed:

.. code-block:: text

   PASS scan_shift 8 chains, 12533 flops, 1989 shifts, lengths 0:1732 1:1732 2:1732 3:1733 4:1732 5:1732 6:1733 7:407
   PASS x_check 0 unknown control outputs in 462 det_clk and 51 ring_clk cycles from the time each reset acts
   PASS slvt_share 0.57% SLVT (535 of 93704 standard cells, limit 25%)
   PASS clock_insertion SS max 321.0 ps, min 219.9 ps, limit 350 ps, 12147 sinks
   clock_insertion: SS registers 271.8 to 321.0 ps, mean 293.6 ps, skew 49.2 ps
   PASS utilization 54.24% of the core (limit 62%)
   PASS gds_layers 0 shapes on M8, M9, V7 and V8 in 6_final.gds (tdmr_det, 150 cells)
   PASS clock_slew 6 mode and corner sessions, worst slew 73.7 ps (func SS)
   PASS check_spares 1500 spares in 75 groups as planned, 0 used, every register within 30.0 um

Each bad input was rejected (insertion without the SS SPEF, the clock
slew check's weak SRAM clock buffer, the spare check's deleted group, the
route check's marker and removed wire, the GDS layer check's M8 shape),
the views were built, and every view check passed and rejected its bad
input; the timing models agreed with flat timing within 1.19 ps
(llr_valid[1]). ``make signoff`` ended with exit status 0 after 117 min
40 s.

``signoff run --release`` on the build, with a folder of its own for its
logs, ended:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tdmr_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3 Figures
=========

Figures come from sign-off's report (report.json) and the own checks.
The paths and SRAM leads come from sessions on the final database with
sign-off's parasitics, one corner loaded in each.

========================================  ==============================
Figure                                    clean_twelfth
========================================  ==============================
Setup at SS, func / shift                 +9.8 / +569.3 ps
Hold at SS / TT / FF                      +15.9 / +15.8 / +6.0 ps
Register skew at SS (sign-off)            48.7 ps
Port skew, func det_clk at SS             19.0 ps
Port skew, sign-off figure (shift, SS)    26.9 ps
det_clk insertion at SS                   219.9 to 321.0 ps
Worst clock-path slew at SS               73.7 ps
Register clock-pin slew at TT             51.4 ps
SRAM clock lead at FF / SS                32.7 to 55.0 / 62.8 to 98.5 ps
Hold buffers: clock stage, global route,  597, 348, 213, 214
port, SRAM inputs
Placed cells                              93,704 (1,500 spares)
Synthesized cells                         83,509
Utilization, script / sign-off            54.24% / 55.84%
Power, workload at TT                     95.8 mW (50.9 mW SRAM)
Static IR drop, VDD / VSS                 1.76% / 2.30%
RTL comparison                            365 of 39,211 points on random
                                          cycles, 0 differences
Mutants, all / control                    27 of 30 / 19 of 20
========================================  ==============================

The 150 spare flops stayed off the chains and the clock trees, and the
final stage's table lists the 1,500 spares (farthest register 28.0 um
from a group). The trunk branches and bends were routed on M6 and M7.

4 Worst Paths
=============

The worst setup path at SS (func), +9.8 ps, runs inside u_bm1:

.. code-block:: text

   Startpoint: u_bm1.h0_diff[0][2]_reg
   Endpoint: u_bm1.error_big[0][1]_reg
     25.2  102.1 ^ clock_branch_centre_west_south/Y (BUFx16f_ASAP7_75t_L)
     45.5  147.6 ^ clock_root_centre_west_south/Y (BUFx16f_ASAP7_75t_L)
     36.7  184.2 ^ clock_far_gates_centre_west_south_0/Y (BUFx16f_ASAP7_75t_L)
     22.2  249.9 ^ u_bm1.u_target_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
      1.1  327.5 ^ u_bm1.h0_diff[0][2]_reg/CLK (SDFHx1_ASAP7_75t_L)
     21.5 1353.2 ^ u_bm1.error_big[0][1]_reg/D (SDFHx1_ASAP7_75t_L)
     21.2 1261.1 ^ clock_branch_ecs_west_south/Y (BUFx16f_ASAP7_75t_L)
     19.7 1299.0 ^ clock_root_ecs_west_south/Y (BUFx16f_ASAP7_75t_L)
      1.9 1439.7 ^ u_bm1.error_big[0][1]_reg/CLK (SDFHx1_ASAP7_75t_L)
      6.0 1410.7   clock reconvergence pessimism
            9.8   slack (MET)

The launch comes through u_bm1's target gate, a distant gate of
centre_west_south, at 327.5 ps, and the capture through ecs_west_south's
register tree at 263.7 ps early. The two paths part at the trunk, so only
6.0 ps of the 63.8 ps is given back. The branch-metric unit spans the
centre_west and ecs_west bands. Next: keep each branch-metric unit's
registers in one region, or pad the target gate's registers to the
registers that they feed.

The worst path into the ECS expand gate's registers, +20.9 ps (u_bm0.step_4[24]
to u_ecs0.beat_b[244]), pays 56.3 ps of skew and gets 22.6 ps back
through the shared ecs_west_north root (62 ps with 13.8 ps back in
clean_eleventh).

The worst hold path at FF, +6.0 ps, runs from a splitter register of both
lanes into lane 1's issue register:

.. code-block:: text

   Startpoint: u_split.run_index[1][0]_reg
   Endpoint: u_split.g_lane[1].issue_q[0]_reg
     22.1   97.3 ^ clock_pad_west_north_0/Y (BUFx12f_ASAP7_75t_L)
     11.9  109.2 ^ clock_root_west_north/Y (BUFx16f_ASAP7_75t_L)
      1.2  177.1 ^ u_split.run_index[1][0]_reg/CLK (SDFHx1_ASAP7_75t_L)
      0.0  234.2 v u_split.g_lane[1].issue_q[0]_reg/D (SDFHx1_ASAP7_75t_L)
     38.3  122.1 ^ clock_pad_west_south_0/Y (BUFx12f_ASAP7_75t_L)
     15.1  137.2 ^ clock_root_west_south/Y (BUFx16f_ASAP7_75t_L)
      6.6  220.8 ^ u_split.g_lane[1].issue_q[0]_reg/CLK (SDFHx1_ASAP7_75t_L)
     -7.7  221.1   clock reconvergence pessimism
            6.0   slack (MET)

run_index is not a lane register, so it stays in west_north by its place,
and the capture in west_south arrives 43.7 ps later. The lane 1 issue and
read pair of clean_eleventh's worst hold path now holds +13.5 ps (31.8 ps
of skew, 22.7 ps given back). Next: put the splitter's shared registers
that feed one lane into that lane's region, or balance west_north and
west_south on routed arrivals.

5 Open After This Run
=====================

- signoff/pending keeps one 'tool:' row (clock_path_slew).
- The worst setup and hold paths above cross regions.
- Register clock-pin slew at TT is 51.4 ps (34.9 ps in clean_eleventh,
  limit 60 ps).
- The ECO stage's copy keeps the routed database's date, which makes
  later targets run the stage again (section 1).
- The metal-only ECO drill on this run's final database ended its route
  with 6 shorts and was not judged (run record metal_eco_drill).
