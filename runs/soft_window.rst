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
specification, section 3.4, started at step k + W from the list at that
step. It therefore counts the merges within W steps after the bit and the
list at step k + W. The longest window, 96 steps, is the reference, so only
bits with 96 later steps in their block are counted (151,040 LLRs per noise
level, both tracks). A window changes an LLR when its 6-bit value differs
from the reference.

2 Results
=========

The fraction of LLRs that each window changes is listed below, in percent.

======  ========  ========  ========  ========
W       noise 8   noise 14  noise 20  noise 28
======  ========  ========  ========  ========
1       11.594    28.743    34.845    37.991
2       2.795     11.945    16.150    16.719
4       0.612     4.051     5.593     5.828
8       0.354     1.398     1.723     1.811
10      0.270     0.998     1.143     1.167
11      0.252     0.859     0.957     0.944
12      0.219     0.745     0.787     0.812
16      0.158     0.414     0.407     0.401
24      0.096     0.157     0.109     0.103
32      0.059     0.056     0.039     0.025
33      0.053     0.053     0.040     0.024
48      0.030     0.013     0.007     0.008
64      0.019     0.001     0.001     0.001
======  ========  ========  ========  ========

The run prints, per noise level, the shortest window from which every
longer one changes fewer than 1% of the LLRs, and the change at the
design's own depth (from the bit to the end of the chunk after its own, 33
to 64 steps):

::

    soft_window: noise 8 settles at window 4
    soft_window: noise 14 settles at window 10
    soft_window: noise 20 settles at window 11
    soft_window: noise 28 settles at window 11
    soft_window: noise 8 design depth changed 53 of 151040 (0.035%)
    soft_window: noise 14 design depth changed 25 of 151040 (0.017%)
    soft_window: noise 20 design depth changed 14 of 151040 (0.009%)
    soft_window: noise 28 design depth changed 18 of 151040 (0.012%)

The same run compares every margin that the model's decode jobs released,
through the window vectors and the start vector, with the backward pass
over the same depth, wherever the job started on the decided path's node.
None of 82,240, 73,248, 68,832 and 67,936 margins differ.

3 Conclusion
============

A window of 11 steps is the longest that any of the four levels needs for
fewer than 1% of the LLRs to change. The design's depth of 33 to 64 steps is
at least that, and at its shortest (33 steps) it changes 0.024% to 0.053% of
the LLRs against 96 steps. These figures are from the model with the
competitor taken among the extensions of slots 0 to 3 (design review case
S8). Before that change the same run settled at windows 10 to 13.

The study covers M = 6 and one channel with its plain coefficients only. It
measures agreement between windows of the update, not the error rate of the
LLRs at the decoder, and it does not cover the directed competitor cases
that the update does not see (specification, section 10).
