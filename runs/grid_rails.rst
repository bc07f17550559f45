.. ============================================================================
.. grid_rails.rst: power grid rails cut off under M6 straps
.. ============================================================================

=========================================
Run Record: Rails Cut Off Under M6 Straps
=========================================

1 Failure
=========

The first grid of the floorplan stage ran on a trial netlist with the
block's 21 macros at their final places. It put 0.288 um M6 straps at a
5.4 um pitch over the whole core, as the kit's stock grid does, joined the
M2 rails to M6 and M6 to M7, and stopped in pdngen:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (2.1600, 44.8110) - (187.2180, 57.7890) on M2 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (96.4440, 67.4910) - (240.6780, 95.8590) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

2 Cause
=======

M2 and M6 are both horizontal, so a rail and an M6 strap never cross and
no via joins them. The kit's grid has vertical M5 straps between the two,
which this stack keeps for signals and for the SRAM grids. With the rails
joined to the vertical M7 straps by via stacks instead, pdngen still left
bands every 5.4 um unconnected: a rail that runs under an M6 strap of the
other net cannot reach M7 anywhere along its length.

3 Fix
=====

The rails join M7 through via stacks at every strap crossing, and M6 straps
are drawn only in the SRAM grids, where they join each macro's M5 straps to
M7 and no rail lies beneath them. The strap pattern is anchored on the 4 um
output register column inside the east edge, the narrowest row region
beside a macro, so that a strap of each rail crosses its rows; the first
anchoring left those rows without a VSS strap (PDN-0110 at x = 237.7 um).

The table gives the grid before and after the fix.

=============================  ===============  ==============
Item                           Before           After
=============================  ===============  ==============
Core grid layers               M1, M2, M6, M7   M1, M2, M7
SRAM grid layers               M5               M5, M6
pdngen                         PDN-0179         clean
Feed points off their strap    not reached      0 of 59
=============================  ===============  ==============

The static drop of this grid has not been analysed yet. The M7 straps over
the ECS are 0.288 um wide and carry the rails' current without M6 straps
beside them, so the first ``signoff ir`` run decides whether they need to
widen.
