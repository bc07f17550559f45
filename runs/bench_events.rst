.. ============================================================================
.. bench_events.rst: long error events and the start-vector mutant
.. ============================================================================

====================================================
Run Record: Long Error Events and the Start Vector
====================================================

1 Survivor
==========

Sign-off's mutant draw of release 1.5 left mutant 19 alive in run
clean_fourteenth:

::

    19,all,survived,,"rtl/tdmr_pkg.sv:74: bit 6 of '{1'b0, left} + {1'b0, right}' stuck at 1, in the logic of u_ecs1.start_vector (Yosys's $add, pin Y, bit 6 of 7)"

In the mutated netlist this is the carry of the sum for slot s = 3 and
start state a = 0 of lane 1 (vector_gap[17:12] and bits 5:0 of the window
row). With the carry stuck, the sum always saturates to 63, so the start
vector V[0] = min_s sat(G_s + W_s[0]) ignores slot 3. It changes an LLR
only when the best state at one chunk end is off the decided path and its
best continuation has not merged by the next chunk end, where it stands in
slot 3. The error events of the earlier runs merge well inside the
decision depth, so no run reached it.

2 Run llr_events
================

Run llr_events (in the bench list as ``+test=llr_tracks,llr_events``)
checks every LLR exactly against the bench's own max-log pass over the
four-state trellis, cut at the job's start as specification sections 3.3
and 3.4 define the margins. Beats where that differs from the whole-block
LLR are counted, not failed. It sends two families of sectors.

- Open events, 8 sectors: one or both tracks have h0 = h1 (or within 2)
  and alternate in runs of 40 to 200 steps, with taps and noise drawn per
  sector.
- Hidden twins, 12 sectors: only reader 0 sees track b's current bit, and
  b is 1 at every chunk end, so the b = 0 twin ties the decided state and
  takes slot 0 on the tie-break. Its best continuation runs through an
  inverted run of track a and ends in slot 3. The LLR scale is 64, so every
  margin step shows.

On the release 1.5 RTL (default seed):

::

    llr_events open events: margins set by a path open at the job's start in slot 1 on 2780, 2 on 662, 3 on 659
    llr_events hidden twins: margins set by a path open at the job's start in slot 1 on 202, 2 on 2027, 3 on 6764
    llr_events: 37784 beats checked, 58617 det cycles, 6893 ring cycles, 0 cycles of input held off, 0 swept drops

Every beat matched. The open-path counts rank end states by metric and
break exact ties by state index rather than the RTL's candidate index, so
they are for information only.

3 Mutants
=========

A copy of the RTL in the build folder forced one behind[s] term of lane 1
to all ones, chosen by a plusarg. The bench was built with Verilator and
run as ``+test=llr_tracks,llr_events`` with the default seed. The table
gives the beats off for each (s, a).

=====  =====  =====  =====  =====
Slot   a = 0  a = 1  a = 2  a = 3
=====  =====  =====  =====  =====
s = 1  1      788    89     96
s = 2  10     94     244    682
s = 3  19     57     230    2930
=====  =====  =====  =====  =====

All twelve fail, and with no change the run passes. None of the twelve
failed ``llr_tracks,llr_cases`` before this run was added. Over seeds 2 to
7 the case of mutant 19, (3, 0), fails on 13 to 28 beats every time. The
case (1, 0) is weak: one beat at the default seed, and none at seed 4.

``signoff run signoff/tdmr_det.toml --only mutants`` then gave:

=======  ======================  ======================
Draw     Before                  With llr_events
=======  ======================  ======================
all      28 of 30, 1 equivalent  29 of 30, 1 equivalent
control  19 of 20                19 of 20
=======  ======================  ======================

The draw kept its numbers. Survivors 12 (the table's chip enable stuck at
1) and 103 (u_trace0's pending-free count) remain. The bench passed every
run in 52 s, llr_tracks,llr_events in 1.3 s of the 40 s limit.

4 Limits
========

The hidden-twins family rests on the tie-break order of the ranking
network (ties go to the lower index). If that order changes, the family
may stop reaching slot 3 of state 0. It would then stop catching the
mutant, not start failing.
