.. ============================================================================
.. misc_scan_ports.rst: scan chains at placement, scan and clock pins
.. ============================================================================

==================================================
Run Record: Scan Chains at Placement and Scan Pins
==================================================

1 Chains at Global Placement
============================

The chains are stitched right after global placement (global_place.tcl)
and only reordered once the clock tree is built. The floorplan check in CI
nevertheless printed ``0 on chains``. It started each chain at the net of
its scan_in port, which feeds the port buffer and no SI pin, and the chain
judgement never ran.

The check now follows each chain from its scan_in port through SI and QN,
passing port and repair buffers, to its scan_out port. It fails when a
chain does not reach its own scan_out, reaches a flop twice, holds a flop
whose clock does not come from the chain's port (det_clk for chains 0 to 6,
ring_clk for chain 7), ends on a synchronizer's first stage, when any scan
flop is on no chain, or when the det_clk chains differ by more than one
flop. At most ten lines of each kind are printed.

The table gives the check on the databases of runs ``misc_frozen`` and
``misc_keep``. Both runs used the committed power grid and clock stage
scripts.

========================  =====================================  ========
Database                  Chain lengths                          Failures
========================  =====================================  ========
misc_frozen, global       7 x 1,378 to 1,379, 407 on ring_clk    0
misc_frozen, placed       the same                               0
misc_keep, global         7 x 1,392 to 1,393, 407 on ring_clk    0
misc_keep, placed         the same                               0
misc_keep, clock tree     the same                               0
misc_keep, global route   the same                               0
========================  =====================================  ========

On the placed databases the first version of the new check failed every
chain whose last flop was far from the south edge, since repair had put
more than four buffers on the wire to the output buffer. The search now
passes up to sixteen buffers.

The broken floorplan of the negative test now also cuts chain 2 after 100
flops and clocks the first flop of chain 5 from ring_clk. On the global
database of run ``misc_frozen`` the check gave, among its other failures:

.. code-block:: text

   FLOORPLAN FAIL scan: chain 2 ends after 100 flops at none, not at scan_out[2]
   FLOORPLAN FAIL scan: chain 5 has flops off det_clk (1)
   FLOORPLAN FAIL scan: 8779 of 10058 scan flops are on chains
   FLOORPLAN FAIL scan: det_clk chains are unbalanced (1378 1379 100 1378 1379 1379 1379)

2 Scan Port Buffers
===================

In run ``route_first`` scan_in[4] and scan_in[7] drove the SI pin of their
first flop directly. The other six inputs had a buffer only because hold
repair had put one there. scan_stitch now adds a buffer at each scan_in
pin. In run ``misc_keep`` all eight inputs drive a buffer at the pin
(``scan_in_buffer_N`` at placement, a hold buffer ahead of it on five
of them after global route), and every scan_out port is driven by its own
buffer.

The first pass of that run placed each new scan_out buffer at the chain's
last flop, up to 190 um from the south edge. After global route
``scan_out_buffer_5/Y`` had 309.8 ps of slew against the 256 ps repair
target, the only pin above 272 ps. The buffer is now placed at the pin,
as the input buffer is, and the chain's last flop drives the long wire to
it, which repair buffers like any other net.

3 det_clk Pin
=============

The floorplan places det_clk on M5 at 127.200 to 127.224 um, 0 to 0.24 um,
on an M5 track and inside the die, 0.015 um from the middle of the south
edge. The abstract of the committed views script, written from the global
route database of run ``misc_keep`` (first pass), has no shape outside the
254.394 x 170.91 um outline, where the routed block of ``route_first`` had
one on every layer from M4 to M7 at -0.12 um. The views script stopped
after the abstract for lack of extracted parasitics, so its port and
Liberty checks were not run.
