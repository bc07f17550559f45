.. ============================================================================
.. grid_m6.rst: M6 straps over the whole core and static drop
.. ============================================================================

=========================================
Run Record: M6 Straps Over the Whole Core
=========================================

1 Cause
=======

The sign-off drop analysis of run ``route_first`` gave 20.4% (142.8 mV) on
VDD and 22.1% (154.5 mV) on VSS, against 2.5% (17.5 mV). The core grid had
no horizontal strap above M2, so current between the M7 straps that carry a
feed point and the seven in eight that carry none crossed on the rails. The
worst instances were the east history macros:

.. code-block:: text

   u_trace1.u_history_0_hi.u_macro,VDD,M1,239.8740,13.0320,0.557191
   u_trace1.u_history_0_lo.u_macro,VSS,M1,208.1540,13.4160,0.154520

2 Runs
======

Each grid was laid by ``flow/tdmr_det/power.tcl`` on a copy of the routed
``route_first`` database (5_3_fill.odb), with the old supply wires and pins
removed first, and judged with
``signoff run signoff/tdmr_det.toml --only power,ir`` on that copy saved as
6_final.odb. The signal wires were routed against the old grid, so they may
cross the new straps. The drop analysis reads only the supply nets, and the
power check extracts the signal nets as routed, so both figures hold for
this grid with the ``route_first`` placement. The placed database of the
new flow could not serve: the power check found no routed net to extract.
Sign-off ran from an export of the committed tree, since the RTL and bench
in the working tree no longer match the frozen netlist.

3 Fixes
=======

Three faults were met in turn.

1. pdngen puts no via between a rail and an M6 strap that runs along it.
   With the straps in the core grid, every rail under a strap of its own net
   was left without a stack, and pdngen stopped on the channels it could not
   repair:

   .. code-block:: text

      [WARNING PDN-0178] Remaining channel (2.1600, 45.3510) - (198.7740, 46.4490) on M2 for nets: VSS
      [ERROR PDN-0179] Unable to repair all channels.

   pdngen now lays the rails, the M7 straps and the stacks from every rail
   to every M7 strap of its net, and the script then draws the M6 straps
   over those stacks, replacing each stack's single row of V6 cuts with a
   three-row array.

2. With the SRAM grids drawing M6 straps of their own, pdngen cut the core
   straps at every SRAM. The M7 straps over the west history column then
   reached the mesh only beyond the column's ends:

   .. code-block:: text

      fail drop/VSS: 14.635 % (at most 2.5), 102 mV at u_trace1.u_history_0_lo.u_macro (208.154, 13.416)

   The SRAM grids keep only their M5 straps, and the M6 straps run on over
   the SRAMs and join them. In the same run VDD was not in one piece, since
   an interim copy step skipped the output column's rails, over which the
   first VDD M7 strap only partly lies (PSM-0038 at x = 249.264 um); drawing
   the straps after pdngen's own stacks removed that step.

3. With M6 at 3.78 um over the whole core, VSS still missed at the far
   corners of the west band, 26 um from the nearest VSS feed point:

   .. code-block:: text

      fail drop/VSS: 2.7833 % (at most 2.5), 19.5 mV at clock_sram_u_split_u_buffer_0_u_macro (12.15, 168.48)

   The SRAM bands get a second M6 strap of each net, 1.08 um above the
   first.

M7 has been 0.544 um wide over the whole core since the second fix, because
the mesh estimate in the specification gives 18 mV for the strap share
alone with 0.288 um straps over the ECS.

4 Results
=========

The table gives the drop of each grid. Power is the sign-off workload's
estimate, with the SRAMs at their Liberty power (2.42 mW each).

================  ================  ================  ===============  ======================
Figure            route_first       SRAM grids on M6  M6 over SRAMs    Final grid
================  ================  ================  ===============  ======================
M7 over the ECS   0.288 um          0.288 um          0.544 um         0.544 um
M6 pitch per net  none in rows      3.78 um in rows   3.78 um          3.78 um, 1.89 in bands
Power             90.8 mW           90.7 mW           90.6 mW          90.6 mW
VDD drop          20.4% (142.8 mV)  not in one piece  2.05% (14.3 mV)  1.70% (11.9 mV)
VSS drop          22.1% (154.5 mV)  14.6% (102.4 mV)  2.78% (19.5 mV)  2.33% (16.3 mV)
================  ================  ================  ===============  ======================

The worst instances of the final grid are listed below.

.. code-block:: text

   VDD  11.92 mV  u_trace0.u_history_2_hi.u_macro             (239.87, 114.72)
   VDD  11.73 mV  u_trace0.u_history_1_hi.u_macro             (239.87, 136.32)
   VSS  16.29 mV  clock_sram_u_split_u_buffer_0_u_macro       (12.15, 168.48)
   VSS  16.27 mV  PHY_EDGE_ROW_616_2_Left_1531                (11.61, 168.48)
   VSS  14.43 mV  u_trace0.u_history_0_lo.u_macro             (208.15, 157.54)

.. image:: grid_m6_drop.png

The picture shows the drop of VDD (left) and VSS (right) over the die at
2 pixels per um, from the sign-off voltage files of the final grid. The
colour runs from blue (no drop) through green and yellow to red at 17.5 mV,
and white marks a drop above it. The SRAMs are grey, with a dot for each
macro's own figure. The darkest spots are the feed points.

5 Routing Tracks and Global Route
=================================

The flow ran from the floorplan to global route in its own build folder on
the frozen netlist of ``route_first``, 4 threads. pdngen gave no warning.
Over the ECS region the straps take 637 of 2,603 M6 tracks (24.5%, none
before) and 440 of 1,618 M7 tracks (27.2%, 17.6% before). The global route
had no overflow on any layer, before repair and after the incremental
reroutes of the slew, setup and hold repair:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              906367        335344           37.00%             0 /  0 /  0
   M3              991975        360250           36.32%             0 /  0 /  0
   M4              921961        190423           20.65%             0 /  0 /  0
   M5              823247        109126           13.26%             0 /  0 /  0
   M6              606616         68611           11.31%             0 /  0 /  0
   M7              620271          9303            1.50%             0 /  0 /  0
   Total          4870437       1073057           22.03%             0 /  0 /  0

Repair at global route inserted 1,632 slew buffers, 7 setup buffers and 99
hold buffers, and ended with setup met at SS (worst +0.5 ps) and hold met.
The run had 82,125 cells at 50.8% utilization. This floorplan predates the
last edit of the grid script, which removes a rail stack's single row of V6
cuts where the first VDD M7 strap overhangs the output column's rails (70
places) before the three-row array goes in; the drop figures above come from
the edited script.

6 Not Checked
=============

The drop on a detailed route made with this grid has not been run, so the
figures rest on the placement of ``route_first``, and on the SRAMs' Liberty
power, and are estimates. Only the power and drop checks ran on the copies,
and the placement, grid and macro checks on the placed database of the new
flow. Detailed routing, DRC and LVS of the new straps and cut arrays have
not been run.

7 Generators
============

The drop map is drawn by scripts/ir_drop_map.py from the sign-off run's
ir folder (``$PYTHON_EXE scripts/ir_drop_map.py OUT/ir runs/grid_m6_drop.png``),
and the strap shares of the specification's mesh table come from
scripts/grid_mesh_estimate.py.
