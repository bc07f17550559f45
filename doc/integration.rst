.. ============================================================================
.. integration.rst: notes for placing tdmr_det in the SoC
.. ============================================================================

==============================
tdmr_det: Integration Notes
==============================

tdmr_det is the joint two-track soft detector of the read channel, built as
one flat block on the seven-layer ASAP7 stack (M1 to M7). The SoC places two
copies, one per actuator, each with the equalizer abutting its west edge and
the LDPC decoder its east edge.

These notes describe release 1.3. Its figures come from run
``clean_twelfth``, in which ``make signoff RECORD=1`` built the block from
a fresh clone of commit ``d2ae31b``, ran sign-off and the project's own
checks, and wrote and checked the hand-off views. Sign-off ended with
SIGNOFF PASS (28 check groups passed, 6 not applicable), and every own
check and view check passed. Figures that rest on the SRAMs' abstract,
typical-only views are marked as estimates. Section 13 gives what
changes in release 1.4, the metal-only revision 0x01.

1 Outline and Orientation
=========================

The outline was fixed from the frozen netlist at RTL freeze. The figures of
the final layout are listed below (run ``clean_twelfth``).

==================  =============================================
Item                Value
==================  =============================================
Die (macro size)    254.394 x 170.91 um (43,478 um2)
Core                250.074 x 166.59 um, 2.16 um inside the die
Origin              lower-left corner of the die
Routing layers      M1 to M7, no shape on M8, M9, V7 or V8
Placed cells        93,704 standard cells, 1,500 spares among them
==================  =============================================

Every pin stays on its stated edge only in R0. MX swaps the north and south
edges, MY swaps the west and east edges and R180 swaps both, so the SoC must
place both copies in R0. The block origin must lie on a multiple of 1.728 um
in x and 8.64 um in y. These are common multiples of the site, the row
height and every track pitch, so the pins and straps then stay on the SoC's
tracks. The placement trial of the abstract (section 9) places two copies
side by side in R0 on that grid, with 60 um of free room west and east of
each.

2 Pins
======

Pins are on M4 on the west and east edges and on M5 on the north and south
edges, each on a routing track and touching the die edge. The table gives
each port group with its span along the edge (x for the north and south
edges, y for the west and east edges, at the pin centres). The spans are
those of the abstract of run ``clean_twelfth``, and the abstract holds
every pin exactly.

=====  ==============  =====  ===  =====================  ====
Edge   Port            Layer  Dir  Span (um)              Pins
=====  ==============  =====  ===  =====================  ====
West   smp_valid       M4     in   y 84.636               1
West   smp_first       M4     in   y 85.692               1
West   smp_last        M4     in   y 85.212               1
West   smp_data        M4     in   y 83.772 to 87.036     32
West   smp_ready       M4     out  y 87.132               1
East   llr_valid       M4     out  y 78.300 to 91.068     2
East   llr_ready       M4     in   y 78.396 to 89.820     2
East   llr_data        M4     out  y 78.204 to 92.700     64
North  ring_clk        M5     in   x 89.724               1
North  ring_rst_n      M5     in   x 90.108               1
North  ring_in_valid   M5     in   x 90.012               1
North  ring_in_data    M5     in   x 89.916 to 95.868     32
North  ring_out_valid  M5     out  x 91.068               1
North  ring_out_data   M5     out  x 89.820 to 96.156     32
South  det_clk         M5     in   x 127.212 (middle)     1
South  det_rst_n       M5     in   x 127.644              1
South  scan_en         M5     in   x 127.548              1
South  scan_in         M5     in   x 97.212 to 97.884     8
South  scan_out        M5     out  x 126.780 to 127.452   8
=====  ==============  =====  ===  =====================  ====

Lane 0 (llr_data[31:0], llr_valid[0], llr_ready[0]) lies in the upper part
of the east span and lane 1 in the lower part. Every routing layer of the
abstract is obstructed over the die except for a channel at each signal
pin. The channel is one spacing wider than the pin and reaches from the die
edge to two spacings past its inner end, so each pin is reached along its
own track from outside the block.

3 Port Budgets
==============

Every functional port is registered inside the block. The budgets below are
the time left outside the block, counted from the mean det_clk or ring_clk
arrival at the block's registers. In the block's constraints each port
delay refers to the register whose arrival is nearest that mean, and the
hand-off SDC keeps that register as the delay's reference pin.

=====================  ==========  =================  ========================
Ports                  Clock       Budget outside     Port model
=====================  ==========  =================  ========================
smp_*                  det_clk     470 ps in and out  BUFx2 driver, 4 fF load
llr_*                  det_clk     530 ps in and out  BUFx2 driver, 4 fF load
ring_*                 ring_clk    4.5 ns in and out  BUFx2 driver, 4 fF load
scan_in, scan_out      own chain   45% of the period  BUFx2 driver, 4 fF load
scan_en                both        45% of the period  BUFx2 driver
=====================  ==========  =================  ========================

The functional mode holds scan_en at 0 and runs det_clk at 1.176 ns and
ring_clk at 10 ns. The shift mode runs both clocks at 10 ns and leaves
scan_en free, so it times shift, capture and the scan_en edges between
them. Setup uncertainty is 35 ps on det_clk (300 ps in shift) and 300 ps on
ring_clk, hold uncertainty is 8 ps, and on-chip variation is 5%.

scan_en reaches the scan flops and clock-gate test enables of both domains,
so it carries a budget against each clock and the SoC must meet both at
once. det_rst_n and ring_rst_n are asynchronous at the pin and have no
budget outside the block. Inside, the path from each reset pin to its
synchronizer is bounded to 1.176 ns and has no hold check.

4 Clock Insertion and Port Skew
===============================

The equalizer and the decoder exchange data with the block unretimed, so
each must balance its own tree to the det_clk arrival at the block's port
registers.

4.1 Port registers
------------------

The arrivals below are measured from an ideal edge at the det_clk pin,
without derate, on the hand-off netlist and SPEF of run ``clean_twelfth``
(view check views-timing). Early and late are the two arrivals at each
register's clock pin, and the mean is taken over both.

=====  ======  =========  ==============  ==============  =========
Edge   Corner  Registers  Early (ps)      Late (ps)       Mean (ps)
=====  ======  =========  ==============  ==============  =========
West   SS      36         273.5 to 287.5  290.9 to 304.0  289.8
East   SS      68         278.2 to 287.7  295.6 to 305.5  292.6
West   FF      36         175.3 to 189.7  185.2 to 199.5  189.5
East   FF      68         180.4 to 190.0  190.0 to 200.7  191.2
=====  ======  =========  ==============  ==============  =========

The functional and shift views give the same arrivals.

The det_clk pin drives one buffer beside it. In the timing models of
the same run it presents 2.82 fF at SS and 3.27 fF at FF, and ring_clk
presents 2.71 fF and 3.17 fF.

4.2 Insertion and skew
----------------------

The insertion delay over every det_clk sink and the spread of the port
registers about the register mean are listed below (run ``clean_twelfth``,
sign-off parasitics, ideal edge at the pin, no derate).

======  ==============  ==============  =========  ========  ==============  ===============
Corner  Every sink      Registers       Mean (ps)  Register  SRAM clock      Port registers
        (ps)            (ps)                       skew      pins (ps)       from the mean
======  ==============  ==============  =========  ========  ==============  ===============
SS      219.9 to 321.0  271.8 to 321.0  293.6      49.2 ps   219.9 to 238.8  -10.3 to +11.9
FF      140.6 to 209.4  169.9 to 209.4  187.2      39.5 ps   140.6 to 155.0  -8.9 to +13.5
======  ==============  ==============  =========  ========  ==============  ===============

The tree reaches 12,147 sinks (12,126 registers and 21 SRAM clock pins).
The spare flops are not clocked and are no sinks. The limit of 350 ps at
SS is met with 29 ps to spare. The SRAM clock pins lead the registers on
purpose, to cover the macros' input hold (specification, section 5.1).
The port-register spread counts the 132 registers that take the west and
east inputs or drive their outputs. The SS row was printed by the
insertion check of ``make signoff``, and the FF row by the same script on
the FF parasitics of the same run.

Sign-off measures the port skew as the largest distance of a port register
from the mean arrival of the clock's registers. Its figures in the
functional mode are listed below (run ``clean_twelfth``).

========  ======  ==============  ============  =========
Clock     Corner  Port registers  Port skew     Limit
========  ======  ==============  ============  =========
det_clk   SS      146             19.0 ps       58.8 ps
det_clk   FF      146             13.9 ps       58.8 ps
ring_clk  SS      402             22.2 ps       500 ps
ring_clk  FF      402             18.0 ps       500 ps
========  ======  ==============  ============  =========

In the shift mode scan_en makes every det_clk register a port register,
and the det_clk port skew over all 12,126 is 26.9 ps at SS and 21.8 ps at
FF against 500 ps. The 26.9 ps is the port skew that the sign-off report
gives as its single figure. Sign-off's register skew at SS is 48.7 ps.

4.3 Earliest output change
--------------------------

The earliest change at each edge's outputs, counted from the same ideal
edge with the 4 fF port load, is listed below for the neighbors' hold
checks (run ``clean_twelfth``, view check views-timing).

=====  =======  =======  =================
Edge   SS (ps)  FF (ps)  Port
=====  =======  =======  =================
West   397.1    242.1    smp_ready
East   385.5    237.7    llr_data[59]
North  273.7    161.7    ring_out_data[19]
South  452.0    269.6    scan_out[7]
=====  =======  =======  =================

5 Power Feed and IR Drop
========================

The SoC must feed each rail at points on the block's M7 straps. The straps
stand in pairs every 5.12 um, VSS 2.56 um east of VDD, so every point of
the pattern below lands on a strap of its own rail. Positions are from the
die origin, and the pitch is the same in x and y. The view check
views-feeds holds this table to the straps of the final database and to
the feed points of the sign-off configuration.

=====  ==========  ==========  ========  =======  ====
Rail   First x um  First y um  Pitch um  Columns  Rows
=====  ==========  ==========  ========  =======  ====
VDD    3.536       3.160       40.96     7        5
VSS    26.576      23.640      40.96     6        4
=====  ==========  ==========  ========  =======  ====

The static IR-drop limit of the block is 2.5% of 0.7 V (17.5 mV) per rail,
fed at these points. The SoC's own drop to the feed points adds to the
block's, so the SoC must keep its share of the total budget below the
remainder. The drops of run ``clean_twelfth`` are listed below. They are
estimates, because each SRAM is counted from its abstract view, so the SoC
should still count the block's full 2.5% on both rails.

=====  ===============  =======================================================
Rail   Drop             Worst point
=====  ===============  =======================================================
VDD    1.76% (12.3 mV)  clock root of east_north, (225.1, 115.3) um
VSS    2.30% (16.1 mV)  clock buffer of sample buffer 1, (15.1, 167.9) um, in
                        the west SRAM band at the north edge
=====  ===============  =======================================================

The drop was computed with the power of the sustained workload at TT,
which is 95.76 mW for the block in run ``clean_twelfth``, 7.06 mW of it in
the clock network. The SRAMs' share is given in section 8. This power is
an estimate for the same reason.

6 Resets
========

Both resets are active low and asynchronous at the pin. Each passes a
two-stage synchronizer and a distribution register in its own domain, so it
acts three or four clock edges after the pin changes, four when the change
reaches the first stage inside its setup window. The minimum low times below
hold with both clocks running, and the resets may be asserted together, in
any order and overlap.

==========  =================  ===========================================
Reset       Minimum low time   Effect when asserted alone
==========  =================  ===========================================
det_rst_n   8 det_clk cycles   Every sector, block, decode and command
                               ends, except a zone-load copy that has
                               started, which completes. smp_ready and
                               llr_valid stay low. Coefficients, scales
                               and SRAMs keep their contents.
ring_rst_n  8 ring_clk cycles  The ring node's frame state, request,
                               overrun bit and output clear, and ring
                               frames are ignored. The detector runs on.
==========  =================  ===========================================

A command that the ring node still requests during a det_rst_n reset is
executed again after it, which is harmless for every command. smp_ready
stays low for 32 det_clk cycles after the reset, so it is high at the 37th
det_clk edge after det_rst_n rises at the earliest. A ring frame may start
from the fifth ring_clk edge after ring_rst_n rises, and no frame may be
under way across the release, since the node tells a header from a data
beat by counting valid beats from the end of its reset.

In the four-state reset simulation of run ``clean_twelfth`` no control
output was unknown in the 462 det_clk and 51 ring_clk cycles from the
time each reset acts.

7 Scan
======

Scan uses eight chains, shifted at 100 MHz on both clocks with scan_en
high. The scan flop has only an inverted output, so whether a chain
inverts from scan_in to scan_out depends on its length and stitching. The
lengths and polarities below are those of the final database of run
``clean_twelfth``.

=======  ===================  ===========  ===========  ========
Chain    Ports                Clock        Length       Inverts
=======  ===================  ===========  ===========  ========
0 to 2   scan_in/out[0 to 2]  det_clk      1,732 flops  no
3        scan_in/out[3]       det_clk      1,733 flops  yes
4, 5     scan_in/out[4, 5]    det_clk      1,732 flops  no
6        scan_in/out[6]       det_clk      1,733 flops  yes
7        scan_in/out[7]       ring_clk     407 flops    yes
=======  ===================  ===========  ===========  ========

The chains hold all 12,533 of the design's registers. The 150 spare flops
(section 10) are on no chain. The scan shift simulation of the same run
shifted 1,989 bits through every chain without a failure.

scan_en may change only while both clocks run at the shift period, and
capture is not at speed.

8 SRAMs and Estimates
=====================

All 21 macros are the kit's fakeram7 abstracts with typical-only timing
views, and every path through an SRAM is timed with a 10% derate. Power
and IR drop count each SRAM at 2 mW or more. Each macro's Liberty view
gives 2.42 to 2.43 mW with its clock running, and run ``clean_twelfth``
counts 50.89 mW in the 21 SRAMs. The block's power, its IR drop and every
path through an SRAM rest on these abstracts and are therefore
estimates.

9 Hand-off Views
================

``make views`` writes the views from the final database into
build/tdmr_det/views and checks them (``make views BUILD=FOLDER`` takes
another build folder). ``make signoff`` builds and checks them as well.
The views are listed below.

=======================  ==================================================
File                     Contents
=======================  ==================================================
tdmr_det.gds             layout on the seven-layer stack
tdmr_det.lef             abstract with die size, pins, M1 to M7
                         obstructions and VDD and VSS pins on the M7 straps
tdmr_det.v               netlist without physical cells
tdmr_det_physical.v      netlist with taps, fill and decaps
tdmr_det_power.v         physical netlist with supply pins, for LVS
tdmr_det_func_ss.lib     timing model, functional mode, SS (also _ff)
tdmr_det_shift_ss.lib    timing model, scan shift, SS (also _ff)
tdmr_det_ss.spef         parasitics at SS (also _ff)
tdmr_det_func.sdc        functional constraints, standalone
tdmr_det_shift.sdc       scan shift constraints, standalone
cut_stack.tcl            builds the seven-layer technology from the kit
=======================  ==================================================

The timing models are written one corner and mode a session, without port
drivers or derates, since the SoC applies its own. Each model carries the
late clock to output of every output, so it is optimistic for hold at the
outputs. The SoC must check hold at the neighbors against the earliest
output changes of section 4.3, or time the block flat with its netlist and
SPEF. The shift SDC and models leave scan_en free, so the shift models
carry its setup and hold arcs against both clocks and time the registers
behind the clock gates. The models and the netlist check read a copy of
the cell Liberty in which a clock gate with its test enable held at 1
still passes the rising edge.

The checks below run with ``make views`` and ``make signoff``. Each is also
run on a bad input kept in tests/cases/ (``make views-check-bad``) and must
reject it. The results are those of run ``clean_twelfth``.

==============  ===============================================  ================================
Check           What it holds                                    Run ``clean_twelfth``
==============  ===============================================  ================================
views-pins      The LEF size equals the die, and each pin lies   pass, 191 signal pins
                on its edge, layer and track, with det_clk at
                the middle of the south edge.
views-trial     Two copies in a fresh database pass              pass, 382 of 382 pin shapes
                check_placement with 60 um of room on each       reachable
                side, and every pin is on a track and
                reachable from outside.
views-timing    Model slack equals netlist and SPEF slack        pass, 266 port checks in each
                within 2 ps at every port, for setup, clock to   corner and mode, largest
                output and input hold, and every port has a      difference 1.19 ps
                timed path.                                      (llr_valid[1], SS)
views-feeds     The feed table of section 5 lands on the M7      pass, 35 VDD and 24 VSS points
                straps and equals the sign-off feed points.
views-sdc       Each SDC reads on the netlist with no            pass, func and shift
                reference outside it, func holds scan_en at 0,
                and shift leaves it free with an input delay.
views-gds       The GDS has no shape on M8, M9, V7 or V8.        pass, 0 shapes
==============  ===============================================  ================================

Every bad input was rejected in the same run.

10 Spare Cells
==============

The block carries 75 groups of spare cells for a fix that changes only the
metal layers (section 12). The spares are unused, every input of a group
is held on the group's own tie-low, and every output is open. No spare lies
on a clock tree or a scan chain.

10.1 Mix
--------

Every group holds the 20 cells listed below (2.26 um2).

=======  ===================  =====  ============================================
Kind     Master               Count  Typical fix
=======  ===================  =====  ============================================
nand2    NAND2x1_ASAP7_75t_L  3      gate a condition, AND with an inverter
nor2     NOR2x1_ASAP7_75t_L   3      merge conditions, OR with an inverter
inv      INVx1_ASAP7_75t_L    3      invert a bit or an enable
buf      BUFx2_ASAP7_75t_L    2      drive a long or loaded net, split its load
aoi21    AOI21x1_ASAP7_75t_L  2      add a term to a condition in one stage
oai21    OAI21x1_ASAP7_75t_L  2      add a term to a condition in one stage
xor2     XOR2x1_ASAP7_75t_L   1      conditional inversion, compare or parity
flop     SDFHx1_ASAP7_75t_L   2      a register stage on the region's clock
tielo    TIELOx1_ASAP7_75t_L  1      holds every input of the group low
tiehi    TIEHIx1_ASAP7_75t_L  1      a constant one for a fix
=======  ===================  =====  ============================================

The gates, the ties and the tie-low nets are dont_touch. The flops are not,
because a dont_touch flop stops the clock tree builder, and their clock,
data, scan and enable pins are on the tie-low as well. A spare flop is the
design's scan flop, so a used one can join a scan chain in the same change.
It must be clocked from a leaf net of its own region, so the groups of the
ten det_clk regions serve det_clk fixes and the two groups of the north
strip serve ring_clk fixes.

10.2 Groups
-----------

Every register lies within 30 um (Manhattan) of a group, which keeps the
new wire of a fix within 60 ps at SS (specification, section 10.3). The
groups by region are listed below, with the span of their centres on the
final database (run ``clean_twelfth``, positions from the die origin).

==================  ======  ==============  ==============  ========
Region              Groups  Centres x (um)  Centres y (um)  Clock
==================  ======  ==============  ==============  ========
west_north          7       10.9 to 44.8    86.5 to 146.3   det_clk
west_south          7       6.9 to 37.2     21.0 to 83.4    det_clk
centre_west_north   6       52.8 to 90.8    118.5 to 152.6  det_clk
centre_west_south   6       52.8 to 90.8    25.2 to 57.2    det_clk
ecs_west_north      9       97.2 to 139.0   86.5 to 158.6   det_clk
ecs_west_south      9       96.8 to 143.0   11.2 to 81.4    det_clk
ecs_east_north      8       148.8 to 188.7  86.6 to 158.6   det_clk
ecs_east_south      8       148.7 to 192.8  5.2 to 83.2     det_clk
east_north          6       200.5 to 238.5  86.5 to 152.7   det_clk
east_south          7       200.7 to 230.6  27.1 to 79.2    det_clk
north_strip         2       52.8 to 94.8    110.0 to 112.0  ring_clk
Total               75
==================  ======  ==============  ==============  ========

The spare check of run ``clean_twelfth`` found every region and kind as
planned on the final database, 1,500 spares in 75 groups with none used.
The register farthest from a group (u_trace0.row_tag[8]_reg) lies 28.0 um
from it. The spares take 169.5 um2, which is 1.24% of the cell area, and
the placed utilization is 54.24% of the core (utilization check, same
run).

The picture below shows the registers, each group with its 30 um reach, the
region edges and the revision cells at the ring pins. It was drawn by
``make spares-picture`` from the clock-stage database of run
``clean_twelfth``. The stages after the clock stage moved 57 spare cells
but no group centre by more than 0.2 um, so the picture also shows the
groups of the final database.

.. image:: ../runs/spare_cells.png

10.3 Spare table
----------------

The final stage writes the table spares.csv into the build folder beside
6_final.odb, one line per spare cell, with the columns below.

==========  ==============================================================
Column      Contents
==========  ==============================================================
name        instance name, spare_REGION_gN_KIND_I (ties spare_REGION_gN_tielo
            and _tiehi)
master      library cell
kind        kind of the mix table (nand2, buf, flop, ...)
region      clock region of the group
x_um, y_um  centre of the cell from the die origin
dont_touch  1 for gates and ties, 0 for flops
==========  ==============================================================

The table of run ``clean_twelfth`` holds 1,500 spares in 75 groups of
20, and the final stage found every spare of the plan and every gate and
tie still dont_touch.

To find a spare for a fix, the table is filtered by kind and sorted by
Manhattan distance from the centre of the cells that the fix touches. A
spare is free while each of its inputs is on the net of its group's tie-low
and each of its outputs drives nothing, which the database shows and the
table does not. ``make meco`` makes the same choice itself (section 12.2).

11 Metal Revision
=================

Bits 7:0 of the ID register (address 0x0000) are the metal revision
(interface specification, section 3.2). Each bit K has its own tie pair in
the ring node, ``u_ring.g_revision[K].u_low`` (TIELOx1) and
``u_ring.g_revision[K].u_high`` (TIEHIx1), and reads the tie-low. A part of
the first metal set therefore reads revision 0x00 and the ID reads
0x7D3E_0100. A metal fix raises bit K by moving every load of u_low to
u_high, or lowers it by moving them back, so every metal set can carry its
own revision number.

The sixteen cells are dont_touch and are placed together about 4 um
inside the north edge of the core, at the centre of the ring pins. In the
final database of run ``clean_twelfth`` they stand within x 91.4 to
94.2 um and y 164.2 to 165.5 um, and every tie-low still has its loads,
so the release reads revision 0x00.

12 Metal-Only ECO
=================

A metal-only ECO changes a released tdmr_det by its wiring alone. New logic
is taken from the spare cells (section 10) and the revision ties (section
11). Every cell, filler and decap of the released final database keeps its
master, place and orientation, and the pins and outline stay as released,
so the base layers are reused and only wires and vias change. The frozen
RTL and scripts stay as they are, so ``make`` still rebuilds the released
database.

12.1 Patch folder
-----------------

An ECO is a folder eco/NAME/ in the repository. It holds metal.eco, the
connection changes, and rtl.patch where the function changes, with
tb.patch where the testbench must follow. Both are unified diffs against
the repository root. ``make meco`` applies rtl.patch with ``patch -p1`` to
copies of the RTL only and synthesizes the copies for the equivalence
check. ``make release-1.4-sources`` applies both patches to copies of the
RTL, testbench and model for sign-off (specification, section 10.6).

metal.eco holds one command a line, and ``#`` starts a comment. Names are
written as in the netlist, with plain brackets. The commands are listed
below.

====================================  ====================================================
Command                               Action
====================================  ====================================================
``tie GROUP high``                    moves every load of GROUP.u_low to GROUP.u_high
``tie GROUP low``                     moves every load of GROUP.u_high to GROUP.u_low
``insert NET KIND COUNT [PIN ...]``   puts COUNT free spares of KIND in a chain between
                                      the net's driver and the pins named, or every load
``insert PIN KIND COUNT``             the same for the net of one input pin, ahead of
                                      that pin alone
``spare LABEL KIND INSTANCE``         takes the free spare of KIND nearest the instance
                                      and names it LABEL in the commands that follow
``net NAME``                          creates an empty net
``connect PIN NET``                   moves a pin (INSTANCE/PIN or LABEL/PIN) onto a net
``disconnect PIN``                    leaves a pin open
====================================  ====================================================

KIND is compared, without regard to case, with the table's kind and with
the master's name before its drive strength (BUF for BUFx2_ASAP7_75t_L).
Of the free spares of that kind, the one nearest the centre of the net's
driver and moved loads is taken first. An insert takes buffers, or
inverters in pairs, and never a net that reaches a port. A spare that is
taken leaves its tie-low, so every input that the patch does not connect
is left open, and the patch must connect or tie each one. A line that is
not one of these commands with its words, a name that is not in the
database, or a missing free spare stops the flow.

The drill patch eco/drill_revision raises the revision to 0x01 and puts a
spare buffer pair ahead of one ring output register, as a hold fix would.
Its rtl.patch makes the ring node read bit 0 of the revision from the
tie-high, as the metal change does.

.. code-block:: text

   tie u_ring.g_revision[0] high
   insert u_ring.ring_out_data[10]_reg/D BUF 2

12.2 Flow
---------

``make meco ECO=NAME`` runs the ECO on the released build and writes
build/meco/NAME/. Its variables are listed below.

============  ============================  ====================================
Variable      Default                       Meaning
============  ============================  ====================================
ECO           cmd_lost                      patch folder under eco/
MECO_BASE     build/tdmr_det/6_final.odb    released final database, with its
                                            6_final.def beside it
MECO_SPARES   spares.csv beside MECO_BASE   spare table
MECO_DIR      build/meco/ECO                output folder
MECO_THREADS  4                             threads of every OpenROAD session
============  ============================  ====================================

The target runs the steps below, and each step stops make on an error.

1. The RTL is copied to build/meco/NAME/source, rtl.patch is applied to the
   copies, and the flow's synthesis script writes 1_synth.v from them.
2. The edit session (flow/lib/meco.tcl) reads the base and the spare table,
   records every cell and every net's pins and applies metal.eco. It stops
   if any cell was added, removed, moved or resized. It destroys the wires
   of every net whose pins changed, lists those nets in meco_edits.txt and
   writes 6_edit.def.
3. The route session (flow/lib/meco_route.tcl) reads 6_edit.def without
   global-route guides. It turns the wires of every other net into special
   wires, which the router holds fixed, with their RECT patches read from
   the DEF. Global route then routes the changed nets alone, with
   congestion allowed and no capacity on M2 and M3, so that their guides
   run on M4 and above, and the detailed route follows. A router marker
   that names a held net frees that net. The session is then run again
   from 6_edit.def with the freed nets routed as well, for at most five
   rounds.
4. scripts/meco_splice.py replaces the changed and freed nets of 6_edit.def
   with their routed entries and writes 6_final.def. The final session
   (flow/lib/meco_final.tcl) reads it, restores dont_touch and the LOCKED
   status of macros and taps, writes 6_final.odb and 6_final.v, and then
   stops on any router marker, unrouted net or net that the last round
   still had to free. 6_final.gds is streamed as in the main flow.
5. wires.txt compares the base and ECO DEF files (cells, pins and supply
   nets unchanged, nets rerouted, wire length and vias by layer), and
   timing_base.txt and timing_eco.txt give the slack of each corner and of
   each changed net on the flow's own extraction of both databases.

The route holds the unchanged wires because a detailed route on the
released database reads the guides of every net and reroutes the whole
block. On release 1.3 that moved wires of nets that the patch did not
touch and ended in shorts (run record "Metal-Only ECO Drill", section
1.1). With the wires held, only the changed nets and the few that a round
frees are routed again, and wires.txt names each of them. The router
judges plain spacing against held wires but not every corner rule, which
sign-off's routing check showed on a development run of eco/cmd_lost
(run record "Metal-Only ECO Drill", section 1.4); keeping the changed
nets off M2 and M3 is the answer to that.

The main flow places filler and decap cells only and no metal fill. Fillers
are base layers, so the ECO keeps every one and places none.

12.3 Sign-off
-------------

The sign-off configuration signoff/tdmr_det_meco.toml includes the locked
limits and the block's settings file, as the block's own configuration
does, so both share every platform, mode, feed point and crossing. Its own
entries are listed below.

==============  ===============================================================
Key             Value
==============  ===============================================================
design          build/release_1_4/design.json, the release 1.4 sources
vars.base       build/tdmr_det, the rebuilt base
vars.eco        build/meco/cmd_lost, the release 1.4 revision
files.synth     ``$eco/1_synth.v``, the synthesis of the patched RTL
files.odb, gds  ``$eco/6_final.odb``, ``$eco/6_final.gds``
frozen.start    ``$base/6_final.odb``
frozen.keep     base_layers, pins, outline
==============  ===============================================================

The [frozen] table holds the base layers (every cell's master, place and
orientation, fill included), the pins and the outline to the released
database. A spare flop that a patch clocks keeps its master and place, so
it needs no exception there, and the cmd_lost revision passed frozen with
its flop on a ring_clk leaf (section 13.4). Another ECO is judged with
``-D eco=build/meco/NAME``, and a base in another build with
``-D base=FOLDER``. The check groups for an ECO are run as below, with an
output folder of their own.

.. code-block:: text

   signoff run signoff/tdmr_det_meco.toml -D eco=build/meco/NAME \
     --only frozen,equiv,routing,drc,lvs --out build/so_meco_NAME

equiv proves the rewired netlist equal to the patched RTL's synthesis,
and routing, drc and lvs judge the new wiring. The full run,
``signoff run signoff/tdmr_det_meco.toml``, judges timing and every other
group with the same limits as the release. ``make signoff`` runs it on the
release 1.4 revision after ``make revision``, which rebuilds the base,
holds it to the release 1.3 fingerprint (section 12.4), applies
eco/cmd_lost and writes the release 1.4 sources. ``make revision-checks``
then runs the project's own checks and the hand-off views on the
revision's database, and ``make signoff-base`` still judges the base alone
with signoff/tdmr_det.toml.

The procedure was first drilled with eco/drill_revision on a test base
built from release 1.2, and then on the release 1.3 database of run
``clean_twelfth`` (run record "Metal-Only ECO Drill"). On release 1.3 the
route with held wires ended with 0 markers in one round, and frozen,
equiv, routing, drc and lvs passed with 6 nets rerouted, all of them the
patch's own.

12.4 Base Fingerprint
---------------------

``make meco`` starts from build/tdmr_det/6_final.odb, which make rebuilds
from the frozen RTL and scripts. The [frozen] table compares the ECO with
that rebuilt start, so a rebuild in which a flow change, a tool or a thread
count had moved one shape would pass unnoticed. The released layout is
therefore kept as a fingerprint, eco/base/release_1_3.txt, made from the
final database of release run ``clean_twelfth``, and a base must match it
before an ECO is run on it:

.. code-block:: text

   make base-check BASE_DB=build/tdmr_det/6_final.odb

scripts/base_fingerprint.tcl reads a final database and writes one line
per section, with the number of items and the SHA-256 of the items sorted
in byte order, one item a line. The sections are listed below.

========================  ====================================================
Section                   Items
========================  ====================================================
cells                     every instance that is not fill: name, master, x and
                          y in DBU, orientation, placement status
fill                      the same for the fillers and decaps of
                          flow/lib/filler_cells.tcl and for TAPCELL_ASAP7_75t_L,
                          the tap and end cell, and every metal fill shape
pins                      every pin shape: pin, direction, layer, rectangle,
                          placement status
outline                   die and core boxes, every row, every placement
                          blockage
V0, M1 to M7, V1 to V6    every signal wire segment, patch and via box, every
                          supply wire and via box, with its net, and every
                          obstruction
========================  ====================================================

cells and fill are the base layers that a metal-only ECO keeps. The wire
sections make the match exact, and on an ECO's own database
(``BASE_DB=build/meco/NAME/6_final.odb``) they name the layers, and so the
masks, that the ECO changed.

``make base-check`` prints one line per section, match or differ with both
item counts, and fails on any difference, on a section missing from either
side and on a line that it cannot read. With ``KEEP_ITEMS=1`` it keeps the
sorted items of each section under build/checks/base/items, where a diff
against the release's finds the items that differ. ``make base-check-bad``
moves one register by one site in memory and passes only if the check
fails on the cells section. ``make base-fingerprint RELEASE_DB=FILE
RELEASE_NOTE=TEXT`` writes the reference for a later release. On the
release 1.3 database the fingerprint takes about 50 s at 2.7 GB.

Release 1.3 rebuilt from its own commit on 8 threads matched the
fingerprint in all 18 sections (run record "Rebuilt Base of Release 1.3").

13 Release 1.4 (Revision 0x01)
==============================

Release 1.4 is the metal-only revision 0x01 of release 1.3. It keeps
release 1.3's base layers and changes function in the ring_clk domain by
metal alone, through one spare flop, nine spare gates and the tie-high of
revision bit 0 (patch eco/cmd_lost). The pins, the outline, the port
budgets, the feed points and every det_clk figure of sections 1 to 10 hold
for it. The figures of this section come from release run
``clean_thirteenth`` (commit ``1cfbccf``), in which ``make signoff``
rebuilt release 1.3, matched it to its fingerprint, applied the patch and
signed the revision off.

13.1 Function at the Ring
-------------------------

The SoC sees the changes listed below. Every other register, the
detector, the table and the sample and LLR ports behave as in release 1.3.

=================  ==========================  ===============================  ===========================
Item               Release 1.3                 Release 1.4                      Interface specification
=================  ==========================  ===============================  ===========================
ID                 0x7D3E_0100                 0x7D3E_0101                      section 3.2
ID bits 15:8       01 (base layers)            01, unchanged                    sections 3.2 and 5
ID bits 7:0        00                          01, bit 0 from its tie-high      sections 3.2 and 5
STATUS bit 2       reads 0, ignores writes     cmd_lost, write 1 to clear,      section 3.2
                                               0 after ring_rst_n
Dropped COMMAND    sets STATUS.overrun         sets overrun and cmd_lost        section 3.4
=================  ==========================  ===============================  ===========================

Software tells the two releases apart by ID bits 7:0. Note that a write of
1 to STATUS bit 2, which release 1.3 ignores, clears cmd_lost in release
1.4, so a driver that clears overrun by writing all ones to STATUS clears
both bits.

The cmd_lost flop is a spare SDFHx1 clocked from the ring_clk leaf
clknet_3_0__leaf_clock_registers_ring_net. It is on no scan chain, with SI
and SE on its group's tie-low, so the chains of section 7 are unchanged.
Its next-state gates cannot be loaded or observed by scan, which leaves
about 10 cells and 30 pins of the block untested by it.

13.2 Masks
----------

No cell, filler or decap is added, removed, moved or resized, and the pins
and outline are those of release 1.3. Sign-off's frozen group found 0
changes in base_layers, pins and outline against the rebuilt base, which
had matched the release 1.3 fingerprint in all 18 sections. The base
fingerprint taken of the revision's own database (scripts/base_check.sh
on build/meco/cmd_lost/6_final.odb) matched cells, fill, pins, outline and
V0, and found M1 to M7 and V1 to V6 changed. The revision therefore needs
new masks for M1 to M7 and V1 to V6 (M1 through the lower enclosures of
the VIA12 cuts), and V0 and every base layer are reused.

wires.txt names 24 nets with other routing: 10 new nets of the cmd_lost
logic, 13 existing nets whose pins changed, and one held net that the
route freed (section 13.4). Of the 13, u_ring.revision[0] kept only its
tie-low pin and has no wire now. The wiring of these nets by layer is
listed below.

=====  ===========  ==========  ====  ===========  ==========
Layer  Base (um)    ECO (um)    Via   Base         ECO
=====  ===========  ==========  ====  ===========  ==========
M2     42.8         18.8        V1    119          130
M3     89.1         35.5        V2    196          174
M4     35.2         94.2        V3    65           135
M5     91.6         112.7       V4    19           121
M6     44.4         54.0        V5    4            15
M7     0            82.6        V6    0            5
=====  ===========  ==========  ====  ===========  ==========

The changed nets run mostly on M4 and above, since the route gives them no
M2 and M3 capacity (section 12.2), and most of the new M7 wire is the
revision net, for the reason given in the run record "Metal-Only ECO
Drill", section 1.3.

13.3 Timing Models
------------------

``make views-diff`` compares the revision's timing models, abstract and
SDC with release 1.3's (scripts/views_diff.py, thresholds 0.5 ps and
0.05 fF). The release 1.3 views were written from the base that run
``clean_thirteenth`` rebuilt, and the revision's views by that run. The
functional and shift models give the same differences. The pins that
moved by more than 0.5 ps or 0.05 fF are listed below, with the largest
change of each at SS and FF.

================  ================================  ==================  =================
Pin               Largest change at SS              SS (ps)             FF (ps)
================  ================================  ==================  =================
ring_in_data[2]   setup, fall                       63.5 to 142.3       25.2 to 64.6
ring_in_data[21]  hold, rise                        48.4 to 29.0        53.4 to 43.0 (fall)
ring_in_data[4]   hold, rise                        88.6 to 78.2        67.1 to 61.1 (fall)
ring_in_data[11]  setup, rise                       67.4 to 61.3        25.4 to 23.0 (fall)
ring_in_data[5]   hold, rise                        68.3 to 64.8        56.0 to 55.0
ring_in_data[6]   setup, rise                       41.2 to 42.8        under 0.5
ring_in_data[19]  setup, rise                       37.9 to 39.1        -0.9 to -0.4
ring_in_data[12]  setup, rise                       63.7 to 62.6        9.1 to 8.6
ring_in_data[18]  hold, rise                        59.6 to 60.6        under 0.5
ring_in_valid     hold, fall                        98.4 to 97.4        under 0.5
ring_in_data[20]  setup, fall                       29.7 to 30.6        15.3 to 16.0
ring_out_valid    clock to output, rise             401.9 to 401.1      under 0.5
ring_in_data[13]  setup, fall                       15.5 to 16.1        under 0.5
ring_in_data[24]  capacitance                       +0.21 fF            +0.21 fF
================  ================================  ==================  =================

ring_in_data[2] now also reaches the cmd_lost flop through the clear term,
which adds 79 ps of setup at SS against the 4.5 ns ring budget. The other
ring pins move because the ring_clk leaf that the new flop joined, and the
nets around the spare group, were routed again. ring_in_data[4]'s worst
hold path ends at u_ring.frame_address_q[4], a register on that leaf. The
cause of ring_in_data[21]'s hold change was not traced: its worst hold
path passes no changed net and ends at a register of another leaf. The
wire of ring_in_data[24]'s own port net is unchanged, and the cause of its
0.21 fF was not traced either. No
sample, LLR, scan or clock pin changed by more than 0.5 ps or 0.05 fF. The
cell area of the models rises from 22,764.55 to 22,765.82 um2. Every arc
and pin of release 1.3 is present in release 1.4 and no other is added,
and the abstract (LEF) is equal.

Both SDCs differ from release 1.3's in two ways. The spare flop joins the
ring_clk register lists of the crossing constraints (set_max_delay
-ignore_clock_latency and set_false_path -hold, each from and to), and the
SRAM derate lines are written in another order with the same values.

13.4 ECO Procedure
------------------

``make signoff`` built and judged the revision with the steps below, in
this order, on a fresh clone with build/ empty.

.. code-block:: text

   make gds feeds-match                 # release 1.3 rebuilt to GDS
   make base-check                      # 18 sections against eco/base/release_1_3.txt
   make meco ECO=cmd_lost               # edits, route, splice, final database and GDS
   make release-1.4-sources             # build/release_1_4/ and its design.json
   signoff run signoff/tdmr_det_meco.toml --record
   make revision-checks                 # own checks and views on the revision

The edit session used 10 spares of group ecs_west_north_g6 (the flop,
three NAND2, three NOR2, two AOI21 and the inverter), moved revision bit 0
to its tie-high and marked 23 nets for routing. The route took two rounds,
as listed below.

=====  ===========  ==============  =======  =================================
Round  Held nets    Routed nets     Markers  Result
=====  ===========  ==============  =======  =================================
1      92,984       23 changed      1        held net ``_061487_`` freed
2      92,983       23 changed, 1   0        none on a held net
                    freed
=====  ===========  ==============  =======  =================================

Every round held 159,223 patches with the wires. The splice wrote 23 nets
into 6_final.def, and the final session found 0 markers and 0 unrouted
nets. From the edits to the revision's GDS the steps took 11 min on 4
threads, and the timing of both databases on the flow's own extraction
another 6 min. The block's worst figures did not move there (setup at SS
+9.8 ps, hold at SS +11.9 ps and at FF +6.0 ps).

The full sign-off run took 14 min 37 s and ended SIGNOFF PASS with 29
groups passed, frozen, equiv, rtl, slack, clocks, routing, drc, lvs and ir
among them (run record "Release Run of Release 1.4"). On sign-off's
parasitics the cmd_lost flop's D pin holds by +24.9 ps at FF and +58.7 ps
at SS, and its setup at SS is +4,839.0 ps. ``signoff run --release`` on
the same build ended SIGNOFF PASS with 30 groups passed, the record among
them. The hand-off views
of the revision were written and every view check passed (the timing
models within 1.19 ps of flat timing, at llr_valid[1]), and every bad
input was rejected.
