.. ============================================================================
.. integration.rst: notes for placing tdmr_det in the SoC
.. ============================================================================

==============================
tdmr_det: Integration Notes
==============================

tdmr_det is one flat block on the seven-layer ASAP7 stack (M1 to M7). The
SoC places two copies, one per actuator, each with the equalizer abutting
its west edge and the LDPC decoder its east edge. Every figure below names
the run that made it. Figures that rest on the SRAMs' abstract,
typical-only views are marked as estimates.

1 Outline and Orientation
=========================

The outline is fixed from the frozen netlist and given below (run
``clean_fifth`` of commit ``c46c288``, which has this outline).

==================  =========================================
Item                Value
==================  =========================================
Die (macro size)    254.394 x 170.91 um
Core                250.074 x 166.59 um, 2.16 um inside the die
Origin              lower-left corner of the die
Routing layers      M1 to M7, nothing on M8 or M9
==================  =========================================

Only R0 keeps every pin on its stated edge. MX swaps the north and south
edges, MY swaps the west and east edges and R180 swaps both, so the SoC
must place both copies in R0. The placement trial of the abstract puts two
copies side by side in R0 with 60 um of free room west and east of each.
For the pins and straps to stay on the SoC's routing tracks, the block
origin must lie on a multiple of 1.728 um in x and 8.64 um in y, which keeps
the site, the rows and the tracks of every layer aligned.

2 Pins
======

Pins are on M4 on the west and east edges and on M5 on the north and south
edges, each on a routing track and touching the die edge. The table gives
each port group with its span along the edge (x for the north and south
edges, y for the west and east edges, at the pin centers). The abstract LEF
holds every pin exactly. The spans are those of the abstract of run
``clean_fifth``.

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
pin, one spacing wider than the pin and reaching from the die edge to two
spacings past its inner end, so each pin is reached along its own track
from outside the block.

3 Port Budgets
==============

Every functional port is registered inside the block. The budgets below
are the time left outside the block, counted from the mean det_clk or
ring_clk arrival at the block's registers. In the block's constraints each
port delay names the register whose arrival is nearest that mean at every
corner, so the written SDC holds it as a -reference_pin.

=====================  ==========  ==================  =========================
Ports                  Clock       Budget outside      Constrained with
=====================  ==========  ==================  =========================
smp_*                  det_clk     470 ps in and out   BUFx2 driver, 4 fF load
llr_*                  det_clk     530 ps in and out   BUFx2 driver, 4 fF load
ring_*                 ring_clk    4.5 ns in and out   BUFx2 driver, 4 fF load
scan_in, scan_out      own chain   45% of the period   BUFx2 driver, 4 fF load
scan_en                both        45% of the period   BUFx2 driver
det_rst_n, ring_rst_n  own clock   one det_clk period  maximum delay, no hold
=====================  ==========  ==================  =========================

The functional mode holds scan_en at 0 and runs det_clk at 1.176 ns and
ring_clk at 10 ns. The shift mode runs both clocks at 10 ns and leaves
scan_en free, so it times shift, capture and the scan_en edges between
them. Setup uncertainty is 35 ps on det_clk (300 ps in shift) and 300 ps
on ring_clk, hold uncertainty 8 ps, with 5% on-chip variation.

4 Clock Insertion at the Port Registers
=======================================

The equalizer and the decoder exchange data with the block unretimed, so
each must balance its own tree to the det_clk arrival at the block's port
registers. The arrivals below are measured from an ideal edge at the
det_clk pin, without derate, on the hand-off netlist and SPEF of run
``clean_fifth``, and ``make views`` prints them again for every build
(views_flat). Early and late are the two arrivals at each register's clock
pin, and the mean is taken over both.

=====  ======  =========  ==============  ==============  =========
Edge   Corner  Registers  Early (ps)      Late (ps)       Mean (ps)
=====  ======  =========  ==============  ==============  =========
West   SS      36         260.3 to 276.1  276.5 to 292.7  271.5
East   SS      68         259.3 to 278.1  274.7 to 295.7  277.1
West   FF      36         175.1 to 189.2  184.9 to 200.7  184.0
East   FF      68         174.5 to 189.2  184.4 to 201.0  187.4
=====  ======  =========  ==============  ==============  =========

The det_clk pin presents 15.6 fF at SS and 16.5 fF at FF in the timing
models of the same run, most of it the wire from the pin to the first
clock buffer.

The earliest change at each edge's outputs, counted from the same ideal
edge with the 4 fF port load, is listed below for the neighbors' hold
checks (same run and script).

=====  =======  =======  =============================================
Edge   SS (ps)  FF (ps)  Port
=====  =======  =======  =============================================
West   380.4    236.8    smp_ready
East   363.8    229.2    llr_data[26]
North  238.7    143.4    ring_out_data[2] (SS), ring_out_data[22] (FF)
South  422.7    257.6    scan_out[3]
=====  =======  =======  =============================================

5 Power Feed
============

The SoC must feed each rail at points on the block's M7 straps. M7 straps
stand in pairs every 5.12 um, VSS 2.56 um east of VDD, so every point of
the pattern below lands on a strap of its own rail. Positions are from the
die origin, and the pitch is the same in x and y. ``make views`` checks
this table against the straps of the final database and against the feed
points of the sign-off configuration.

=====  ==========  ==========  ========  =======  ====
Rail   First x um  First y um  Pitch um  Columns  Rows
=====  ==========  ==========  ========  =======  ====
VDD    3.536       3.160       40.96     7        5
VSS    26.576      23.640      40.96     6        4
=====  ==========  ==========  ========  =======  ====

The static IR-drop limit of the block is 2.5% of 0.7 V (17.5 mV) per rail,
fed at these points. The SoC's own drop to the feed points adds to the
block's, so the SoC must keep its share of the total budget below the
remainder. Run ``clean_fifth`` reads 1.85% (12.9 mV) on VDD and 2.26%
(15.8 mV) on VSS, both within the block's share. The larger drop, on VSS,
lies in the east SRAM band at the top edge of the die. These figures are
estimates, because each SRAM is counted from its abstract view, so the SoC
should still count the block's full 2.5% on both rails.

6 Resets
========

Both resets are active low and asynchronous at the pin. Each passes a
two-stage synchronizer and a distribution register in its own domain, so it
acts three clock edges after the pin changes. The minimum low times below
hold with both clocks running, and the resets may be asserted together, in
any order and overlap.

==========  =================  ===========================================
Reset       Minimum low time   Effect when asserted alone
==========  =================  ===========================================
det_rst_n   8 det_clk cycles   Every sector, block, decode and zone load
                               ends, and smp_ready and llr_valid stay low.
                               Coefficients, scales and SRAMs keep their
                               contents.
ring_rst_n  8 ring_clk cycles  The ring node's frame state, request,
                               overrun bit and output clear, and ring
                               frames are ignored. The detector runs on.
==========  =================  ===========================================

A command that the ring node still requests during a det_rst_n reset is
executed again after it, which is harmless for every command.

7 Scan
======

Scan uses eight chains, shifted at 100 MHz on both clocks with scan_en
high. The scan flop has only an inverted output, so whether a chain
inverts from scan_in to scan_out depends on its length and stitching. The
lengths and polarities below are those of run ``clean_fifth``.

=======  ===================  ===========  ===========  ========
Chain    Ports                Clock        Length       Inverts
=======  ===================  ===========  ===========  ========
0 to 2   scan_in/out[0 to 2]  det_clk      1,732 flops  no
3        scan_in/out[3]       det_clk      1,733 flops  yes
4, 5     scan_in/out[4, 5]    det_clk      1,732 flops  no
6        scan_in/out[6]       det_clk      1,733 flops  yes
7        scan_in/out[7]       ring_clk     407 flops    yes
=======  ===================  ===========  ===========  ========

scan_en reaches the scan flops and the clock gates' test enables of both
domains and carries a budget against each clock. The SoC must meet both
budgets at once, and may change scan_en only while both clocks run at the
shift period.

8 SRAMs and Estimates
=====================

All 21 macros are the kit's fakeram7 abstracts with typical-only timing
views. Power and IR drop count each SRAM at 2 mW or more. Its Liberty view
gives 2.42 to 2.43 mW with the clock running. Run ``clean_fifth`` counts
50.9 mW in the SRAMs for a block total of 96.0 mW on the workload at TT.
The following figures rest on the
abstracts and are therefore estimates: every path through an SRAM (carried
with a 10% derate), the block's power and the IR drop.

9 Hand-off Views
================

``make views`` writes the views from the final database into
build/tdmr_det/views and checks them (``make views BUILD=FOLDER`` takes
another build folder). The views are listed below.

=======================  ==================================================
File                     Contents
=======================  ==================================================
tdmr_det.gds             layout on the seven-layer stack
tdmr_det.lef             abstract: die size, pins, M1 to M7 obstructions,
                         VDD and VSS pins on the M7 straps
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
output arrivals of section 4, or time the block flat with its netlist and
SPEF. The shift SDC and models leave scan_en free, so the shift models
carry its setup and hold arcs against both clocks and time the registers
behind the clock gates. The models and the netlist check read a copy of the
cell Liberty in which a clock gate with its test enable held at 1 still
passes the rising edge. On run ``clean_fifth``, whose scan outputs have a
buffer beside each pin, every model agrees with the netlist and SPEF within
2 ps at all 266 port checks of each corner and mode (largest difference
1.06 ps at llr_valid[1], SS). The shift models and SDC written with scan_en
free on the same layout agree as closely (1.06 ps at SS, 0.88 ps at FF,
run record "Scan Enable Timed in Shift").

The checks below run with ``make views`` and ``make signoff``. Each is
also run on a bad input kept in tests/cases/ (``make views-check-bad``)
and must reject it.

==============  ==============================================================
Check           What it holds
==============  ==============================================================
views-pins      The LEF size equals the die, and each pin lies on its edge,
                layer and track, with det_clk at the middle of the south edge.
views-trial     Two copies in a fresh database pass check_placement with
                60 um of room on each side, and every pin is on a track and
                reachable from outside.
views-timing    Model slack equals netlist and SPEF slack within 2 ps at
                every port, for setup, clock to output and input hold, and
                every port has a timed path.
views-feeds     The feed table above lands on the M7 straps and equals the
                sign-off feed points.
views-sdc       Each SDC reads on the netlist with no reference outside it,
                func holds scan_en at 0, and shift leaves it free with an
                input delay.
views-gds       The GDS has no shape on M8, M9, V7 or V8.
==============  ==============================================================
