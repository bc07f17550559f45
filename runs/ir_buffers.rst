.. ============================================================================
.. ir_buffers.rst: VSS drop at the SRAM clock buffers
.. ============================================================================

==================================================
Run Record: VSS Drop at the SRAM Clock Buffers
==================================================

1 Cause
=======

Run ``clean_second`` missed the VSS drop limit by 0.0034 points. The
voltage map of its sign-off drop analysis (ir/VSS.voltage.csv) was read
around the worst instance. Eight of the twelve worst cells are the
BUFx12f buffers that drive the SRAM clock pins, each in the top or bottom
row of the core beside its SRAM.

.. code-block:: text

   drop/VSS: 2.5034 % (at most 2.5), 17.5 mV at
             clock_sram_u_split_u_buffer_0_u_macro (12.15, 168.48)

   clock_sram_u_split_u_buffer_0_u_macro          12.150  168.48  17.524 mV
   clock_sram_u_trace0_u_history_0_hi_u_macro    229.878  168.48  16.890 mV
   clock_sram_u_split_u_buffer_2_u_macro          12.150    2.70  16.734 mV
   clock_sram_u_trace0_u_history_0_lo_u_macro    218.160  168.48  16.708 mV

In the channel between the SRAMs u_split.u_buffer_0 and u_buffer_1 the
rows run from x = 11.56 to 17.50 um. Every VSS rail there has one stack to
M7, at x = 16.34 um, on the only VSS strap that crosses the channel. The
rows below the buffer read 12.6 to 13.0 mV. The buffer's row reads 17.5 mV
at the buffer, because the buffer was placed at the SRAM clock pin, at the
west end of its rail segment, 4.2 um from the stack. Its 16 uW (23 uA at
0.7 V, from the sign-off power report) then runs along 18 nm of M1 and M2
rail. The other buffers sit the same way at their pins.

2 Fix
=====

The clock stage centres each SRAM clock buffer between the nearest VDD and
VSS M7 straps whose rail stacks both lie in the buffer's row segment
(flow/tdmr_det/clock.tcl). This moves a buffer by 2 to 5 um, so its clock
wire grows by as much, and the tap choice that follows measures the
lead with the buffer in place.

The fix was tried on the final database of ``clean_second``. The 21 buffers
were moved by the same procedure, the design was legalized (8.7 um of
displacement in all, 0.5 um at most), the wires of the 71 nets on moved
cells were removed so that extraction could run, fill was placed again,
and ``signoff run --only ir`` judged the result.

=================  ==========================  ==========================
Rail               clean_second                buffers moved
=================  ==========================  ==========================
VDD                1.7564% (12.3 mV)           1.7544% (12.3 mV)
VSS                2.5034% (17.5 mV)           2.2101% (15.5 mV)
Worst VSS cell     SRAM clock buffer, (12.15,  clock leaf buffer, (218.27,
                   168.48)                     124.74)
=================  ==========================  ==========================

3 Not Checked
=============

The trial moved cells on a routed database and did not route them again,
so its timing and routing were not judged. The 71 unrouted nets carry no
wire load in the trial's power estimate, whose total is 95.3 mW against
95.4 mW in clean_second. The fix is judged in full by
the next release run.
