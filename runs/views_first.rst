.. ============================================================================
.. views_first.rst: hand-off views and their checks on the first route
.. ============================================================================

=====================================================
Run Record: First Hand-off Views and Their Checks
=====================================================

1 Run
=====

``make views`` and ``make views-check-bad`` ran on a copy of the final
database and GDS of run ``route_first`` (build folder views_dev, one thread
a session, two sessions at a time). Writing the views took 3.5 minutes.

On the unchanged database the pin check failed, as the earlier view check
had.

::

    FAIL views_pins shape on M5 (127.185 -0.12 127.209 0.12) outside the 254.394 x 170.91 um outline
    FAIL views_pins pin det_clk on M5 (127.185 -0.12 127.209 0.12), not on M5 at the south edge

The det_clk pin of the copy was then moved as the floorplan now places it
(place_pin at the middle of the south edge, forced inside the die, which
put it on the M5 track at x = 127.212 um), and the views were written
again. The moved pin was not rerouted to its wire and the GDS was not
streamed again, so the GDS view still has the pin at its old place. That
copy serves only to exercise the checks.

2 Results
=========

The checks on the copy with the moved pin gave the results below.

============  =======  ====================================================
Check         Result   Figures
============  =======  ====================================================
views-pins    pass     191 signal pins (west 36, east 68, north 68, south
                       19), LEF 254.394 x 170.91 um equals the die
views-trial   pass     two copies in a 692.928 x 190.08 um outline,
                       check_placement clean, 382 of 382 pins reachable
views-timing  fail     func SS and FF within 2 ps except scan_out[0 to 7],
                       5.0 to 16.4 ps apart. Shift within 0.81 ps on 254
                       port checks, but scan_out[0 to 7], scan_in[2] and
                       scan_in[7] have no timed path
views-feeds   pass     35 VDD and 24 VSS points, each on a strap of its
                       rail and in the sign-off sources
views-sdc     pass     func and shift read on the netlist, nothing outside
views-gds     pass     0 shapes on M8, M9, V7 and V8
============  =======  ====================================================

Every bad input was rejected for its own reason: the pin case (det_clk
0.12 um outside, smp_valid off track, llr_ready[0] on M5, outline one site
wider) with 73 failures, the trial case (stock full-die obstructions,
copies overlapping) with 21, the model case (llr_data[5] 40 ps fast) with
exactly that one, the feed case (VSS shift transposed) with 25, and the SDC
case (two source lines) with 2.

3 Diagnosis
===========

In the functional models every scan_out leaves 5 to 16 ps earlier than
static timing of the netlist gives. The worst path, to scan_out[1], runs
from a functional register whose QN drives 12 loads at a 267 ps slew into a
BUFx2 port buffer, whose net reaches the port with 108 ps of wire delay and
a 381 ps slew, over the 320 ps limit. Every other output and every input's
setup agrees within 2 ps at both corners, and input hold agrees exactly.

In shift, scan_en is held at 1 at the port, and OpenSTA passes no rising
edge through a clock gate whose test enable is held at 1. The registers
behind the gates are then untimed, in the netlist and in the model alike,
so the shift models have no arc at the eight scan outputs and at scan_in[2]
and scan_in[7]. The first version of the check skipped ports that neither
side timed. It now fails on them.

Each model carries one clock-to-output arc per output, from the late path,
so output hold in the model is optimistic. The largest gap is 307 ps at
smp_ready (SS) and about 20 ps on llr_data. The check prints this gap and
does not judge it, and the integration notes give the earliest output
arrivals from the netlist instead.

4 Open
======

- views-timing fails in func on scan_out until the port nets meet the
  slew limit. The flow's scan port buffering has not been run to GDS.
- The shift models lack the scan ports behind clock gates. Holding the
  scan flops' SE pins at 1 instead of the scan_en port, in the model's
  constraints and in the check's, would keep the gates' clocks running.
  That was not tried.
- The views were not written from a database routed with the moved pin.
