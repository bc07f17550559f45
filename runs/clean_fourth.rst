.. ============================================================================
.. clean_fourth.rst: release run with the sector-number fix
.. ============================================================================

====================================================
Run Record: Release Run with the Sector-Number Fix
====================================================

1 Run
=====

``make signoff RECORD=1`` ran on a fresh clone of commit ``f21bd93``, which
adds the sector and block holds of run record sector_hold to run
``clean_third``, with an empty signoff/pending. It used 8 threads, with
other runs sharing the machine. The flow took 1 h 27 min to the GDS, with
35 min of detailed route at a peak of 16.1 GB.

2 Verdict
=========

.. code-block:: text

   SIGNOFF FAIL tdmr_det (not signed off): 27 passed; failed: slack

   fail hold/func/FF: -0.007016 ns (at least 0),
        u_split.buffer_state[10]_reg/QN to u_split.u_buffer_2.u_macro/addr_in[4];
        12 of 25823 endpoints miss, by 0.03254 ns in all

Every other group passed, the bench with all 16 items, coverage, mutants,
gate simulation of every run, the RTL comparison, the drop (2.2734%) and
port skew (44.9 ps). Of the project's own checks, the record width check
failed: Verilator's lint stopped at every M on an UNOPTFLAT warning for the
job entry's new block-end flag, which is set from another field of the
same struct (fixed in the check, commit 6afc9b7). The others passed, with
det_clk insertion from 219.6 to 322.0 ps at SS.

3 Cause
=======

The twelve misses are SRAM inputs at FF. On the failing path the SRAM
clock comes from a tap net whose wire runs 41 um down the channel between
u_split.u_buffer_2 and u_buffer_3 to their clock buffers:

.. code-block:: text

   clkbuf_5_2_0_det_clk_regs/Y            47.58 fF   9.5 ps  182.1 ps
   clock_sram_u_split_u_buffer_2_u_macro/A           145.1 ps  230.3 ps
   clock_sram_u_split_u_buffer_2_u_macro/Y 25.36 fF  21.4 ps  254.4 ps
   u_split.u_buffer_2.u_macro/clk                    18.5 ps  259.0 ps

The same wire read 153.9 ps of slew and 226.8 ps of arrival in run
``clean_second``, so the channel wire is not new. Global route kept 15 ps
of hold margin on these paths, as on every register, and its estimate of
the channel wire was early by about 22 ps. The SRAM inputs now keep 35 ps
on global route, as the input ports do (commit ``c46c288``).

4 Figures
=========

The main figures are listed below against run ``clean_third``.

============================  ====================  ====================
Figure                        clean_third           clean_fourth
============================  ====================  ====================
Synthesized cells             82,976                83,433
Placed cells                  93,965                94,276
Setup at SS (func)            +0.2 ps               +12.5 ps
Hold at FF / SS / TT          +0.7 / +15.8 / +9.0   -7.0 / +23.9 / +14.6
Port skew at SS (det_clk)     71.1 ps               44.9 ps
Register skew (sign-off)      114.9 ps              87.7 ps
Clock-pin slew at TT          49.8 ps               51.0 ps
Static drop, VSS / VDD        2.2529% / 1.85%       2.2734% / 1.85%
Bench, coverage, mutants      open (run tags)       pass
Power (workload, TT)          96.0 mW               95.8 mW
============================  ====================  ====================

A run from commit ``7aad75e`` (scan chains starting near the mean) was
stopped at global route, since it shared this run's clock tree and would
have met the same hold misses.
