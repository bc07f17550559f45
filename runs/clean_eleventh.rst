.. ============================================================================
.. clean_eleventh.rst: release run of release 1.2
.. ============================================================================

========================================================
Run Record: Release Run of Release 1.2
========================================================

1 Run
=====

``make signoff RECORD=1`` ran on a fresh clone of commit ``0385437``, with
build/ a new cache folder, on 8 threads. Nothing in the clone changed
during the run. The commit is that of run clean_tenth with the ECO stage's
pin access rerun mended (run record clean_tenth). Up to the routed
database the run repeated clean_tenth exactly (same synthesized netlist,
byte for byte, and the same global-route report). Session probes, a CI run
and trials shared the machine.

Stages: synthesis to placement 17:31 to 17:37, clock stage to 17:47,
global route to 18:05, detailed route to 18:34, ECO stage to 18:50, fill,
final stage and GDS to 18:53, sign-off about 11 min, then the own checks
and the views. RECORD=1 rewrote runs/signoff.csv in the clone, and that
file is taken as the release record.

2 Verdict
=========

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 565 s
   PASS  rtl          7 of 7 items passed, 622 s
   PASS  routing      7 of 7 items passed, 626 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tdmr_det: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks of ``make signoff`` passed:

.. code-block:: text

   PASS scan_shift 8 chains, 12533 flops, 1989 shifts, lengths 0:1732 1:1732 2:1732 3:1733 4:1732 5:1732 6:1733 7:407
   PASS x_check 0 unknown control outputs in 462 det_clk and 51 ring_clk cycles from the time each reset acts
   PASS slvt_share 0.54% SLVT (499 of 92316 standard cells, limit 25%)
   PASS clock_insertion SS max 339.7 ps, min 224.1 ps, limit 350 ps, 12147 sinks
   clock_insertion: SS registers 283.7 to 339.7 ps, mean 306.4 ps, skew 56.0 ps
   PASS utilization 53.82% of the core (limit 62%)
   PASS gds_layers 0 shapes on M8, M9, V7 and V8 in 6_final.gds (tdmr_det, 144 cells)
   PASS clock_slew 6 mode and corner sessions, worst slew 82.5 ps (func SS)

Each bad input was rejected (insertion without the SS SPEF, the clock
slew check's weak SRAM clock buffer, the route check's marker and removed
wire, the GDS layer check's M8 shape), the views were built, and every
view check passed and rejected its bad input; the timing models agreed
with flat timing within 0.96 ps. ``make signoff`` ended with exit status 0
after 114 min 26 s.

3 Figures
=========

Figures come from sign-off's report (report.json) and the own checks;
SRAM leads from a session on the final database with sign-off's SPEF
(mean arrival of the registers that take each SRAM's read data, less the
SRAM clock's arrival); hold buffers counted by name in the final netlist.

================================  =================  =================
Figure                            clean_fifth        clean_eleventh
================================  =================  =================
Register skew (sign-off, SS)      84.6 ps            55.2 ps
Port skew (sign-off figure)       40.4 ps            32.1 ps
Insertion at SS (script)          216.9 to 318.0 ps  224.1 to 339.7 ps
Worst clock-path slew at SS       143.7 ps           82.5 ps
Register clock slew at TT         58.7 ps            34.9 ps
SRAM clock lead at FF             -20.3 to 41.8 ps   22.3 to 55.5 ps
SRAM clock lead at SS             -28.6 to 77.2 ps   49.4 to 101.9 ps
Hold buffers (clock stage,        991 + 1,157 +      652 + 455 +
global route, port, SRAM)         180 + 783          134 + 323
Placed cells                      94,971             92,316
Hold at FF                        +1.4 ps            +3.8 ps
Setup at SS (func)                +3.9 ps            +3.7 ps
ECO stage                         passed on          18 cells, 39 nets
Power (workload, TT)              96.0 mW            95.8 mW
IR drop, worst rail               2.26%              2.31%
================================  =================  =================

The ECO stage, on its own extraction:

.. code-block:: text

   eco: routed setup 3.8 ps, hold -7.9 ps
   eco: 0 slew and capacitance violations
   eco: 18 cells new, resized or moved, 38 nets to reroute
   eco: pin access failed on u_bm0.step_4\[1\]_reg/SE, nets net4559, wires destroyed, route run again
   eco: 0 markers, 0 unrouted nets

The worst clock-path slew is at two clock gates, not at registers:

.. code-block:: text

   clock_slew: clock gate CLK                   67 pins, worst 82.5 ps
   clock_slew:      82.5 ps rise det_clk  u_ecs1.g_merge_thread[0].u_gate.u_icg/CLK
   clock_slew:      82.4 ps rise det_clk  u_ecs1.g_merge_thread[1].u_gate.u_icg/CLK
   clock_slew: register CLK                  12533 pins, worst 39.6 ps   (SS; 34.9 ps at TT)

Both gates hang on the east_south gate head, 35 um from it (run record
leaf_drivers, section 3). They pass the 85 ps limit by 2.5 ps.

4 Worst Paths
=============

The worst setup path at SS (func), +3.7 ps, is the ECS stage A path of the
review, now ending at beat_b[231]:

.. code-block:: text

   0.3341 ^ u_bm0.step_4[24]_reg/CLK (SDFHx1_ASAP7_75t_L)
   0.4495 v load_slew3225/Y (BUFx16f_ASAP7_75t_L)
   0.7115 v load_slew3214/Y (BUFx16f_ASAP7_75t_L)
   1.1730 v _117110_/Y (MAJx2_ASAP7_75t_L)
   1.4003 ^ u_ecs0.beat_b[231]_reg/D (SDFHx1_ASAP7_75t_L)
   1.3552 ^ u_ecs0.u_expand_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
   1.4482 ^ u_ecs0.beat_b[231]_reg/CLK (SDFHx1_ASAP7_75t_L)
   0.0037   slack (MET)

The launch arrives at 334.1 ps through three region pads of
ecs_west_north and one register pad; the capture at 272.2 ps through
ecs_east_north's root with no pads and the ECS expand gate. The path pays
62 ps of skew, as in clean_ninth (67 ps). Next: balance the expand gate's
registers to the branch-metric registers that feed them, and balance the
regions on arrivals nearer the routed ones (run record trunk_layers).

The worst hold path at FF, +3.8 ps, is a splitter register pair:

.. code-block:: text

   0.1896 ^ u_split.g_lane[1].issue_q[26]_reg/CLK (SDFHx1_ASAP7_75t_L)
   0.2324 ^ u_split.g_lane[1].issue_q[26]_reg/QN (SDFHx1_ASAP7_75t_L)
   0.2449 v u_split.g_lane[1].read_q[26]_reg/D (SDFHx1_ASAP7_75t_L)
   0.2303 ^ u_split.g_lane[1].read_q[26]_reg/CLK (SDFHx1_ASAP7_75t_L)
   0.0038   slack (MET)

The launch register is clocked from west_north (189.6 ps) and the capture
from west_south (230.3 ps), two register pads later: 41 ps of skew
between the two west regions on one lane's pair. Keeping such pairs in one
region, or the west regions balanced on routed arrivals, would be tried
next.

doc/layout.png and runs/clock_tree.png were drawn from this run's final
and clock-stage databases by flow/lib/picture.tcl and
scripts/clock_tree_picture.tcl, the scripts behind ``make picture`` and
``make clock-picture``.

``signoff run --release`` on the build, with a folder of its own for its
logs, ended:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tdmr_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

5 Open After This Run
=====================

- signoff/pending keeps one 'tool:' row (clock_path_slew).
- Register skew 55.2 ps meets the specification's 58.8 ps with 3.6 ps to
  spare; the region error from estimate to routed layout remains (run
  record trunk_layers).
- The trunk is on M5 to M7, not on M6 and M7 alone.
