.. ============================================================================
.. clock_tree.rst: gate and port balancing, leaf spans, port hold
.. ============================================================================

==========================================================
Run Record: Gate and Port Balancing, Leaf Spans, Port Hold
==========================================================

1 Runs
======

Both runs start from the same placed database (frozen netlist of 74,731
cells, 78,250 placed cells, WNS -1.3 ps) and go through the clock stage and
global route on 4 threads. Run ``clk_base`` uses the clock scripts as they
stood after the balanced-tree run; run ``clk`` uses the scripts described
here. Figures marked "script" come from the insertion script with
placement estimates and an ideal edge at the pin; figures marked "grt" come
from a session on the globally routed database with global-route
parasitics, the flow's SDC and one corner loaded (midpoint of early and
late arrival). No detailed route was run, so the sign-off clocks group
could not be applied (it needs routed nets to extract).

2 Where the Hold Buffers Went
=============================

In ``clk_base`` the hold repair found 468 endpoints under its 10 ps margin
and inserted 990 buffers. The endpoints are listed by kind below.

========================================  =========  ===========
Endpoint kind                             Endpoints  Worst (ps)
========================================  =========  ===========
West inputs (smp_data to in_data_q)       45         -68.0
scan_en to reset synchronizer SE pins     3          -51.8
Register to register, D pins              223        -26.4
Scan hops (QN to SI)                      68         -18.1
Scan inputs to the first chain flop       3          -22.2
SRAM inputs                               126        -17.7
========================================  =========  ===========

The west inputs are the deepest. Their path starts at the reference
register that at_mean_arrival picks, early at FF, and ends at a west
register 30 ps after the mean, late at FF:

.. code-block:: text

   172.3 ^ u_trace1.g_job_thread[0].g_job_entry[0].u_gate.u_icg/GCLK
   198.9 ^ u_trace1.g_job_thread[0].g_job_entry[0].entry[0]_reg/CLK
   210.1 v u_split.in_data_q[29]_reg/D
   215.0 ^ clkbuf_5_2_0_det_clk_regs/Y (13 loads, 47.3 ps)
   248.6 ^ u_split.in_data_q[29]_reg/CLK
   -52.0   slack (VIOLATED)

Three causes stood behind the rest. The clock gates sit on their own tree
and the builder balanced it with delay buffers, which left whole gated
subtrees 25 ps early (u_ecs1 expand gate) to 18 ps late (u_coef row gate).
Seven of the 21 SRAM clocks came 20 to 27 ps after their leaf instead of
40 ps before it, since every tap within 60 um was too low in the tree. The
register-to-register endpoints were mostly from early gated subtrees
(trace job entries) into ungated registers.

3 Fixes
=======

- Leaf spans: every net that drives register clock pins is held to a
  40 um half-perimeter, split into parts of 30 um with a buffer each. Leaf
  nets are routed on M2 to M4 by global route (only nets above the leaves
  take the clock layers), which is why the u_bm1 target leaf, 11 registers
  over 60 um with its buffer at one end, reached 75.7 ps at TT once routed.
  25 nets were split in this run.
- Gate balancing: each clock gate's input is moved to its own net or one
  of four nets above it, through a relay buffer (BUFx8) placed at that
  net's driver, with none, one or two pad buffers, whichever brings its
  subtree's mean arrival nearest the mean of the ungated registers. 43 of
  49 gates moved, all to within -7.6 to +6.6 ps at placement estimates.
- Port leaves: the west and east port registers on ungated leaves leave
  them for three leaves of their own, balanced the same way (+0.3, -0.7
  and +9.3 ps).
- SRAM taps: the same balancing against the leaf arrival less 40 ps, so
  taps beyond 60 um are reached through a relay.
- Port hold margin: after the general hold repair, input paths are brought
  to 20 ps of hold slack with one BUFx2 at a time at the register (67 and
  then 5 endpoints, 72 buffers).

Four trials failed and were dropped. Tapping nets directly instead of
through a relay loaded the upper tree and moved the register mean 13 ps
later (setup WNS after the tree -159 ps). BUFx16f relays (2.3 fF input)
did the same through their pin load, and the register-to-register hold
endpoints under 10 ps rose from 223 to 1,043 (counted before setup repair). Balancing the ungated leaves as well
moved the mean it aimed at (381.2 ps for the ungated registers, 391.9 ps
for all after the pass) and needed 2,277 hold buffers. BUFx4
relays left 74.6 ps of slew at TT on two gate clock pins (grt).

4 Results
=========

The table compares the two runs.

=====================================  ===================  ===================
Figure                                 clk_base             clk
=====================================  ===================  ===================
Hold endpoints before repair (cts)     468                  598
Hold buffers, clock stage              990                  678 + 72 port
Hold buffers, global route             64                   6
Setup WNS / TNS at global route        -5.8 / -38.5 ps      -0.1 / -0.1 ps
Cells after global route               81,803               81,734
Overflow                               0                    0
Insertion at SS (script)               225.8 to 324.3 ps    231.0 to 330.5 ps
Register skew SS / FF (script)         69.0 / 57.0 ps       79.7 / 61.1 ps
Register skew SS / TT / FF (grt)       67.7 / 55.2 / 48.8   79.5 / 66.1 / 59.1
Port registers from mean, SS (script)  +12.9 to +22.2 ps    -4.2 to +7.1 ps
Port registers from mean, FF (script)  +12.3 to +19.5 ps    -6.7 to +9.0 ps
SRAM clock ahead of its leaf           -26.7 to +45.2 ps    +12.6 to +42.7 ps
Clock-pin slew at TT (grt), worst      57.6 ps (u_bm1       67.9 ps (u_coef
                                       target leaf)         row gate CLK)
Worst input-port hold at FF (grt)      +8.8 ps (scan_in)    +4.3 ps (scan_in)
Worst west and east input hold, FF     not measured         +22.5 ps
=====================================  ===================  ===================

The port registers now sit within 9 ps of the mean at both corners (119
registers on paths from or to the ``smp_`` and ``llr_`` ports). Most
registers are closer to the mean than before (6,657 of 9,651 within 10 ps
of it at SS, against 4,383), but the extremes moved apart:

.. code-block:: text

   A SS registers 9651 min 318.8 mean 359.4 max 398.3 skew 79.5
   A late 398.3 u_bm0.product[201]_reg/CLK
   A early 318.8 u_trace1.g_fifo_entry[2].entry[11]_reg/CLK

The picture shows the tree after the clock stage of run ``clk``: the
upper tree in black and each register coloured by its arrival at SS
against the mean (blue 30 ps early, green at the mean, red 30 ps late).

.. image:: clock_tree_clk.png

5 Open After the Frozen-Netlist Runs
====================================

- Register skew misses its 58.8 ps target at SS (79.5 ps at grt). The late
  end is a group of ungated leaves of the ungated tree over the u_bm0
  products at the west edge of the ECS region, which the builder itself
  left 39 ps late. The early end is two u_trace1 FIFO entries whose gate
  balanced to the mean at placement estimates but reads 40 ps early at
  global route.
- One relay, the one to the u_coef row gate, drives 67.9 ps of slew at TT
  at grt, over the 60 ps limit. A stronger relay or a pad placed at the
  gate has not been tried.
- scan_in[0] keeps only 4.3 ps of hold at FF at grt. Its first chain flop
  is the latest register, since the scan order puts the latest leaf first.
- Nothing was routed in detail, so the sign-off clocks group, routed slew
  and extracted hold are unchecked.

6 On the Soft-Output Netlist
============================

Both scripts were then run on the netlist of the soft-output RTL (run
``clean_first`` up to placement, 86,862 placed cells). Run ``clk_soft``
used the balancing scripts of run ``clk`` on 6 threads, with one change:
a relay farther than 40 um from its group always gets a pad at the group.
The flow's own scripts gave the other column in run ``clean_first`` on 8
threads. Figures come from the insertion script on each globally routed
database.

=====================================  ===================  ===================
Figure                                 clean_first          clk_soft
=====================================  ===================  ===================
Register skew at the clock stage       99.2 ps              117.2 ps
Hold buffers, clock stage              2,301                2,354
Port hold buffers (20 ps margin)       60                   53
Setup WNS at global route              0.0 ps               0.0 ps
Overflow                               0                    0
Insertion at SS (script)               231.4 to 336.1 ps    236.8 to 345.9 ps
Register skew SS / FF (script)         91.8 / 78.6 ps       109.0 / 88.4 ps
Port registers from mean, SS (script)  +10.8 to +28.2 ps    -26.7 to +32.7 ps
Port registers from mean, FF (script)  +5.5 to +21.5 ps     -20.1 to +24.4 ps
=====================================  ===================  ===================

On this netlist the balancing widened every spread and saved no hold
buffers, although its gate and port groups came within 16 ps of the
ungated mean at placement estimates. The port leaves came out 27 ps early
to 33 ps late once repair and legalization had run. The balancing scripts
were therefore kept out of the flow, and run ``clean_first`` uses the flow's
own tree. Its register skew misses the 58.8 ps target, and its port
registers sit 5.5 to 28.2 ps after the mean.
