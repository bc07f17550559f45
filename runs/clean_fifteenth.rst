.. ============================================================================
.. clean_fifteenth.rst: release run of release 1.5 on new spare places
.. ============================================================================

========================================================
Run Record: Release Run of Release 1.5, Second Layout
========================================================

1 Cause
=======

Release run clean_fourteenth failed one own check. Register
u_split.pair_data[0][16] stood 33.8 um from every spare group, against
the 30 um reach of specification section 10.3. The places had been chosen
on the global placement, where every register was within 25.2 um.

The register was not moved by repair. Global placement had left it at
(26.96, 162.36) um, over SRAM u_split.u_buffer_4 (26.88 to 35.24 um in x),
and detailed placement moved it to the first legal site east of that
SRAM's halo, at (36.40, 162.27) um. At the place stage 25 registers
moved more than 1 um and 7 more than 5 um, and each of the five largest
moves ends at an SRAM's halo edge:

=================================  =====  ========================================
Register                           Moved  Lands at x (um)
=================================  =====  ========================================
u_split.pair_data[0][16]           9.5    36.40, east of u_split.u_buffer_4
u_trace0.s1_delta[44]              8.3    217.67, east of u_trace0.u_history_0_lo
u_split.pair_data[1][16]           8.3    16.04, west of u_split.u_buffer_3
u_trace1.s1_delta[15]              7.8    217.67, east of u_trace1.u_history_0_lo
u_split.pair_data[0][4]            7.7    36.40, east of u_split.u_buffer_4
=================================  =====  ========================================

No register moves after the place stage. Its reach on clean_fourteenth's
databases was 25.2 um at global placement and 33.8 um at placement, the
clock stage, detailed route and the final stage.

2 Fix
=====

scripts/spare_places.tcl now reads the place stage's database (commit
``1b070a1``). The spares are created after global placement, so the
global placement does not depend on their places, and new groups displace
only the registers they are legalized among. On clean_fourteenth's
detailed placement the generator chose 81 groups, every register within
25.0 um (33.9 um with the old 82 groups). Its second run on the new table
reproduced every place.

3 Runs
======

================  =========  ===============================================
Run               Commit     Outcome
================  =========  ===============================================
dev_f1            1b070a1    layout with the new places; SIGNOFF PASS, 29
                             groups; stopped after the verdict
clean_fifteenth   19b7b2e    SIGNOFF PASS, every own check passed
================  =========  ===============================================

dev_f1 was a fresh clone of ``1b070a1`` on 8 threads with a new build
folder that held clean_fourteenth's platform and synthesis stage, whose
inputs have the same content. The floorplan reran, since the spare plan
is among its inputs, and gave a byte-equal database. The stages ran
from 01:50 to 03:52 UTC (placement 02:01, clock stage 02:17, global route
02:52, detailed route 03:43 with 0 violations). The spare check on its
placed database gave:

.. code-block:: text

   check_spares: 12097 registers, farthest 25.3 um from a group (u_trace0.credit\[1\]_reg), limit 30.0 um
   PASS check_spares 1620 spares in 81 groups as planned, 0 used, every register within 30.0 um

Its ECO stage found nothing to repair:

.. code-block:: text

   eco: routed setup 9.0 ps, hold 6.6 ps
   eco: 0 slew and capacitance violations
   eco: nothing to repair, routed database passed on unchanged

dev_f1's sign-off ended SIGNOFF PASS with 29 groups at 04:16, and the run
was stopped there, before its own checks.

clean_fifteenth was a fresh clone of ``19b7b2e``, which adds bench run
llr_events (run record bench_events) and documents to ``1b070a1``. Its
build folder held a copy of dev_f1's stages from synthesis to GDS with
their content stamps, so make reused every stage and ran sign-off, the own
checks and the views.

4 Verdict
=========

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  rtl          7 of 7 items passed, 1773 s
   SIGNOFF PASS tdmr_det: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed and rejected its bad input:

.. code-block:: text

   PASS scan_shift 8 chains, 12097 flops, 1926 shifts, lengths 0:1669 1:1670 2:1670 3:1670 4:1670 5:1670 6:1670 7:408
   PASS x_check 0 unknown control outputs in 462 det_clk and 51 ring_clk cycles from the time each reset acts
   PASS slvt_share 0.61% SLVT (590 of 97332 standard cells, limit 25%)
   PASS clock_insertion SS max 324.0 ps, min 215.2 ps, limit 350 ps, 11710 sinks
   PASS utilization 54.80% of the core (limit 62%)
   PASS gds_layers 0 shapes on M8, M9, V7 and V8 in 6_final.gds (tdmr_det, 166 cells)
   PASS clock_slew 6 mode and corner sessions, worst slew 69.7 ps (func SS)
   PASS check_spares 1620 spares in 81 groups as planned, 0 used, every register within 30.0 um
   PASS check_revision revision field reads 0x00
   PASS cmd_lost_mutants 11 of 11 mutants caught in 532 s

check_spares read 25.3 um as the farthest register (u_trace0.credit[1])
on the final database, the same as at placement.

Each bad input was rejected (insertion without the SS SPEF, the clock
slew check's weak SRAM clock buffer at 120.6 ps, the spare check's deleted
group, the revision check's raised bit, the cmd_lost check's equivalent
mutant, the route check's marker and removed wire, the GDS layer check's
M8 shape). The views were built, and every view check passed and rejected
its bad input; the timing models agreed with flat timing within 1.25 ps
(llr_data[37]). ``make signoff`` ended with exit status 0 after 80 min
15 s, at a peak of 13.0 GB.

``signoff run --release`` on the build, with a folder of its own for its
logs, ended:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tdmr_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

RECORD=1 rewrote runs/signoff.csv in the clone, and that file is taken as
the release record.

The 'tool:' row clock_path_slew was tried again on dev_f1's final
database with the weak SRAM clock buffer of the clock slew check's bad
input (``signoff run signoff/tdmr_det.toml --only electrical`` with
-D build= a folder holding the changed database). The own check reads
120.6 ps at u_split.u_buffer_2.u_macro/clk against 85 ps at SS, and the
electrical group passed 13 of 13 items, so the row stays.

CI (``.ci/run`` with an empty HOME) passed with exit 0 on a fresh clone
of ``19b7b2e`` in 20 min 51 s, beside the release run.

5 Figures
=========

Figures come from sign-off's report (report.json) and the own checks.

========================================  ==============================
Figure                                    Value
========================================  ==============================
Setup at SS, func / shift                 +9.0 / +516.1 ps
Worst setup path                          u_ecs0.current_pair[1][0] to
                                          u_ecs0.beat_b[146]
Hold at SS / TT / FF                      +28.6 / +15.6 / +6.6 ps
Worst hold path at FF                     u_trace0.llr_data[5] to
                                          u_trace1.path_vector[0][18]/SI
Register skew at SS                       54.1 ps
Port skew, func det_clk at SS             24.9 ps
Register clock-pin slew at TT             35.9 ps
Synthesized cells                         87,249 (sign-off: 87,222)
Registers                                 12,097
Placed cells                              97,332, 1,620 spares
Utilization (sign-off)                    56.43%
Wire length                               712,624 um
Power, workload at TT                     97.5 mW, 50.9 mW in the SRAMs
Static IR drop, VDD / VSS                 2.00% / 2.31%
Mutants, all / control                    29 of 30 / 19 of 20
Coverage, lines / branches                99.48% / 99.40%
RTL comparison                            355 of 37,873 points on
                                          random cycles, 0 differences
========================================  ==============================

Against clean_fourteenth, setup at SS rose from +5.5 to +9.0 ps and hold
at FF from +0.2 to +6.6 ps, and register skew rose from 49.0 to 54.1 ps,
under its 58.8 ps limit. The new places changed the legalization around
81 groups, which moved the paths; nothing else in the flow changed.

6 Not checked
=============

The ECO stage had nothing to repair, so its held-wire route did not run
on this layout. No metal-only fix was tried on it. The 5 um margin of the
working reach is shown for this layout only: a later layout with other
places can move registers again at legalization, so the spare check on
the final database stays the judge.
