.. ============================================================================
.. clock_slew_tt.rst: cause of the TT register clock slew rise
.. ============================================================================

==================================================
Run Record: Register Clock Slew at TT
==================================================

1 Finding
=========

The worst register clock-pin slew at TT rose from 34.9 ps in run
``clean_eleventh`` (release 1.2) to 51.4 ps in run ``clean_twelfth``
(release 1.3), against the limit of 60 ps. The rise comes from one leaf
net of the ecs_east_north register tree,
``clknet_leaf_29_clock_registers_ecs_east_north_net``. Its BUFx16f stands
among 20 of its 25 registers, while five hang on one long branch. Three of
those (u_ecs0.step_out[5], other_metric[5][8] and current_metric[5][8])
stand 14 to 28 um north-west of the buffer. The branch reaches them on M2
and M3 with 1.9 kohm from the buffer output, so the edge that leaves the
buffer at 17.5 ps arrives at 51.4 ps. Every other leaf net of the design
reads 38.0 ps or less at TT.

None of the clock changes of release 1.3 acts on this net. The three
registers stand where global placement put them (within 0.2 um of their
places in 3_1_global.odb), and the spares, which are created after global
placement, did not move them. Their places differ from release 1.2
because the netlist changed with the revision field of the ring node, and
global placement with it. The tree builder then clustered them with a
distant group of registers, which its limits of 25 sinks and 40 um allow
(the net's register box is 20.6 by 19.4 um). The flow's two guards on
leaf nets do not see such a branch. The leaf buffer stands at the centre
of its registers, so the 10 um centring step leaves it, and the placement
estimate gives almost no slew along a wire, so the 60 ps split does not
trigger.

2 Runs
======

Each release was read in its own openroad session at TT, one corner only.
The session read the TT Liberty of every threshold voltage and the SRAM
views, the final database, the func constraints with propagated clocks,
and the TT SPEF of that release's sign-off run (signoff/tdmr_det/parasitics
in each build). Each session took about 35 s on 4 threads and at most
1.5 GB. The routes were read from each release's 6_final.def, and the
resistances from the SPEF. A third session read the clock-stage database
of release 1.3 (4_cts.odb) with the flow's set-up and placement estimates
at SS, in 1.0 GB.

The clock slew check of each release listed these pins at TT:

.. code-block:: text

   clean_twelfth
   clock_slew: register CLK                  12533 pins, worst 51.4 ps
   clock_slew:      51.4 ps rise det_clk  u_ecs0.step_out[5]_reg/CLK
   clock_slew:      50.8 ps rise det_clk  u_ecs0.other_metric[5][8]_reg/CLK
   clock_slew:      50.4 ps rise det_clk  u_ecs0.current_metric[5][8]_reg/CLK
   clock_slew:      47.3 ps rise det_clk  u_ecs0.other_metric[4][6]_reg/CLK
   clock_slew:      47.1 ps rise det_clk  u_ecs0.current_metric[5][6]_reg/CLK

   clean_eleventh
   clock_slew: register CLK                  12533 pins, worst 34.9 ps
   clock_slew:      34.9 ps rise det_clk  u_ecs1.current_metric[4][7]_reg/CLK

The TT sessions gave the leaf nets of the worst pins:

.. code-block:: text

   clean_twelfth
   === u_ecs0.step_out[5]_reg/CLK rise 51.4 fall 50.5
   net clknet_leaf_29_clock_registers_ecs_east_north_net
     driver clkbuf_leaf_29_clock_registers_ecs_east_north_net/Y (BUFx16f_ASAP7_75t_L) at (166.32, 97.47)
     driver output slew rise 17.5 fall 15.2
     driver input clkbuf_leaf_29_clock_registers_ecs_east_north_net/A rise 26.7 fall 24.3

   clean_eleventh
   === u_ecs1.current_metric[4][7]_reg/CLK rise 34.9 fall 34.0
   net clknet_leaf_0_clock_registers_ecs_east_south_net
     driver clkbuf_leaf_0_clock_registers_ecs_east_south_net/Y (BUFx16f_ASAP7_75t_L) at (165.726, 42.93)
     driver output slew rise 19.7 fall 18.1
     driver input clkbuf_leaf_0_clock_registers_ecs_east_south_net/A rise 25.4 fall 22.9

3 Comparison
============

The table sets the leaf net of the worst pin of each release side by side.
Places are box centres in um from the die origin, and capacitances are
those of the TT SPEF.

==========================================  ==================  ==================
Figure                                      clean_eleventh      clean_twelfth
==========================================  ==================  ==================
Worst register pin                          u_ecs1.current_     u_ecs0.step_out[5]
                                            metric[4][7]
Slew at the pin, TT (SS)                    34.9 (39.6) ps      51.4 (55.5) ps
Leaf net                                    clknet_leaf_0,      clknet_leaf_29,
                                            ecs_east_south      ecs_east_north
Leaf buffer, input / output slew at TT      BUFx16f, 25.4 /     BUFx16f, 26.7 /
                                            19.7 ps             17.5 ps
Fanout                                      25                  25
Register box                                17.3 x 18.9 um      20.6 x 19.4 um
Farthest register from the buffer           18.4 um             27.9 um
Wire                                        60.4 um             60.5 um
Wire by layer (M2 / M3 / M4)                24.9 / 32.2 /       30.4 / 28.1 /
                                            3.2 um              2.0 um
Wire capacitance                            9.64 fF             10.59 fF
Load with 25 CLK pins (0.49 fF at TT)       21.9 fF             22.9 fF
Resistance, buffer to worst pin             1,424 ohm           1,921 ohm
==========================================  ==================  ==================

The two nets carry nearly the same wire and load. The difference is the
path to the worst pin. In clean_twelfth the branch runs north from the
buffer past u_ecs0.other_metric[4][6] and current_metric[5][6] (about
9 um away, 47 ps) and then west to the three far registers, so five pins
sit at the end of 1.4 to 1.9 kohm. The leaf nets elsewhere did not
change. The table below summarizes every net that drives register clock
pins.

=========================================  ==============  ==============
Leaf nets of register clock pins            clean_eleventh  clean_twelfth
=========================================  ==============  ==============
Nets                                        789             788
Mean of each net's worst pin, TT            15.9 ps         15.7 ps
Nets over 35 ps / over 30 ps                0 / 6           3 / 7
Nets with a register over 20 um away        60              44
Worst pin of the nets within 20 um          34.9 ps         27.9 ps
Nets with a register box over 30 um         73              67
=========================================  ==============  ==============

The release 1.3 clock changes were checked against this net one by one.
The lane rule assigns these u_ecs0 registers to ecs_east_north by either
rule, since they stand in the north half of the ECS east column. The
expand gates, far-gate heads and SRAM bends concern gated trees and the
trunk, and this net is on the ungated register tree. The clock layer range
moved from M5 to M6 and M7, but the leaf nets of both releases are routed
on M2 to M4, as the wire figures above show.

4 Estimate at the Clock Stage
=============================

On the clock-stage database of clean_twelfth the placement estimate at SS
gave:

.. code-block:: text

   estimate M5     u_ecs0.step_out[5]_reg/CLK                              rise 29.3 ps
   estimate M5     u_ecs0.other_metric[5][8]_reg/CLK                       rise 29.1 ps
   estimate M5     clkbuf_leaf_29_clock_registers_ecs_east_north_net/Y     rise 27.2 ps

The estimate adds 2.1 ps from the buffer output to the farthest pin, and
the same figures came with the clock wire set to M3 or M2. The final SPEF
gives 55.5 ps at SS on that pin. A slew threshold on the estimate
therefore cannot find a long leaf branch.

5 Fix for the Next Base Revision
================================

The fix is not applied, because release 1.4's base must not change. In
clock.tcl, the leaf step should take every register more than 20 um from
its leaf buffer off the net and give those registers a BUFx12f of their
own at their centre, fed from the same parent net, before the balancing
pads are chosen. In clean_twelfth, 44 leaf nets have such a register, and
every net without one reads at most 27.9 ps at TT. A smaller cluster limit
(``-sink_clustering_max_diameter`` 30 um instead of 40 um) would also keep
this net from forming, but it reclusters all 67 nets whose register box
exceeds 30 um, which moves more of the tree. Either change adds leaf
buffers, so the next base run must check register skew, insertion delay
and hold again.

6 Not Checked
=============

No tree was rebuilt with either fix, so their effect on slew, skew and
insertion is not known. The cause of the tree builder's clustering was
not traced inside the builder. The comparison covers the TT corner and the
func mode only, apart from the SS figures taken from the clock slew logs
of both releases. The fall slews were not compared, since rise leads on
every pin above.
