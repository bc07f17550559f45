.. ============================================================================
.. bench_tags.rst: sector numbers in flight, window-vector survivor
.. ============================================================================

===================================================================
Run Record: Sector Numbers in Flight and the Window-Vector Survivor
===================================================================

1 Runs
======

The bench gained the run tags, which was run on the frozen RTL by
``signoff run signoff/tdmr_det.toml --only design,bench,coverage,mutants``.
The bench may have twelve runs at most, so the second seed of the gaps run
gave way to it. The mutant that survived the default draw in the window
vectors of the ECS was studied on scratch copies of the RTL and the bench,
outside the repository.

The figures before and after are listed below.

=============================  ==============  ==============  ===========================
Figure                         Before          After           After, without the run tags
=============================  ==============  ==============  ===========================
Bench runs passing             12 of 12        11 of 12        11 of 11
Simulation, twelfth run        0.36 s (gaps)   0.36 s (tags)   none
Lines and branches covered     99.46%, 99.36%  not measured    99.46%, 99.36%
Mutants caught, all modules    27 of 30        not drawn       27 of 30
Mutants caught, control logic  19 of 20        not drawn       19 of 20
=============================  ==============  ==============  ===========================

Coverage and mutants need every run to pass, so both stop at the run
tags and stand in signoff/pending with it. The last column comes from a
scratch configuration that leaves the run tags out, and shows that the
second seed of the gaps run added nothing to either figure. The whole
bench simulated in 4.5 s on an idle machine before the change, and the
run tags takes as long as the run that it replaced (CPU time of both,
measured in one session).

2 Sector Numbers
================

The run sends four groups of sectors, the first with llr_ready high and
the others with llr_ready held low so that the earlier sectors keep beats
in flight, and checks every beat and its order against the model. A beat
that fits a later sector whose number is already held by a sector with
beats still to come fails the run.

===========================================  ======================  =====================================
Sectors                                      Channels held           Result
===========================================  ======================  =====================================
200 steps, 15 of 2 steps, 200 steps          none                    number 0 repeats on the other lane
200 steps, 15 of 2 steps, 200 steps          both, 3,000 cycles      number 1 repeats on the other lane
200, 200, 14 of 32 steps, 200 steps          the first one's lane    number 2 repeats with the same tags
48 of 34 steps                               both, 8,000 cycles      29 blocks in flight, numbers repeat
===========================================  ======================  =====================================

The first lines of the run are listed below.

::

    BENCH FAIL tags: 2364000 ns det cycle 2011: lane 1: sector number 0 repeats, beat 0003f85f
      (sector 0 block 0 index 63 llr_b -31 llr_a 31) of sector 16, sector 0 has 110 to come
    BENCH FAIL tags: 6289000 ns det cycle 5348: lane 1: sector number 1 repeats, beat 1003fda1
      (sector 1 block 0 index 63 llr_b -10 llr_a -31) of sector 33, sector 17 has 167 to come
    BENCH FAIL tags: 10201000 ns det cycle 8675: lane 0: sector number 2 repeats, beat 2003f7df
      (sector 2 block 0 index 63 llr_b 31 llr_a 31) fits both sector 34 and sector 50
    BENCH FAIL tags: 20014000 ns det cycle 17019: lane 0: sector number 4 repeats, beat 400217df
      (sector 4 block 0 index 33 llr_b 31 llr_a 31) fits both sector 52 and sector 68
    tags: at most 29 sector numbers in flight (cycle 9497) and 29 blocks
    BENCH FAIL tags: 20626000 ns det cycle 17539: tags: 29 blocks had beats to come at once,
      against the specification's twelve

Every LLR and the order of every context matched the model. Only the
sector number is ambiguous.

Two causes were found. A sector of 32 steps or fewer takes a sector number
and gives no block (specification, section 3.1), so the count of blocks in
flight does not bound the sector numbers in flight. The 15 short sectors
pass the splitter in 15 cycles while the first sector's block runs for
about 400, so the sector after them starts on the other lane, and its
beats leave beside the first sector's even with llr_ready high. In the
third group one more block puts it on the first sector's lane in the other
thread, where both carry block 0 and the same indices.

The bound of twelve blocks counts one block being decoded per context. A
probe at the peak of the last group found every context at its lag
limit of five chunks with a block running and the next one buffered or
filling, five jobs in each thread's queue, and eight beats in each lane's
output buffer with one more at the port. A block of 34 steps has two
chunks, and its warm-up chunk is freed without output, so these queues
hold several blocks per context.

With one sector fewer in each group (14 of 2 steps, 13 of 32 steps, 12 of
34 steps) a scratch copy of the run passed, with 16 sector numbers and 12
blocks in flight at most, so the check fails exactly at the seventeenth
number. A copy with llr_ready never held failed the run's own check that
beats waited at the port (0 cycles against 13,093 in the run).

The RTL is frozen, so nothing was fixed. The run stays in the bench and
fails until the sector numbering or the bound changes.

3 Window-Vector Survivor
========================

The survivor is bit 35 of the vector that new survivor 2 inherits in
lane 1, stuck at 1 (ecs.sv, the OR of the inherited vector). Bit 35 is the
top bit of entry 5, the merges whose competitor descends from slot 5 at
the start of the chunk.

That entry is never lowered. A survivor in slot 4 or 5 always has a group
best with the same last pair and a lower slot number, whose extensions beat
its own at every later step, so the group bests in slots 0 to 3 descend
only from slots 0 to 3. Their trace fields therefore name slots 0 to 3, and
so does the ancestor of every competitor. Entries 4 and 5 of every vector
stay at all ones from the first step of each chunk, and each block starts
with a chunk. The top bit of entry 5 is already 1, so the mutant changes
nothing at the ports. The formal check starts from zeros, without this
invariant, and leaves the mutant undecided.

The checks on scratch copies are listed below.

====================================================  =================================================
Check                                                 Result
====================================================  =================================================
Model, 300 sectors (816,000 steps), plain, random     entries 4 and 5 never below 63, entry 3 lowered
and flat coefficients, random taps and samples        in 408,718 survivor steps
RTL probe on the twelve earlier runs, both lanes      195,489 vector writes, entries 4 and 5 never
                                                      below 63, entry 3 below 63 in 71,112 entries
Mutant in lane 1, twelve earlier runs                 12 pass, beats and their cycles equal to the
                                                      design's in every run
====================================================  =================================================

The mutant is equivalent at the ports, and no test can catch it. Entries
4 and 5 of the window vectors are constant, and they are held in 288
register bits over both lanes and threads.

4 Not Run
=========

Gate-level simulation was not run. It repeats every bench run on each
netlist, so the run tags will fail there as well.
