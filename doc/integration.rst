.. ============================================================================
.. integration.rst: notes for placing tdmr_det in the SoC
.. ============================================================================

==============================
tdmr_det: Integration Notes
==============================

1 Outline and Pins
==================

The block is a 1.5:1 rectangle with its long side east-west. Until RTL freeze
the flow sizes it from 46% utilization of the synthesized cells and macros,
so the outline moves with the netlist. The architecture's estimate of 55,000
to 76,000 cells gives a core of about 225 x 150 um to 241 x 161 um, and the
outline of the current netlist is recorded in the run records. The outline is
fixed at RTL freeze.

The pins lie on the edges listed below.

=====  =====  ====================================================
Edge   Layer  Ports
=====  =====  ====================================================
West   M4     smp_valid, smp_ready, smp_first, smp_last, smp_data
East   M4     llr_valid, llr_ready, llr_data
North  M5     ring_clk, ring_rst_n, ring_in_*, ring_out_*
South  M5     det_clk (middle), det_rst_n, scan_en, scan_in, scan_out
=====  =====  ====================================================

The equalizer on the west and the decoder on the east exchange data with the
block unretimed. Their budgets are 470 ps on the west edge and 530 ps on the
east edge, against the mean clock arrival at the block's port registers.
The det_clk insertion delay inside the block is at most 350 ps at SS, and
both neighbours must balance their own trees to it.

2 Power Feed
============

The SoC must feed each rail of the block at points on the block's M7 straps.
The VDD points form a square array with a pitch of 40.96 um starting at the
core origin, and the VSS points form the same array shifted by
(23.04, 20.48) um. The block's IR-drop limit of 2.5% of the supply (17.5 mV)
holds only with feed points at these places, and the SoC's own drop adds to
it.

3 Clocks and Resets
===================

det_clk and ring_clk are asynchronous. Both reset pins are asynchronous and
active low. det_rst_n must stay low for at least 8 det_clk cycles and
ring_rst_n for at least 8 ring_clk cycles, with both clocks running. The ring
master must not send a frame before the fourth ring_clk edge after ring_rst_n
rises.

4 Test
======

Scan uses eight chains: scan_in[6:0] and scan_out[6:0] on det_clk and
scan_in[7] and scan_out[7] on ring_clk, shifted at 100 MHz with scan_en high.
Chains invert, because the scan flop has only an inverted output.
