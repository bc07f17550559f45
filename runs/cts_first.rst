.. ============================================================================
.. cts_first.rst: first clock tree and hold repair
.. ============================================================================

=============================================
Run Record: First Clock Tree and Hold Repair
=============================================

1 Run
=====

The clock stage ran on the placed database of a second run of the same
flow, whose netlist had 74,733 cells after later RTL changes (placed: WNS
-2.0 ps, TNS -3.1 ps, 78,191 cells, no global-route overflow). The tree
uses BUFx4 to BUFx12 in LVT with clock wires estimated on M5. The 21 SRAM
clock pins were taken off det_clk while the tree was built and then joined
to the nearest of 295 leaf nets that reach the det_clk pin through buffers
alone. The flow's SDC was read again with the tree built, so that the port
budgets count from the registers' mean arrival.

2 Results
=========

The table gives the figures at SS (setup) and FF (hold), with propagated
clocks and placement parasitics.

==================================  ===========================
Figure                              Value
==================================  ===========================
Setup WNS after the tree            -94.9 ps (269 endpoints)
Setup WNS after repair              +1.4 ps
Hold endpoints before repair        3,889 (WNS -93 ps)
Hold buffers inserted               8,016
Cells after repair                  87,284
Utilization                         51.1%
SLVT share                          0.3%
det_clk latency, latest register    402 ps
det_clk setup skew (report)         235 ps, to clock-gate pins
ring_clk latency, latest register   245 ps
==================================  ===========================

3 Open Problems
===============

- The latest det_clk register sees 402 ps of insertion, over the 350 ps
  limit. The tree is built by the tool's own clustering from the south
  pin; the trunk to the center that the architecture plans is not built
  yet.
- 8,016 hold buffers are far more than the plan allows for. The worst hold
  endpoint before repair was an SRAM write data input
  (u_split.u_buffer_3, wd_in[5], -93 ps), so the SRAMs' leaf choice does
  not yet clock them early enough, and the last endpoints repaired were
  direct QN to SI hops of the scan chains. Port registers have not yet been
  held within 30 ps of the mean arrival, which sign-off judges.
- Routing, extraction and sign-off timing were not run on this database.
