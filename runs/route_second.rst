.. ============================================================================
.. route_second.rst: second route to GDS and sign-off, frozen netlist
.. ============================================================================

=====================================================
Run Record: Second Route to GDS and Sign-off
=====================================================

1 Run
=====

The frozen netlist (74,731 cells, RTL of commit 2edc869) was taken through
the flow of commit d2aea4b from floorplan to GDS on 8 threads, in its own
build folder, and then judged by ``signoff run`` and the project's own
checks (``make own-checks``). Against the first route this flow spaces the
stacked history banks 0.54 um apart, buffers every scan input, keeps 15% of
slew and load margin at global route, and forces the det_clk pin inside the
die. Its grid, clock tree and ECO stage are those of the first route. The
netlist was copied from the first route rather than synthesized again, so
this is not a run from a clean checkout.

2 Results
=========

The table compares the two runs. Figures are the sign-off command's unless
a script is named.

==================================  ======================  ======================
Figure                              route_first             route_second
==================================  ======================  ======================
Hold buffers (clock stage / grt)    1,333 / 47              990 / 56
Global-route overflow               0                       0
Detailed-route markers (router)     9                       2
Setup WNS, func SS                  +3.4 ps                 -2.1 ps (3 endpoints)
Hold WNS, SS / FF                   +5.7 / -0.2 ps          -12.8 / -9.8 ps
Net slew over 320 ps at SS          569 pins                2 pins (347.8 ps)
Port buffers                        2 scan inputs missing   none missing
Clock-pin slew at TT                75.7 ps at 10 pins      within 60 ps
IR drop VDD / VSS                   20.4% / 22.1%           19.7% / 22.6%
Insertion at SS (own script)        202 to 317 ps           212 to 305 ps
DRC / LVS                           clean                   fail (see below)
Scan shift, SLVT, utilization       pass                    pass (0.5%, 49.7%)
==================================  ======================  ======================

The slew margin at global route removed all but two slew violations, and
the spaced banks left two router markers instead of nine. The new hold
misses are all on scan inputs into the first flop of a chain
(scan_in[4] to u_ecs0.current_pair[8]_reg/SI, -12.8 ps at SS; scan_in[6]
at FF): the new port buffers shortened those paths, and their hold was
repaired with placement estimates only.

3 Fault Found
=============

Sign-off reported 28,992 Min_Area markers on M2 (and more on M3 to M6),
22,996 V1.M2.EN.2 DRC markers, 14 shapes of the database missing from the
GDS, and the note:

.. code-block:: text

   note: no wire has a patch: extract_parasitics drops them, so write the
   database and the DEF before it

The ECO stage of this flow extracted parasitics for its timing report
before it wrote its database, so the router's patches were gone from the
final database and GDS. The router itself had left 2 markers. Why the
first route's final database kept its patches was not established. The ECO
stage is rewritten to read parasitics from a separate
extraction and to write its database before any extraction.

4 Not Checked
=============

The equivalence of the routed netlist with the RTL (signoff rtl) failed on
6 registers through u_ecs0.candidate_b[22][11], which synthesis merged with
candidate_b[23]; this run did not synthesize again and the cause was not
followed further, since the RTL has changed since.
