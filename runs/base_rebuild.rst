.. ============================================================================
.. base_rebuild.rst: rebuilt release 1.3 base against its fingerprint
.. ============================================================================

==================================================
Run Record: Rebuilt Base of Release 1.3
==================================================

1 Run
=====

A metal-only revision of release 1.3 starts from the final database that
make rebuilds from the release's inputs. Run ``base_rebuild`` rebuilt that
database with ``make gds`` from commit ``d2ae31b``, the commit of release
run ``clean_twelfth``, on 8 threads as the release run, in a build folder
of its own (/var/cache/tdmr_base13). The rebuilt final database was then
held to the release's fingerprint, eco/base/release_1_3.txt, which
scripts/base_fingerprint.tcl made from clean_twelfth's 6_final.odb.

The first ``make gds`` was killed in detailed route after 1 h 14 min:

.. code-block:: text

   make: *** [Makefile:120: build/tdmr_det/5_2_route.odb] Error 137

Its cause was not recorded. Other large sessions shared the machine at
the time. A second ``make gds`` resumed at detailed route, since the
earlier stages were complete, and finished in 35 min 33 s. Each make
peaked at 16.4 GB (/usr/bin/time -v). The router's violation counts per
iteration (38,699, 8,219, 6,692, 367, 35, 0) and the ECO stage's lines
equal the release run's:

.. code-block:: text

   eco: routed setup 9.8 ps, hold 6.0 ps
   eco: 0 slew and capacitance violations
   eco: nothing to repair, routed database passed on unchanged

2 Fingerprint
=============

The fingerprint holds one SHA-256 per section over the section's sorted
items (integration notes, section 12.4). Before it was committed, its
signal wire items were compared with clean_twelfth's 6_final.def, written
out in the same form by a throwaway parser. Every segment, patch and via
box on M1 to M7 and V1 to V6 was equal, 1,040,879 segments and patches and
1,101,765 vias. The supply wires gave 51,774 rectangles and 271,347 vias,
as many as the DEF's statements. The path iterator of the Tcl API had
skipped the 159,287 patches, so the generator reads them with the wire
decoder.

On clean_twelfth's database the generator took 45 to 58 s of wall time at
a peak of 2.7 GB on one thread, and two runs gave the same file. ``make
base-check`` passed all 18 sections there, and ``make base-check-bad``
rejected the register ``u_ring.ring_out_data[10]_reg`` moved by one site
(54 DBU):

.. code-block:: text

   base_check: cells    differ      93725 items, reference     93725 items
   FAIL base_check sections differ from eco/base/release_1_3.txt: cells
   base_check: bad input rejected, 1 failures

3 Result
========

``make base-check BASE_DB=/var/cache/tdmr_base13/tdmr_det/6_final.odb``
passed in 46 s at 2.7 GB:

.. code-block:: text

   PASS base_check 18 sections match eco/base/release_1_3.txt

Every section is listed below with the items of the rebuild and of the
release.

==========  ===========  ===========  ========
Section     Rebuild      Release      Result
==========  ===========  ===========  ========
cells            93,725       93,725  match
fill            149,666      149,666  match
pins                289          289  match
outline           2,437        2,437  match
V0                    0            0  match
M1              312,802      312,802  match
V1            3,562,630    3,562,630  match
M2            1,456,642    1,456,642  match
V2              671,298      671,298  match
M3            1,225,737    1,225,737  match
V3              176,093      176,093  match
M4              297,702      297,702  match
V4               88,496       88,496  match
M5              158,909      158,909  match
V5               57,026       57,026  match
M6              237,187      237,187  match
V6              167,502      167,502  match
M7              149,898      149,898  match
==========  ===========  ===========  ========

The sorted item files of both databases were also compared and are
equal. The same generator on the stage databases found every section of
3_place, 4_cts, 5_1_grt, 5_2_route and 5_4_fill equal to the release's.
The rebuilt 6_final.def and 6_final.v equal the release's byte for byte,
and the final report is the same. The odb files are not byte-identical
from 3_place on, and the GDS differs in its header dates, so neither a
byte compare nor make's content stamps (cts.sha onward differ) can stand
in for the fingerprint.

The rebuilt base therefore carries the released cells, fill, pins,
outline and wiring, and ``make meco`` on it starts from the layers of
release 1.3.

4 Not Checked
=============

- The rebuild ran once to its end. Whether other thread counts give the
  same layout was not tried. Release run clean_thirteenth later rebuilt
  the base on 8 threads with a CI run beside it, and it matched in all 18
  sections again.
- ``make meco`` does not run ``make base-check`` by itself. ``make
  revision``, and so ``make signoff``, runs it first, but a ``make meco``
  started by hand needs the check run on MECO_BASE before it.
- Net connectivity is judged only through the wires, and properties that
  carry no shape (dont_touch, net and instance attributes) are not in the
  fingerprint.
