.. ============================================================================
.. spare_places.rst: spare group places regenerated from a global placement
.. ============================================================================

==================================================
Run Record: Spare Group Places
==================================================

1 Method
========

The 75 group places of the spare plan were first chosen on the globally
placed registers by a script that was not kept. scripts/spare_places.tcl
now derives them from a globally placed database, and ``make
spare-places`` (scripts/spare_places.mk) runs it and compares its table
with the plan. The plan itself is not changed.

The script reads the database with every spare cell left out, which is the
state that global placement leaves before the groups are created. It cuts
the ten det_clk regions as the clock stage does (bands of the floorplan,
the ECS band in two columns, each split at the centreline) and places each
register and cell by the centre of its box. Cells are the logic cells, so
ties and taps are not counted. The north strip spans the centre-west band
from the top of the predictor table to the core's top edge, and its
registers are the ring_clk registers, found by tracing each clock pin
through its gates.

A region's candidate places are the centres of 2 um bins that tile it from
its lower left corner. A bin must lie wholly inside the region, its centre
at least 2 um inside the core edge and 1.5 um clear of every SRAM box. The
settings are listed below.

======================================  ========  ==========================
Setting                                 Value     Use
======================================  ========  ==========================
Working reach                           25 um     greedy cover, reach counts
Bin                                     2 um      candidate grid
Core edge margin                        2 um      candidate filter
SRAM margin                             1.5 um    candidate filter
Cells per group                         1,500     count for weight
Gap of a weight group                   20 um     weight group filter
North strip groups                      2         count, from the plan
======================================  ========  ==========================

Each region is covered greedily. Every step takes the place that reaches
the most registers not yet reached within 25 um, and on a tie the first in
x, then y. The cover ends when every register is reached, which gives the
count for reach. A region with fewer groups than one per 1,500 cells then
takes more groups, each at the place that reaches the most registers among
those at least 20 um from every group of the region. The north strip takes
its two groups by the same greedy step on the ring_clk registers. The
reach rule does not set this count, because the det_clk groups already
reach every ring_clk register, so the count of two is taken from the plan.

2 Run
=====

``make -f Makefile -f scripts/spare_places.mk spare-places`` ran on the
globally placed database of release 1.3 (run ``clean_twelfth``, commit
``d2ae31b``) in 12 s with 2 threads and 355 MB. This database already holds
the spares, which the script leaves out. The same database of run
``spare_cells``, on which the plan was chosen, has the same checksum.

.. code-block:: text

   spare_places: region              cells registers for reach for weight groups
   spare_places: west_north           6394       997         7          5      7
   spare_places: west_south           6451       958         7          5      7
   spare_places: centre_west_north    7471       957         6          5      6
   spare_places: centre_west_south    6328       824         6          5      6
   spare_places: ecs_west_north      12772      1226         7          9      9
   spare_places: ecs_west_south      13218      1252         7          9      9
   spare_places: ecs_east_north      11024      2240         8          8      8
   spare_places: ecs_east_south      11749      2242         8          8      8
   spare_places: east_north           4237       951         6          3      6
   spare_places: east_south           4033       886         7          3      7
   spare_places: north_strip             -       407         -          -      2

Every count equals the specification's table (section 10.4). The registers
of each region include its ring_clk registers, as that table does.

3 Differences
=============

70 of the 75 places equal the plan. The five others are listed below,
group N of the plan against group N of the generated table, since the
index names the spare cells.

.. code-block:: text

   spare_places: differs west_south         g6  plan {5.0 45.0}     generated {3.0 45.0}     2.0 um apart
   spare_places: differs ecs_west_north     g7  plan {101.0 122.3}  generated {103.0 122.3}  2.0 um apart
   spare_places: differs ecs_west_south     g8  plan {117.0 49.0}   generated {117.0 53.0}   4.0 um apart
   spare_places: differs north_strip        g0  plan {93.0 109.8}   generated {93.0 109.7}   0.1 um apart
   spare_places: differs north_strip        g1  plan {51.0 107.8}   generated {51.0 107.7}   0.1 um apart

west_south g6 covers the region's last two registers (near 3.1, 45.6 um),
which both places reach. The plan's place follows if candidates stand more
than 3 um from the west core edge but not from the south edge, where the
plan has ecs_east_south g6 at y = 3.0 um. No single edge rule gives both.
The two weight groups that differ (ecs_west_north g7, ecs_west_south g8)
come from the plan's unrecorded rule for weight groups. Rules tried were
the most registers or cells reached, the largest cut in register or cell
distance to the nearest group, a second level of coverage, and the most
registers or cells reached at a gap of 15 to 25 um from the groups. The
20 um gap came closest, with two of the four weight places exact. The north strip places differ by the bin origin, which here is the
table's top (106.70 um), while the plan's places match an origin of
106.80 um.

Three settings were chosen while comparing with the plan, and are not
derived. Of the SRAM margins tried (1.0 to 2.0 um), only 1.4 and 1.5 um
exclude (15.0, 124.3) beside sample buffer 1 and keep (51.0, 136.3)
beside sample buffer 5. The 2 um core edge margin drops the bins that
touch the edge. The bins must lie wholly inside their region, which drops
(21.0, 83.0) of west_south, whose bin crosses the centreline. Distances
are taken from the exact bin centres (84.295 um rather than 84.3 um in the
north half, for example), because rounded centres change which registers
lie within 25.0 um.

4 Reach
=======

The table gives the farthest register of each region from its nearest
group of any region, measured from the places before legalization, for
both sets of places.

==================  ==========  ==========
Region              Plan (um)   Generated
==================  ==========  ==========
west_north          24.4        24.4
west_south          24.9        24.9
centre_west_north   23.1        23.1
centre_west_south   24.8        24.8
ecs_west_north      24.3        24.3
ecs_west_south      24.4        24.4
ecs_east_north      25.0        25.0
ecs_east_south      24.9        24.9
east_north          24.9        24.9
east_south          24.5        24.5
north_strip         24.9        24.9
==================  ==========  ==========

Both sets keep every register within the 25 um working reach, which leaves
5 um of the 30 um reach for legalization. After legalization and the later
stages, the spare check measured 28.0 um on the final database of
``clean_twelfth`` (run record spare_cells).

5 Failed and Not Checked
========================

The generated table was not applied to any build, and the plan's table
keeps its released values. The script stops when it cannot place a group.
On the floorplan database of the same run, where no cell is placed, it
stopped with ``spare_places: no register in west_north``, and the target
failed. A missing database fails the target before openroad starts. The
comparison is informational and never fails the target.
