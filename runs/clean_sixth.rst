.. ============================================================================
.. clean_sixth.rst: first clean run of the region clock structure
.. ============================================================================

==================================================
Run Record: First Clean Run of the Region Clocks
==================================================

1 Run
=====

``make signoff RECORD=1`` ran on a fresh clone of commit ``ab190b5``,
with build/ a new cache folder, on 8 threads. The commit carries the
region clock structure of trial a9 (run record clock_structure), the
clock-path slew limit and its check, the ECO stage between route and
fill, and scan_en timed in the shift mode. Nothing in the clone changed
during the run. A second run of another commit shared the machine from
its detailed route on.

2 Verdict
=========

.. code-block:: text

   PASS  slack        36 of 36 items passed, 401 s
   FAIL  rtl          5 of 6 items passed, 881 s
   SIGNOFF FAIL tdmr_det (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL clock_insertion SS max 365.1 ps, min 217.7 ps, limit 350 ps, 12147 sinks, 118 over the limit

Two checks failed.

- The RTL comparison left 814 of 12,016 registers of u_ecs0 unmatched or
  undecided, with 762 registers of each side without a partner
  (u_ecs0.g_merge_thread[1].thread_merge[5][34] in the RTL,
  u_ecs0.candidate_b[104]_reg in the netlist). The synthesized netlist
  of this run is byte for byte that of run clean_fifth, whose RTL
  comparison passed, and sign-off's equivalence check proved this run's
  final netlist equal to it (12,533 of 12,533 registers). Section 4
  gives the runs that located the failure.
- The insertion check read 217.7 to 365.1 ps at SS against the 350 ps
  target. Global route split two branch nets and two trace job leaves
  twice each after the tree had been balanced, which put up to two
  buffers ahead of whole regions (run record clock_structure).

3 Figures
=========

The table compares the run with clean_fifth.

==============================  ===================  ===================
Figure                          clean_fifth          clean_sixth
==============================  ===================  ===================
Setup at SS (func / shift)      +3.9 / +602.6 ps     +8.2 / +583.9 ps
Hold at SS / TT / FF            +22.2 / +11.3 /      +14.3 / +11.8 /
                                +1.4 ps              +5.0 ps
Register skew (sign-off)        84.6 ps              85.7 ps
Port skew (sign-off)            40.4 ps              59.4 ps
Insertion at SS (script)        216.9 to 318.0 ps    217.7 to 365.1 ps
Worst clock-path slew at SS     143.7 ps             62.8 ps
Register clock slew at TT       58.7 ps              46.3 ps
Placed cells                    94,971               92,704
IR drop, worst rail             2.26%                2.31%
Power                           96.0 mW              96.1 mW
==============================  ===================  ===================

The ECO stage found setup at +8.2 ps and hold at +4.0 ps on its own
extraction, repaired one slew miss and one hold endpoint, and rerouted
five nets to 0 markers:

.. code-block:: text

   eco: routed setup 8.2 ps, hold 4.0 ps
   eco: 3 cells new, resized or moved, 5 nets to reroute
   eco: 0 markers, 0 unrouted nets

The clock slew check passed in both modes and all three corners, with the
worst pin at 62.8 ps (a tree buffer input at SS) against 85 ps.

4 RTL Comparison
================

The comparison was run alone (``signoff run --only rtl``) on databases of
this run and others, each given as the final layout of a build folder.

========================================  ==========  =======  ==========
Database                                  AIG         SAT      Result
========================================  ==========  =======  ==========
clean_fifth, final                        207 KB      3,000    pass
clean_sixth, final (rerun)                \-          100      fail, same
clean_sixth, detailed route               \-          100      fail
clean_sixth, clock stage                  545 KB      100      fail
clean_sixth, clock stage, gate pads out   \-          100      fail
clock stage of the tree builder's tree    \-          3,000    pass
(trial e3, clean_sixth's placement)
========================================  ==========  =======  ==========

The failure follows the region clock script and nothing later: it is
there on the clock stage database, it stays when the pads ahead of the 35
padded clock gates are taken out, and the same placement with the tree
builder's own tree passes. The check builds a miter 2.6 times larger on
the region tree, runs its SAT sweep at 100 conflicts instead of 3,000,
and leaves registers unmatched whose names are in both designs. The
clock depth of the failing registers (9 to 12 cells from the pin) lies
within that of passing ones (7 to 13), so depth alone is not the cause.
Since sign-off's equivalence check proves the final netlist equal to the
synthesized one, which is byte for byte the netlist that passed this
comparison in clean_fifth, the failure is taken as a limit of the check.
signoff/pending lists it as a 'tool:' row, and scripts/synth_match.sh
stands in: it fails unless the synthesized netlist is that one, and it
rejects a copy with one line added.

That reading was wrong. A later rerun on run clean_ninth's final database
named the unmatched registers: elements of unpacked arrays, which
synthesis named by flat bit and the check by element and bit. With the
registers renamed, the check passed on that database; synthesis now names
them so, and the row and the stand-in are removed (run record
register_names).

5 Fix
=====

Global route no longer touches the clock tree (commit ``4aa8062``). A
clone of each slow net's driver was tried first and stopped the stage
(runs clean_seventh and clean_eighth, run record clock_structure).
