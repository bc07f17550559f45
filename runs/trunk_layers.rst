.. ============================================================================
.. trunk_layers.rst: region arrivals after routing and the trunk's layers
.. ============================================================================

==================================================
Run Record: Region Arrivals and Trunk Layers
==================================================

1 Region Arrivals, Estimate and Final
=====================================

The regions are balanced at the clock stage on placement estimates, with
clock wires estimated on M5. A session script read the input and output
arrivals of every region root, register head and gate head at SS on the
clock-stage database of run clean_eighth (whose clock stage equals run
clean_ninth's, same commit of clock.tcl) with that estimate, and on
clean_ninth's final database with sign-off's SS SPEF. Root inputs:

======================  ==========  ==========  =========
Root                    Estimate    Final       Change
======================  ==========  ==========  =========
centre_west_north       194.2 ps    180.2 ps    -14.0 ps
centre_west_south       156.7 ps    143.7 ps    -13.0 ps
east_north              198.5 ps    183.8 ps    -14.7 ps
east_south              177.0 ps    159.5 ps    -17.5 ps
ecs_east_north          128.8 ps    116.0 ps    -12.8 ps
ecs_east_south          183.4 ps    168.3 ps    -15.1 ps
ecs_west_north          175.0 ps    165.1 ps     -9.9 ps
ecs_west_south          168.3 ps    158.6 ps     -9.7 ps
west_north              198.1 ps    194.7 ps     -3.4 ps
west_south              181.0 ps    197.2 ps    +16.2 ps
======================  ==========  ==========  =========

Eight roots arrive 10 to 18 ps earlier than estimated, and the west roots
do not: west_south arrives 16 ps later. Below the roots the change is
almost the same as at the root of each region. The same script read
the mean register arrival of each clock group on the final database: the
groups spread from 315.2 ps (u_ecs0 expand gate) to 371.4 ps (west_south
registers) and 364.9 ps (u_coef row gate, in west_south), while group
means at the clock stage were within 9 ps of their region's target.
The changes at the roots span 33.7 ps (-17.5 to +16.2 ps), about half of
the 67.7 ps register skew of clean_ninth.

2 Cause at west_south
=====================

clean_ninth's final DEF routes the west_south branch (from the trunk hub
at the core centre to the split buffer on its way west) with 48 um on M4
and 33 um on M3, and its global-route guides put the same run on M4 and
M3. The other branches run on M5 and M6. The clock layers are M5 to M7
(flow/tdmr_det/setup.tcl), which the global router applies to clock nets
that drive no register; this branch is such a net, yet it was routed on
M4 and M3, and why was not found. M3 and M4 wires have more resistance
than the M6 that most branches take, so that root came late.

3 Trial: Clock Layers M6 to M7
==============================

Trial ``layers_l1`` ran global route on run clean_tenth's clock-stage
database with the clock layers raised to M6 to M7 (4 threads). Guide
lengths by layer of the clock nets that drive no register, from its
route.guide and clean_tenth's (boxes longer than one tile, summed):

=======================  ==========================  ==========================
Nets                     clean_tenth (M5 to M7)      layers_l1 (M6 to M7)
=======================  ==========================  ==========================
Trunk branches (10)      M5 315, M6 446, M7 11 um    M6 446, M7 327 um
Region roots             M5 166, M6 54 um            M6 55, M7 165 um
SRAM clock chains        M5 908, M6 164 um           M6 164, M7 907 um
Builder's upper nets     M5 3,764, M6 5,063 um       M5 613, M6 5,075, M7 3,093 um
=======================  ==========================  ==========================

In clean_tenth itself no branch took M4. With M6 to M7 the global route
ended with 0 overflow, setup 0.0 ps and hold 0.0 ps after its repairs
(clean_tenth: -3.5 ps and 0.0 ps) and 92,207 cells (92,298).

4 Not Done
==========

The trial was not routed or extracted, so its region arrivals on a final
layout are not known, and it is not in the release run, which keeps the
clock layers of clean_ninth. Raising the clock layers to M6 and M7 would
also meet the specification's trunk layers (section 5.1). The scripts that
read the arrivals and the guides were session scripts, not committed.
