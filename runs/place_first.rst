.. ============================================================================
.. place_first.rst: first synthesis and placement of the full netlist
.. ============================================================================

===================================================
Run Record: First Synthesis and Placement, M = 6
===================================================

1 Synthesis
===========

The netlist was synthesized at M = 6 in Yosys with each unit kept as its own
module until mapping, so that no logic is shared between the lanes. Cells
are mapped to LVT with ABC at a 1,000 ps target, without the kit's full-adder
map; flops map to DFFHQN and every clk_gate to an ICGx2 with SE on scan_en
(59 gates). The table gives the cells of each unit before flattening.

============  ==========  ======  ======  ====  =====  ========
Instance      Module       Cells   Flops  ICGs  SRAMs  Area um2
============  ==========  ======  ======  ====  =====  ========
u_split       smp_split    3,600     819     0      8   3,242.2
u_bm0         bm_unit     16,805   2,072     5      0   2,474.7
u_bm1         bm_unit     16,669   2,072     5      0   2,464.2
u_ecs0        ecs         11,492     902     1      0   1,490.5
u_ecs1        ecs         11,492     902     1      0   1,490.5
u_trace0      traceback    6,168   1,285    18      6   2,935.7
u_trace1      traceback    6,219   1,285    18      6   2,935.8
u_coef        coef_load      764     311     1      1   1,636.3
u_ring        ring_node    1,583     404    10      0     218.4
u_det_reset   reset_sync       5       3     0      0       1.0
u_ring_reset  reset_sync       5       3     0      0       1.0
Total                     74,803  10,058    59     21  18,890.3
============  ==========  ======  ======  ====  =====  ========

The count is 47% over the 51,000 planned cells and within the limit of
102,000. The branch-metric units are the largest part, not the ECS.

2 Floorplan and Scan
====================

At 46% of the synthesized area (19,192 um2 by the LEFs, 8,699 um2 of it
SRAMs) the core is 250.18 x 166.86 um, above the architecture's range of
225 x 150 to 241 x 161 um. All 10,058 flops became scan flops. After global
placement they form seven det_clk chains of 1,378 or 1,379 flops and one
ring_clk chain of 407, and no chain ends on a synchronizer's first stage.

3 Placement
===========

Three faults were found and fixed on the way.

- Both reset synchronizers' first stages were unconstrained endpoints
  (check_setup), because set_max_delay from a pin without an input delay
  starts no path. Each reset pin now has a zero input delay against its own
  clock under its set_max_delay.
- With scan_en free at the functional period, its 10,000-pin tree gave a
  WNS of -786 ps at SE pins, and its budget against ring_clk reached the
  det_clk registers. The flow's SDC now gives scan_en eight det_clk periods,
  since it only changes at the shift period, and cuts each budget's paths
  into the other clock's domain.
- Detailed placement failed on 28 buffers that repair_design put on the
  write data bus, which one register drives to all eight sample buffers;
  they gathered in the pin channels, closed by macros on three sides. The
  channels' partial blockages also counted as hard in the placement check
  (DPL-0033 on 1,509 taps and end caps). The channels now have soft
  blockages, and legalization may move a cell up to 60 um.

The table gives the placed figures at SS with ideal clocks, 5% OCV, 10% on
the SRAMs and the clock uncertainty.

================================  ====================
Figure                            Value
================================  ====================
Cells placed (no taps)            78,392
Cell area                         11,850 um2
Utilization (cells and SRAMs)     49.2%
SLVT share                        0.1%
Setup WNS / TNS                   -3.1 ps / -3.5 ps
Hold WNS (FF)                     -6.6 ps
Global route overflow             0 (M2 36%, M3 35%)
Global route wire length          724,876 um
================================  ====================

The worst setup path runs inside u_ecs0, from current_pair[7] through a
fanout of 15 to beat_b[248] (1,116 ps of arrival against 1,113 ps
required); the next ones end in u_ecs1.beat_b from u_bm1.step_4. The worst
hold paths are SRAM address inputs at FF, which the clock tree is to cover
by clocking the SRAMs early. Crossing paths have 565 ps of slack against
their 1,176 ps bound.

4 Not Run
=========

Clock tree synthesis, routing, parasitic extraction and every sign-off
check other than ``signoff run --early`` (which passed) were not run on
this database. The timing above rests on placement estimates and on the
SRAMs' typical-only views, so it is an estimate.
