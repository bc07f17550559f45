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

5 Mutant Check
==============

Sign-off's mutant check on the release 1.4 RTL catches 27 of 30 mutants
over all modules and 19 of 20 in control logic, with the survivors of
release 1.3. Its draw does not reach cmd_lost_q, command_dropped, the
STATUS read of bit 2 or ID bit 0, and it cannot be aimed there. The
project therefore keeps a fixed list of hand mutants of that logic in
tests/mutants/cmd_lost/, and ``make check-cmd-lost-mutants`` requires the
release 1.4 bench to catch every one of them.

Each mutant is a patch on the patched rtl/ring_node.sv of build/release_1_4.
scripts/cmd_lost_mutants.sh builds the unmutated copy and each mutant with
Verilator, with the sign-off's bench flags and the C++ compiled without
optimization, and gives each build the runs ``+test=ring`` and
``+test=cmd_lost`` with +period_ns=1.176. The unmutated copy must pass
both runs. A mutant is caught when a run prints BENCH FAIL and exits
normally. A patch that does not apply or changes no RTL, a build error, a
crash or a time-out (600 s for a build, 120 s for a run) fails the check
and never counts as a catch.

The mutants and the first failure that each gives in the run ring are
listed below. Every mutant was caught by both runs.

========================  ==========================================  ==========================================
Mutant                    Change in ring_node                         First failure in the run ring
========================  ==========================================  ==========================================
01_set_without_busy       command_dropped without busy                STATUS 00000004 after COMMAND with no op
02_set_on_guarded_write   command_dropped is write_dropped            STATUS 00000007 after a write to ZONE
                                                                      while busy, 00000003 expected
03_clear_on_bit1          clear on bit 1 of the STATUS write          STATUS 00000000 after clearing overrun,
                                                                      cmd_lost expected
04_clear_any_address      clear without address_status                STATUS 00000000 after READ_ROW 10,
                                                                      cmd_lost expected
05_clear_on_zero          clear on bit 2 written as 0                 STATUS 00000000 after clearing overrun,
                                                                      cmd_lost expected
06_clear_without_write    clear without access_write                  STATUS 00000002 after a COMMAND write
                                                                      while busy, cmd_lost expected
07_not_sticky             cmd_lost_q loads 0 when neither set nor     STATUS 00000002 after WRITE_ROW 10
                          clear acts
08_no_reset               reset branch of cmd_lost_q removed          STATUS 00000004 in the first frame after
                                                                      a ring reset
09_read_on_bit1           STATUS reads cmd_lost on bit 1, 0 on bit 2  STATUS 00000002 after WRITE_ROW 10
10_read_every_address     cmd_lost ORed into bit 2 of every read      COMMAND reads 00000A05, 00000A01 expected
11_id_revision_low        ID bit 0 from revision[0]                   ID reads 7D3E0100
========================  ==========================================  ==========================================

The results of both targets on commit 9ff0c8d are listed below. Times are
wall-clock, with four threads for each Verilator build and at most 0.45 GB
of memory.

=============================  ==============================================  =======
Target                         Result                                          Time
=============================  ==============================================  =======
check-cmd-lost-mutants         PASS, 11 of 11 mutants caught                   323 s
check-cmd-lost-mutants-bad     check FAIL, 01_clear_before_set SURVIVED,       52 s
                               bad input rejected
=============================  ==============================================  =======

The bad case in tests/mutants/cmd_lost_bad/ is an equivalent mutant, in
which the STATUS clear of cmd_lost_q takes priority over the set. A write
carries one address, so the two never meet and no run can tell them apart.
The -bad target passes only when the check fails and names that mutant as
a survivor. A stale patch, an empty patch and a mutant with a syntax error
were also tried by hand, and each failed the check as a patch that does
not apply or a build error.

Each mutant costs one bench build of about 25 s, so the check takes over
five minutes. It runs in CI and with the revision's own checks of make
signoff (run clean_thirteenth: 11 of 11 caught in 377 s).

6 Not Run
=========

Sign-off's gate simulation ran the bench's 12 runs on the synthesized
and final netlists of release 1.4 in run clean_thirteenth, and every run
passed from each of its four start states. The runs with seeds other than
those of the list of runs were not made.
