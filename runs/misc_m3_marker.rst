.. ============================================================================
.. misc_m3_marker.rst: M3 spacing marker at a VSS via stack
.. ============================================================================

==================================================
Run Record: M3 Marker at a VSS Via Stack
==================================================

1 Marker
========

Of the nine markers left by the detailed route of run ``route_first``, one
is not at the survivor-history banks:

.. code-block:: text

   Metal Spacing/M3: VSS and net3434 at 26.469 87.504 um
   bbox = (26.4600, 87.4970) - (26.4780, 87.5110) on Layer M3

It lies in the west band under a 0.544 um VSS strap on M7 (26.304 to
26.848 um). The grid joins every VSS rail under that strap to M7 with a
full stack of 1 x 7 cut arrays. The M3 shapes of that stack
(``VIA23_1_7_80_80`` and ``VIA34_1_7_80_80`` at 26.576, 87.480 um) form a
horizontal bar 0.508 um long and 0.034 um high, across about fourteen
vertical M3 tracks. Such a bar repeats under every 0.544 um strap at every
rail of its net, 0.54 um apart.

net3434 (a scan-enable branch to 45 SE pins in the splitter) climbs from M2
to M3 at (26.469, 87.525) um and leaves on M4 at 87.564 um. Its M3 line end
stops 0.014 um above the top of the VSS bar (87.497 um), under the M3
spacing, and the router found no other access in 64 iterations.

2 Cause and Fix
===============

The cause is in the grid, not in the pins or the placement: the wide
straps carry their full cut width down to M3, where M3 runs at right angles
to the bar. The connection that builds the stack (``add_pdn_connect
-layers {M2 M7}``, and any other connection from M2 upward) should keep
the lower arrays narrow. The power grid script belongs to the grid work,
so it is not changed here.

A trial floorplan with ``-max_columns 2`` on that connection (the grid as
committed, frozen netlist, floorplan stage only) gave the shapes below at
the same place.

======================  ======================  ======================
Shape                   As committed            -max_columns 2
======================  ======================  ======================
V2, V3 arrays           1 x 7, M3 0.508 um      1 x 2, M3 0.108 um
V6 array on the rail    1 x 7                   1 x 2
M3 tracks crossed       about 14                about 3
======================  ======================  ======================

The option also cut the V6 arrays, which the IR drop needs. The grid
should therefore narrow only the arrays below M6, for example by a
separate connection up to the M6 straps with the column limit and the
wide arrays kept between M6 and M7.

3 Not Checked
=============

Neither grid was routed, so the clearing of the marker is not shown, and
the drop of the trial grid was not analysed.
