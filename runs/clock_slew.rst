.. ============================================================================
.. clock_slew.rst: clock-path slew of clean_fifth against the SS limit
.. ============================================================================

==================================================
Run Record: Clock-Path Slew of clean_fifth
==================================================

1 Limit
=======

The specification, section 8, limits the slew at every pin of both clock
trees to 85 ps at SS. constraints/clocks.sdc sets it with
``set_max_transition -clock_path`` on both clocks, so it stands in the
func, shift and flow constraints alike. OpenSTA (sta 3.1.0 on the final
netlist) read all three without a warning, and ``write_sdc`` gave the
limit back on det_clk and ring_clk in each.

2 Runs
======

Two runs judged the final database of ``clean_fifth`` with this SDC. The
sign-off timing group ran as
``signoff run signoff/tdmr_det.toml --only timing -j 2`` with the build
variable set to that run's flow folder. The clock slew script
(``make check-clock-slew`` and ``make check-clock-slew-bad``) read the
same database with the parasitics of that sign-off run, one openroad
session per mode and corner, in 6.4 minutes for the six sessions.

The script traces each clock from its port through wires, buffers,
inverters and clock gates (CLK to GCLK) to the register and SRAM clock
pins. It found 15,502 pins in each mode, and every loaded clock net was
annotated. Its register clock slews equal those that sign-off recorded
for the same pins (63.1 ps at SS and 58.7 ps at TT on
``u_ring.g_stage[5].word_q[9]_reg/CLK``).

3 Results
=========

The table gives the worst slew of each class of pin, the larger of rise
and fall. The func and shift modes gave the same figures.

==============================  ======  ========  ========  ========
Class                           Pins    SS (ps)   TT (ps)   FF (ps)
==============================  ======  ========  ========  ========
Clock input and first wire      6       143.7     105.3     87.0
Tree buffer inputs              1,381   125.5     124.7     129.2
Tree buffer outputs             1,385   54.3      38.2      29.5
Clock gate CLK                  67      56.7      53.6      54.7
Clock gate GCLK                 67      24.7      17.1      13.4
SRAM clock buffer inputs        21      132.3     132.2     137.4
SRAM clock buffer outputs       21      37.8      26.8      21.2
SRAM clock pins                 21      29.8      22.4      18.7
Register clock pins             12,533  63.1      58.7      57.0
Pins over 85 ps                         28        25        23
==============================  ======  ========  ========  ========

The worst pins of the failing classes at SS are listed below. The same
pins lead at TT and FF.

.. code-block:: text

   clock_slew: clock input and first wire        6 pins, worst 143.7 ps
   clock_slew:     143.7 ps rise ring_clk clkbuf_0_ring_clk/A
   clock_slew:     132.9 ps rise ring_clk delaybuf_1_ring_clk/A
   clock_slew:     132.5 ps rise ring_clk ring_clk
   clock_slew:     113.9 ps rise det_clk  clkbuf_0_det_clk/A
   clock_slew:     106.0 ps rise det_clk  delaybuf_18_det_clk/A
   clock_slew: tree buffer inputs             1381 pins, worst 125.5 ps
   clock_slew:     125.5 ps rise det_clk  clkbuf_leaf_251_det_clk_regs/A
   clock_slew:     119.7 ps rise det_clk  clkbuf_leaf_7_det_clk_regs/A
   clock_slew:     118.6 ps rise det_clk  clkbuf_leaf_6_det_clk_regs/A
   clock_slew:     117.8 ps rise det_clk  clkbuf_leaf_5_det_clk_regs/A
   clock_slew:     111.4 ps rise det_clk  clkbuf_leaf_4_det_clk_regs/A
   clock_slew: SRAM clock buffer inputs         21 pins, worst 132.3 ps
   clock_slew:     132.3 ps rise det_clk  clock_sram_u_split_u_buffer_3_u_macro/A
   clock_slew:     132.3 ps rise det_clk  clock_sram_u_split_u_buffer_2_u_macro/A
   clock_slew:     110.0 ps rise det_clk  clock_sram_u_trace0_u_history_0_hi_u_macro/A
   clock_slew:     109.4 ps rise det_clk  clock_sram_u_trace0_u_history_0_lo_u_macro/A
   clock_slew:     100.7 ps rise det_clk  clock_sram_u_trace0_u_history_1_hi_u_macro/A
   FAIL clock_slew 6 of 6 mode and corner sessions failed, worst slew 143.7 ps (func SS)

Two kinds of net fail. The clock ports drive their first wire through the
SDC's BUFx2 driving cell, and that wire runs to the root buffers (11 fF
on det_clk, 15.4 fF on ring_clk), so the port pins and root inputs are
slow at SS. The others are inputs on long upper nets of the det_clk tree.
``clknet_5_2_0_det_clk_regs`` alone drives eight leaf buffers and the
clock buffers of the SRAMs ``u_split.u_buffer_2`` and ``u_buffer_3`` over
about 60 by 60 um from one BUFx16f, with 17 fF of wire. These pins are set
by their wire, so they are no faster at FF than at SS. Register, clock
gate and SRAM clock pins all meet the limit.

4 Sign-off
==========

Sign-off does not apply the clock-path limit. With the 85 ps limit in the
SDC, all eight timing groups passed on ``clean_fifth`` (sdc 23 of 23,
clocks 16 of 16), and its effective SDC holds the limit on both clocks.
Its slew items judge only the Liberty limit, at every mode and corner.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 547 s
   slew/func/SS    0 pins over; worst _101868_/B 0.2838 ns (at most 0.32)
   slew/func/FF    0 pins over; worst _113696_/B1 0.1869 ns (at most 0.32)
   set_max_transition -clock_path 0.085000 [get_clocks {det_clk}]
   set_max_transition -clock_path 0.085000 [get_clocks {ring_clk}]
   SIGNOFF PARTIAL tdmr_det (not signed off): 8 passed

The timer behaves the same way in sessions of its own (OpenROAD and sta
3.1.0). ``report_check_types -max_slew -violators`` lists no clock pin
under ``-clock_path 85``, although ``sta::is_clock`` holds on those pins.
A ``-data_path`` limit does reach the data pins, and a design-wide
``set_max_transition 100`` lists ``clkbuf_0_ring_clk/A`` at 143.72 ps.
The clock slew script is therefore what holds the limit, and neither the
flow's repair nor sign-off acts on it.

5 Bad Input
===========

The case file sets the clock buffer of the SRAM ``u_split.u_buffer_2`` to
a BUFx2 before the parasitics are read. The check rejected it at that
SRAM's clock pin.

.. code-block:: text

   FAIL clock_slew func SS u_split.u_buffer_2.u_macro/clk 120.9 ps rise over 85.0 ps (SRAM clk)
   clock_slew: bad input rejected, 29 failures

6 Not Checked
=============

No tree was built to the limit, so this record shows only that
``clean_fifth`` misses it. The bad input runs in the func mode at SS
alone. The hand-off SDCs now carry the limit too, and the view checks
were not run on them.
