.. ============================================================================
.. clean_first.rst: first make signoff of the soft-output RTL
.. ============================================================================

==================================================
Run Record: First Clean Run of the Soft-Output RTL
==================================================

1 Run
=====

``make signoff`` ran on a fresh clone of commit ``d721ebe`` (RTL of commit
``4bd156f``) with build/ a new cache folder, on 8 threads. The flow took
1 h 27 min to the GDS, of which detailed route took 51 min and peaked at
34.4 GB. The sign-off run took 19 min. The project's own checks were
stopped during the view checks by a mistaken kill of the run's make
process, so views-timing, views-feeds, views-sdc and their bad inputs
have no result from this run.

2 Results
=========

The verdict was SIGNOFF FAIL with 17 groups passed. The failing items are
listed below with their cause.

=====================  ==========================================  ========================================
Item                   Figure                                      Cause
=====================  ==========================================  ========================================
equiv                  24 registers differ from synthesis          scan reordering moved a shared buffer
gatesim, final         11 of 12 runs fail (LLRs 1 to 2 off)        the same
power, ir              not run                                     workload fails on the final netlist
rtl                    468 registers differ from the RTL           the same (through u_bm0)
clocks, slew at TT     110.6 ps at u_ecs1.surv_delta[20], 11 pins  one gated leaf of 10 flops over 51 um
slack, hold at FF      -5.7 ps                                     scan and ring inputs, register pairs
slack, setup at SS     -0.9 ps                                     one endpoint
routing                1 marker, M3 spacing to a VSS via stack     M3 bar of a 1 x 7 rail stack
record                 cell area, cells, endpoints moved           figures of the frozen netlist
electrical, drc, lvs   pass; their pending rows were stale         patches now kept, slew margin
=====================  ==========================================  ========================================

Setup, hold, slew, DRC and LVS otherwise passed. Port skew was 48.7 ps
(bar 58.8), register skew 88.1 ps, insertion 224.7 to 325.4 ps at SS, 0.6%
SLVT and 53.4% utilization, and scan shift passed through all eight
chains. The router left one marker, and the final database kept its
patches (DRC 0 judged violations).

3 Equivalence
=============

Equivalence held after global placement and placement, and failed from
the clock stage on. Databases written within the clock stage gave the step.

=========================  ============
Database                   equiv
=========================  ============
3_1_global, 3_place        pass
after the tree             pass
after scan reordering      24 registers
4_cts, 5_1_grt, 6_final    24 registers
=========================  ============

Scan reordering finds each chain's output by walking back from scan_out
through buffers. In chain order the last flop's output net fed a repair
buffer that drove both the port buffer and functional loads in u_bm0.
The walk passed that buffer and reconnected its input to the new last
flop, so those loads took another flop's output. The walk now stops at a
buffer that drives other loads and reconnects only the port path.
Reordering the same tree with that change passed equivalence.

4 Clock Slew and Hold
=====================

The gated leaf clknet_3_4_0_u_ecs1.vector_clk, a BUFx16f driving 10 flops
over 29 x 22 um, read 131 ps of slew at SS on global route and 110.6 ps at
TT after extraction. The clock stage estimates the tree with M5 wire, so it
was not seen there. Global route now splits every leaf whose sink slew
exceeds 60 ps at SS in two halves, each with a BUFx12f at its centre. On
this run's global route five leaves qualified (67 to 131 ps) and the u_ecs1
leaf fell to 11.9 ps.

Hold lost more to extraction than global route had kept, shown below for
the worst endpoints (slack in ps, the flow's own extraction).

====================================================  ==============  =========
Path                                                  Global route    Extracted
====================================================  ==============  =========
scan_in[4] to u_trace1 job entry 4 SI, SS            +22.4           -9.4
scan_in[3] to u_trace1 job entry 4 SI, FF            +15.6           -6.3
ring_in_data[8] to u_ring target 0 word 8, FF        +9.4            -11.6
register pairs at FF (three endpoints)               +5 or more      -3.7 to -6.3
====================================================  ==============  =========

Global route now keeps 15 ps of hold margin between registers and 35 ps at
the input ports, added with one BUFx2 a round at the register (on this
run's global route, 136, 80 and 17 endpoints in three rounds, with setup
still +6.1 ps), and 10 ps of setup margin.

5 Routing Marker
================

The marker sat where a signal's M3 line end came 14 nm short of the M3 bar
of a VSS rail stack under an M7 strap, as in run route_first. The rail
stacks now keep two cuts a level, so the bar crosses about three tracks
instead of fourteen; the M6 straps keep their own wide arrays.

6 Not Checked
=============

- IR drop and power were not measured, because the workload failed on the
  final netlist.
- The view checks other than pins and trial did not finish.
- The fixes above were tested on this run's databases (equivalence of the
  reordered tree, the leaf split and the port margin on global route), not
  routed; the next clean run routes them.
