.. ============================================================================
.. leaf_drivers.rst: leaf buffers moved to the centre of their registers
.. ============================================================================

==================================================
Run Record: Leaf Buffers at Their Registers
==================================================

1 The Slow Leaf
===============

Run ``clean_ninth`` failed sign-off's clock-pin slew at TT on 7 registers
of one u_trace0 job-entry leaf (64.8 ps against 60 ps). Its database was
read by a session script that lists, for every clock net, the distance
from the driver to the centre of its sinks and the worst sink slew. On the
clock-stage database (placement estimate) and the global-route database
(global-route estimate, SS):

.. code-block:: text

   net clknet_3_4_0_u_trace0.g_job_thread[0].g_job_entry[1].entry_clk, 10 pins
     driver clkbuf_3_4_0_..._entry_clk  BUFx16f  at 217.67 134.46 um
     8 registers at x = 175.3 to 193.5 um, y = 132.6 to 146.9 um
     driver 34.7 um from their centre
     worst sink slew 50.3 ps (placement estimate), 71.2 ps (global route)

The tree builder leaves a leaf buffer at its branch point of the tree, with
its dummy load beside it, and on a gated net that point can lie well away
from the registers. 36 clock nets that drive clock pins had their driver
more than 20 um from the centre of their sinks. The wire of such a leaf is
mostly resistance on the lower layers, so its slew is about the same at
TT as at SS, and the placement estimate on M5 read it 21 ps low; the
clock stage's split threshold (60 ps on that estimate) did not catch it.

2 Change
========

flow/lib/clock_leaves.tcl gains ``centre_leaf_drivers``, called by
flow/tdmr_det/clock.tcl right after the tree builder and before the slow
nets are split and the groups and regions are balanced. A tree buffer
whose loads are registers and the builder's dummy loads only moves, with
its dummy loads, to the centre of those registers when it stands more than
10 um from it. No level is added, and the balancing that follows counts
the new wires.

3 Trial
=======

Trial ``leaf_r1`` ran the clock stage and global route of the change on
clean_ninth's placement database, on 8 threads (clock stage 9 min 17 s,
global route 18 min 51 s). It is set against clean_ninth's own stages
(commit ``4aa8062``, same placement).

.. code-block:: text

   cts: 110 leaf drivers moved to their registers' centre, 18.7 um on average, 47.2 um at most

================================================  ===============  ===============
Figure                                            clean_ninth      leaf_r1
================================================  ===============  ===============
det_clk register spread, clock stage (estimate)   42.3 ps          35.4 ps
det_clk register arrival, min / mean / max        332.3 / 351.4 /  332.3 / 351.2 /
                                                  374.7 ps         367.7 ps
ring_clk register spread, clock stage             33.8 ps          35.5 ps
Port registers from the mean, clock stage         -6.2 to +12.5    -6.1 to +12.7
Hold buffers, clock stage / global route          654 / 496        649 / 386
Cells after global route                          92,650           92,454
Setup and hold at global route (flow)             0.0 / 0.0 ps     0.0 / 0.0 ps
Global-route overflow                             0                0
Clock nets with driver over 20 um from sinks      36               6
Worst register leaf, SS, global-route estimate    71.2 ps          57.2 ps
================================================  ===============  ===============

The worst register leaf of the trial is a ring_clk stage leaf
(``clkbuf_2_2__f_u_ring.stage_clk[7]``, 6 registers, driver 5.3 um from
their centre). The job-entry leaves now read at most 63.2 ps on the nets
above them, which drive buffers only (tree pins, limit 85 ps at SS).

One net got slower: the east_south gate head drives two u_ecs1 merge-thread
clock gates 35 um from it, and their clock pins read 71.0 ps on the trial's
global route against 45.2 ps in clean_ninth's, with the same pin places.
Those are tree pins (85 ps at SS), not register clock pins; the final
layout's figure is read by scripts/clock_slew.sh in the release run.

4 Not Done
==========

The trial did not route. The release run clean_eleventh, which carries the
change, read 34.9 ps of register clock slew at TT (64.8 ps in clean_ninth),
55.2 ps of register skew (67.7 ps) and 82.5 ps at the two u_ecs1 clock
gates at SS (run record clean_eleventh). The session scripts
that read the nets were not committed.
