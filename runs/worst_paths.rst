.. ============================================================================
.. worst_paths.rst: clock structure at the worst setup and hold paths
.. ============================================================================

==================================================
Run Record: Skew on the Worst Paths
==================================================

1 Cause
=======

In run clean_eleventh the worst setup path at SS (+3.7 ps) ran from
u_bm0.step_4[24] in ecs_west_north into u_ecs0.beat_b[231], whose ECS
expand gate hung on ecs_east_north. The two clock paths parted at the
trunk, so clock reconvergence pessimism gave back only 13.8 ps of the
62 ps between the late launch and the early capture. The worst hold path
at FF (+3.8 ps) was a splitter issue and read pair of lane 1 that
straddled the centreline, clocked from west_north and west_south. Two
u_ecs1 merge-thread gates stood 35 um from their gate head and read
82.5 ps of clock slew at SS.

2 Changes
=========

The clock stage (flow/tdmr_det/clock.tcl, specification section 5.1) now
does the following.

- A register or gate of a lane unit (u_split lanes, u_bm, u_ecs,
  u_trace) belongs to its lane's half of its band wherever it stands. On
  clean_eleventh's placement 315 of 11,250 lane registers stood across
  the centreline, at most 12.6 um from it.
- Each ECS expand gate hangs on the ecs_west region of its lane, with the
  branch-metric registers that launch into it, and takes the pads that
  bring its registers' mean arrival nearest the mean arrival of those
  registers (146 of them for each lane, found by the timer's fan-in).
- A gate more than 25 um from its region's gate head takes a head of its
  own from the root, at the centre of the distant gates within 20 um of
  the farthest.
- The clock layers are M6 and M7 (flow/tdmr_det/setup.tcl).

A first form of the distant-gate rule put a repeater below the gate head
(trial far_r1). The repeated gates became their region's latest group,
15 ps later, and det_clk insertion at the clock stage rose from 368.0 to
379.5 ps, so the heads are fed from the root instead.

3 Clock Stage and Global Route
==============================

Trials far_r1 to far_r3 ran the clock stage on clean_eleventh's placed
database (4 threads), far_r3 with the committed rule, and far_r3 went on
to global route. A session script (report_checks with the full clock
path, on the flow's constraints) read the worst setup path at SS and the
worst hold path at FF on each database, with placement estimates at the
clock stage and global-route estimates after global route. Skew is the
launch clock arrival less the capture clock arrival (setup) or the
reverse (hold), and the net figure takes off the clock reconvergence
pessimism that the path gets back.

The figures at the clock stage are listed below.

==========================  ==========================  ==========================
Figure                      clean_eleventh              far_r3
==========================  ==========================  ==========================
Worst setup path            u_bm0.step_4[24] to         u_bm0.step_4[24] to
                            u_ecs0.beat_b[123]          u_ecs0.beat_b[37]
Its skew, pessimism, net    60.1, 14.0, 46.1 ps         55.3, 24.4, 30.9 ps
Worst hold path (FF)        u_trace0 pick_tag to beat   u_trace0 job entry pair
Its skew, pessimism, net    38.9, 26.6, 12.3 ps         32.1, 19.7, 12.4 ps
Register skew (det_clk)     35.7 ps                     37.4 ps
Insertion (SS estimate)     332.3 to 368.0 ps           327.6 to 365.0 ps
Hold buffers                652                         532
==========================  ==========================  ==========================

The figures after global route are listed below.

==========================  ==========================  ==========================
Figure                      clean_eleventh              far_r3
==========================  ==========================  ==========================
Worst setup slack           -3.5 ps                     +9.4 ps
Worst setup path            u_bm0.step_4[24] to         u_trace1.in_step[25] to
                            u_ecs0.beat_b[37]           u_trace1.candidate_last
Its skew, pessimism, net    63.3, 14.1, 49.2 ps         37.2, 12.9, 24.3 ps
Worst path into beat_b      the same, -3.5 ps           +10.6 ps, net 33.5 ps
Worst hold slack (FF)       +12.2 ps                    +14.9 ps
Register skew (det_clk)     47.7 ps                     44.1 ps
Insertion (SS estimate)     335.7 to 383.5 ps           314.0 to 358.1 ps
Merge-thread gate slew      75.4 ps                     13.3 ps
Hold buffers                455                         354
Overflow                    0                           0
==========================  ==========================  ==========================

The expand-gate rule took no pad on either lane (u_ecs0 320.3 ps against
a launch mean of 318.3 ps, u_ecs1 309.8 against 313.3 ps), so the gain on
the ECS path comes from the shared root. The splitter pairs of each lane
are in one region, and the worst splitter hold path after global route
gets back all but 0.5 ps of its skew.

4 The West Branches
===================

Run ``dev_d1`` built the block with the spare cells and the rules above
(commit ``e85e075``, 8 threads). After global route its register skew was
54.7 ps and det_clk insertion reached 370.2 ps (u_coef.row_q, in
west_south). The global-route guides put 96 um of the west_south branch on
M2 to M4 (34.8, 27.9 and 33.6 um) and 6.8 and 14.8 um on M6 and M7,
although the clock layers are M6 and M7. Its straight run from the hub
crosses the predictor table, whose band has the denser M6 straps. The
root came 19.2 ps later than at the clock stage, while the other roots
came 6 to 15 ps earlier.

Each branch whose straight run crosses an SRAM now takes a buffer 4 um
beyond the SRAM's corner on the root's side (four branches: west_north
and west_south round the table, east_north and east_south round a
history bank). Trial ``bends_b2`` ran the clock stage and global route
(4 threads) on dev_d1's placed database with the bends. Every branch and
bend net then lies on M6 and M7 (4.6 um of each on M2 to M5 is the via
stacks at its pins). The figures are listed below.

==========================  ==========================  ==========================
Figure                      dev_d1                      bends_b2
==========================  ==========================  ==========================
Region means, clock stage   334.2 to 350.5 ps           334.2 to 350.5 ps
Region means, global route  325.7 to 358.8 ps           325.6 to 341.2 ps
Register skew, clock stage  36.5 ps                     34.6 ps
Register skew, global route 54.7 ps                     34.0 ps
Insertion, global route     315.5 to 370.2 ps           315.5 to 349.5 ps
Worst setup, global route   +9.8 ps                     +10.0 ps
Worst hold (FF), global     +9.8 ps                     +15.0 ps
route
Hold buffers, clock stage   521                         597
and global route            515                         348
Merge-thread gate slew      12.2 ps                     12.2 ps
==========================  ==========================  ==========================

After global route the worst setup path of bends_b2 runs from
u_trace0.in_valid into u_trace0.candidate[5] (skew 46.2 ps, 12.9 ps given
back, +10.0 ps), and the worst path into the expand gate's registers from
u_ecs0.current_pair[1][3] in ecs_east_north into u_ecs0.beat_b[123] (net
skew 51.7 ps, +10.1 ps). The expand gate now shares its root with the
branch-metric launch but not with the ECS registers of the east column
that launch into it as well.

5 Region Balance on Global Route
================================

A stage script that set the pads ahead of each root again on the global
route (from all removed to three more, against the latest region with its
pads removed) was tried on dev_d1's clock-stage database (trial
``balance_g1``) and with the bends (``bends_b2``, before its own global
route was rerun without it). Each pad there is worth 21.9 to 22.8 ps,
more than the spread it was to remove. With the bends the region means
went from 325.6 to 341.2 ps to 320.4 to 334.5 ps, 1.5 ps closer, and the
global route's next parasitic estimate stopped with EST-0104, with the
pads changed either inside an incremental route or before a full one. The
script was not kept. The regions are balanced on placement estimates,
and the bends remove the one branch that the estimate missed by most.

6 Release Run
=============

Release run clean_twelfth (commit ``d2ae31b``) carries the rules of
sections 2 and 4. Its clock stage and global route equalled bends_b2's
(597 and 348 hold buffers, 93,704 cells after global route). Sessions on
its final database with sign-off's parasitics, one corner loaded in
each, read the paths below, set against clean_eleventh.

=================================  ==========================  ==========================
Figure                             clean_eleventh              clean_twelfth
=================================  ==========================  ==========================
Worst setup at SS                  +3.7 ps                     +9.8 ps
Its path                           u_bm0.step_4[24] to         u_bm1.h0_diff[0][2] to
                                   u_ecs0.beat_b[231]          u_bm1.error_big[0][1]
Its skew, given back               62 ps, 13.8 ps              63.8 ps, 6.0 ps
Worst path into beat_b             the above                   +20.9 ps, skew 56.3 ps,
                                                               22.6 ps given back
Worst hold at FF                   +3.8 ps                     +6.0 ps
Its path                           u_split lane 1 issue_q[26]  u_split.run_index[1][0] to
                                   to read_q[26]               lane 1 issue_q[0]
Its skew, given back               41 ps                       43.7 ps, 7.7 ps
Lane 1 issue to read pair          +3.8 ps                     +13.5 ps (31.8 ps, 22.7 back)
Register skew (sign-off)           55.2 ps                     48.7 ps
Insertion at SS (script)           224.1 to 339.7 ps           219.9 to 321.0 ps
Worst clock-path slew at SS        82.5 ps                     73.7 ps
Hold buffers (four kinds)          1,564                       1,372
=================================  ==========================  ==========================

The worst paths now cross regions on registers that the lane rule does
not move: the branch-metric unit spans the centre_west and ecs_west
bands, and the splitter's run_index serves both lanes (run record
clean_twelfth, section 4).
