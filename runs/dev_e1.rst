.. ============================================================================
.. dev_e1.rst: first layout of the release 1.5 RTL
.. ============================================================================

==================================================
Run Record: First Layout of the Release 1.5 RTL
==================================================

1 Run
=====

``make signoff RECORD=1`` ran on a fresh clone of commit ``9da43d2``, the
release 1.5 RTL with release 1.3's spare places, with build/ a new cache
folder, on 8 threads. It was meant as the release run. Make stopped in the
ECO stage after 9,032 s (exit status 2), and nothing after the stage ran.
A CI run on the same commit failed the spare check on the globally placed
database.

The stages up to detailed route met their targets.

==================  ==================================================
Stage               Result
==================  ==================================================
Synthesis           87,249 cells (release 1.4 RTL: 83,579)
Placement           setup -4.0 ps, hold -7.7 ps (estimates), 54.3%
Clock stage         setup -0.5 ps, hold 0.0 ps
Global route        setup 0.0 ps, hold 0.0 ps, overflow 0, 97,162 cells
Detailed route      0 violations
ECO stage           routed setup +7.5 ps, hold +0.1 ps; one hold buffer
==================  ==================================================

2 Spare places
==============

CI's spare check on the globally placed database failed:

.. code-block:: text

   FAIL check_spares 7 registers lie beyond 30.0 um of every group, among them {u_bm1.product\[0\]\[206\]_reg} {u_trace0.credit\[0\]_reg} {u_trace0.credit\[1\]_reg}

The larger ECS and traceback moved the registers, and release 1.3's places
left a register 37.1 um from every group in east_north and 30.9 um in
centre_west_south. ``make spare-places`` on this run's global placement
gave 82 groups, every register within 25 um, and the plan took them
(commit ``86b0917``). On the next run's global placement the generator
reproduced all 82 places, and the spare check read 25.2 um at most.

3 ECO stage
===========

Hold repair at FF with its 4 ps margin inserted one buffer, and the stage
rerouted its two nets with a detailed route of the whole database. The
route failed pin access once and then left a short on M6 that its rounds
did not clear:

.. code-block:: text

   eco: 1 cells new, resized or moved, 2 nets to reroute
   eco: pin access failed on u_ecs1.other_metric\[1\]\[7\]_reg/SE, nets net3860, wires destroyed, route run again
   eco: markers on round 0, wires of 2 nets destroyed (net4991 net7021), route run again
   eco: markers on round 1, wires of 124 nets destroyed (_017054_ u_bm1.offset\[48\] ...), route run again
   eco: 1 markers, 0 unrouted nets
   Error: eco.tcl, 279 eco: route ends with 1 markers and 0 unrouted nets

The short lay at (39.88, 48.51) um on M6 in every round. This is the
cause that the metal-only ECO route had already met (run record
metal_eco_drill): a detailed route of a routed database takes up every
net's guide and reroutes the whole block. The ECO stage now routes the
changed nets alone with every other wire held, as the metal-only ECO does
(commit ``22dd1e6``). Run by hand on this run's routed database with the
new scripts (4 threads), it ended clean:

.. code-block:: text

   meco_route: 96643 nets held with 161699 patches, 2 changed and 0 freed nets to route
   meco_route: 1 markers, held nets freed for the next round: net6364
   meco_route: 96642 nets held with 161699 patches, 2 changed and 1 freed nets to route
   meco_route: 0 markers, none on a held net
   meco_splice: 3 nets spliced into .../eco/6_final.def
   meco: 0 markers, 0 unrouted nets

4 Not checked
=============

Nothing after the ECO stage ran on this layout, so it has no sign-off
figures.
