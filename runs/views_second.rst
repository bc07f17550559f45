.. ============================================================================
.. views_second.rst: timing models against the netlist, both modes
.. ============================================================================

=====================================================
Run Record: Timing Models Against the Netlist
=====================================================

1 Run
=====

The timing-model check failed on run ``views_first`` in both modes. This
run looked for the two causes on the same build copy (the ``route_first``
database with the moved det_clk pin), rewrote the timing models and SDCs
with flow/lib/views_corner.tcl, one corner and mode a session, and ran
views-timing, views-timing-bad, views-sdc and views-sdc-bad with the
Makefile's arguments. The scripts were called directly, because the
Makefile's targets would have rebuilt the copy from synthesis. The SPEF,
netlists, LEF and GDS were not written again, and views-pins, views-trial,
views-feeds and views-gds were not run.

2 Shift Models Without Scan Paths
=================================

The shift models had no arc at the eight scan outputs and at scan_in[2]
and scan_in[7], and the netlist with its SPEF timed none either. The clock
gate's arcs on the netlist in shift show the cause.

::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 23.67:25.81
      v -> v 25.83:28.01
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 25.83:28.01

The kit's ICG has one unconditioned CLK to GCLK arc, the only one with a
rising edge, and two falling arcs with conditions. Once scan_en holds SE at
1, the condition ENA+(!ENA*SE) is true, and OpenSTA disables the
unconditioned arc as a default that the conditional one replaces. No
rising edge then leaves the gate, and report_checks -to scan_out[1] gives
"No paths found." This is a fault of OpenSTA. The views now read a Liberty
copy that drops that one condition. The model, SDC and netlist sessions read copies of the SEQ libraries
written by flow/lib/gate_liberty.tcl.

The shift netlist then times all 188 ports, and the functional models come
out byte for byte as before. The shift SDC now takes its port budgets from
the same reference registers as the functional one (u_ecs1.current_pair[8]
and u_ring.g_target[1].word_q[11]), because the mean clock arrival counts
the registers behind the gates. Before, the ring ports referred to
u_ring.u_sync_ack.stage1_q, a synchronizer's first stage.

3 Scan Outputs 5 to 16 ps Early
===============================

Each scan_out net runs from a BUFx2 port buffer at the end of its chain to
the south edge. At SS the worst, scan_out[1], has 108 ps of wire delay and
a 381 ps slew at the port with the check's 4 fF load. The model gives the
netlist's arrival exactly with no load on the port, and the gap comes only
from the load, as the SS figures below show (arrivals in ps).

===========  =========  ============  ============  ==========  =====
Port         Pin cap    0 fF, both    4 fF netlist  4 fF model  Gap
===========  =========  ============  ============  ==========  =====
scan_out[0]  29.91 fF   549.58        571.05        559.76      11.29
scan_out[1]  28.43 fF   582.00        605.97        592.20      13.77
scan_out[2]  24.49 fF   555.85        577.86        566.03      11.83
scan_out[3]  15.08 fF   504.93        520.13        515.13      5.00
scan_out[4]  21.18 fF   529.79        545.61        539.98      5.63
scan_out[5]  26.89 fF   472.87        490.10        483.02      7.08
scan_out[6]  28.54 fF   493.41        509.05        503.58      5.47
scan_out[7]  17.81 fF   422.26        438.61        432.46      6.15
===========  =========  ============  ============  ==========  =====

write_timing_model takes each output arc as the port arrival at the load
present while it writes, plus the change in the driving cell's own delay
from the port net's capacitance (written as the pin capacitance) to the
whole load. The net's resistance is not part of that change. In the
netlist the 4 fF adds 15 to 24 ps, mostly on the wire (85.06 to 108.18 ps
at scan_out[1]), while the model adds 10.2 ps at every scan output. Every
other output has a short port net and agrees within 2 ps.

Writing the models with the environment's 4 fF port load kept was tried.
Every output then came out 5 ps (FF) to 11 ps (SS) late, because the load
is counted once in the written arrival and again through the pin
capacitance, so that change was dropped. write_timing_model has no option
for the port net, and no constraint of the model changes the gap. It is
left to the layout, where a port buffer beside each scan_out pin shortens
the net and also clears the slew of 381 ps, which is over the 320 ps limit.

4 Results
=========

The check results before and after the Liberty copies are listed below.
Input hold agreed exactly in every run.

=========  ==================================  ==================================
Model      Before                              After
=========  ==================================  ==================================
func SS    266 compared, 8 fail, scan_out      the same
           5.00 to 13.77 ps
func FF    266 compared, 8 fail, scan_out      the same
           6.84 to 16.36 ps
shift SS   254 compared, largest 0.81 ps,      266 compared, 8 fail, scan_out
           10 ports untimed                    5.00 to 13.77 ps
shift FF   254 compared, largest 0.78 ps,      266 compared, 8 fail, scan_out
           10 ports untimed                    6.84 to 16.36 ps
=========  ==================================  ==================================

The bad model (llr_data[5] 40 ps fast) is still rejected for that output,
now with 9 failures. views-sdc passes on both SDCs, and its bad case is
rejected with 2 failures.

5 Open
======

- views-timing still fails on the eight scan outputs in both modes, from
  the write_timing_model gap above.
- The views were not written from a database with buffers at the scan
  output pins.
