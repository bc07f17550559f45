.. ============================================================================
.. register_names.rst: register names of unpacked arrays and the RTL comparison
.. ============================================================================

==================================================
Run Record: Register Names and the RTL Comparison
==================================================

1 The Failure
=============

Runs ``clean_sixth`` and ``clean_ninth`` failed sign-off's RTL comparison
(the ``rtl`` group), and signoff/pending carried the failure as a 'tool:'
row. Sign-off 1.6d was run again on clean_ninth's final database
(``signoff run --only rtl``, 4 cores) and failed the same way, with a
clearer report:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 368 s
           fail registers: 814 of 12016 registers' next states differ from the RTL:
             u_ecs0.beat_b[100], u_ecs0.beat_b[101], ... and 809 more
           note: 762 registers of the RTL have no partner:
             u_ecs0.g_merge_thread[1].thread_merge[5][34], ... and 757 more
           note: 762 registers of the final netlist have no partner:
             u_ecs0.candidate_b[104]_reg, ... and 757 more
           note: every difference comes through those registers

Of the points that it listed, 1,524 were registers found in one netlist
only, all of them elements of unpacked arrays (``thread_merge``,
``candidate_b``, ``current_metric``, ``other_metric`` and ``merge_delta``
of u_ecs0, and ``thread_merge`` of u_ecs1). The rest were registers fed by
them.

2 Cause
=======

Synthesis (flow/lib/synth.tcl) reads the RTL with
``--no-implicit-memories``, so an unpacked array becomes one flat vector:
``logic [35:0] thread_merge [6]`` is a 216-bit vector whose element 0 holds
the top bits, and its registers are named ``thread_merge[0]_reg`` to
``thread_merge[215]_reg``. The RTL comparison reads the arrays as memories
and names each register by element and bit, ``thread_merge[5][34]``. The
comparison pairs most such registers by function. In u_ecs0 and part of
u_ecs1 it did not, and the registers behind them were then left unmatched
or undecided. The 'tool:' reason given before (a smaller conflict budget on
the region clock tree's netlist) did not name this cause, and the row is
removed.

3 Fix
=====

After flattening, synthesis reads the RTL a second time, with memories, in
a design of its own, and takes each array's element width and count from
its memory cells (103 arrays). Each flat register of such an array is
then renamed: flat bit k of an array of SIZE elements of WIDTH bits
becomes bit k % WIDTH of element SIZE - 1 - k / WIDTH. The order of
elements in the flat vector was read from a four-line test module. The
second reading comes after synthesis, so it can't change what synthesis
does; the first attempt put it before synthesis, and the netlist then
differed in structure (556,593 against 557,725 lines) and was not used.

``make synth`` of the fix named 6,810 registers by element and bit, in
1 min 31 s. Its netlist has clean_ninth's 556,593 lines and the same cells
by type. With the numbers of internal nets (``_000015_``) and the register
instance names masked, the two netlists sorted line by line are equal.

4 Check on clean_ninth's Layout
===============================

The same mapping was applied by a session script to a copy of
clean_ninth's final database (6,810 instances renamed), and sign-off's RTL
comparison was run on that copy (``signoff run --only rtl``, 4 cores):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 440 s
           note: not a full proof: 341 of 39211 compare points rest on 20000
             random cycles (u_bm0.product[0][100], ... and 338 more)

The session script was not committed; the mapping that it applied is the
one in flow/lib/synth.tcl. The stand-in check scripts/synth_match.sh, which
held the synthesized netlist to the one compared in run clean_fifth, is
removed with the row, since the netlist's names now change by design.
