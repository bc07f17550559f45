.. ============================================================================
.. clean_ninth.rst: release run of the region clocks, not signed off
.. ============================================================================

========================================================
Run Record: Release Run of the Region Clocks
========================================================

1 Run
=====

``make signoff RECORD=1`` ran on a fresh clone of commit ``4aa8062``,
with build/ a new cache folder, on 8 threads. Nothing in the clone
changed during the run. It differs from run clean_sixth in the clock
script of trial a9 and in a global route that leaves the clock tree as
the clock stage built it (run record clock_structure). Other runs and
sign-off checks shared the machine. The flow took about 1 h 15 min to
the GDS and sign-off 14 min. RECORD=1 rewrote the clone's
runs/signoff.csv, which was not taken, since the run is not signed off.

2 Verdict
=========

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 756 s
   FAIL  rtl          5 of 6 items passed, 852 s
   SIGNOFF FAIL tdmr_det (not signed off): 26 passed; failed: rtl, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

- clocks: ``slew/func/TT`` and ``slew/shift/TT``, 64.8 ps (at most 60) at
  u_trace0.g_job_thread[0].g_job_entry[1].entry[56]_reg/CLK, 7 of 12,533
  pins over. They hang on the trace job leaf that global route had split
  in run clean_sixth (71.2 ps at SS on its estimate) and that this run
  left as built. Cloning the leaf's driver read 12.6 ps on the same
  database, but stopped the stage in runs clean_seventh and clean_eighth.
- rtl: the same 814 registers of u_ecs0 and u_bm0/1 as in clean_sixth,
  then taken as a limit of the check on the region tree. A later rerun
  on this run's final database found the cause in the register names of
  unpacked arrays, and the check passed on a copy of that database with
  those registers renamed (run record register_names).

The project's own checks passed, among them scan shift through all 8
chains, the four-state reset simulation, SLVT share (0.58%), utilization
(53.82%), GDS layers, record width, and:

.. code-block:: text

   PASS clock_insertion SS max 347.0 ps, min 219.7 ps, limit 350 ps, 12147 sinks
   clock_insertion: SS registers 279.1 to 347.0 ps, mean 305.5 ps, skew 67.9 ps
   PASS clock_slew func SS 15784 pins, worst 70.4 ps
   PASS clock_slew func TT 15784 pins, worst 68.2 ps
   PASS clock_slew func FF 15784 pins, worst 67.9 ps

The clock slew script holds every clock pin to the specification's 85 ps;
sign-off's 60 ps at TT on register pins is the tighter bar there, and
seven register pins miss it.

3 Figures
=========

The table compares the run with the signed-off run clean_fifth. Figures
come from sign-off's report (report.json) and the own checks, and the
SRAM leads from the sram_lead session on the final database with
sign-off's SPEF (mean arrival of the registers that take each SRAM's read
data, less the SRAM clock's arrival).

================================  =================  =================
Figure                            clean_fifth        clean_ninth
================================  =================  =================
Register skew (sign-off, SS)      84.6 ps            67.7 ps
Port skew (sign-off)              40.4 ps            41.0 ps
Insertion at SS (script)          216.9 to 318.0 ps  219.7 to 347.0 ps
Worst clock-path slew at SS       143.7 ps           70.4 ps
Register clock slew at TT         58.7 ps            64.8 ps
SRAM clock lead at FF             -20.3 to 41.8 ps   27.2 to 66.0 ps
SRAM clock lead at SS             -28.6 to 77.2 ps   58.6 to 115.7 ps
Hold buffers (clock stage,        991 + 1,157 +      654 + 496 +
global route, port, SRAM)         180 + 783          109 + 469
Placed cells                      94,971             92,650
Hold at FF                        +1.4 ps            +4.6 ps
Setup at SS (func)                +3.9 ps            +18.0 ps
ECO stage                         passed on          nothing to repair
Power (workload, TT)              96.0 mW            96.1 mW
IR drop, worst rail               2.26%              2.31%
================================  =================  =================

The ECO stage read setup at +18.0 ps and hold at +4.6 ps on its own
extraction and passed the routed database on:

.. code-block:: text

   eco: routed setup 18.0 ps, hold 4.6 ps
   eco: 0 slew and capacitance violations
   eco: nothing to repair, routed database passed on unchanged

4 Worst Paths
=============

The worst setup path at SS (func) is the ECS stage A path of the review,
now ending at beat_b[102]:

.. code-block:: text

   0.3325 ^ u_bm0.step_4[24]_reg/CLK (SDFHx1_ASAP7_75t_L)
   0.6041 v load_slew3229/Y (BUFx24_ASAP7_75t_SL)
   1.2528 v _119158_/Y (MAJx2_ASAP7_75t_L)
   1.3786 ^ u_ecs0.beat_b[102]_reg/D (SDFHx1_ASAP7_75t_L)
   1.3522 ^ u_ecs0.u_expand_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
   1.4416 ^ u_ecs0.beat_b[102]_reg/CLK (SDFHx1_ASAP7_75t_L)
   0.0180   slack (MET)

Its launch arrives at 332.5 ps and its capture at 265.6 ps, so the path
pays 67 ps of skew. The launch register sits in the ecs_west_north
region, padded three times at its root and once at its head, and the
capture comes through the ECS expand gate of ecs_east_north, the latest
group of its region, which takes no pads. To the review's endpoint
beat_b[53] the arrivals are 332.5 and 267.5 ps (slack +26.4 ps), against
329.5 and 280.2 ps (+3.9 ps) in clean_fifth. The next step is to balance
the expand gate's registers to the branch-metric registers that feed them
(one target for both regions), rather than each region to its own latest
group.

The worst hold path at FF is a scan hop:

.. code-block:: text

   0.1823 ^ u_bm1.offset[10]_reg/CLK (SDFHx1_ASAP7_75t_L)
   0.2413 v hold6767/Y (BUFx2_ASAP7_75t_L)
   0.2423 v u_bm1.g_row[0].bank[31]_reg/SI (SDFHx1_ASAP7_75t_L)
   0.2257 ^ u_bm1.g_row[0].bank[31]_reg/CLK (SDFHx1_ASAP7_75t_L)
   0.0046   slack (MET)

The capture comes 43 ps after the launch through the u_bm1 row gate,
whose registers spread over most of the die width. Ordering the chains so
that a hop stays within one gate's registers would be tried next.

5 Open After This Run
=====================

- The register clock slew at TT (64.8 ps on 7 pins of one trace job
  leaf) fails sign-off. A slow leaf must be split at the clock stage on
  an estimate that sees its routed slew, or cloned on global route
  without EST-0104.
- Register skew is 67.7 ps against the specification's 58.8 ps.
- The RTL comparison stayed a 'tool:' row in signoff/pending until its
  cause was found (run record register_names).
- ``signoff run --release`` was not run on this build, since the run
  failed.
