.. ============================================================================
.. misc_slew_margin.rst: slew margin at global route from measured error
.. ============================================================================

==================================================
Run Record: Slew Margin at Global Route
==================================================

1 Cause
=======

The sign-off run on the routed block of run ``route_first`` found 569 pins
over the 320 ps slew limit at SS, although the repair at global route had
left none. That repair ran without margin, so it left thousands of pins just
under 320 ps on global-route estimates, and extraction moved part of them
over the limit.

2 Measurement
=============

Every pin's worst slew at SS was read twice with the flow's own libraries
and SDC: on the global-route database of ``route_first`` with global-route
parasitics (``estimate_parasitics -global_routing``), and on its final
database with the extracted SPEF of the same run (identical, but for its
date, to the SS SPEF of sign-off). The ECO stage made no edits in that run,
so both hold the same 302,558 pins. The extracted view reproduced the
sign-off figure (569 violators by ``report_check_types``, worst 364.7 ps
at ``_122599_/B``).

The table gives the ratio of extracted to estimated slew by band of the
estimate.

=================  ======  ======  ======  =======  ======
Estimate (ps)      Pins    Median  p99     p99.9    Max
=================  ======  ======  ======  =======  ======
50 to 100          48,509  0.955   1.166   1.370    1.646
100 to 150         29,445  0.966   1.135   1.356    1.440
150 to 200         14,178  0.974   1.110   1.236    1.318
200 to 250          6,996  0.983   1.098   1.217    1.298
250 to 272          3,334  1.003   1.120   1.172    1.190
272 to 320          5,340  1.012   1.117   1.141    1.233
=================  ======  ======  ======  =======  ======

All 594 pins over 320 ps once extracted had estimates of 286.5 to
319.2 ps, with ratios of 1.017 to 1.233. The checker lists 569 of them,
and the other 25 are output pins. Of the 15,670 pins
estimated above 200 ps, 30 rose by more than 15%, 10 by more than 20% and
one (``_121635_/Y``, 225 to 292 ps) by more than 25%.

3 Margin
========

A margin of m percent sets the repair target to 320 (1 - m/100) ps and
covers ratios up to 1 / (1 - m/100). With 15% (272 ps) a pin survives a
ratio of 1.176, which 17 of the 15,670 pins above 200 ps exceeded. Repair
packs pins just under its target, so that tail decides. The margin is now
20% (256 ps, ratios up to 1.25), which covers every measured pin but the
one at 1.298, and that pin lay under the limit. The load margin stays at
15%, since no capacitance item failed.

4 Run at Global Route
=====================

Run ``misc_keep`` (the netlist with kept write-data copies, see its own
record) went to global route with the 20% margin, on the committed power
grid and clock stage scripts. Its second pass, with the
scan output buffers at their pins, gave:

.. code-block:: text

   [INFO RSZ-0034] Found 930 slew violations.
   [INFO RSZ-0036] Found 3 capacitance violations.
   [INFO RSZ-0039] Resized 304 instances.
   [INFO RSZ-0038] Inserted 1603 buffers in 745 nets.

The table compares it with the second run to global route, which kept 15%
on the frozen netlist, so the counts are indicative.

================================  ==============  ==============
Figure                            15% margin      20% margin
================================  ==============  ==============
Nets repaired for slew            562             745
Buffers inserted                  1,163           1,603
Cells after global route          82,590          83,195
Utilization                       50.8%           51.0%
Setup / hold at global route      met / met       met / met
Overflow                          0               0
Pins above 256 ps after repair                    24
Pins above 272 ps after repair                    1 (273.3 ps)
================================  ==============  ==============

The pin left at 273.3 ps (``_124129_/Y``) stays under the limit only for
a ratio below 1.171, which about one pin in a thousand exceeded. In the first pass ``scan_out_buffer_5/Y`` stood at
309.8 ps, because the buffer sat at the chain's last flop and drove 190 um
of wire to its port (see the record of the scan chains and pins).

5 Not Checked
=============

No detailed route was run, so the extracted slew of this margin is
predicted from the ratios above, not measured. Pins that still cross the
limit after routing are left to the ECO stage.
