.. ============================================================================
.. route_first.rst: first global and detailed route, fill, GDS, sign-off
.. ============================================================================

=====================================================
Run Record: First Route to GDS and Sign-off
=====================================================

1 Run
=====

The clock stage database of the balanced-tree run (see the record of the
balanced register tree) was routed on M2 to M7 with clock nets on M5 to
M7, on 8 threads. The global route stage repaired slew, setup and hold on
global-route parasitics; the detailed route ran to its 64th iteration;
filler and decap cells of both threshold voltages filled the rows; the
final stage wrote the database, netlist and DEF, and the GDS was streamed
with the cut stack's layer map.

2 Global Route
==============

The global route had no overflow before or after repair. The table gives
the repair on global-route parasitics.

==============================  ====================  ====================
Figure                          Before repair         After repair
==============================  ====================  ====================
Setup WNS (SS)                  -135.2 ps, 379 ends   +0.6 ps
Hold WNS (SS and FF)            -12.0 ps, 38 ends     +5.1 ps
Slew violations                 193 nets              0
Buffers added                                         477 slew, 43 setup,
                                                      47 hold
Cells                           80,584                81,153
Utilization                     50.2%                 50.4%
==============================  ====================  ====================

Most slew repairs were on QN to SI wires that the scan reorder lengthened.
Usage was 37% on M2, 35% on M3 and under 20% above; wire length 765,703 um.
The technology LEF states no antenna rule, so check_antennas found
nothing to judge and no diode was inserted.

3 Detailed Route
================

The router took 50 minutes (343 CPU minutes, 21 GB at its peak):

.. code-block:: text

   iteration   0      36,878 violations
   iteration   1      10,733
   iteration   2       9,971
   iteration   3         762
   iteration   4         113
   iteration   5          51
   iteration  64           9

Eight of the nine markers left are M4 spacing at the survivor-history
macros, where the banks of a column abut: the rdata[0] pin at one macro's
edge lies within M4 spacing of the next macro's obstruction, so no route
can clear it. The ninth is an M3 spacing between a signal wire and a VSS
via stack at (26.46, 87.50) um. The floorplan script now stands the
stacked banks 0.54 um apart; that floorplan was run alone (it completes,
with the same feed points) but not yet routed.

4 ECO Stage
===========

On the filled database, with the flow's own extraction, setup was +3.4 ps
and hold -21.7 ps at 38 endpoints. The ECO round inserted 38 hold buffers
on 232 nets, and the incremental detailed route then took the whole block
up again, with 2 million markers at 60% of its first pass, so it was
stopped. The ECO stage now makes edits only with ECO_EDITS=1 and
otherwise passes the database on; the final database is the filled one.

5 Sign-off
==========

`signoff run --only timing,layout` and `--only decks` ran on the final
database and GDS. The table gives each item that failed.

=====================  ====================================================
Item                   Figure
=====================  ====================================================
slack hold/func/FF     -0.2 ps, ring_in_data[28] to word_q[28], 1 endpoint
slack hold/shift/FF    the same endpoint
electrical slew/SS     570 pins over 320 ps, worst 364.7 ps (func, shift)
electrical port_buf.   scan_in[4] and scan_in[7] drive a flop directly
clocks slew/TT         75.7 ps against 60 ps, 10 of 10,058 clock pins, on
                       one branch of the u_bm1.target_clk gated subtree
routing rules          9 markers, those of the detailed route above
ir drop/VDD            20.4% (143 mV) at u_trace1.u_history_0_hi
ir drop/VSS            22.1% (155 mV) at u_trace1.u_history_0_lo
=====================  ====================================================

Setup passed in both modes at SS, with the SRAM views typical only (so an
estimate). The causes and the changes made for the next run:

- The slew misses are functional nets whose global-route estimate was
  under the limit; repair_design at global route now keeps 15% of slew and
  load margin.
- The scan inputs had no port buffer, since the ports are buffered before
  the chains are stitched; scan_stitch now adds one at each scan_in pin
  (tried on the floorplan database, all eight chains start at it).
- The clock slew is on a gated subtree of 72 registers whose third-level
  buffer drives eleven flops spread across the unit; not yet changed.
- The drop is a fault of the grid, not of the straps' width. The six
  survivor-history macros of the east column (the "hi" banks) drop 95 to
  143 mV, their neighbours in the west column 9 to 22 mV, and the cells in
  the output column beside them 81 mV. Both columns have the same macro
  grid (7 M5 and 4 M6 straps, 12 V6 cuts to 3 M7 straps each). The feed
  points stand on one VDD strap pair in eight (every 40.96 um), and the
  core grid has no horizontal layer above M2, so current between M7
  straps crosses on the M1 and M2 rails alone. The east column's straps
  carry no feed point. A horizontal layer over the rows (M6 straps laid
  over rails of their own net, so that the other net's rails still reach
  M7) is the likely fix; it has not been tried.

The table gives the clock and slack figures of the sign-off run
(extracted parasitics, 5% OCV, SRAM views typical only).

===================================  ===================================
Figure                               Value
===================================  ===================================
Setup slack, func SS                 +3.4 ps (shift SS +535.5 ps)
Hold slack, FF / SS / TT             -0.2 / +5.7 / +9.7 ps
det_clk mean arrival SS / TT / FF    316.1 / 237.2 / 193.7 ps
det_clk insertion (script, SS SPEF)  202.2 to 317.3 ps, limit 350 ps
Register clock skew                  85.2 ps
Port registers from the mean         46.6 ps (bar 58.8 ps)
Clock-pin slew at TT                 75.7 ps (limit 60 ps)
===================================  ===================================

Placement, macros, grid, parasitics, corners, sdc, constrained,
exceptions and power passed; so did the logic group (size, structure,
equiv, crossings) and lvs. The total power is 90.8 mW, of which the 21
SRAMs' Liberty views give 50.9 mW (2.4 mW each, above the 2 mW that the
specification takes, so power.macro_mw is not set); power and drop rest
on those views and are estimates.

6 Second Run to Global Route
============================

The flow was run again from synthesis to global route with the three
changes (banks 0.54 um apart, a buffer at each scan input, 15% slew and
load margin). The table compares it with the first run. It was not routed
in detail, so the markers at the banks and the routed slew are unchecked.

================================  ================  ================
Figure                            First run         Second run
================================  ================  ================
Hold buffers at the clock stage   1,333             1,949
det_clk registers, flow SDC (SS)  341.7 to 430.1    340.6 to 451.0 ps
Port registers from the mean      -23.4 to +54.8    -26.1 to +72.1 ps
Slew repair at global route       193 nets, 477     562 nets, 1,163
Cells after global route          81,153            82,590
Setup / hold at global route      +0.6 / +5.1 ps    met / met
Overflow                          0                 0
================================  ================  ================

The clock stage moved with the slightly changed placement: the SRAM taps
chose other levels, and one west port register sits 72 ps after the mean
at placement estimates, over sign-off's 58.8 ps bar if routing keeps it.
