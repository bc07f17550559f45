.. ============================================================================
.. soft_window.rst: LLR change against the merge window length
.. ============================================================================

==================================
Run Record: Soft-Output Window
==================================

1 Run
=====

``make soft-window`` builds model/soft_window.sv with Verilator and runs it
on the reference model at M = 6 (MW = 6). Each of four noise levels gets 20
sectors of 4,480 steps of random bits through the bench's workload channel
(taps 36, 18, 10, 5 and 10, 5, 36, 18), with uniform noise of the given
amplitude, one step in 64 at three times the amplitude, and the bench's
plain zone rows with their own fixed seed. The scales are 32.

For each kept bit k of a block, on the path that the block's last step
decides, the LLR with window W is formed by the backward pass of the
specification, section 3.4, started at step k + W from the group bests at
that step. It therefore counts every path of the four-state trellis that
ends at step k + W. The longest window, 96 steps, is the reference, so only
bits with 96 later steps in their block are counted (151,040 LLRs per noise
level, both tracks). A window changes an LLR when its 6-bit value differs
from the reference.

The figures below are from the update with the merge values of every group
best and the window matrix (specification, sections 3.3 and 3.4). The
previous figures came from the update that kept one competitor per merge.

2 Results
=========

The fraction of LLRs that each window changes is listed below, in percent.

======  ========  ========  ========  ========
W       noise 8   noise 14  noise 20  noise 28
======  ========  ========  ========  ========
1       13.927    36.862    42.223    49.337
2       3.581     17.466    21.440    25.620
3       0.930     8.614     11.059    13.497
4       0.253     4.377     5.684     6.906
6       0.026     1.164     1.496     1.741
7       0.011     0.594     0.779     0.841
8       0.005     0.297     0.399     0.405
10      0         0.073     0.114     0.083
12      0         0.021     0.030     0.023
16      0         0.001     0         0.001
17      0         0.001     0         0
18      0         0         0         0
======  ========  ========  ========  ========

Every window from 18 to 64 steps leaves every LLR at its 96-step value. The
run prints, per noise level, the shortest window from which every longer
one changes fewer than 1% of the LLRs, and the change at the design's own
depth (from the bit to the end of the chunk after its own, 33 to 64 steps):

::

    soft_window: noise 8 design depth changed 0 of 151040 (0.000%)
    soft_window: noise 8 settles at window 3
    soft_window: noise 14 design depth changed 0 of 151040 (0.000%)
    soft_window: noise 14 settles at window 7
    soft_window: noise 20 design depth changed 0 of 151040 (0.000%)
    soft_window: noise 20 settles at window 7
    soft_window: noise 28 design depth changed 0 of 151040 (0.000%)
    soft_window: noise 28 settles at window 7

The same run compares every margin that the model's decode jobs released,
through the window matrix and the start vector, with the backward pass over
the same depth, wherever the job started on the decided path's node. None
of 82,240, 73,248, 68,832 and 67,936 margins differ.

The two updates compare as listed below.

==========================  ================  ==============
Figure                      Previous update   Current update
==========================  ================  ==============
Window that settles (1%)    4, 10, 11, 11     3, 7, 7, 7
LLRs changed at 33 steps    0.024% to 0.053%  0
LLRs changed, design depth  0.009% to 0.035%  0
==========================  ================  ==============

3 Conclusion
============

A window of 7 steps is the longest that any of the four levels needs for
fewer than 1% of the LLRs to change, and no window of 18 steps or more
changes any. The design's depth of 33 to 64 steps is therefore enough, and
at that depth the released LLRs equal those of a 96-step window.

The study covers M = 6 and one channel with its plain coefficients only. It
measures agreement between windows of the update, not the error rate of the
LLRs at the decoder.
