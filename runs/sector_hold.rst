.. ============================================================================
.. sector_hold.rst: sector numbers and blocks held in flight
.. ============================================================================

=====================================================
Run Record: Sector Numbers and Blocks Held in Flight
=====================================================

1 Change
========

Bench run tags had shown that a 4-bit sector number could repeat while the
earlier sector with that number still had beats to come, and that up to 29
blocks could be in flight against the twelve of the plan (run record
bench_tags, design review case S9). The splitter now counts the blocks in
flight of each context with their sector numbers, from a block's first word
until traceback reports its last beat taken at the port. A word that opens a
block waits while its context has three blocks in flight, and the first word
of a sector waits at the port while a block in flight carries its number
(specification, sections 3.1 and 3.5; interface specification, section 2.1).

2 Bench
=======

With the new RTL, run tags still failed in its third and fourth groups,
where every sector is queued before any beat leaves.

.. code-block:: text

   BENCH FAIL tags: ... lane 0: sector number 2 repeats, beat 2003f7df
     (sector 2 block 0 index 63 ...) fits both sector 34 and sector 50

The bench's alias check compared each beat with every queued sector,
including sectors whose first word the detector had not yet taken. A
sector takes its number when it opens, so the check now counts only opened
sectors, as its sector-number watch already did. Two checks were added from
the interface specification: no sector opens while an earlier sector with
its number has beats to come (every run), and in run tags a first word may
wait at the port longer than eight cycles only while its number is in
flight, and is taken within eight cycles of the earlier sector's last beat.
Run tags gained a group of one-block and one-word sectors with both
channels held, in which a returning number must be held and then released.

The changed bench was run on a scratch copy with smp_split, traceback and
the top taken from before the fix, where run tags fails with 25 errors:

.. code-block:: text

   sector 16 opens under number 0 while sector 0 has 168 beats to come
     (first, det cycle 1697)
   lane 1: sector number 0 repeats ... (det cycle 2011, as before)
   tags: 29 blocks had beats to come at once, against the specification's twelve

The figures of ``signoff run --only design,bench,coverage,mutants`` before
and after the fix are listed below.

===============================  ====================  ====================
Figure                           Before (e6d79e1)      Commit 9b8256b
===============================  ====================  ====================
Bench runs passing               11 of 12              12 of 12
Throughput (pairs per 1,000)     1,750                 1,750
Workload cycles                  24,566                24,566
Lines / branches covered         not measured          99.49% / 99.40%
Mutants caught, all              not drawn             27 of 30
Mutants caught, control          not drawn             19 of 20
Simulation, all runs             7.4 s                 6.4 s
===============================  ====================  ====================

The default draw on the new RTL first left two survivors in the new logic:
the slot constant of the sector-number list (smp_split.sv, line 288) and
smp_last stuck at 0 in the port framing (line 679). Both only made a hold
longer. The release-latency check catches the first (sector 68 still held
12 cycles after its number was free) and the in-sector check the second
(smp_ready low for 9 cycles inside a sector). The survivors left are the
earlier ones: write_record bit 65 and the table's chip enable, invisible at
the ports, the ECS window-vector bit shown equivalent in run record
bench_tags, and the pending-free count of run record bench_first.

3 Not Checked
=============

The eight-cycle release bound is the bench's limit and the interface
specification's figure. The RTL took at most four cycles in these runs. A
scratch run of 160 random sectors of 2 to 1,400 steps with long llr_ready
drops, over ten seeds, kept at most 16 numbers and 12 blocks in flight
without a stall. It is not part of the bench. Gate-level simulation, timing
and layout of the change are judged by the release run.
