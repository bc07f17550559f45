.. ============================================================================
.. BENCH.rst: release 1.4 testbench changes for STATUS.cmd_lost
.. ============================================================================

=====================================================
tdmr_det Release 1.4: Testbench for STATUS.cmd_lost
=====================================================

1 Bench
=======

Release 1.4 adds STATUS bit 2 (cmd_lost) in the ring_clk domain and reads ID
as 7D3E0101. The release 1.4 testbench is the release 1.3 testbench with
tb.patch applied (patch -p1 from the repository root). No check of release
1.3 is removed or loosened. The checks that read STATUS now hold bit 2 to
the value that the bench expects, which is 0 wherever no COMMAND write has
been dropped.

The changes against release 1.3 are listed below.

=================================  ==============================================  =====================================
Item                               Release 1.3                                     Release 1.4
=================================  ==============================================  =====================================
ID expectation                     7D3E0100                                        7D3E0101
Expected cmd_lost                  none                                            set by a COMMAND write that the bench
                                                                                   posts as dropped, cleared by a STATUS
                                                                                   write with bit 2 set and by ring reset
STATUS check (status_check)        bits 31:0 against {0, overrun, busy}            bits 31:0 against {0, cmd_lost,
                                                                                   overrun, busy}
STATUS after busy (wait_not_busy)  bits 31:2 read 0                                bits 31:3 read 0, bit 2 reads the
                                                                                   expected cmd_lost
Whole-word STATUS check            none                                            status_expect
cmd_lost cases                     none                                            run alone by +test=cmd_lost, and at
                                                                                   the end of the run ring
=================================  ==============================================  =====================================

The sign-off bench takes twelve runs at most, and release 1.3 already has
twelve. The cases therefore also run at the end of the run ring, so the
release 1.4 list of runs stays the release 1.3 list. ``+test=cmd_lost``
runs the cases alone, by hand.

2 Cases
=======

Every case reads the whole STATUS word (interface, sections 3.2 and 3.4).
The node is held busy by a ZONE_LOAD that waits behind an open sector whose
last words are held back, so the busy window lasts as long as the case needs.
The cases are listed below in the order in which they run.

=====================================================  ========================
Stimulus                                               STATUS read
=====================================================  ========================
Power-up, table writes and ZONE_LOAD while idle        00000000
WRITE_ROW accepted while idle, STATUS in the next      00000001
frame
COMMAND with no op while idle                          00000000
ZONE_LOAD behind an open sector                        00000001
COMMAND (WRITE_ROW) while busy                         00000007, COMMAND keeps
                                                       its value
Write 0, then FFFFFFF9, to STATUS                      00000007
Write 2 to STATUS                                      00000005
Write 4 to STATUS                                      00000001
COMMAND with no op while busy, then write 4            00000007, then 00000003
Write 2 to STATUS                                      00000001
COMMAND (READ_ROW) while busy, then write 6            00000001
ZONE, TARGET0, TARGET1, SCALE, STAGE0, STAGE3 and      00000003 each, register
STAGE7 written while busy                              unchanged
COMMAND (ZONE_LOAD) while busy, write 2, SCALE while   00000007
busy
Write 2, then ID and address 0007 while busy           00000005
Sector completes and busy clears                       00000004
det reset of 8 cycles                                  00000004
ring reset of 8 cycles while idle, first frame after   00000000
ZONE_LOAD behind an open sector, COMMAND while busy,   00000007, then 00000000
then ring reset of 8 cycles                            in the first frame
ZONE_LOAD and READ_ROW accepted after the reset        00000000
=====================================================  ========================

Traffic runs through the cases and every beat is checked against the model.
The second ZONE_LOAD loads the zone that is already in use, so the beats are
the same whether the ring reset cancels it or not.

3 Runs
======

The bench was built with Verilator 5.046 (--binary --timing, as the sign-off
builds it), with the kit cell and SRAM models in sim/, and each run was
given +period_ns=1.176. The release 1.4 RTL is release 1.3's with
eco/cmd_lost/rtl.patch applied (commit 9639d12). The bench is tb.patch of
commit 05a17c2.

The results of the thirteen runs on both RTL versions are listed below.
Times are wall-clock seconds of one run.

=========================  ======================  ==========================================
Run                        Release 1.4 RTL         Release 1.3 RTL
=========================  ======================  ==========================================
test=workload              BENCH PASS, 0.8 s       BENCH FAIL, ID
test=backpressure          BENCH PASS, 0.8 s       BENCH FAIL, ID
test=gaps,seed=1           BENCH PASS, 0.5 s       BENCH FAIL, ID
test=framing               BENCH PASS, 0.4 s       BENCH FAIL, ID
test=ring                  BENCH PASS, 0.3 s       BENCH FAIL, 64 errors, ID and STATUS
test=zone                  BENCH PASS, 0.4 s       BENCH FAIL, ID
test=det_reset             BENCH PASS, 0.3 s       BENCH FAIL, ID
test=ring_reset            BENCH PASS, 0.5 s       BENCH FAIL, ID twice
test=both_resets           BENCH PASS, 0.3 s       BENCH FAIL, ID
test=llr_cases             BENCH PASS, 0.1 s       BENCH FAIL, ID
test=backpressure,seed=3   BENCH PASS, 0.8 s       BENCH FAIL, ID
test=tags                  BENCH PASS, 0.4 s       BENCH FAIL, ID
test=cmd_lost              BENCH PASS, 0.1 s       BENCH FAIL, ID twice and 11 STATUS errors
=========================  ======================  ==========================================

On release 1.3 the run cmd_lost fails in every case that expects bit 2 set,
for example::

    BENCH FAIL cmd_lost: 258000 ns det cycle 220: ring: register 0000 reads 7d3e0100, expected 7d3e0101
    BENCH FAIL cmd_lost: 4058000 ns det cycle 3451: ring: STATUS 00000003, expected 00000007 after a COMMAND write while busy
    BENCH FAIL cmd_lost: 4338000 ns det cycle 3689: ring: STATUS 00000001, expected 00000005 after clearing overrun with cmd_lost set

The workload run still gives 1,750 pairs per 1,000 cycles and 24,566 cycles.

The sign-off's function checks were also run on the release 1.4 RTL and
bench, through a configuration outside the repository whose design
description names the patched copies (``signoff run CONFIG --only
design,bench,coverage,mutants``, signoff 1.6d). The results against release
1.3 (run clean_twelfth) are listed below.

==============================  =====================  =====================
Figure                          Release 1.3            Release 1.4
==============================  =====================  =====================
Bench runs passing              12 of 12               12 of 12
Lines covered                   983 of 988 (99.49%)    990 of 995 (99.50%)
Branches covered                330 of 332 (99.40%)    334 of 336 (99.40%)
Mutants caught, all modules     27 of 30               27 of 30
Mutants caught, control logic   19 of 20               19 of 20
==============================  =====================  =====================

Every new line and branch of ring_node is covered. The five lines and two
branches left out are those of release 1.3, in coef_load (the default item
at line 134) and ecs (line 124). The same
configuration with the thirteenth line +test=cmd_lost in its list of runs
fails the design check (``fail bench/runs: 13 runs (at most 12)``).

4 Mutants
=========

Ten mutants of the new logic were made by hand on copies of the release 1.4
RTL. Each was run through all thirteen runs. The results are listed below.

=======================================================  ===============================
Mutant in ring_node                                      Runs that fail
=======================================================  ===============================
cmd_lost set by a COMMAND write without busy             all 13
cmd_lost set by any dropped write                        ring, both_resets, cmd_lost
cmd_lost cleared by bit 1 of the STATUS write            ring, cmd_lost
cmd_lost cleared by bit 2 written to any address         ring, cmd_lost
cmd_lost cleared by any STATUS write                     ring, cmd_lost
STATUS reads cmd_lost on bit 1, bit 2 reads 0            ring, both_resets, cmd_lost
STATUS reads cmd_lost and overrun swapped                ring, both_resets, cmd_lost
STATUS bit 2 reads 0                                     ring, cmd_lost
cmd_lost without reset                                   ring, cmd_lost
ID revision bit 0 from the tie-low cell                  all 13
=======================================================  ===============================

The sign-off draws its mutants from the text of each expression, and has
no setting that names or weights a region. Its default draw on the release
1.4 RTL is the release 1.3 draw, mutant for mutant, with one of them two
lines lower in ring_node. None lies in the new logic, and the survivors
are those of release 1.3 (numbers 8, 12, 21 and 104). A trial configuration outside the
repository kept every other module free of mutants, so that all 50 draws
fell in the ring node. It drew three mutants in the new logic (the value
set into cmd_lost_q stuck at 0, access_write inverted in its clear, and
command_dropped stuck at 1), and the bench caught all 50.

5 Not Run
=========

The bench was not run on a synthesized or final netlist of release 1.4,
so the sign-off's gate simulation of it is still to come. The runs with
seeds other than those of the list of runs were not made.
