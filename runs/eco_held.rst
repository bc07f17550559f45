.. ============================================================================
.. eco_held.rst: ECO trial with intact nets held as special wiring
.. ============================================================================

=============================================================
Run Record: ECO Trial with Intact Nets Held as Special Wiring
=============================================================

1 Run
=====

In this trial the ECO stage ran on the detailed-routed database of run
`route_first` (5_2_route.odb), before fill, with fill and the final stage
to follow. The parasitics of the routed block are extracted in
a session of their own, because extract_parasitics drops
the router's patches from the wires that the ECO keeps. The stage reads
that SPEF at SS and FF, repairs slew and capacitance, then setup, then
hold with a 5 ps margin, legalizes only the new and resized cells (every
other cell LOCKED), destroys the wires of every net on a changed pin,
routes them globally in incremental mode and then in detail. Every run
below used 4 threads on the same edits, in build/eco.

The edits were the same in every run:

=============================  ==========================================
Step                           Result
=============================  ==========================================
repair_design (15% margins)    456 slew and 2 capacitance violations,
                               809 buffers on 399 nets, 81 cells resized
repair_timing -setup           no setup violation
repair_timing -hold            62 endpoints, 90 hold buffers
detailed_placement             667.5 um moved in all, at most 16.8 um
Nets on changed pins           1,534
=============================  ==========================================

2 Router Takes Up the Whole Block
=================================

With every other wire left in place, the router read guides for all
82,000 nets, assigned tracks to all of them and reported over a million
markers in its first pass, as in the ECO round of `route_first`:

.. code-block:: text

   [INFO DRT-0157] Number of guides:     821472
   [INFO DRT-0184] Done with 384259 vertical wires in 9 frboxes and 275445 horizontal wires in 6 frboxes.
       Completing 30% with 1150709 violations.
       Completing 60% with 1844932 violations.

Clearing the guides of the intact nets cut track assignment to the 1,534
changed nets (43,374 guides), but the first pass still reported 1,150,747
markers at 30%, and so did a single router step in incremental rip-up
mode. The count does not depend on which nets are routed, so it comes
from the router's first pass over the existing regular wires. Both runs
were stopped there.

3 Intact Nets Held as Special Wiring
====================================

The stage now turns every intact net into a special net for the router.
Its wire shapes are copied into special wires (fixed shapes), its regular
wire is detached, and after the route the special wires are removed and
the wire is attached again. Converting 81,485 nets took 14 s, restoring
them 1 s.

With all intact nets held, the first pass had 4,968 markers, and the
count stalled at 175 after 11 iterations. Most were shorts on M2 between
a held wire and a new buffer's pin, which no route could avoid. A held
net with an M1 or M2 shape within 0.05 um of a changed pin is therefore
rerouted from its own guides as well (7,989 nets, 73,496 held). The
markers after each iteration of that run were:

.. code-block:: text

   iteration   0   19,792      (9 min 27 s)
   iteration   1    7,388
   iteration   2    6,708
   iteration   3      678
   iteration   4      175
   iteration   8       81      (35 min from the start of the stage)
   iteration   9       48      (the router grew to 36 GB here)
   iteration  20       47

The remaining markers were corner spacing, end-of-line keep-out and a few
shorts on M2, each between a routed net and a held wire.

4 Figures
=========

The trial was stopped after iteration 20 of the last run, with 47
markers left. Its stage scripts were kept out of the flow, and the
committed ECO stage still reads the routed slack and passes the database on
unchanged.

==============================  =====================  =====================
Figure                          Whole block rerouted   Intact nets held
==============================  =====================  =====================
Nets given to the router        82,000                 9,523
First-pass markers              1,150,709 at 30%       19,792
Markers at the end              not reached (stopped)  47 (iteration 20)
Time to the last count          not recorded           over 35 min
Router memory                   not recorded           36 GB
==============================  =====================  =====================

5 Open
======

The stage does not yet converge in minutes or to zero markers. The
router's pin access alone takes 5 to 7 minutes on this block, its first
pass about 10, and with held wires it stalls near 50 markers and needs
36 GB from iteration 9 on. The sign-off timing and routing groups were
not run on its result.
