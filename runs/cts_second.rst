.. ============================================================================
.. cts_second.rst: balanced register tree, SRAM taps, scan order by clock
.. ============================================================================

=====================================================================
Run Record: Balanced Register Tree, SRAM Taps and Scan Order by Clock
=====================================================================

1 Starting Point
================

The first clock tree (see the record of the first clock tree and hold
repair) reached 402 ps at the latest register and needed 8,016 hold
buffers. Its worst paths were read before any setting was changed. The
first clock path showed where the delay went:

.. code-block:: text

   2  21.6  143.2   61.3   61.3 ^ det_clk (in)
   1   6.3   22.1   52.1  113.5 ^ delaybuf_15_det_clk/Y (BUFx12_ASAP7_75t_L)
   1   6.4   16.0   32.8  146.3 ^ delaybuf_16_det_clk/Y (BUFx12_ASAP7_75t_L)
   ...
  11  26.6   39.5   43.4  360.6 ^ clkbuf_5_18_0_det_clk_regs/Y (BUFx12_ASAP7_75t_L)
   7  16.4   34.4   57.1  417.7 ^ clkbuf_leaf_229_det_clk_regs/Y (BUFx8_ASAP7_75t_L)

Seven levels of BUFx12 at 30 to 38 ps each, two delay buffers that the
builder added to balance the register tree against the clock gates'
subtrees, and leaf buffers driving 20 registers. The SRAM clock pins load
25 fF each, and hanging them on the nearest leaf net slowed those leaves.

2 Trials
========

Each trial built the tree on the same placed database and was measured
with the insertion-delay script (an ideal edge at the pin, no derate,
clock wires at the M5 RC) and the count of hold endpoints at placement
estimates. The table gives the deciding ones.

======================================  ============  ======  =============
Tree                                    Insertion ps  Mean    Hold endpoints
======================================  ============  ======  =============
Stock clusters, SRAMs on far nets       275 to 458    n/a     n/a
BUFx16f, clusters of 30 in 50 um        225 to 372    283     2,132
As above, buffer at the pin             268 to 415    n/a     2,294
BUFx16f, clusters of 25 in 40 um        246 to 327    280     1,791
======================================  ============  ======  =============

With clusters of 30 the last level of the tree drove up to 17 leaf
buffers over about 400 um of M5, 120 ps slower at the far leaves than at
the near ones:

.. code-block:: text

  17  81.8   49.1   26.2  284.8 ^ clkbuf_4_2__f_det_clk_regs/Y (BUFx16f_ASAP7_75t_L)
  30  25.8   38.7  166.8  451.6 ^ clkbuf_leaf_181_det_clk_regs/Y (BUFx16f_ASAP7_75t_L)

A buffer at the det_clk pin added 35 ps to every sink, so the pin drives
the trunk wire to the root buffers directly. Of the 1,791 hold endpoints
left with clusters of 25, 1,555 were scan hops (QN to SI), 131 functional
D pins, mostly the west input registers, and about 100 SRAM inputs.

3 Fixes
=======

- Clusters of 25 registers within 40 um, BUFx16f through the tree, levels
  balanced across the clock gates.
- Each SRAM clock pin gets its own BUFx12f at the pin, tapped one to five
  levels above the nearest leaf, within 60 um, at the level whose lead is
  nearest 40 ps. Taps on nets high in the tree with long branches delayed
  whole subtrees by up to 100 ps, so they are bounded by distance.
- The scan chains are reordered once the tree is built: each chain keeps
  its flops and visits one leaf net after another, latest arrival first,
  so that no shift hop runs from an earlier clock to a later one.
- Port registers were moved up the tree in two trials and left alone in the
  end: the moved registers loaded nets high in the tree and delayed their
  other leaves.

4 Results
=========

The table compares the clock stage of the first try with this run, at
placement estimates; hold is repaired at SS and FF with 10 ps of margin.

==================================  =============  ===============
Figure                              First try      This run
==================================  =============  ===============
Cells after repair                  87,284         80,584
Hold buffers inserted               8,016          1,333
Hold endpoints before repair        3,889          577
det_clk insertion (script)          402 ps (flow)  216.9 to 334.8 ps
det_clk registers, flow SDC (SS)    402 ps max     341.7 to 430.1 ps
Port registers from the mean        not measured   -23.4 to +54.8 ps
SRAM lead on their leaves           none           -38 to +48 ps
Setup WNS after repair              +1.4 ps        0.0 ps
Utilization                         51.1%          50.2%
==================================  =============  ===============

The flow SDC figures include the port's BUFx2 driving cell (about 55 ps)
and the 5% late derate; the insertion script times an ideal edge at the
pin. The latest sinks are the west input registers and the sample
buffers' neighbours, at the far end of the tree from its root.

5 Open Problems
===============

- Ten of the 21 SRAMs are clocked up to 38 ps after their nearest leaf,
  not 40 ps before it: their buffer and pin wire are slower than the leaf
  buffer, and the nets higher up are out of reach. Their inputs took hold
  buffers instead.
- The west input registers sit 55 ps after the mean arrival, inside
  sign-off's port-skew bar (5% of 1,176 ps, 58.8 ps) but over the 30 ps
  aimed at.
- The scan reorder leaves long QN to SI wires, which break the slew limit
  (up to 544 ps against 320 ps) until repair_design at global route.
