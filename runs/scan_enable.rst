.. ============================================================================
.. scan_enable.rst: scan_en timed in the shift mode
.. ============================================================================

=========================================
Run Record: Scan Enable Timed in Shift
=========================================

1 Cause
=======

The signed-off modes held scan_en by case analysis, at 0 in func and at 1
in shift. No signed-off path therefore ended at a scan flop's SE pin or at
a clock gate's test enable, and the flow SDC's multicycle of eight det_clk
periods from scan_en rested on no check. In the sign-off output of run
``clean_fifth`` both modes time D, SI and ENA pins, and none of the 12,600
SE pins (12,533 SDFHx1 and 67 ICGx2).

The shift mode now leaves scan_en free, so that it times shift, capture
and the scan_en edges between them at the shift period (specification,
section 5.3). Each run below is ``signoff run signoff/tdmr_det.toml
--only timing,crossings -j 4`` on the final database of run
``clean_fifth`` (``-D build=``, its layout unchanged), with the
constraints as they stood at that step, each in an output folder of its
own named after the run (so_shift_free and so on).

2 Runs
======

Run ``shift_free`` only removed the case analysis. Every SE and test enable
pin was reached, with 3.32 ns of setup slack at SS, but hold failed at
every corner and the crossings check found the reset pins unlisted in the
shift mode:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed, 72 s
           fail unlisted/shift: 2 crossings with no [[crossing]] entry: det_rst_n (asynchronous) to u_det_reset.stage1_q_reg (det_clk), ring_rst_n (asynchronous) to u_ring_reset.stage1_q_reg (ring_clk).
   FAIL  slack        33 of 36 items passed, 329 s
           fail hold/shift/SS: -0.042507 ns (at least 0), scan_en to u_ecs1.beat_b[87]_reg/SE; 33 of 38423 endpoints miss, by 0.7684 ns in all
           fail hold/shift/TT: -0.037183 ns (at least 0), scan_en to u_ecs1.beat_b[87]_reg/SE; 39 of 38423 endpoints miss, by 0.8493 ns in all
           fail hold/shift/FF: -0.031819 ns (at least 0), scan_en to u_det_reset.stage1_q_reg/SE; 46 of 38423 endpoints miss, by 0.8434 ns in all

Each of the five worst hold paths reported at each corner starts at scan_en
as an input clocked by ring_clk and ends at a det_clk register. Its launch
is the ring_clk mean arrival (0.200 ns at SS), about 90 ps ahead of
det_clk's, and its capture a det_clk register at 0.328 ns. The same edge
timed from the det_clk budget passes. The flow SDC had cut these paths
between the clocks, so hold repair never saw them. The SoC meets both
scan_en budgets at once, so every edge lies inside each of them, and the
hold check against a register's own clock covers it. The exceptions check
of this run also failed, on two reset pin lines whose comments it looked up
after south.sdc had been edited for the next run, so that item is void.

Run ``shift_cut`` moved the flow SDC's two false paths through scan_en into
the scan port constraints, where the shift mode reads them, and gave the
reset pins a [[crossing]] entry for the shift mode. Slack and crossings
passed, but a full false path leaves the paths between the clocks with no
bound:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed, 654 s
           fail crossings/shift: det_clk to ring_clk: no bound on the paths to u_ring.cmd_op[0]_reg/SE, u_ring.cmd_op[1]_reg/SE and 415 more; ring_clk to det_clk: no bound on the paths to u_bm0.bm_out[0]_reg/SE, u_bm0.bm_out[100]_reg/SE and 12181 more

Run ``shift_hold`` cuts only the hold checks between the clocks through
scan_en, so their setup checks stay as the bound. The flow SDC cuts the
setup checks between the clocks as well, since at the functional periods
the timer pairs edges of the two clocks as little as 8 ps apart, which
never occur while scan_en changes. Its multicycle from scan_en into
det_clk is now four periods, which leaves 4.14 ns inside the block against
the shift mode's 5.2 ns (specification, section 5.3).

Every group that ran passed:

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 67 s
   PASS  slack        36 of 36 items passed, 337 s
   PASS  constrained  19 of 19 items passed, 648 s
   PASS  exceptions   3 of 3 items passed, 648 s
   PASS  clocks       16 of 16 items passed, 649 s
   PASS  sdc          23 of 23 items passed, 649 s
   figures: period_ns=1.176 setup_slack_ns=0.003877 hold_slack_ns=0.00138 timed_endpoints=65266 exceptions=11 excepted_endpoints=15340 max_delays_ns=1.176
   SIGNOFF PARTIAL tdmr_det (not signed off): 9 passed

Run ``shift_final`` repeated it on the committed files, whose only later
changes are the wording of a comment and of a [[crossing]] reason, with
the same groups passing and the same figures.

3 Figures
=========

The table compares the sign-off of run ``clean_fifth`` with run
``shift_hold``, both on the same layout.

======================================  ===============  ===============
Figure                                  clean_fifth      shift_hold
======================================  ===============  ===============
SE pins timed in shift                  0 of 12,533      12,533
Test enable pins timed in shift         0 of 67          67
Worst setup at SE and TE pins, SS       not timed        +3,323 ps
Worst hold at SE and TE pins, SS / FF   not timed        +41.1 / +23.6 ps
Setup at SS, func / shift               +3.9 / +602.6    +3.9 / +602.6
Hold at FF, func / shift                +1.4 / +1.4      +1.4 / +1.4
Timed endpoints                         52,666           65,266
Exceptions, excepted endpoints          10, 2,740        11, 15,340
======================================  ===============  ===============

runs/signoff.csv stays the record of run clean_fifth, so the record check
of the next release run shows the wider exceptions until that run renews
it.

The longest scan_en path at SS runs through a string of 24 BUFx24
buffers, 1.74 ns from the port to u_bm0.g_row[0].bank[36]_reg/SE, and
the shortest ends 41 ps clear of hold at u_ecs1.beat_b[87]_reg/SE behind
three hold buffers at the port.

4 Hand-off Views
================

The shift SDC and timing models were written again from the same layout
with the new constraints, by the views stage's own sessions
(flow/lib/views_corner.tcl, jobs sdc and model at SS and FF), beside the
hand-off netlist and SPEF of run ``clean_fifth``. The shift SDC now gives
scan_en its input delays and no case analysis, and the shift models carry
setup and hold arcs from scan_en to both clocks (at SS 1.36 ns of setup
and 162 ps of hold against det_clk), where the earlier models had none.
The SDC check now requires scan_en held at 0 in func and free, with an
input delay, in shift. It rejects the earlier shift SDC and a small held
case (tests/cases/views_sdc_shift_held.sdc):

.. code-block:: text

   views_sdc: tdmr_det_shift.sdc, 50833 lines, clocks det_clk, ring_clk, scan_en free
   PASS views_sdc
   FAIL views_sdc scan_en is held at 1, not free
   views_sdc: bad input rejected, 1 failures
   views_model: shift ss, 266 port checks compared within 2.0 ps
   views_model: largest setup and clock to output difference +1.06 ps at llr_valid[1]
   views_model: largest setup and clock to output difference +0.88 ps at llr_valid[1]

The func views, the LEF, netlists and GDS were not written again.

5 Not Checked
=============

Only the timing and crossings groups ran, on a layout that was built with
the earlier flow SDC. The flow has not been run with the new multicycle of
four periods and the cut setup paths between the clocks, and since every
constraint file is an input of the floorplan stage, the next ``make
signoff`` rebuilds the block from the floorplan on. On the globally placed
database of run ``clean_fifth``, the CI constraint check (flow/lib/check.tcl
with the flow SDC) passed, and ``signoff run --early`` passed lock,
placement, constrained, sdc and exceptions. The record check was not run.
