.. ============================================================================
.. eco_stage.rst: ECO stage between route and fill
.. ============================================================================

=============================================
Run Record: ECO Stage on the Routed Block
=============================================

1 Runs
======

The ECO stage now runs in the flow between route and fill, on the
detailed-routed database before any filler. It was run on the routed
database of run ``clean_fifth`` (5_2_route.odb, 0 router markers), copied
into build folders of its own, on 8 threads. The runs are listed below.

=============  ==============  ==================================================
Run            Hold margin     Purpose
=============  ==============  ==================================================
trial_first    12 ps (trial)   forced edits, repair_design run unconditionally
trial_second   12 ps (trial)   forced edits, repairs and route of commit 1231f28
no_edit        0 ps (trial)    nothing to repair, commit 1231f28
flow           4 ps            ``make gds`` from the route, commit 1231f28
=============  ==============  ==================================================

The trial margins were given by ECO_HOLD_MARGIN, which only trials set.
The 4 ps of the flow are derived in the specification, section 8, from the
figures below. trial_second ran before the stage's no-edit test also
compared net pins. The stage with that change was run up to the router on
the same edits (51 buffers, 102 nets, as in trial_second), with
detailed_route replaced by a stop. A later commit (f55536c) changed only
the handling of a pin access failure, which no run met.

2 Stage
=======

The stage runs two sessions. The first extracts the routed database with
the kit's rules and writes its SPEF (39 to 54 s, 0.9 GB). The second makes
placement estimates, reads that SPEF at SS and FF over them, and records
every cell and every net's pins. It opens the global route for incremental
use and runs the block's repairs: repair_design when the timer counts a
slew or capacitance violation on the extracted wires, setup repair, and
hold repair with the margin. With no cell added, removed, resized or
moved, it copies the routed database to 5_3_eco.odb and says so.
Otherwise every unchanged cell is LOCKED during detailed_placement and
set back to PLACED after it. The wires of nets on an edited cell, of nets
whose pins changed and of nets without wire are destroyed, the global
route is closed, and detailed_route runs with a marker report after each
iteration. A pin access failure (DRT-1231) destroys that net's wire too
and runs the router again. At the end a marker or an unrouted signal net
stops the session with an error, before the database is written.

3 Hold Step from the Flow to Sign-off
=====================================

scripts/hold_step.tcl writes the hold slack of every endpoint at FF as the
flow's timer sees it (the flow's constraints, 5% OCV). It was run on
clean_fifth's 5_2_route.odb twice, once with the stage's extraction and
once with the sign-off FF.spef. Both runs gave the same slack at all
38,531 endpoints, and both gave a worst of 1.380 ps, as sign-off did
(func, FF). The two SPEF files differ only in the names of the fillers in
their name maps.

Against sign-off's own timing (the smaller of func and shift at FF, 25,931
endpoints) the flow read the same slack at all 660 endpoints within 15 ps
of zero. It read a different slack at 517 endpoints, all but one on a path
from or to a port, and up to 8.0 ps more hold at the ring inputs, which
keep 19.9 ps of hold or more at sign-off.

4 First Trial
=============

With a 12 ps margin, repair_design reported 7 slew violations and put 14
buffers on 7 nets, although the extracted wires had no slew or
capacitance violation and sign-off's worst slew slack was +36 ps. Hold
repair added 58 buffers. The route ended with 0 markers (370, 20, 13 and 0
after iterations 0 to 3), and the stage took 15 min 1 s at a peak of
18.9 GB.

The 7 nets were traceback write data (u_trace0 wdata[1], [21], [28],
[38], [52], [57] and [58]), which each feed three history banks. The new
buffers took two banks off each net, so the net's driver saw a lighter
load and the path through the hold buffers into the first bank became
faster. Hold at its wd_in pins fell from between 34.6 and
48.9 ps to between 1.5 and 10.7 ps once extracted:

.. code-block:: text

   u_trace0.u_history_0_lo.u_macro/wd_in[52]   before 34.64   after  1.47
   u_trace0.u_history_0_lo.u_macro/wd_in[38]   before 43.78   after  5.87
   u_trace0.u_history_0_lo.u_macro/wd_in[28]   before 48.88   after 10.69

Hold repair did not see it, because the changed nets had no estimate
(EST-0027, "no estimated parasitics. Using wire load models"). Two
changes followed. The stage now makes placement estimates before it reads
the SPEF, so each net that repair changes is timed on a fresh estimate,
and repair_design runs only when the timer counts a slew or capacitance
violation on the extracted wires. In a run with the estimates and
repair_design still unconditional, stopped during hold repair, hold repair
saw wd_in[52] at -1.3 ps after the same 14 buffers, and EST-0027 no
longer appears. A guard that also counted fanout
stopped the session with signal 11 in sta::CheckFanouts, so fanout is left
to sign-off.

5 Second Trial
==============

With the same 12 ps margin the stage found no slew or capacitance
violation and no setup violation. Hold repair found 57 endpoints, and its
summary counts 39 buffers. The edits file lists 51 new buffers and no
other changed cell, and 102 nets to reroute. Legalization moved the new
buffers by 20.6 um in all, at most 9.5 um. No rerouted net was left
without guides, and no pin access failed.

The router's markers after each iteration, and their distance from the
nearest new buffer (the router writes no report for iteration 0), were:

=========  =======  =======================  ========
Iteration  Markers  Within 5 um of an edit   Farthest
=========  =======  =======================  ========
0          207      not reported             \-
1          8        5                        12.4 um
2          6        6                        3.4 um
3          0        \-                       \-
=========  =======  =======================  ========

Each net's routing was compared in DEF files written from the database
before and after the stage, in sessions without extraction, by a hash of
its routed statements. Of 96,035 nets, the 102 rerouted nets all changed,
95,925 others were unchanged, and 8 others changed. The router took up
those 8 to clear markers beside the edits (for example u_ecs1.candidate[11]
and net596, which the iteration 1 and 2 reports name).

Hold at FF before and after the stage was read by hold_step.tcl, each on
an extraction in a session of its own.

========================================  ============  ========================
Figure                                    Before        After
========================================  ============  ========================
Hold at FF, worst                         +1.38 ps      +9.02 ps
Endpoints under 12 ps at FF               57            9
Repaired endpoint with the least hold     +9.58 ps      +9.02 ps
Largest loss, endpoint not repaired       \-            2.05 ps
Setup at SS (stage log, routed)           +3.9 ps       not read
Stage session, wall time                  \-            13 min 11 s
Pin access / detailed route               \-            3 min 4 s / 7 min 4 s
Peak memory (/usr/bin/time -v)            \-            19.2 GB
========================================  ============  ========================

The repaired endpoint u_trace1.held_competitor[21]_reg/D ended 3.0 ps
under the 12.05 ps that repair reported, and u_bm0.offset[78]_reg/D, not
repaired, went from 12.55 to 10.50 ps. These two figures set the flow's
margin. The write-data pin wd_in[1] of three u_trace1 history banks lost up to
11.3 ps and kept 33.9 ps or more.

Fill, the final stage and the GDS then ran on the result (``make gds``),
and ``signoff run signoff/tdmr_det.toml --only timing,routing -D
build=build/trial2`` judged it in 12 min 50 s (8.5 GB, 4 cores):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 472 s
   PASS  routing      7 of 7 items passed, 651 s
   PASS  clocks       16 of 16 items passed, 767 s
   SIGNOFF PARTIAL tdmr_det (not signed off): 9 passed; not run: lock, ...

Sign-off read the same hold at FF as the flow's extraction. Its figures
are listed below against run clean_fifth.

========================================  ================  ================
Figure                                    clean_fifth       trial_second
========================================  ================  ================
Setup at SS (func)                        +3.9 ps           +2.1 ps
Hold at FF (func and shift)               +1.4 ps           +9.0 ps
Hold at SS / TT                           +22.2 / +11.3 ps  +34.6 / +21.8 ps
Clock-pin slew at TT                      58.7 ps           58.7 ps
Port skew at SS (det_clk)                 40.4 ps           40.3 ps
Router markers (sign-off routing check)   0                 0
Wire length                               690,316 um        690,389 um
========================================  ================  ================

Setup at SS fell by 1.8 ps and stayed positive. The routing check found
no open, short or rule violation.

6 No Edit
=========

With a margin of 0 ps the stage found no slew, capacitance, setup or hold
violation and ended in 2 min 25 s (4.1 GB):

.. code-block:: text

   eco: routed setup 3.9 ps, hold 1.4 ps
   eco: 0 slew and capacitance violations
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   eco: nothing to repair, routed database passed on unchanged

Its 5_3_eco.odb is byte for byte the routed database (cmp).

7 Flow Run
==========

``make gds -o build/tdmr_det/5_2_route.odb`` ran the stage as the release
run will, with its 4 ps margin, then fill, the final stage and the GDS. Hold
repair found 2 endpoints under the margin and added 2 buffers, and 4 nets
were rerouted. The router's markers after iterations 0 to 3 were 8, 1, 1
and 0, and the one marker of iterations 1 and 2 was a short on M2 at the
first new buffer (hold10131). The DEF comparison found 95,981 of the
other nets unchanged and one changed (_065080_, beside that buffer, which
every run rerouted).

========================================  ============  ========================
Figure                                    Before        After
========================================  ============  ========================
Hold at FF, worst (own extraction)        +1.38 ps      +4.99 ps
u_split.g_lane[1].issue_half_q_reg/D      +1.38 ps      +12.16 ps
u_bm1.product[305]_reg/SI                 +2.26 ps      +14.64 ps
Largest loss at any other endpoint        \-            0.67 ps
Extraction session                        \-            54 s
ECO session, wall time                    \-            13 min 27 s
Pin access / detailed route               \-            3 min 17 s / 7 min 12 s
Peak memory (/usr/bin/time -v on make)    \-            18.9 GB
ECO to GDS (make)                         \-            17 min 53 s
========================================  ============  ========================

Even two buffers cost about 13 minutes, because pin access and the first
two router iterations cover the whole die however few nets are open. The
worst hold left (+4.99 ps at u_split.g_lane[1].read_q[24]_reg/D) is an
endpoint that was above the margin and did not move.

The same sign-off groups judged the flow run's GDS build in 13 min 50 s,
and all 9 passed:

========================================  ================  ================
Figure                                    clean_fifth       flow
========================================  ================  ================
Setup at SS (func)                        +3.9 ps           +3.9 ps
Hold at FF (func and shift)               +1.4 ps           +5.0 ps
Hold at SS / TT                           +22.2 / +11.3 ps  +30.2 / +20.1 ps
Clock-pin slew at TT                      58.7 ps           58.7 ps
Port skew at SS (det_clk)                 40.4 ps           40.4 ps
Router markers (sign-off routing check)   0                 0
Wire length                               690,316 um        690,321 um
========================================  ================  ================

An earlier attempt of this run failed after a clean route (0 markers). OpenSTA's source command reads a script line by
line as it runs, and flow/lib/eco.tcl had been edited during the route,
so the session read a broken last line ("invalid command name marker")
and exited with an error before writing the database. make stopped there,
as it must. The run above started after the edit.

8 Pin Access Rerun
==================

Run clean_tenth stopped in this stage on DRT-1231 (run record
clean_tenth): its repair added hold buffers, and the router then found no
access point on u_bm0.step_4[1]_reg/SE, a pin of a net that the repair
did not touch. The stage's rerun path could not name the pin, since the
error that detailed_route raises holds only its code. The stage now reads
the pins from the router's log, copied into a string as it prints.

The fixed stage ran on a copy of clean_tenth's routed database and
extraction, on 8 threads:

.. code-block:: text

   eco: routed setup 3.8 ps, hold -7.9 ps
   eco: 0 slew and capacitance violations
   eco: 18 cells new, resized or moved, 38 nets to reroute
   [ERROR DRT-1231] Pin u_bm0.step_4\[1\]_reg/SE does not have access point
   eco: pin access failed on u_bm0.step_4\[1\]_reg/SE, nets net4559, wires destroyed, route run again
   [INFO DRT-0199]   Number of violations = 90.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 markers, 0 unrouted nets

The second route ended clean; the session took 16 min 45 s and 19.0 GB
(/usr/bin/time -v). The two markers of iterations 1 and 2 were M2 shorts
inside the box of the new buffer hold7356 (43.96 to 44.23 um, 63.18 to
63.45 um). net4559 is a scan-enable branch; the second route reached its
SE pin once the net's wire was gone. Why the first found no access point
was not looked into. Timing after this stage was not read in this
session; the release run that follows reads it.

9 Markers After the Reroute
===========================

Run ``dev_d1`` (commit ``e85e075``, 8 threads) stopped in the ECO stage.
Repair added a BUFx6f repair buffer on a long net to west_south
(wire7293) and a hold buffer there (hold7295), the route needed the pin
access rerun once (u_ecs1.vector_gap[33]_reg/SE), and it then ended with 13
markers: shorts and end-of-line spacing on M2 and M3 between the two new
cells' nets and their neighbours around x = 19 to 28 um, y = 51 to 76 um.
The router's 64 iterations left the same 13.

.. code-block:: text

   eco: 4 cells new, resized or moved, 7 nets to reroute
   eco: pin access failed on u_ecs1.vector_gap\[33\]_reg/SE, nets net4456, wires destroyed, route run again
   eco: 13 markers, 0 unrouted nets

Rounds were added after the route (commits ``aab94ec`` and ``d2ae31b``):
the wires of every net at a marker are destroyed and routed again, and
then the wires of every cell's nets within 2 um of a marker. On dev_d1's
routed database the first round (8 nets) and the second (531 nets) each
ended with the same 13 markers. A third form, which moved the edited cells
on the marker nets to a site with two free sites on either side and
routed their nets again globally and in detail, moved hold7295 and also
left 13; it was not kept. The cause was not found, and the stage still
stops on such markers. The release run clean_twelfth needed no repair in
this stage.

10 Not Checked
==============

- The rerun path has run once (above); a pin that fails a second time
  stops the stage, and that branch has not run.
- No rerouted net was left without guides, so the second incremental
  global route for such nets has not run.
- The margin rests on one set of forced edits (51 buffers). A repair with
  other edits, or with setup or slew repair, may lose more on the reroute.
- Only the timing and routing groups of sign-off ran (on trial_second and
  the flow run). DRC, LVS, antennas, IR drop, equivalence
  and the own checks were not run on any ECO result.
- The hold at the SRAM inputs rests on typical-only SRAM views and is an
  estimate.
- The per-net wire comparison and the marker distances came from short
  scripts in the build folder (a hash of each net's routed DEF statements,
  and the distance of each marker box from the nearest new cell's box),
  which are not kept in the repository.
