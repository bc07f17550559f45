.. ============================================================================
.. clean_second.rst: release run, make signoff from a clean checkout
.. ============================================================================

=============================================
Run Record: Release Run from a Clean Checkout
=============================================

1 Run
=====

``make signoff RECORD=1`` ran once on a fresh clone of commit ``02ecfe1``
(RTL of commit ``4bd156f``), with build/ a new cache folder, on 8 threads.
RECORD=1 renews runs/signoff.csv, since the soft-output RTL had moved the
recorded figures. The flow took 1 h 18 min to the GDS, with 32 min of
detailed route at a peak of 15.8 GB, and the sign-off run 18 min.

It differs from run ``clean_first`` in the fixes of that record: scan
reordering that keeps a chain's last functional buffer, clock leaves split
above 60 ps at SS on global route (one leaf, u_coef row, 66.2 ps), global
route margins of 10 ps setup, 15 ps hold and 35 ps at the input ports
(788 hold buffers, then 132 and 51 input endpoints in two rounds), and rail
via stacks two cuts wide.

2 Verdict
=========

The last line of the sign-off run was:

.. code-block:: text

   SIGNOFF FAIL tdmr_det (not signed off): 22 passed; failed: rtl, ir;
   open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The open groups are the bench run tags (design review, case S9) and the
checks that need every run to pass. The two failures were not listed as
pending when the run started.

.. code-block:: text

   FAIL  ir    drop/VSS: 2.5034 % (at most 2.5), 17.5 mV at
               clock_sram_u_split_u_buffer_0_u_macro (12.15, 168.48)
   FAIL  rtl   random: 24 differences from the RTL in 64 random runs of
               20000 cycles: u_trace1.u_history_2_lo.u_macro/wd_in[13] in
               cycle 0, ... wd_in[27], wd_in[41], wd_in[55] ... and 19 more

3 Figures
=========

The main figures are listed below against run ``clean_first``.

===============================  ====================  ====================
Figure                           clean_first           clean_second
===============================  ====================  ====================
Setup at SS (func)               -0.9 ps               +3.1 ps
Hold at FF / SS                  -5.7 / +2.8 ps        +3.5 / +24.4 ps
Clock-pin slew at TT             110.6 ps              47.9 ps
Port skew at SS (det_clk)        48.7 ps               43.6 ps
Register skew (sign-off)         88.1 ps               84.1 ps
Router markers                   1                     0
DRC, LVS, routing                pass, pass, 1 marker  pass, pass, pass
Equivalence with synthesis       24 registers differ   pass
Gate simulation, final netlist   11 of 12 runs fail    all but tags pass
IR drop VDD / VSS                not run               1.76% / 2.503%
Power, workload at TT            not run               95.4 mW
Placed cells, utilization        91,962, 55.1%         92,757, 55.2%
Cell area                        14,063 um2            14,117 um2
===============================  ====================  ====================

4 The Two Failures
==================

The VSS drop exceeds the limit by 0.0034 points at the top-left corner of
the die, over the clock buffer of sample buffer 0. That corner lies 22 um
above the last row of VSS feed points and 14 um west of the first column,
in the SRAM band, and this run's drop map showed it as the one red spot of
the VSS panel. That map was not kept, and ir_drop.png now shows run
``clean_fifth``. The rail stacks went from seven to two cuts a level
in this run; the specification's budget counts their share at 0.2 mV,
which was not measured separately. VDD, whose feed points reach the die's
corners, reads 1.76%.

The RTL comparison proved every output, register, clock, reset and macro
input, and then found 24 differences in its random runs, all in cycle 0
and all at bits 13, 27, 41 and 55 of the write data of the six lo history
macros. They are write_record bits 13, 27, 41 and 55, the top bit of the
competitor field Q of slots 0 to 3. These registers have no reset, and the
bit is 0 from the first clock edge on, because competitors come from slots
0 to 3 only, so a difference can last only until that edge. Which side of
the comparison starts the register differently was not traced. The same
differences appeared when only the reordered clock-stage database of run
``clean_first`` was compared.

5 Not Checked
=============

- The IR fix was not tried; wider rail stacks in the corner bands, or
  feed points nearer the corners, are the candidates.
- The cycle-0 differences were not traced through the netlist.
