.. ============================================================================
.. clean_third.rst: release run with the drop and comparison fixes
.. ============================================================================

=====================================================
Run Record: Release Run with the Drop and RTL Fixes
=====================================================

1 Run
=====

``make signoff RECORD=1`` ran on a fresh clone of commit ``5437dba`` with
build/ a new cache folder, on 8 threads. It differs from run
``clean_second`` in the two fixes of run records ir_buffers and
rtl_random: SRAM clock buffers centred between supply straps, and the
competitor slot registered in two bits with the held competitors packed.
The sector-number fix was not yet in, so the bench run tags and the checks
that need it stayed open. The flow took 1 h 22 min to the GDS, with 33 min
of detailed route at a peak of 16.1 GB, while other runs shared the
machine.

2 Verdict
=========

.. code-block:: text

   SIGNOFF FAIL tdmr_det (not signed off): 23 passed; failed: clocks; open:
   bench, coverage, mutants, gatesim

   fail port_skew/func/SS/det_clk: 0.071112 ns (at most 0.0588),
        u_trace1.held_delta[36]_reg/CLK at 0.3927, mean 0.3216;
        3 of 133 port registers over
   FAIL clock_insertion SS max 357.4 ps, min 238.9 ps, limit 350 ps,
        12006 sinks, 93 over the limit

Both fixes held: the drop check passed at 2.2529% on VSS, and the RTL
comparison passed all seven items, its random runs included.

The port register over the limit is the first flop of scan chain 1. The
chains were ordered latest arrival first, so each one started on its
latest leaf, 71 ps after the mean here and within 43.6 ps in run
``clean_second`` by chance. Chains now start on a flop near scan_in within
5 ps of the mean (commit ``7aad75e``). The clock tree of this netlist was
also slower than before, with history SRAM clock pins up to 357.4 ps and
registers up to 355.4 ps at SS. That tree was not built again, since the
next netlist builds its own.

3 Figures
=========

The main figures are listed below against run ``clean_second``.

============================  ====================  ====================
Figure                        clean_second          clean_third
============================  ====================  ====================
Synthesized cells             82,520                82,976
Placed cells                  92,757                93,965
Setup at SS (func)            +3.1 ps               +0.2 ps
Hold at FF / SS               +3.5 / +24.4 ps       +0.7 / +15.8 ps
Port skew at SS (det_clk)     43.6 ps               71.1 ps
Register skew (sign-off)      84.1 ps               114.9 ps
Static drop, VSS / VDD        2.5034% / 1.76%       2.2529% / 1.85%
RTL comparison                24 differences        pass
Power (workload, TT)          95.4 mW               96.0 mW
============================  ====================  ====================
