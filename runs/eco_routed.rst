.. ============================================================================
.. eco_routed.rst: ECO round that reroutes only the changed nets
.. ============================================================================

=========================================================
Run Record: ECO Round That Reroutes Only the Changed Nets
=========================================================

1 Run
=====

The ECO stage ran on a copy of the detailed-routed database of run
``clean_second`` (5_2_route.odb, before fill, 0 router markers), with
``make eco ECO_EDITS=1`` in a build folder of its own, on 4 threads. The
edit was a hold repair at FF and SS with a 10 ps margin. Setup was
positive, so no setup repair ran. Three rounds were run on the same
edits. Round 2 routed to zero markers but left two nets unrouted, and
round 3, with the fix for them, was stopped by the memory guard at 50% of
its first pass, when a full route in another session left less than
8 GB free.

2 Cause of the Earlier Failures
===============================

Every earlier trial ran extract_parasitics in the routing session before
detailed_route. Extraction rewrites each wire in memory and drops the
router's patches, so the router then reads the intact nets as broken. On
the routed database of ``clean_second`` the effect was measured in
sessions of their own:

.. code-block:: text

   probe before_extraction: sampled nets 23368, opcodes 1586223, vias 272201, rect patches 39101
   probe after_extraction:  sampled nets 23368, opcodes 712427, vias 272201, rect patches 0

The router's check of two boxes (20 x 20 um and 30 x 30 um) found 11 and
20 markers on the database as read, and 30,415 and 41,548 markers when
the session had extracted first (Min Area, Rect Only, Short, Metal
Spacing and end-of-line rules). That is the million markers of the first
pass. The guides were not the cause: clearing those of the intact nets
cut track assignment to the changed nets, and the marker count stayed the
same. The database was the one before fill in both earlier trials. The
held-wire trial removed the extraction from the routing session, but a
held wire is fixed for the router, so a new buffer's pin under one could
not be reached.

3 Stage
=======

The trial stage runs after route and before fill, as three sessions. Its
scripts and the changed stage order are kept out of the flow until a round
routes to the end, so the committed ECO stage still reports the routed
slack and passes the database on. The
first extracts the routed database and writes its SPEF. The second reads
that SPEF at SS and FF, opens the global route for incremental use,
repairs, legalizes with every unchanged cell LOCKED, destroys the wires of
the changed nets, and closes the global route. It then destroys the wires
of the intact nets that have an M1 or M2 shape over a changed cell, clears
the guides of every other net, and runs detailed_route with at most 30
iterations. The third session extracts the result for the stage's report.

A net counts as changed when one of its cells is new, resized or moved,
when its pins differ, or when it has lost its wire. The last case was
found in round 2. Hold repair can create a net again under its old name,
with its old pins but neither wire nor guides, and two such nets
(_047256_ and _072428_) were left unrouted. One of them carries the hold
path of u_trace1.held_competitor[21]_reg, which read -25.5 ps in the
extraction of round 2.

4 Rounds and Figures
====================

The repair inserted 80 hold buffers (BUFx2_ASAP7_75t_L), resized and
moved nothing, and changed 160 nets (162 in round 3, with the two
recreated nets). Legalization moved the new buffers by 22.2 um in all, at
most 1.2 um. The repair's own summary counts two:

.. code-block:: text

   [INFO RSZ-0046] Found 83 endpoints with hold violations.
       final |       0 |       2 |            0 |    +0.0% |  10.061 |   0.000 | u_trace1.candidate[54]_reg/D
   [INFO RSZ-0032] Inserted 2 hold buffers.

The router's markers after each iteration of the first two rounds were:

=========  ============================  ============================
Iteration  Round 1 (changed nets only)   Round 2 (330 more nets)
=========  ============================  ============================
0          426 (6 min 23 s)              2,432 (7 min 20 s)
1          37 (6 min 19 s)               145 (6 min 28 s)
2          30                            89
3          16                            10
5          13                            9
6          13                            0 (2 min 17 s)
23         5                             \-
61         631                           \-
=========  ============================  ============================

In round 1 only the 160 changed nets had guides. The markers stalled
between 5 and 59 from iteration 3 to 46, rose to 631 as the marker costs
grew, and the router ended after 64 iterations (43 min). In round 2 the
330 intact nets with an M1 or M2 shape over a new buffer were rerouted as
well (11,089 guides). Of its 145 markers after iteration 1, 111 lay within
5 um of a new buffer and all within 30 um, and so did the 9 after
iteration 5. Round 3 read 11,343 guides and had 858 markers at 50% of
iteration 0, against 864 at 30% in round 2, when it was stopped.

The figures below are those of round 2. Slack comes from an extraction of
each database in a session of its own, with the flow's rules, at both
corners. After round 2 the three worst hold paths at FF all run through
the two unrouted nets, which have no parasitics:

.. code-block:: text

   u_ecs1.surv_competitor[9]_reg  -> u_trace1.held_competitor[9]_reg    ff  -25.5 (VIOLATED)
   u_ecs1.surv_competitor[9]_reg  -> u_trace1.held_competitor[21]_reg   ff  -16.2 (VIOLATED)
   u_trace1.write_record[70]_reg  -> u_trace1.u_history_1_hi.u_macro    ff   -0.6 (VIOLATED)
   u_split.step_count[14]_reg     -> u_split.u_buffer_5.u_macro         ff   +9.4 (MET)

===============================  =====================  =====================
Figure                           Routed (clean_second)  After round 2
===============================  =====================  =====================
Setup at SS                      +3.12 ps               +3.07 ps
Hold at FF                       +3.46 ps               -25.5 ps (unrouted)
Hold at FF, routed nets only     +3.46 ps               +9.4 ps
Hold at SS                       +24.43 ps              -6.2 ps (unrouted)
Hold at SS, routed nets only     +24.43 ps              +25.5 ps or more
Hold TNS, both corners           0                      -42.3 ps
Cells (report_stage)             92,757                 92,837
Nets given guides                \-                     490 of 93,849
Router markers                   0                      0 (iteration 6)
Unrouted nets                    0                      2
Pin access                       \-                     7 min 45 s
Detailed route, all iterations   \-                     16 min 58 s
ECO session                      \-                     27 min 23 s
Router peak memory               \-                     18.7 GB
===============================  =====================  =====================

Each extraction session took about 3 min. Pin access and the first two
iterations, which the router runs over the whole die however few nets it
routes, take 21 of the 25 minutes of routing.

5 Not Checked
=============

- Round 3 did not reach the router, so the stage as it now stands has not
  routed to the end. Its figures up to the router (162 nets, no rerouted
  net without guides) are from that round.
- Fill, the final stage and the sign-off groups were not run on any
  result, so the sign-off slack, DRC and LVS of the ECO are not known.
- The router's own checks were the only DRC. A check of the whole block
  stopped at the 23 GB memory limit of these runs.
- The hold of the paths through the two nets once routed is not known.
