.. ============================================================================
.. signoff_first.rst: first whole sign-off run on the routed block
.. ============================================================================

==============================================
Run Record: First Whole Sign-off Run
==============================================

1 Run
=====

``signoff run signoff/tdmr_det.toml --record`` ran on the final database
and GDS of flow run ``route_first`` (build/tdmr_det/6_final.odb and
6_final.gds) with the synthesized netlist of the same run. Its main figures
were written to runs/signoff.csv. The project's own checks then ran on the
same database (scripts/checks.mk).

2 Verdict
=========

The run ended with SIGNOFF FAIL, and only because the pending row for the
record check had nothing left under it; that row is now removed, which
leaves the open items of the table below. The other 23 checks passed:
lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, power, drc, lvs, corners,
parasitics, sdc, constrained, exceptions and goals. Frozen, antenna (the
kit states no antenna rule), rebuilt, levels and faults had nothing to
judge.

The failing items are listed below with the tool's figures.

=========================  =================================================
Item                       Figure
=========================  =================================================
routing rules (M3, M4)     9 markers, 8 at the pins of stacked history macros
ir drop/VDD                20.4% (143 mV) at u_trace1.u_history_0_hi
ir drop/VSS                22.1% (155 mV) at u_trace1.u_history_0_lo
slack hold/func/FF         -0.2 ps, ring_in_data[28] to the target register
slack hold/shift/FF        the same endpoint
clocks slew/func/TT        75.7 ps against 60 ps, 10 of 10,058 clock pins
clocks slew/shift/TT       the same pins
electrical slew (SS)       569 pins over 320 ps, worst 364.7 ps
electrical port_buffers    scan_in[4] and scan_in[7] have no port buffer
=========================  =================================================

3 Figures
=========

The main figures of the run are listed below.

==========================  ======================
Figure                      Value
==========================  ======================
bench_pairs_per_kcycle      1,750
synth_cells                 74,704
die_area_um2                43,478
core_area_um2               41,660
cell_area_um2               12,278
power_mw                    90.8 (estimate)
setup_slack_ns              +0.0034
hold_slack_ns               -0.0002
wire_length_um              619,123
==========================  ======================

Each of the 21 SRAMs draws 2.42 to 2.43 mW in power/instances.tsv, above
the 2 mW that the specification takes, so power.macro_mw is not set.

The project's own checks passed on this database: scan shift through all
eight chains (7 x 1,378 to 1,379 flops on det_clk, 407 on ring_clk),
det_clk insertion 202.2 to 317.3 ps at SS with the SS extraction, SLVT
0.6%, utilization 49.7%, no shape on M8, M9, V7 or V8, the layer check
failing on a copy with one M8 shape, the record width check and the
four-state reset simulation.

4 Not Run
=========

``make signoff`` was not run from a clean checkout in one go: the stages
ran one at a time in this build folder, and the flow changes listed as
not yet run in the README came after this database.
