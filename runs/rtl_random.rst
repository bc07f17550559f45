.. ============================================================================
.. rtl_random.rst: cycle-0 differences of the RTL comparison
.. ============================================================================

=====================================================
Run Record: Cycle-0 Differences of the RTL Comparison
=====================================================

1 Cause
=======

In run ``clean_second`` the comparison of the final netlist with the RTL
proved every output, clock, reset and macro input, but its random runs
found 24 differences, all in cycle 0.

.. code-block:: text

   fail random: 24 differences from the RTL in 64 random runs of 20000
   cycles: u_trace1.u_history_2_lo.u_macro/wd_in[13] in cycle 0, ...

Bits 13, 27, 41 and 55 of the history write data are the top bit of the
competitor field Q of slots 0 to 3. Competitors come from slots 0 to 3
only, so the ECS forms that bit as a constant 0. The chain that carries it
was read in both designs:

=====================================  ==================  =====================
Register                               RTL                 Final netlist
=====================================  ==================  =====================
ECS surv_competitor, top bits          register, D = 0     removed as constant
traceback held_competitor, top bits    two unpacked words  24 bits named [0] to [23]
traceback s1_competitor, write_record  registers           registers
=====================================  ==================  =====================

The comparison's list of points that it could not prove (rtl/points.txt)
holds the held_competitor, s1_competitor and write_record bits of this
chain and no others of the traceback. The ECS register existed only in the
RTL, so it starts from its own random state there, and the held top bits
all behave alike (0 after their first load), so they cannot be paired by
behaviour and their names differ between the two designs. The unpaired
registers start apart, and write_record drives the macro's write data
directly, which shows in cycle 0.

2 Fix
=====

The ECS registers two bits of each competitor's slot number and widens
it to the record's field outside the register, and the traceback holds
the competitor words in one packed vector, whose bits keep the same names
through synthesis.

3 Runs
======

Each step was judged by ``signoff run --only rtl`` on its own output
folder.

===================================  =====================  ==============================
RTL                                  Netlist                Result
===================================  =====================  ==============================
Commit e6d79e1                       clean_second, final    24 differences in cycle 0
ECS register of two bits only        clean_second, final    24 differences in cycle 0
Both changes                         clean_second, final    1,380 registers differ (the old
                                                            netlist's names no longer match)
Both changes (commit ab9e3e9)        its own synthesis,     pass, 7 of 7 items; 381 of
                                     floorplan database     39,141 points rest on random runs
===================================  =====================  ==============================

The third line compares the new RTL with a netlist synthesized from the
old one, so it judges only the naming. The last line used the synthesized
netlist of the release run started from commit 5437dba, with scan flops
swapped in at the floorplan. The final netlist of that run is judged by
its own sign-off.

Synthesis of the changed RTL (release run from commit 5437dba) gives
83,003 cells against 82,547 from commit e6d79e1, with the same 12,392
flip-flops. The ECS grew from 15,217 to 15,366 cells per lane, and units
whose RTL did not change moved by up to 1.7% (smp_split), since the mapping of the whole
design changes with any edit.
