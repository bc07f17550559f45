.. ============================================================================
.. bench_faults.rst: zone-load and soft-output faults of release 1.4
.. ============================================================================

==============================================
Run Record: Zone-Load and Soft-Output Faults
==============================================

Three faults of the release 1.4 function were mended in the RTL of release
1.5. Each has a bench run of its own, which fails on the release 1.4 RTL
(commit ``e6f93b6``) and passes on the release 1.5 RTL (commit ``9da43d2``).
The runs were made with ``signoff run signoff/tdmr_det.toml --only bench``.

Sector waiting in the input buffer
==================================

A sector opens when its first word is taken at the port. The splitter judged
it open only once that word left the input register and the four-word
buffer, so a ZONE_LOAD that arrived while the first words of a sector waited
there found the detector empty, and the whole sector ran on the new zone.
The zone-load hold, smp_ready's zone-load term and the loader's idle now
judge the sector at the port, and idle also needs the input register and
the buffer empty.

Run zone_pending sends a sector of 3,200 steps and one of 600 with
llr_ready low, so that four words of the second wait in the buffer, and
writes ZONE_LOAD about 2,000 cycles later. It then offers a first word at
each det_clk edge from 4 before to 8 after the COMMAND data beat. Release
1.4 gave:

::

    BENCH FAIL zone_pending: ... ZONE_LOAD behind S2: STATUS.busy reads 0 while sector 1 has 568 of 568 beats to come
    BENCH FAIL zone_pending: ... S2, open at the port before ZONE_LOAD: sector 1 decoded with zone B, expected zone A (2 of 568 beats match zone A)
    BENCH FAIL zone_pending: ... offset 1, 3 words taken before smp_ready fell: sector 8 decoded with zone B, expected zone A (0 of 568 beats match zone A)

Release 1.5 gives:

::

    zone_pending offset 3: first word taken at 4, smp_ready low from 304, words taken before it 300; zone A, expected A
    zone_pending offset 4: first word taken at 24, smp_ready low from 5, words taken before it 0; zone B, expected B
    zone_pending: 8 sectors with the first word taken before the hold, 5 held at the port
    BENCH PASS

det_rst_n during a zone-load copy
=================================

The loader's reset cut a copy, the 31-cycle hold-off after the reset let a
sector open on the lanes' mix of two zones, and a request that a ring reset
dropped inside the hold-off was never run again. The copy phases and lane
strobes now have no reset, so a started copy completes through det_rst_n,
and the sample port is held for the hold-off and one cycle more.

Run zone_reset lowers det_rst_n for 8 det_clk cycles at each offset from 10
to 16 cycles after the COMMAND data beat, alone, followed by ring_rst_n, and
with ring_rst_n first, while a sector's first word waits at the port. A
second sector follows once busy clears, and 20,000 cycles later at offset 13.
Release 1.4 failed at 6 of the 7 offsets in each arrangement, with 30
failed checks in all:

::

    BENCH FAIL zone_reset: ... det reset at offset 11, sector offered during the reset: sector 2 decoded with neither zone whole, 1 of 568 beats match zone B, 188 match zone A; ...
    BENCH FAIL zone_reset: ... det then ring reset at offset 14, sector right after it: sector 23 decoded with neither zone whole, 1 of 568 beats match zone B, 52 match zone A; ...

Release 1.5 decodes every sector with zone B whole:

::

    zone_reset ring then det reset at offset 16: sector during the reset on zone B, sector after on zone B
    zone_reset: 23856 beats checked, 129983 det cycles, 15286 ring cycles, 849 cycles of input held off, 0 swept drops
    BENCH PASS

Per-track LLR
=============

The history kept one competitor per merge, the group's second-best
candidate, so a track whose best competing path was never the group's
second best left with an overstated LLR. The update now records the merge
values of all four extensions into each group best and keeps exact max-log
costs in a window matrix and in the backward pass (specification, sections
3.3 and 3.4).

Run llr_tracks uses a zone with every table entry 0, TARGET0 0xF627_080E and
TARGET1 0x0AEC_271D, SCALE 0x2020, and sectors of 600 to 1,800 steps of
random bits, noiseless and with uniform noise of +-24. The bench computes
the exact max-log margin itself, by a forward-backward pass over each
block's 4-state trellis, and checks every LLR against it.

=================  ==========================  ==========================
Stream             Release 1.4, LLRs off       Release 1.5, LLRs off
=================  ==========================  ==========================
Noiseless          llr_a 4,667 of 4,672,       0 of 4,672
                   llr_b 0
Noise +-24         llr_a 4,006 of 6,480,       0 of 6,480
                   llr_b 2,571
=================  ==========================  ==========================

Every difference on release 1.4 overstated the LLR. The bench's windowed
max-log value, with the free end where each chunk is decoded, equals the
whole-block value on every beat of both streams, so the decision depth
costs nothing here. On the noiseless stream llr_a is +-22 and llr_b +-19
except on 6 and 4 beats at block ends, where the free end state gives
smaller values.

Synthesis of release 1.5 gave 87,249 cells, against 83,579 for the RTL of
commit ``e6f93b6`` (ecs 16,993 against 15,508 each, traceback 6,683
and 6,623 against 6,369 and 6,353). The window matrix holds 96 bits per
context against 216 for the old window vectors.
