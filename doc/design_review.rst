.. ============================================================================
.. design_review.rst: review findings and their coverage
.. ============================================================================

=======================
tdmr_det: Design Review
=======================

1 Scope
=======

The architecture plan was reviewed before design work in three respects:
ordinary operation, limits with errors and mode changes, and the budgets. A
second review of the plan worked further cases through the detector and the
register ring. The review of release 1.2 took up the block's readiness for
a metal-only fix, its hand-off notes and its worst paths. The review of
release 1.5 took up its soft-output update and zone-load rules. Each finding
below was shown with a concrete failing case.
The tables give the fix now in the specification and the bench run or flow
run that covers it. Bench runs are named by their plusargs
(``+test=NAME``).

2 First Review
==============

The findings of the first review are listed below.

====  ========  ========================================  ==========================================  ==================================
ID    Severity  Failing case                              Fix                                         Covered by
====  ========  ========================================  ==========================================  ==================================
R1    serious   Chunk q in bank q mod 3: a decode three   Chunk q in bank (q div 2) mod 3, slot half  bench backpressure (one-cycle drop
                chunks behind reads the bank being        q mod 2; lags of two to four never share a  swept over a chunk's output, long
                written after one cycle of llr_ready      bank; the sequencer stops a context before  drops on one and both channels)
                low at a chunk's last read.               a fifth unfreed chunk.
R2    serious   Margins taken at step k miss y[k+1],      Margins of step k formed at step k + 1      bench llr_cases (the example as a
                so a sure bit is sent as an erasure       from the new survivors.                     sample stream, checked against the
                (taps 32 and 32, y = 32 then 64).                                                     model)
R3    serious   At M = 9 a record with 5-bit margins      Margin width follows M (6, 6, 5, 4 bits),   record width check at M = 6 to 9,
                is 144 bits against a 128-bit bank.       the LLR shift follows it, and traceback     seen to fail on a 144-bit record
                                                          refuses a record over 128 bits.
R4    serious   A row commit held across det_rst_n is     Node busy while request or acknowledge is   bench ring, zone, det_reset,
                restaged by new frames; a zone load       high; crossing registers drop writes and    ring_reset
                waiting for an idle detector never runs   set overrun, and have no reset; zone load
                under back-to-back sectors.               at the sector boundary.
R5    serious   Back-to-back one-block sectors alias      4-bit sector number; at most twelve blocks  bench framing
                with a 1-bit sector tag.                  in flight.
R6    serious   Zero fill of a last block sends pairs     Last block ends at the last sample; only    bench framing (no beat past the
                past the sector end and costs rate.       real steps are sent.                        end), bench workload figure
R7    serious   Center-west region narrower than the      Macro bands sized from the LEFs with their  floorplan check in CI, placement
                table; pin channels too narrow.           channels (50, 44, 52.5 um).                 run records
R8    serious   M = 8 gives 70,000 to 76,000 cells        M set at first synthesis to come nearest    first synthesis run record
                against 51,000.                           51,000.
R9    serious   Kit straps give 23 mV at the sample       Feed arrays of 40.96 um on the M7 grid,     signoff ir at placement and in
                buffers; feed points miss straps.         strap pairs every 5.12 um, 0.544 um straps  every full run
                                                          over the SRAM bands.
m1    minor     Default clock-wire RC gives about 380     Tree estimated and routed on M5 and above.  insertion-delay script after the
                ps of insertion.                                                                      clock tree
m2    minor     Flow SDC with scan_en at 1 hides shift    Flow SDC leaves scan_en free.               shift-mode hold at FF in signoff
                hold from repair.
m3    minor     A chain can end on a synchronizer's       Chains avoid first stages; crossings and    signoff crossings and constrained
                first stage; crossing bound without       resets bounded with latency ignored.
                -ignore_clock_latency fails.
m4    minor     Stage budget left out the 5% derate.      Budget 980 ps.                              placed timing at SS
====  ========  ========================================  ==========================================  ==================================

3 Second Review
===============

The cases of the second review, each of which held for the plan, are listed
below, followed by one case (S7) that a unit run of the traceback found in the
specification's first free rule, and one case (S8) from the review of the
soft-output update over the decision depth. Case S9 was found by a
directed bench run after RTL freeze.

====  ========  ========================================  ==========================================  ==================================
ID    Severity  Failing case                              Fix                                         Covered by
====  ========  ========================================  ==========================================  ==================================
S1    serious   Survivors that merged keep equal          Group bests first: the best candidate of    bench llr_cases (merged-path
                metric offsets; after three closed near   each new bit pair is ranked ahead of the    stream, checked against the model)
                ties every slot ends in one pair, and a   rest, so every last pair keeps a survivor.
                noisy step removes the correct path.
S2    serious   Margins are fixed one step after the      Update over the decision depth: each row    bench llr_cases (soft-output limit
                bit, so well-decided bits can leave       holds a merge value and competitor parent,  and fading-lead streams, expected
                with LLR 0 and early leads stay high.     the ECS keeps window vectors, and           LLRs in the specification, section
                                                          traceback runs a backward pass at one row   3.5); soft-window study
                                                          read per pair.
S3    serious   A zone load while the input is idle       A load with no open sector runs at once;    bench zone (load while idle, a
                waits for a sector that firmware holds    only an open sector defers it, until its    zone write after busy clears)
                back, and a later zone write is dropped.  last word.
S4    serious   The last step of a sector has no          Flush slot: row L - 1 formed from the last  bench framing (every final-block
                defined history row or margin.            survivors, each its own descendant.         length class against the model)
S5    serious   A sector's final chunk is decoded while   A thread reads only when its own write in   bench framing (last blocks of 64
                the next block writes the same single-    that cycle goes to another bank.            steps back to back)
                port bank.
S6    serious   A ring reset during a zone load can       A load is cancelled before copying starts   bench ring_reset (reset at each
                stop between the lanes or let a new       and always completes once started; the      handshake phase during a load)
                target be written during the copy.        ring reset lasts at least 8 ring_clk
                                                          cycles, which covers synchronization
                                                          and the copy.
S7    serious   Chunks 0 and 15 freed at once while       Frees are released in chunk order, so the   bench backpressure (long drops on
                older chunks still wait: with three       unfreed chunks always occupy consecutive    one channel with short final blocks)
                chunks queued under a long llr_ready      slots and the count rule protects them.
                drop, the next block's chunk 0 is
                written into a slot still being read.
S8    serious   In the zone of the directed cases (h1b =  The competitor j2 is the best candidate of  bench llr_cases with llr_a -16
                0 on both readers, predictor 0) the       group d among the extensions of slots 0 to  expected at step 300 (passes on the
                block-start survivors with D = 0 and 1    3 only, one per other previous pair. An     RTL with this change)
                never differ in metric, so slot 4 or 5    extension of slot 4 or 5 is beaten by that
                holds an exact twin of the decided path.  of its own state's group best, or shadows
                Its extension is second in the decided    the decided parent. With this change the
                group at every step, so every DELTA is 0  model gives margins 32, 8 and 8 at steps
                and Q names the twin. The path with       300, 400 and 401 in 40 fills, equal to the
                a[300] alone inverted loses by only 32    exact max-log margins over the whole
                (max-log llr_a -16), but it is masked at  sector.
                step 301 and then dropped, so bit 300
                leaves at -31. The fading-lead -4 comes
                from the list at the job start, not from
                DELTA.
S9    serious   A sector number repeats while the         The splitter counts each context's blocks   bench tags (fails on the RTL
                earlier sector still has beats to come.   in flight with their sector numbers, from   before the fix, first at det
                Sectors of 32 steps or fewer take a       the first word until traceback reports the  cycle 1697)
                number and give no block, so 15 of them   last beat taken at the port. A block opens
                between two one-block sectors suffice,    only while its context has fewer than
                even with llr_ready high. With both       three, so at most twelve are in flight.
                channels held, sectors of 34 steps put    While no sector is open at the port,
                29 blocks in flight, because the          smp_ready is low as long as a block in
                traceback's job queues and output         flight carries the next number. Both holds
                buffers hold more than one block per      wait only for closed blocks, which need no
                context.                                  input.
====  ========  ========================================  ==========================================  ==================================

4 Release Review
================

The findings of the review of release 1.2 (run clean_eleventh) are listed
below. Run clean_twelfth is the release 1.3 run.

====  ========  ========================================  ==========================================  ==================================
ID    Severity  Failing case                              Fix                                         Covered by
====  ========  ========================================  ==========================================  ==================================
V1    serious   The block has no spare cells and no       75 spare groups of 20 cells within 30 um    check-spares and its deleted-group
                metal-programmable revision, so any fix   of every register; the revision field of    case, run record spare_cells;
                after tape-out needs new base masks. The  the ID register reads tie cells that a      drill of the metal-only ECO
                ID register's value is a constant that    metal change can swap (specification,       procedure, run record
                synthesis folds into the read logic.      section 10).                                metal_eco_drill
V2    serious   The integration notes give release 1.1's  The notes are rewritten from release 1.3's  views checks of clean_twelfth
                figures (insertion 216.9 to 318.0 ps,     views and run.
                port skew 40.4 ps), and the SoC balances
                its tree on them.
V3    serious   The worst setup path (+3.7 ps at SS)      Lane units clock from their lane's half,    run record worst_paths (clock
                pays 62 ps of skew into the ECS expand    the expand gates share the ecs_west root    stage and global route against
                gate, and the worst hold path (+3.8 ps    of the registers that launch into them,     clean_eleventh); clean_twelfth
                at FF) 41 ps between west_north and       and branches bend round SRAMs.
                west_south on one lane's splitter pair.
V4    minor     Two u_ecs1 merge-thread gates 35 um from  A gate over 25 um from its head takes a     clock slew check of clean_twelfth
                their head read 82.5 ps of clock slew     head of its own from the root.
                at SS against 85 ps.
V5    minor     The trunk runs on M5 to M7, not on the    Clock layers M6 and M7.                     clean_twelfth's routed clock nets
                clock layers M6 and M7.                                                               (run record worst_paths)
====  ========  ========================================  ==========================================  ==================================

5 Revision Review
=================

The findings of the review of release 1.3 (run clean_twelfth) are listed
below. Release 1.4 is a metal-only revision of release 1.3, so a fix that
needs base layers is listed for the next base revision. Run
clean_thirteenth is the release 1.4 run.

====  ========  ========================================  ==========================================  ==================================
ID    Severity  Failing case                              Fix                                         Covered by
====  ========  ========================================  ==========================================  ==================================
W1    serious   The metal-only ECO route does not end     The changed nets are routed alone in a      run record metal_eco_drill (fourth
                clean on a released database: the drill   session read from the edited DEF, with      drill run, 0 markers, frozen,
                on release 1.3 ended with 6 shorts. The   every other wire held as a special wire,    equiv, routing, drc and lvs
                detailed route took up every net's old    and spliced back.                           passed); clean_thirteenth
                guide and rerouted the whole block.
W2    serious   The spare group places have no            scripts/spare_places.tcl (make              run record spare_places (70 of the
                generator.                                spare-places) regenerates them from the     75 places reproduced, five within
                                                          global placement.                           0.1 to 4 um)
W3    serious   Nothing shows that a rebuilt base equals  A fingerprint of clean_twelfth's final      base-check and its moved-cell case;
                the masks of release 1.3.                 database is committed, and make signoff     clean_thirteenth
                                                          stops unless the rebuilt base matches it.
W4    minor     Register clock-pin slew at TT rose from   Cause: one leaf net whose far branch        run record clock_slew_tt; the fix
                34.9 to 51.4 ps without a recorded        holds three u_ecs0 registers 14 to 28 um    waits for the next base revision
                cause.                                    from its buffer (1,921 ohm). Registers
                                                          over 20 um from their leaf buffer are to
                                                          get a buffer of their own.
W5    minor     The worst setup and hold paths still      Not fixed: the bm unit's two bands and      open for the next base revision
                cross regions.                            the splitter's shared run_index need
                                                          base layers.
====  ========  ========================================  ==========================================  ==================================

6 Release 1.5 Review
====================

The plan of release 1.5 changes the soft-output update (specification,
sections 3.3 and 3.4) and the zone-load rules (specification, sections 3.1,
3.6 and 5.2, interface specification, sections 3.4 and 4). Its review worked
the record at M = 6 to 9, the saturating arithmetic, chunk ends, flush
slots, short blocks and ties through the reference model and the RTL, and
the zone-load rules by analysis. The findings are listed below. The
zone-load and reset rules gave none.

====  ========  ========================================  ==========================================  ==================================
ID    Severity  Failing case                              Fix                                         Covered by
====  ========  ========================================  ==========================================  ==================================
X1    serious   Survivors 4 to M - 1 never reach an       Not changed in release 1.5, since the       open; the specification, section
                output. The model gave equal beats at     requirements set M at 6 to 9. The           3.3, states it
                M = 4, 6, 8 and 9 on 30 noisy sectors     specification states that the output is
                (23,016 beats), so 8 of the 24            the same for every M of 4 or more.
                candidate adders and 156 of the 276
                comparators at M = 6 change no output.
X2    minor     MW is 4 bits at M = 9 without a reason,   Not changed in release 1.5, which is built  open
                since the record of 4 (4 + 4 MW) bits     at M = 6. MW of 6 for every M is left for
                fits 128 bits with MW = 6 at any M.       the next RTL change.
                At M = 9 the margins clamp at 15.
X3    minor     The block-time formula of section 2.3     2 x (512 (B - 1) + L_last).                 specification, section 2.3
                gives 36,064 for S = 36,000, not the
                41,120 that the text then uses.
X4    minor     Section 3.4 stops a context before a      A sixth unfreed chunk, and no job more      specification, section 3.4; bench
                fifth unfreed chunk, while section 3.1    than four chunks behind.                    backpressure
                and the splitter start a fifth.
====  ========  ========================================  ==========================================  ==================================
