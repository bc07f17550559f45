.. ============================================================================
.. clean_tenth.rst: release run that stopped in the ECO stage
.. ============================================================================

========================================================
Run Record: Release Run Stopped in the ECO Stage
========================================================

1 Run
=====

``make signoff RECORD=1`` ran on a fresh clone of commit ``a11f9f4``, with
build/ a new cache folder, on 8 threads. Nothing in the clone changed
during the run. The commit adds two changes to run clean_ninth's flow:
registers of unpacked arrays named by element and bit (run record
register_names) and leaf buffers moved to the centre of their registers
(run record leaf_drivers). A CI run and session probes shared the
machine.

The flow reached the ECO stage in 1 h 7 min (synthesis 16:05 to 16:07,
placement to 16:11, clock stage to 16:21, global route to 16:41, detailed
route to 17:13) and stopped there at 17:20, 1 h 14 min after the start.
Sign-off did not run.

2 Stages
========

.. code-block:: text

   cts: 99 leaf drivers moved to their registers' centre, 19.9 um on average, 45.4 um at most
   det_clk  registers 12126  min  332.3  mean  349.6  max  368.0  skew  35.7 ps   (clock stage, estimate)
   [INFO RSZ-0032] Inserted 652 hold buffers.                                    (clock stage)
   [INFO RSZ-0032] Inserted 455 hold buffers.                                    (global route)
   stage grt  setup_wns_ps -3.5  hold_wns_ps 0.0  cells 92298  utilization 55.0
   [INFO DRT-0199]   Number of violations = 0.                                   (detailed route)

On the global-route database the worst register leaf read 44.7 ps at SS
on the global-route estimate (``clkbuf_leaf_7_u_coef.row_clk``), against
71.2 ps in clean_ninth.

3 Stop
======

.. code-block:: text

   eco: routed setup 3.8 ps, hold -7.9 ps
   eco: 0 slew and capacitance violations
   [INFO RSZ-0046] Found 19 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco: 18 cells new, resized or moved, 38 nets to reroute
   [ERROR DRT-1231] Pin u_bm0.step_4\[1\]_reg/SE does not have access point
   Error: eco.tcl, 202 eco: detailed route stopped: DRT-1231

The stage has a path for this stop: destroy the wire of the net on the
pin that has no access point and route again. It never ran before, and
here it could not find the pin: the error that detailed_route raises holds
only the code ``DRT-1231``, and the pin is named only in the router's log
line. The stage now copies the router's log into a string while it
prints (``utl::teeStringBegin``) and reads the pins from it, and it stops
if a pin fails a second time (commit ``0385437``).

4 After This Run
================

The fixed stage was run on a copy of this run's routed database and
extraction (run record eco_stage, section on the DRT-1231 rerun), and the
next release run started from a fresh clone of the fix.
