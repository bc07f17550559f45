.. ============================================================================
.. spare_cells.rst: spare cell groups and revision cells through the clock stage
.. ============================================================================

==================================================
Run Record: Spare Cells and Metal Revision
==================================================

1 Run
=====

Run ``spare_cells`` built the block from synthesis to the clock stage
(``make synth floorplan global place cts``, 4 threads) from the flow of
commit ``4bb52d4``, whose RTL reads the ID register's revision field from
tie cells. Global route and the later stages were not run. The spare plan
of the specification, section 10, was derived from the global placement
of this RTL before any spare was added, and the figures below come from
the run with the plan in place.

2 Revision Cells
================

Synthesis kept the sixteen cells and the floorplan's tie repair left them
alone once they were dont_touch. Tie repair inserted 408 tie-low cells
elsewhere, as before. In the flat netlist the cells are
``u_ring.g_revision[K].u_low`` and ``u_ring.g_revision[K].u_high``, and
in the database, which keeps the netlist's escaped name,
``u_ring.g_revision\[K\].u_low``. Each stage printed its count:

.. code-block:: text

   spares: floorplan, 16 revision cells, 16 dont_touch, 8 of 8 tie-lows with loads
   spares: 16 revision cells at (92.94, 164.75) um
   spares: place, 16 revision cells, 16 dont_touch, 8 of 8 tie-lows with loads
   spares: cts, 16 revision cells, 16 dont_touch, 8 of 8 tie-lows with loads

The signoff bench passed 16 of 16 items on the RTL and ``make check-x``
passed, with the ID read back as 7D3E0100.

3 Spare Cells
=============

The groups are created at global placement and written to spares.csv in
the build folder at each stage. The count at each stage is listed below.

=================  ==============  ===========  ================
Stage              Revision cells  Spare cells  dont_touch gates
=================  ==============  ===========  ================
Global placement   16              1,500        1,350
Placement          16              1,500        1,350
Clock stage        16              1,500        1,350
=================  ==============  ===========  ================

check_spares on the clock-stage database counted every region and kind as
planned:

.. code-block:: text

   check_spares: region              tielo  tiehi  nand2   nor2    inv    buf  aoi21  oai21   xor2   flop (found of planned)
   check_spares: west_north            7/7    7/7  21/21  21/21  21/21  14/14  14/14  14/14    7/7  14/14
   check_spares: west_south            7/7    7/7  21/21  21/21  21/21  14/14  14/14  14/14    7/7  14/14
   check_spares: centre_west_north     6/6    6/6  18/18  18/18  18/18  12/12  12/12  12/12    6/6  12/12
   check_spares: centre_west_south     6/6    6/6  18/18  18/18  18/18  12/12  12/12  12/12    6/6  12/12
   check_spares: ecs_west_north        9/9    9/9  27/27  27/27  27/27  18/18  18/18  18/18    9/9  18/18
   check_spares: ecs_west_south        9/9    9/9  27/27  27/27  27/27  18/18  18/18  18/18    9/9  18/18
   check_spares: ecs_east_north        8/8    8/8  24/24  24/24  24/24  16/16  16/16  16/16    8/8  16/16
   check_spares: ecs_east_south        8/8    8/8  24/24  24/24  24/24  16/16  16/16  16/16    8/8  16/16
   check_spares: east_north            6/6    6/6  18/18  18/18  18/18  12/12  12/12  12/12    6/6  12/12
   check_spares: east_south            7/7    7/7  21/21  21/21  21/21  14/14  14/14  14/14    7/7  14/14
   check_spares: north_strip           2/2    2/2    6/6    6/6    6/6    4/4    4/4    4/4    2/2    4/4
   check_spares: 12533 registers, farthest 28.0 um from a group (u_trace0.row_tag\[8\]_reg), limit 30.0 um
   PASS check_spares 1500 spares in 75 groups as planned, 0 used, every register within 30.0 um

The same check on the database with group 3 of ecs_east_north deleted
(tests/cases/spares_group_removed.tcl) failed on that region's ten kinds.

The picture (``make spares-picture``, clock-stage database) shows the
registers, each group with its 30 um reach, the region edges and the
revision cells at the ring pins.

.. image:: spare_cells_1_3.png

4 Area and Utilization
======================

The spares take 169.5 um2, 1.24% of the placed cell area. The table sets
this run against run ``clean_eleventh``, the release without spares.

==============================================  ==============  ==============
Figure                                          clean_eleventh  spare_cells
==============================================  ==============  ==============
Utilization after placement (script)            53.82%          54.24%
Utilization after the clock stage (script)                      55.31%
Cells after placement / clock stage                             89,560 / 91,806
Spare cells, area                               none            1,500, 169.5 um2
Hold buffers at the clock stage                 652             628
Scan flops on chains                            12,533          12,533
==============================================  ==============  ==============

The clock stage met setup and hold on its own estimate (0.0 ps worst
negative slack for both). Register skew at the clock stage was 43.0 ps on
det_clk and 28.0 ps on ring_clk, and the 12,533 registers that the
tree reaches are the design's own, since no spare flop has a clock.

5 Checks
========

The own checks that count cells or flops passed on this run's databases:

.. code-block:: text

   check: 150 spare flop clock pins tied low, unclocked as planned
   check: build/tdmr_det/3_1_global.odb passed
   check_floorplan: 21 macros, 52.5% placed, 12533 scan flops, 12533 on chains (1732 1732 1732 1733 1732 1732 1733 407), 150 spare flops, 0 failures
   PASS utilization 54.24% of the core (limit 62%)
   PASS scan_shift 8 chains, 12533 flops, 1989 shifts, lengths 0:1732 1:1732 2:1732 3:1733 4:1732 5:1732 6:1733 7:407

The flow check failed first on the spare flops, as ``There are 150
unclocked register/latch pins``, and now accepts unclocked pins on spare
flops only. On a copy of the globally placed database with the clock pin
of u_ring.overrun_q_reg disconnected it failed with ``1 unclocked register
pins besides the spare flops``. The scan shift ran on the clock-stage database and counted
the 150 spare flops apart. ``signoff run --early`` on the globally placed
database passed (constrained, exceptions, sdc and the taps).

Sign-off's structure, equivalence and RTL comparison were run on the
clock-stage database in place of a final one (``-D build=`` a folder
holding this run's 1_synth.v and 4_cts.odb as 6_final.odb). All three
passed, and the equivalence compared the design's registers only. The RTL
comparison left the same 354 points to random cycles as in run
clean_eleventh.

.. code-block:: text

   PASS  structure    6 of 6 items passed, 24 s
   PASS  equiv        6 of 6 items passed, 36 s
   registers: 12533 of 12533 registers' next states proved equal to the synthesised netlist
   PASS  rtl          7 of 7 items passed, 396 s
   note: not a full proof: 354 of 39211 compare points rest on 20000 random cycles

The pieces of ``make ci`` were run one by one on this build, with 4
threads (sign-off lock, design, bench, coverage and mutants with ``-j 4``,
then the record width, four-state and GDS layer checks, the flow checks
and the early run), and all passed. ``.ci/run`` itself was not run on a
fresh clone.

6 Release Run
=============

Release run clean_twelfth (commit ``d2ae31b``) took the spares through
global route, detailed route, the ECO stage and the final stage. The
stages that count them (global placement, placement, clock stage, global
route and final stage) each printed 1,500 spare cells and the 16 revision
cells, and ``make signoff`` passed check_spares on the final database:

.. code-block:: text

   spares: final, 1500 spare cells in build/tdmr_det/spares_final.csv
   check_spares: 12533 registers, farthest 28.0 um from a group (u_trace0.row_tag\[8\]_reg), limit 30.0 um
   PASS check_spares 1500 spares in 75 groups as planned, 0 used, every register within 30.0 um

Sign-off's gate simulation (24 of 24), equivalence (12,533 of 12,533
registers), RTL comparison and structure passed on the final netlist with
the spares, and the scan shift counted the 150 spare flops apart from the
chains.

7 Not Run
=========

The places of the groups are fixed numbers taken from one global placement,
chosen by a short script that is not kept in the repository. A changed
netlist can move registers out of reach, which check_spares would then
report.
