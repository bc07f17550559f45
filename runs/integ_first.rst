.. ============================================================================
.. integ_first.rst: the soft-output RTL through global route
.. ============================================================================

=====================================================
Run Record: Soft-Output RTL to Global Route
=====================================================

1 Run
=====

The RTL of commit e8f9a90 (soft-output update) was synthesized with the
flow of commit 894c1f3 (kept write-data copies) and taken through
floorplan, global placement, placement, clock tree and global route on 6
threads, in its own build folder. The grid and clock scripts were those
of the first route: the M6 grid and the clock rework were not yet in the
flow. The outline is the frozen one.

2 Results
=========

The table compares the clock stage and global route with those of the
frozen netlist in route_second. Insertion figures are the flow's own
report at placement estimates.

==================================  ======================  ======================
Figure                              route_second            integ_first
==================================  ======================  ======================
Synthesized cells                   74,731                  82,925
Utilization at floorplan            46.0%                   49.1%
det_clk registers                   9,651                   11,987
det_clk insertion (flow estimate)   343.8 to 418.9 ps       340.4 to 426.8 ps
Hold buffers (clock stage / grt)    990 / 56                2,122 / 240
Setup WNS at global route           0.0 ps                  -0.1 ps
Global-route overflow               0                       0
Cells after global route            82,590                  92,339
Utilization after global route      50.8%                   54.8%
Wire length                         765,105 um              863,478 um
==================================  ======================  ======================

The new logic closes at global route with the old clock script. The flow's
insertion estimate is about the same as for the frozen netlist, whose
extracted insertion in route_second was 212 to 305 ps (own script), so the
estimate alone does not show a miss. Hold repair at the clock stage needs
twice the buffers of route_second, which the clock rework (gates and port
leaves balanced to the mean) is meant to cut.

3 Not Checked
=============

The run stopped at global route. No sign-off check ran on it.
