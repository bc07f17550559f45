.. ============================================================================
.. clock_structure.rst: det_clk trunk, region trees and SRAM clock chains
.. ============================================================================

====================================================
Run Record: Clock Structure from the Floorplan
====================================================

1 Runs
======

Every trial starts from the placed database of run ``clean_fifth``
(netlist of commit ``9b8256b``, 3_place.odb) and runs the clock stage
(flow/lib/cts.tcl) on 4 threads, 6 for trial a6, and some go on through
global route. Trials a2 to a5 and a7 use the clock script at the commits
below, trial b2 the tree builder's own tree with the additions of
section 4, and the column clean_fifth is that run's own clock stage.
Trials a5 to a8 ran with the constraints of the merged scan enable and
clock slew changes, the others with those of clean_fifth. Runs clean_sixth,
clean_seventh and clean_eighth ran the scripts of commits ``ab190b5``,
``0549b2b`` and ``6d389d6`` from clean checkouts.

Two kinds of figures are given. "Flow" figures are the stage's own lines
(report_clock_latency_spread): SS, the flow's SDC with its driving cell
and 5% derates, placement estimates with M5 clock wires. "Script" figures
come from the clock_insertion script on the database (ideal edge at the
det_clk pin, no derate, placement estimates), the measure that the
project's insertion check applies to the sign-off SS parasitics. On run
clean_fifth the script read 239.1 to 328.5 ps on the clock stage's
database and sign-off's parasitics gave 216.9 to 318.0 ps.

2 Structure
===========

The specification, section 5.1, describes the structure. The det_clk
pin drives a buffer beside it, which drives one branch buffer per region
at the core centre. Each branch runs to its region's root at the centre
of the region's sinks. The ten regions are the bands of the floorplan
(west, centre-west, the ECS band in two columns, east), each split at the
centreline. Each root drives a head for the ungated registers and a head
that drives the clock gates directly, each gate stands at the centre of
its registers, and the tree builder builds below the register heads and
the gates (clock_tree_synthesis -clk_nets). Pads (BUFx4f) at each head and gate
bring every group of a region to its latest group, and strong pads
(BUFx12f) ahead of each root bring every region to the latest region.
Each SRAM clock is a chain from its region's root to a buffer at its pin,
of the length that leads the registers taking its read data by 40 ps at
FF.

.. code-block:: text

   clock: region ecs_east_north with 0 pads, mean 352.2 ps against 352.2 ps
   clock: region ecs_west_south with 3 pads, mean 358.3 ps against 352.2 ps
   clock: region east_north with 2 pads, mean 345.1 ps against 352.2 ps
   clock: 124 port registers, -7.4 to 12.1 ps from the mean of 351.4 ps
   cts_tree: det_clk  registers 12126  min  332.3  mean  352.5  max  374.7  skew  42.3 ps

3 Trials
========

The table lists the clock stage of each trial.

===========  ======================================  ===============  ===========  =======  ===========
Trial        Change                                  det_clk (flow)   Port regs    ring     Hold bufs
===========  ======================================  ===============  ===========  =======  ===========
clean_fifth  tree builder's tree, SRAM taps          325.9 to 422.4   -39.4/+30.6  19.8     991
                                                     (96.5)
a2           8 roots, gates moved up their trees     271.7 to 405.0   -18.9/+50.0  73.6     1,078
                                                     (133.4)
a3           register and gate heads, pads           329.2 to 419.5   -7.5/+44.7   33.8     782
                                                     (90.3)
a4           strong region pads, 10 regions          329.2 to 396.0   -10.2/+19.8  33.8     723
                                                     (66.8)
a5           first SRAM chain stage at the root      329.2 to 396.0   -9.4/+18.2   33.8     705
                                                     (66.8)
a6           no hub and no roots                     315.4 to 402.8   -11.2/+21.9  33.8     1,171
                                                     (87.5)
a7           no hub                                  323.8 to 390.4   -9.4/+18.2   33.8     749
                                                     (66.7)
a8           gates straight from their head          332.3 to 374.7   -7.4/+12.1   28.2     681
             (committed)                             (42.3)
b2           tree builder's tree, pin buffers,       291.5 to 405.1   -43.4/+54.7  19.8     904
             split slow nets                         (113.6)
===========  ======================================  ===============  ===========  =======  ===========

The script gives these figures at SS on the clock stage's database.

===========  ====================  ===========  =====================
Trial        Insertion, registers  Skew         Port regs from mean
===========  ====================  ===========  =====================
clean_fifth  239.1 to 328.5 ps     89.4 ps      -13.5 to +29.5 ps
a4           298.2 to 361.8 ps     63.6 ps      -6.0 to +18.8 ps
a5           298.2 to 361.8 ps     63.6 ps      -5.2 to +14.0 ps
a6           285.0 to 368.4 ps     83.3 ps      +0.9 to +17.4 ps
a7           293.1 to 356.6 ps     63.5 ps      -5.3 to +14.1 ps
a8           301.2 to 341.5 ps     40.3 ps      -6.9 to +13.0 ps
===========  ====================  ===========  =====================

4 Causes and Fixes
==================

- a2 moved each gate up its region's tree to the net that brought its
  registers to the region's ungated mean. The gates then loaded the upper
  nets, and the ungated registers of east_south came 70 ps later than
  when the gates were chosen. Gates tied to a root's input missed the
  region pads that were added later (the earliest group, 224.7 ps).
  The gates were therefore given a head of their own with pads instead of
  taps (a3).
- a3 put the SRAM chains that needed more lead on the output of the last
  region pad, a BUFx4f, and the west_north registers came 38 ps late. The
  region pads became BUFx12f (a4).
- On global route, a4's west_north root input still carried four chains
  halfway to their SRAMs, and two rounds of leaf splits put two buffers
  in series ahead of the whole region (script: 298.2 to 408.8 ps, skew
  110.6 ps). Each chain now starts beside its root (a5).
- a5 reached 361.8 ps on the script against the 350 ps insertion target.
  Taking out the hub buffer (a7) brought it to 356.6 ps. Taking out the
  roots as well (a6) let the branch wires drive the heads, and the skew
  rose to 87.5 ps.
- In a7 the gate head of each region drove a tree of its own, which the
  tree builder built over the gates, so every gated register passed two
  more levels than the ungated ones, and every other group was padded to
  the latest gated group. With the gates driven straight from their head
  (a8), the skew on the script fell from 63.5 to 40.3 ps and the latest
  register from 356.6 to 341.5 ps.
- b2 kept the tree builder's tree and added the clock pin buffers and the
  slow-net splits that the clock-path slew limit needs. Its skew rose to
  113.6 ps, since the splits add a level to some branches only.

5 Global Route
==============

Trial a4, run clean_fifth and the release run clean_sixth (the clock
script of trial a9, which starts every SRAM chain beside its root and
keeps a tree above the ring_clk gates) went on through global route.

==========================  ==============  ==============  ==============
Figure                      clean_fifth     a4              clean_sixth
==========================  ==============  ==============  ==============
Hold buffers, global route  1,157           539             560
Port hold endpoints, first  117             33              46
round under 35 ps
SRAM input endpoints, first 414             235             209
round under 35 ps
Setup / hold WNS            0.0 / 0.0 ps    0.0 / 0.0 ps    0.0 / 0.0 ps
Cells after global route    94,971          92,779          92,701
Script, SS registers        239.1 to 328.5  298.2 to 408.8  301.2 to 378.7
Script, SS skew             89.4 ps         110.6 ps        77.5 ps
Script, port registers      -13.5/+29.5     -9.2/+63.0      -7.3/+37.7
==========================  ==============  ==============  ==============

The clock stage of clean_sixth read 301.2 to 341.5 ps and 40.3 ps of skew
on the script. On global route the leaf splits, which insert a buffer
ahead of the slow half of a net, undid part of that. Two branch nets and
two trace job leaves were split twice:

.. code-block:: text

   grt_0: clock leaf clock_branch_west_south_net split, worst sink slew 79.2 ps
   grt_0: clock leaf clknet_3_4_0_u_trace0.g_job_thread\[0\].g_job_entry\[1\].entry_clk split, worst sink slew 71.2 ps
   grt_1: clock leaf grt_0_clock_split_0_net5298 split, worst sink slew 79.2 ps
   clock_insertion:      378.7 ps  u_trace0.g_job_thread[0].g_job_entry[1].entry[52]_reg/CLK
   clock_insertion:      +37.7 ps  u_split.in_data_q[0]_reg/CLK

The split of a net with one load (a branch) adds a level to a whole
region, and a split leaf adds one to its registers. Global route now
splits a slow net by a clone of its driver, fed from the driver's own
input net, and leaves a net with one load as it is. Run clean_seventh
(commit ``0549b2b``) made the clones in two rounds and read the second
round's slews inside the incremental route, where they were those of the
first round, and its next estimate stopped the stage:

.. code-block:: text

   grt_1: clock net clknet_3_4_0_u_trace0.g_job_thread\[0\].g_job_entry\[1\].entry_clk cloned, worst sink slew 71.2 ps
   [ERROR EST-0104] inconsistent parasitics state

Commit ``6d389d6`` found the slow nets on the global-route estimate
first and made the clones in one round inside the incremental route. In
a session of its own on the clock stage database of the same netlist,
the two cloned trace leaves then read 12.6 and 21.3 ps and the next two
estimates ran cleanly, on 4 and on 8 threads. In run clean_eighth the
same steps stopped at the first estimate after the route with EST-0104
again, for a reason not found, and global route now leaves the clock
tree as the clock stage built it (commit ``4aa8062``). A last trial on
clean_ninth's clock stage database made the clones outside an
incremental route and routed the block again; the estimate after it
warned of missing routes to register pins on over a thousand nets
(EST-0026), and the trial was stopped and not committed. The first
trial's lines were:

.. code-block:: text

   grt: clock net clock_branch_west_south_net left, 1 loads, worst sink slew 79.2 ps
   grt: clock net clknet_3_4_0_u_trace0.g_job_thread\[0\].g_job_entry\[1\].entry_clk cloned, worst sink slew 71.2 ps
   grt: clock net clknet_3_4_0_u_trace0.g_job_thread\[1\].g_job_entry\[0\].entry_clk cloned, worst sink slew 61.8 ps

The worst ECS setup path of clean_fifth runs from u_bm0.step_4[24]_reg to
u_ecs0.beat_b[53]_reg. On global-route estimates its clock arrivals
were:

==========================  =============  ========  ============
Pin                         clean_fifth    a4        clean_sixth
==========================  =============  ========  ============
u_bm0.step_4[24]_reg/CLK    371.9 ps       382.7 ps  354.7 ps
u_ecs0.beat_b[53]_reg/CLK   381.6 ps       399.0 ps  346.7 ps
Slack of the path           +17.3 ps       +28.3 ps  +16.8 ps
==========================  =============  ========  ============

Sign-off's arrivals on the routed clean_fifth were 329.5 and 280.2 ps, so
the global-route estimate does not show the 49 ps that the path paid
there. The release run's sign-off figures are in its own record.

6 Open
======

- Run clean_ninth (run record clean_ninth) read a register skew of
  67.7 ps at SS against the specification's 58.8 ps, and 279.1 to
  347.0 ps of insertion on the script. Within a region a large gated
  group (the u_bm0 and u_bm1 row gates, whose registers spread over
  180 um, and the ECS expand gates with 582 registers) spreads by 30 to
  50 ps under its own gate, which pads at the gate cannot correct. Pads
  come in steps of about 18 ps, which leaves up to 9 ps between groups.
  The worst ECS path pays 67 ps, since its two ends are balanced each to
  its own region's latest group and not to each other.
- One trace job leaf, left as built on global route, reached 64.8 ps at
  TT on 7 register pins against sign-off's 60 ps.
- ring_clk skew rose from 19.8 to 33.8 ps. Its gated trees are padded the
  same way, and hold at its 10 ns period has margin.
- The trunk and region nets are routed on the clock layers M5 to M7. This
  OpenROAD sets one clock layer range for every clock net and has no
  range for a single net, so the trunk is not held to M6 and M7.
- The RTL comparison fails on every database of the region tree (run
  record clean_sixth).
