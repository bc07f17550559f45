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

These notes describe release 1.5, a new layout on new base layers, whose
ID reads 0x7D3E_0200. Its figures come from release run
``clean_sixteenth``, ``make signoff RECORD=1`` on a fresh clone of commit
``df77cd9``. The build folder of that run held the stages from synthesis
to GDS of run ``dev_g1``, whose stage inputs are those of commit
``df77cd9``, and make reused them by their content stamps before it ran
sign-off, the project's own checks and the hand-off views. Sign-off ended
with SIGNOFF PASS (28 check groups passed, 6 not applicable), every own
check and every view check passed, and make exited with status 0.

This is the third layout of the release 1.5 RTL. It replaces the layout of
run ``clean_fifteenth`` (commit ``19b7b2e``) with the same RTL and ID,
because that layout broke rule M6.AUX.3 of the kit's design rule manual (M6
may not bend) at 42 corners and rule S.2 of its M1-M3 rules (25 nm from a
tip to a longer edge) at 3,851 gaps on M3. The first layout (run
``clean_fourteenth``, commit ``6162ea1``) was not signed off. Figures that
rest on the SRAMs' abstract, typical-only views are marked as estimates.
Section 13 gives what changes for the SoC against release 1.4.

1 Outline and Orientation
=========================

The outline was fixed from the frozen netlist at RTL freeze. The figures of
the final layout are listed below (run ``clean_sixteenth``).

==================  =============================================
Item                Value
==================  =============================================
Die (macro size)    254.394 x 170.91 um (43,478 um2)
Core                250.074 x 166.59 um, 2.16 um inside the die
Origin              lower-left corner of the die
Routing layers      M1 to M7, no shape on M8, M9, V7 or V8
Placed cells        97,324 standard cells, 1,620 spares among them
==================  =============================================

Every pin stays on its stated edge only in R0. MX swaps the north and south
edges, MY swaps the west and east edges and R180 swaps both, so the SoC must
place both copies in R0. The block origin must lie on a multiple of 1.728 um
in x and 8.64 um in y. These are common multiples of the site, the row
height and every track pitch, so the pins and straps then stay on the SoC's
tracks. The placement trial of the abstract (section 9) places two copies
side by side in R0 on that grid, with 60 um of free room west and east of
each.

Sign-off's DRC reads only a share of the die's windows, and the flow's
deck does not measure the tip rules of M1 to M3. The project's own checks
below therefore read the final GDS over the whole die (specification,
section 7.4). Each passed in run ``clean_sixteenth`` and rejected its bad
input.

===========  ==============================================  =============================
Check        What it holds                                   Run ``clean_sixteenth``
===========  ==============================================  =============================
gds_layers   No shape on M8, M9, V7 or V8.                   pass, 0 shapes
short_gaps   On M1 to M3 an edge of 36 nm or less keeps      pass, 0 gaps under each of
             25 nm from a longer edge, and 27 or 31 nm from  the 12 rules
             another such edge (design rule manual, M1-M3
             rules S.2 to S.5). On M1 a gap counts only
             where one of its edges belongs to the block's
             rails or via pads, since the kit's cells break
             these rules in their own M1.
metal_bends  Every shape on M4 to M7, merged with those      pass, 0 inward corners
             that touch it, is a rectangle (rules M4.AUX.3
             to M7.AUX.3).
===========  ==============================================  =============================

2 Pins
======

Pins are on M4 on the west and east edges and on M5 on the north and south
edges, each on a routing track and touching the die edge. The table gives
each port group with its span along the edge (x for the north and south
edges, y for the west and east edges, at the pin centres). The spans are
those of the abstract of run ``clean_sixteenth``, and the abstract holds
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
without derate, on the hand-off netlist and SPEF of run
``clean_sixteenth`` (view check views-timing). Early and late are the two
arrivals at each register's clock pin, and the mean is taken over both.

=====  ======  =========  ==============  ==============  =========
Edge   Corner  Registers  Early (ps)      Late (ps)       Mean (ps)
=====  ======  =========  ==============  ==============  =========
West   SS      36         280.3 to 293.1  297.2 to 311.8  300.6
East   SS      68         278.0 to 289.2  295.4 to 308.8  292.1
West   FF      36         177.4 to 195.6  186.4 to 207.1  199.3
East   FF      68         180.3 to 191.4  189.8 to 202.7  190.3
=====  ======  =========  ==============  ==============  =========

The functional and shift views give the same arrivals.

The det_clk pin drives one buffer beside it. In the timing models of
the same run it presents 2.77 fF at SS and 3.23 fF at FF, and ring_clk
presents 2.71 fF and 3.17 fF.

4.2 Insertion and skew
----------------------

The insertion delay over every det_clk sink and the spread of the port
registers about the register mean are listed below (run
``clean_sixteenth``, sign-off parasitics, ideal edge at the pin, no
derate).

======  ==============  ==============  =========  ========  ==============  ===============
Corner  Every sink      Registers       Mean (ps)  Register  SRAM clock      Port registers
        (ps)            (ps)                       skew      pins (ps)       from the mean
======  ==============  ==============  =========  ========  ==============  ===============
SS      215.5 to 321.0  268.6 to 321.0  297.8      52.4 ps   215.5 to 241.0  -3.4 to +14.0
======  ==============  ==============  =========  ========  ==============  ===============

The tree reaches 11,710 sinks (11,689 registers and 21 SRAM clock pins).
The spare flops are not clocked and are no sinks. The limit of 350 ps at
SS is met with 29 ps to spare. The SRAM clock pins lead the registers on
purpose, to cover the macros' input hold (specification, section 5.1).
The port-register spread counts the 132 registers that take the west and
east inputs or drive their outputs. The figures were printed by the
insertion check of ``make signoff``, which runs at SS only.

Sign-off measures the port skew as the largest distance of a port register
from the mean arrival of the clock's registers. Its figures in the
functional mode are listed below (run ``clean_sixteenth``).

========  ======  ==============  ============  =========
Clock     Corner  Port registers  Port skew     Limit
========  ======  ==============  ============  =========
det_clk   SS      146             24.5 ps       58.8 ps
det_clk   FF      146             16.2 ps       58.8 ps
ring_clk  SS      403             14.8 ps       500 ps
ring_clk  FF      403             11.4 ps       500 ps
========  ======  ==============  ============  =========

In the shift mode scan_en makes every det_clk register a port register,
and the det_clk port skew over all 11,689 is 28.6 ps at SS and 20.3 ps at
FF against 500 ps. The 28.6 ps is the port skew that the sign-off report
gives as its single figure. Sign-off's register skew at SS is 51.3 ps.

4.3 Earliest output change
--------------------------

The earliest change at each edge's outputs, counted from the same ideal
edge with the 4 fF port load, is listed below for the neighbors' hold
checks (run ``clean_sixteenth``, view check views-timing).

=====  =======  =======  =================
Edge   SS (ps)  FF (ps)  Port
=====  =======  =======  =================
West   461.3    278.3    smp_ready
East   382.8    235.6    llr_data[27]
North  274.0    161.8    ring_out_data[24]
South  451.9    269.1    scan_out[7]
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
remainder. The drops of run ``clean_sixteenth`` are listed below. They
are estimates, because each SRAM is counted from its abstract view, so the
SoC should still count the block's full 2.5% on both rails.

=====  ===============  =======================================================
Rail   Drop             Worst point
=====  ===============  =======================================================
VDD    2.00% (14.0 mV)  clock buffer of the east_north register tree,
                        (225.6, 146.6) um
VSS    2.31% (16.2 mV)  clock buffer of the history macro
                        u_trace0.u_history_0_lo, (219.8, 168.5) um, in the
                        east SRAM band at the north edge
=====  ===============  =======================================================

The drop was computed with the power of the sustained workload at TT,
which is 97.52 mW for the block in run ``clean_sixteenth``, 7.26 mW of
it in the clock network. The SRAMs' share is given in section 8. This
power is an estimate for the same reason.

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

In the four-state reset simulation of run ``clean_sixteenth`` no control
output was unknown in the 462 det_clk and 51 ring_clk cycles from the
time each reset acts.

7 Scan
======

Scan uses eight chains, shifted at 100 MHz on both clocks with scan_en
high. The scan flop has only an inverted output, so whether a chain
inverts from scan_in to scan_out depends on its length and stitching. The
lengths and polarities below are those of the final database of run
``clean_sixteenth``.

=======  ===================  ===========  ===========  ========
Chain    Ports                Clock        Length       Inverts
=======  ===================  ===========  ===========  ========
0        scan_in/out[0]       det_clk      1,669 flops  yes
1 to 6   scan_in/out[1 to 6]  det_clk      1,670 flops  no
7        scan_in/out[7]       ring_clk     408 flops    no
=======  ===================  ===========  ===========  ========

The chains hold all 12,097 of the design's registers, STATUS.cmd_lost on
chain 7 among them. The 162 spare flops (section 10) are on no chain. The
scan shift simulation of the same run shifted 1,926 bits through every
chain without a failure.

scan_en may change only while both clocks run at the shift period, and
capture is not at speed.

8 SRAMs and Estimates
=====================

All 21 macros are the kit's fakeram7 abstracts with typical-only timing
views, and every path through an SRAM is timed with a 10% derate. Power
and IR drop count each SRAM at 2 mW or more. Each macro's Liberty view
gives 2.42 to 2.43 mW with its clock running, and run
``clean_sixteenth`` counts 50.90 mW in the 21 SRAMs. The block's power,
its IR drop and every path through an SRAM rest on these abstracts and
are therefore estimates.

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

cut_stack.tcl writes the technology LEF of the seven-layer stack from the
kit's. It removes M8, M9, V7 and V8, with V9 and the pad layer that stand
only on M9, and it replaces the kit's end-of-line rule on M2 and M3 with
the tip rule of the design rule manual (specification, section 7.4). An
edge of 36 nm or less is then a line end, which keeps 25 nm from any edge
and 31 nm from another line end. The block was routed with this rule, and
the SoC's own routing on M2 and M3 follows it as well when the SoC builds
its stack with the script. The requirements ask the set-up script to
remove M8, M9, V7 and V8 and change nothing else; this rule is a change
beyond that. It does not touch the layers, so the kit's DRC and LVS decks
still apply, but it is open until the SoC owner accepts it or the rule
moves into the block's own routing set-up.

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
reject it. The results are those of run ``clean_sixteenth``.

==============  ===============================================  ================================
Check           What it holds                                    Run ``clean_sixteenth``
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
                output and input hold, and every port has a      difference 1.30 ps
                timed path.                                      (llr_data[37], SS)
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

The block carries 81 groups of spare cells (1,620 cells) for a fix that
changes only the metal layers (section 12). The spares are unused, every
input of a group is held on the group's own tie-low, and every output is
open. No spare lies on a clock tree or a scan chain.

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
places were chosen on the detailed placement of release 1.5
(specification, section 10.4). The groups by region are listed below, with
the span of their centres on the final database (run ``clean_sixteenth``,
positions from the die origin).

==================  ======  ==============  ==============  ========
Region              Groups  Centres x (um)  Centres y (um)  Clock
==================  ======  ==============  ==============  ========
west_north          6       4.8 to 40.7     86.6 to 144.5   det_clk
west_south          6       10.9 to 42.8    9.3 to 83.3     det_clk
centre_west_north   8       52.8 to 90.8    110.6 to 166.7  det_clk
centre_west_south   8       52.8 to 88.9    5.1 to 59.2     det_clk
ecs_west_north      9       97.2 to 138.9   96.5 to 158.5   det_clk
ecs_west_south      9       96.9 to 138.9   5.3 to 83.1     det_clk
ecs_east_north      9       148.7 to 194.9  86.2 to 158.7   det_clk
ecs_east_south      9       148.7 to 196.7  7.4 to 83.3     det_clk
east_north          7       200.5 to 248.4  86.5 to 152.6   det_clk
east_south          8       200.5 to 232.6  4.9 to 83.1     det_clk
north_strip         2       52.8 to 94.8    109.9 to 112.0  ring_clk
Total               81
==================  ======  ==============  ==============  ========

The spare check of run ``clean_sixteenth`` found every region and kind as
planned on the final database, 1,620 spares in 81 groups with none used.
The farthest of the 12,097 registers from a group is
u_trace0.credit[1]_reg, at 25.3 um. The spares take 183.1 um2, which is
1.31% of the cell area, and the placed utilization is 54.80% of the core
(utilization check, same run).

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

The table of run ``clean_sixteenth`` holds 1,620 spares in 81 groups of
20, and the final stage found every spare of the plan and every gate and
tie still dont_touch.

To find a spare for a fix, the table is filtered by kind and sorted by
Manhattan distance from the centre of the cells that the fix touches. A
spare is free while each of its inputs is on the net of its group's tie-low
and each of its outputs drives nothing, which the database shows and the
table does not. The edit session of section 12 makes the same choice
itself.

11 Metal Revision
=================

Bits 7:0 of the ID register (address 0x0000) are the metal revision
(interface specification, section 3.2). Each bit K has its own tie pair in
the ring node, ``u_ring.g_revision[K].u_low`` (TIELOx1) and
``u_ring.g_revision[K].u_high`` (TIEHIx1), and reads the tie-low. A part of
the first metal set of the version 02 base layers therefore reads
revision 0x00 and the ID reads 0x7D3E_0200. A metal fix raises bit K by
moving every load of u_low to u_high, or lowers it by moving them back, so
every metal set can carry its own revision number.

The sixteen cells are dont_touch and are placed together about 4 um
inside the north edge of the core, at the centre of the ring pins, within
x 91.48 to 93.96 um (final database of run ``clean_sixteenth``). Fourteen
stand in one row (y 164.70 to 164.97 um), and bit 1's tie-high and bit 6's
tie-low stand in the row above it (y 164.97 to 165.24 um), where detailed
placement legalized them (specification, section 10.1). The revision check
of ``make signoff`` read the field from the loads of the ties as 0x00, with
every tie-low still holding its load.

12 Metal-Only Fix
=================

A metal-only fix changes a released tdmr_det by its wiring alone. Every
cell, filler and decap keeps its master, place and orientation, and the
pins and outline stay as released, so the base masks are reused and only
the masks of the rewired layers are made again. Release 1.5 provides the
items below for such a fix.

==============  ==============================================================
Item            Provision
==============  ==============================================================
Spare cells     81 groups of 20 cells, every register within 30 um of a
                group (section 10.2)
Revision ties   a tie pair for each bit of the ID's revision field, so that
                software reads back the metal set (section 11)
Spare table     spares.csv beside 6_final.odb, every spare with its kind,
                region and place (section 10.3)
==============  ==============================================================

A fix is made in the steps below.

1. The change is written as a patch folder eco/NAME, holding metal.eco (the
   connection changes to spare and tie cells, one command a line) and
   rtl.patch (the RTL change), with tb.patch where the testbench must
   follow.
2. The released database is rebuilt from its commit and held to a
   fingerprint of the released layout (cells, fill, pins, outline and the
   shapes of every layer), since make rebuilds the database and does not
   keep it.
3. An edit session takes the nearest free spares of each kind from the
   spare table, reconnects them and the revision ties, and stops if any
   cell would be added, removed, moved or resized.
4. The changed nets are routed alone on M4 and above, with every other wire
   held fixed, and spliced into the released database.
5. A sign-off configuration of its own, with the locked limits and a
   [frozen] table, holds the base layers, pins and outline to the released
   database and proves the rewired layout equal to the synthesis of the
   patched RTL.

The held-wire route of step 4 (flow/lib/meco_route.tcl,
scripts/meco_splice.py and flow/lib/meco_final.tcl) is also the route of
the flow's ECO stage. On release 1.5 that stage found nothing to repair
and passed the routed database on unchanged (run ``clean_sixteenth``). The
other scripts and patches of the procedure stay in the repository: eco/
(the release 1.4 fix cmd_lost, the drill drill_revision and the release
1.3 fingerprint in base), flow/lib/meco.tcl, flow/lib/meco_timing.tcl,
scripts/meco_functions.py, scripts/meco_wires.py, scripts/revision.mk,
scripts/base.mk, scripts/views_diff.mk and signoff/tdmr_det_meco.toml. They
apply to the release 1.3 base and run with the Makefile of commit
``8ccc7c9``. The current Makefile has no meco, base-check or revision
target. A fix on release 1.5 therefore needs those rules back in the
Makefile and a fingerprint of the release 1.5 database, which does not
exist yet.

13 Changes against Release 1.4
==============================

Release 1.5 is a new layout of the block on new base layers, so every mask
is new. It keeps the function of release 1.4, the metal-only revision 0x01
of release 1.3, and mends three behaviours seen at the ports. The changes
that the SoC sees are listed below.

================  ===========================  ===========================  ==============
Item              Release 1.4                  Release 1.5                  Interface
                                                                            specification
================  ===========================  ===========================  ==============
ID                0x7D3E_0101 (version 01,     0x7D3E_0200 (version 02,     sections 3.2
                  revision 01)                 revision 00)                 and 5
STATUS.cmd_lost   a spare flop joined by       a register of the RTL, on    section 3.2
                  metal, on no scan chain      scan chain 7
ZONE_LOAD and a   the sector counts as open    the sector counts as open    section 3.4
sector start      once its first word has      from the cycle in which its
                  left the input register and  first word is taken at the
                  buffer                       port
det_rst_n during  the reset cuts the copy,     the copy completes, and      sections 3.4
a zone-load copy  and a sector can run on a    smp_ready stays low over     and 4
                  mix of two zones             the hold-off (high from the
                                               37th det_clk edge after
                                               det_rst_n at the earliest)
LLR per track     can be overstated where the  the exact max-log value of   section 5
                  best competing path was not  each track
                  the second best of its
                  merge
================  ===========================  ===========================  ==============

Software tells the releases apart by the version field of the ID. The
registers, commands, ports, port budgets (section 3) and feed points
(section 5) are those of release 1.4, and so are the die and every pin
place (sections 1 and 2). On the same samples llr_a and llr_b can differ
from release 1.4's, and the specification, sections 3.3 to 3.6 and 5.2,
gives the new behaviour in full.

Apart from the die and the pins, the layout is new, and so is every figure
taken from it. The hand-off views of release 1.5 were written and checked
by its release run (section 9). The stack-cut script differs from release
1.4's in the M2 and M3 line-end rule (section 9). No comparison of views
against release 1.4 was run, so the SoC must take the release 1.5 timing
models, abstract and SDC whole and not as differences from release 1.4's.
