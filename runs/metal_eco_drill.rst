.. ============================================================================
.. metal_eco_drill.rst: metal-only ECO drill on release 1.3 and a test base
.. ============================================================================

==================================================
Run Record: Metal-Only ECO Drill
==================================================

1 Drill on Release 1.3
======================

``make meco ECO=drill_revision
MECO_BASE=/var/cache/tdmr_rel16/tdmr_det/6_final.odb`` ran on release run
clean_twelfth's final database (commit ``d2ae31b``), which it reads and
never writes, on 4 threads. The drill is no release. The patch,
eco/drill_revision, raises the revision to 0x01 through bit 0's tie-high
and puts a spare buffer pair ahead of ``u_ring.ring_out_data[10]_reg/D``.
Its rtl.patch makes ring_node read bit 0 from the tie-high, as the metal
change does. It ran four times, the fourth on the base rebuilt by release
run clean_thirteenth (section 1.5).

===========  ==========  ========================================================
Run          meco.tcl    Result
===========  ==========  ========================================================
first        d2ae31b     stopped at the first spare (ODB-0370, spares are dont_touch)
second       59adbd1     edits applied, route ended with 6 shorts, no database
third        c26ca6e     0 markers; frozen, equiv, routing, drc and lvs passed
fourth       1cfbccf     0 markers; frozen, equiv, routing, drc and lvs passed
===========  ==========  ========================================================

1.1 Shorts of the Second Run
----------------------------

The second run took 43 min 39 s at a peak of 17.8 GB. Its route ended
with 6 shorts on M2 and M3:

=====================================  =======================================
Nets                                   Place
=====================================  =======================================
net5617_meco_1, net5617_meco_2 and     the spare group in centre_west_north,
_012736_, net6148                      x 90.8 to 91.8 um, y 149.4 to 155.7 um
net4456 (a scan-enable branch whose    x 163.0 to 163.6 um, y 50.8 to 55.1 um
wire the pin-access rerun destroyed)
and _047002_, _060459_, _060462_
=====================================  =======================================

The router's own lines show the cause. The final database keeps the
global-route guides of every net, so the incremental route read all of
them and ran track assignment and the first routing pass on the whole
block, not on the six changed nets:

.. code-block:: text

   [INFO DRT-0157] Number of guides:     924449
   [INFO DRT-0184] Done with 434976 vertical wires in 9 frboxes and 311893 horizontal wires in 6 frboxes.
   [ERROR DRT-1231] Pin u_ecs1.vector_gap\[33\]_reg/SE does not have access point

Every net was ripped up and routed again from its old guides, and pins of
untouched nets (net4456, u_ecs1.next_merge[52], net4416) lost their
access points in that pass. Destroying those nets' wires and running
again cleared the access failures, but the block-wide reroute converged
to shorts at the spare group and on net4456 that its later iterations
did not clear. Pin access had reported no pin without an access point
before routing (``#stdCellPinNoAp = 0``), so the failures came from the
reroute of unchanged wires, not from the edits.

The ECO stage of run dev_d1 (run record eco_stage, section 9) shares the
cause: its log shows 925,077 guides read, track assignment over 435,303
vertical wires, the same failing pin ``u_ecs1.vector_gap[33]_reg/SE`` on
net4456, and 13 markers held from the fourth iteration on. The main
flow's ECO stage is left as it is, since a change there would move the
base that release 1.3's masks were made from.

1.2 Fix
-------

The route of a metal-only ECO now runs in three steps:

#. meco.tcl makes the edits on the base database, destroys the changed
   nets' wires and writes 6_edit.def.
#. meco_route.tcl reads that DEF in a session of its own, without
   guides, and turns the wires of every unchanged net into special
   wires, which the router treats as fixed: each segment and via as the
   wire path gives it, and each RECT patch as the DEF gives it. Global
   route then routes only the changed nets, congestion allowed, with no
   capacity on M2 and M3, and the detailed route follows. A marker
   against a held net frees that net, and the session runs again from
   the edited DEF, at most five rounds.
#. scripts/meco_splice.py replaces the routed nets of 6_edit.def with
   their routed entries, and meco_final.tcl reads the result, sets
   dont_touch and LOCKED again, writes the database and netlist, and only
   then judges the markers and whether the last round still freed a net.

The patches and the layer limit came from the development runs of
eco/cmd_lost on the same base, which section 1.4 describes. The third
drill run below used neither; section 1.5 repeats the drill with both.

1.3 Third Run
-------------

The third run took 6 min 43 s at a peak of 5.1 GB with synthesis,
GDS, the wire comparison and the timing of both databases; the route
session itself took 3 min 27 s:

.. code-block:: text

   meco: 2 spares used, 6 nets to reroute
   meco_route: 92993 nets held, 6 changed nets to route
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 0.
   meco_route: round 1 ends with 0 markers
   meco_route: 6 changed and 0 freed nets routed
   meco_splice: 5 nets spliced into build/meco/drill_revision/6_final.def.new
   meco: 0 markers, 0 unrouted nets

The edits chose the same spares as before. The wire comparison found
6 nets with other routing, all of them the patch's own, so no net was
rerouted beyond the patch. The changed nets' wiring by layer is listed
below.

=======  =============  =============
Layer    Base           ECO
=======  =============  =============
M2       9.1 um         10.6 um
M3       38.4 um        35.9 um
M4       12.9 um        1.2 um
M5       72.5 um        1.5 um
M6       0              11.6 um
M7       0              73.1 um
V1..V6   103            133
=======  =============  =============

The revision net's 72 um run moved from M5 to M7, because global route
counts the held wires as blockages and saw the lower layers as full.
Timing on the flow's extraction did not move the block's worst figures
(setup at SS +9.8 ps, hold at FF +6.0 ps). At the buffered register,
setup went from 4,796.4 to 4,753.6 ps and hold from 79.0 to 100.7 ps.

Sign-off judged the third run with

.. code-block:: text

   signoff run signoff/tdmr_det_meco.toml --only frozen,equiv,routing,drc,lvs \
     --out build/so_drill -D base=/var/cache/tdmr_rel16/tdmr_det -D eco=build/meco/drill_revision

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 108 s
   PASS  frozen       3 of 3 items passed, 194 s
   PASS  lvs          7 of 7 items passed, 307 s
   PASS  drc          3 of 3 items passed, 690 s
         note: the deck ran on 94 of the die's 468 windows; --seed draws others
   PASS  routing      7 of 7 items passed, 708 s
   SIGNOFF PARTIAL tdmr_det_meco (not signed off): 5 passed; not run: ...

frozen reported 0 changes in base_layers, pins and outline, and
nets_rerouted 6.

1.4 Development Runs of eco/cmd_lost
------------------------------------

eco/cmd_lost reroutes 23 nets, two of them the ring_clk reset nets
(``ring_rst`` and ``net1996``) with their whole fanout. Its development
runs read clean_twelfth's final database. Sign-off's routing check failed
the first two of them, meco_cmd_patchless and meco_cmd_corner, though the
router had ended with 0 markers on each:

.. code-block:: text

   fail rules/Corner_Spacing/M4: 1 in .../violations.txt: net1996 and net432 at 97.321 100.116 um
   fail rules/Corner_Spacing/M3: 1 in .../violations.txt: net434 and ring_rst at 99.855 97.374 um

The first marker came from a shape that the held wires lacked. The wire
path iterator of the database leaves out the RECT patches of a wire, and
net432's patch ``M4 ( 97260 100140 ) RECT ( 0 -12 49 12 )`` reached 24 nm
from net1996's new VIA45, which the router could not see. Release 1.3
holds 159,223 such patches; they are now read from the edited DEF and held
with the rest. The second marker stands between a VIA34 of ring_rst and
the end of net434's M3 wire, 18 nm across and 7 nm along, where both
shapes were held or routed, so the router does not judge that corner rule
against special wires.

Two guards were tried and not kept. Freeing every held net within a
Euclidean corner distance (20 nm on M2 and M3, 40 nm above) freed 13
nets in the first round and 21 in the second, since the freed nets' own
new wires met other held ones; the same rule counts 539 such pairs in a
20 by 17 um window of release 1.3 itself, which sign-off passes, so it is
not sign-off's rule. Caps on the held shape in each such gap left shorts
at pins that the routed nets could not leave, and had not converged when
it was stopped in its third round. The change kept is to give global route no capacity on M2
and M3, so that the changed nets' guides run on M4 and above. The changed
nets' M2 and M3 wire fell from 47.8 and 127.5 um to 18.8 and 35.5 um, and
sign-off's routing and DRC passed on that development run, meco_cmd_m4
(7 of 7 and 3 of 3 items). Its full sign-off was cut off with the machine
before it ended; release run clean_thirteenth judged the same edits in
full.

1.5 Fourth Run
--------------

The fourth run used the route of section 1.2 as committed, with the
patches and no M2 and M3 capacity for the changed nets. It read the base
of release run clean_thirteenth in place, which had matched the release
1.3 fingerprint in all 18 sections, and ran in a checkout of its own
(run meco_drill_final):

.. code-block:: text

   make meco ECO=drill_revision MECO_BASE=/var/cache/tdmr_rel17/tdmr_det/6_final.odb

.. code-block:: text

   meco: 2 spares used, 6 nets to reroute
   meco_route: 92993 nets held with 159269 patches, 6 changed and 0 freed nets to route
   meco_route: 0 markers, none on a held net
   meco_route: 6 changed and 0 freed nets routed
   meco_splice: 5 nets spliced into build/meco/drill_revision/6_final.def.new
   meco: 0 markers, 0 unrouted nets

The route ended with 0 markers in one round. Of the 6 changed nets, the
revision bit's old tie-low net kept one pin and no wire, so 5 were
spliced. The wire comparison found 6 nets with other routing, all of them
the patch's own, and the components, pins and supply nets unchanged. The
changed nets' wiring by layer is listed below.

=======  =============  =============
Layer    Base           ECO
=======  =============  =============
M2       9.1 um         5.1 um
M3       38.4 um        6.1 um
M4       12.9 um        3.8 um
M5       72.5 um        32.1 um
M6       0              11.6 um
M7       0              73.1 um
V1..V6   103            117
=======  =============  =============

On the flow's extraction the block's worst figures did not move (setup at
SS +9.8 ps, hold at FF +6.0 ps), and at the buffered register setup went
from 4,796.4 to 4,759.1 ps and hold from 79.0 to 98.2 ps. ``make meco``
took 10 min 44 s at a peak of 5.3 GB on 4 threads. Sign-off judged it in
22 min 12 s at a peak of 10.6 GB on 4 cores:

.. code-block:: text

   signoff run signoff/tdmr_det_meco.toml -j 4 --only frozen,equiv,routing,drc,lvs \
     --out build/so_drill -D base=/var/cache/tdmr_rel17/tdmr_det -D eco=build/meco/drill_revision

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 116 s
   PASS  frozen       3 of 3 items passed, 211 s
   PASS  lvs          7 of 7 items passed, 319 s
   PASS  routing      7 of 7 items passed, 730 s
   PASS  drc          3 of 3 items passed, 1328 s
         note: the deck ran on 94 of the die's 468 windows; --seed draws others

frozen found 0 changes in base_layers, pins and outline with 6 nets
rerouted, and equiv proved 12,533 of 12,533 registers equal to the
synthesis of the drill's RTL.

2 Not Checked on Release 1.3
============================

- The drill was judged on the groups above only; timing, IR and the
  other groups of the full configuration ran on the release 1.4
  revision instead (run record clean_thirteenth).
- drc drew 94 of the die's 468 windows, and whether they cover the
  changed wires was not read.

3 Release Base
==============

clean_twelfth's final database holds the 1,500 spares and their table
(spares.csv), and the 16 revision cells. The first three drill runs read
it in place, and the fourth read the rebuilt base of clean_thirteenth,
which matched it in every section of the fingerprint. Each wrote only
under build/meco/drill_revision of another checkout.

4 First Trial on a Test Base
============================

The procedure was first tried on a test base built from release 1.2,
before the release 1.3 database existed. That trial is recorded below.

4.1 Base
--------

Release 1.2 (run ``clean_eleventh``) carries neither spare cells nor
revision tie cells, so the drill ran on a test base built from a copy of
that run's 6_final.odb by tests/meco/dev_base.tcl. The test base is no
release, and the drill changes no product revision.

The script removed 3,709 filler and decap cells in three windows, added
61 cells there and placed them by detailed placement with every other
cell locked, then filled the gaps again and routed the new and changed
nets (4 threads, 18 min 27 s, 16.9 GB, router markers 241, 13, 7 and 0).
The cells added are listed below.

=============================  ===============================================
Cells                          Use
=============================  ===============================================
3 spare groups (21 cells)      ``spare_ring``, ``spare_middle``, ``spare_east``,
                               each a TIELOx1, two BUFx2, two INVx2, a NAND2x1
                               and a NOR2x1, inputs on the group's ``_tielo``
8 tie pairs (16 cells)         ``u_ring.g_revision[K].u_high`` (TIEHIx1) and
                               ``u_low`` (TIELOx1) for ID bits 7:0
24 gates                       the read select of address 0 and, for each bit,
                               u_low AND select, ORed into the D pin of
                               ``u_ring.ring_out_data[K]_reg``
=============================  ===============================================

With every bit on u_low the test base has the function of release 1.2.
It writes build/meco_dev/spares.csv in the table's columns (name, master,
kind, region, x, y). Its own equivalence with release 1.2 was not run.

4.2 Patch
---------

eco/drill_revision/ raises the revision to 0x01 and puts a spare buffer
pair ahead of one register, as a hold fix would:

.. code-block:: text

   tie u_ring.g_revision[0] high
   insert u_ring.ring_out_data[10]_reg/D BUF 2

Its rtl.patch changes RING_ID in rtl/tdmr_pkg.sv from 32'h7D3E_0100 to
32'h7D3E_0101. The buffer pair went ahead of
``u_ring.ring_out_data[10]_reg/D``, the ring output register with the
least hold outside the revision byte. On the release's own parasitics
(6_final.spef of ``clean_eleventh``) that pin had 4,793 ps of setup slack
and 32.9 ps of hold, so the pair's delay costs no setup that matters. On
the test base it reads 4,757 ps and 37.0 ps (section 5), since the
revision gates load the ring node's frame registers.

4.3 Run
-------

``make meco ECO=drill_revision MECO_BASE=build/meco_dev/6_final.odb`` ran
twice on 4 threads (section 6 gives the reason). The second run, on the
test base with its nets renamed, took 23 min 2 s at a peak of 17.8 GB
(/usr/bin/time -v), and its steps took the times below. Synthesis did not
run again, since its inputs had not changed. The first run synthesized in
1 min 13 s and took 23 min 20 s in all.

===========================================  ===============
Step                                         Wall time
===========================================  ===============
Synthesis of the patched RTL copies          1 min 13 s (first run)
ECO session (edits, route, views)            17 min 55 s
Pin access / detailed route                  5 min 26 s / 11 min 29 s
GDS                                          14 s
Wire comparison                              8 s
Extraction and timing, base and ECO          2 min 18 s and 2 min 23 s
===========================================  ===============

Both runs chose the same spares, rerouted the same nets, gave the same
router markers and the same wire and timing reports. The session's own
lines were:

.. code-block:: text

   meco: 21 spares read from build/meco_dev/spares.csv
   meco: 2 spares used, 6 nets to reroute
   meco: tie u_ring.g_revision[0] high: 1 loads from u_ring.g_revision\[0\].u_low/L to u_ring.g_revision\[0\].u_high/H
   meco: spare spare_ring_buf_0 BUFx2_ASAP7_75t_L BUF ring 18.6 um from (96.2, 133.0)
   meco: spare spare_ring_buf_1 BUFx2_ASAP7_75t_L BUF ring 18.7 um from (96.2, 133.0)
   meco: insert _060917_: 2 BUF, 1 loads moved to _060917__meco_2
   [INFO DRT-0199]   Number of violations = 41.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   meco: 0 markers, 0 unrouted nets

The markers of iterations 1 and 2 were shorts and corner spacing on M2
and M3 between the new buffer nets and their neighbours at the spare
group (102.3 to 102.8 um, 145.5 um), and cut spacing on V4 of
``_060917_``. No pin access failed.

4.4 Wires
---------

scripts/meco_wires.py compared the base and ECO DEF files. Cells (fill
included), pins and supply nets were unchanged. Nine nets route
differently. The six that the patch changed are ``_060917_`` (the D net of
``ring_out_data[10]``), the two new buffer nets, the u_high and u_low
nets of bit 0, and the spare group's tie net. The router also rerouted
three neighbours to clear its markers (``_000729_``, ``_000762_``,
``net2856``). The wiring of these nine nets by layer is listed below.

=======  =============  =============
Layer    Base           ECO
=======  =============  =============
M2       42.2 um        18.7 um
M3       53.6 um        71.3 um
M4       12.2 um        21.3 um
M5       61.3 um        43.6 um
M6       0              20.1 um
V1       29             31
V2       75             72
V3       14             16
V4       2              6
V5       0              4
=======  =============  =============

Statements changed on M1 (the pin vias) to M6. M7 and V6 were untouched.

4.5 Timing
----------

Both databases were extracted by the flow (flow/lib/meco_timing.tcl, kit
rules, flow constraints). The figures before and after are listed below.

=========================================  ============  ============
Figure                                     Base          ECO
=========================================  ============  ============
Setup at SS, worst                         +3.7 ps       +3.7 ps
Hold at SS / FF, worst                     +21.9 / +3.8  +21.9 / +3.8
Setup TNS                                  0             0
ring_out_data[10] D net, setup             +4,756.9 ps   +4,733.5 ps
ring_out_data[10] D net, hold              +37.0 ps      +53.7 ps
=========================================  ============  ============

The pair added 16.7 ps of hold and took 23.4 ps of setup at that
register. The worst paths of the block did not move.

4.6 Sign-off
------------

The drill was judged with

.. code-block:: text

   signoff run signoff/tdmr_det_meco.toml -D base=build/meco_dev -j 4 \
     --only frozen,equiv,routing,drc,lvs --out build/so_meco_drill

The first judgement, of the first run, stopped in frozen and equiv before
any comparison:

.. code-block:: text

   ERROR equiv   0 of 1 items passed, 39 s
         error run: yosys exited with 1: .../layout/final.v:358843: ERROR: Cannot add cell
         `\dev_revision_address_0' because a signal with the same name was already created ...
   ERROR frozen  0 of 1 items passed, 124 s
   PASS  lvs     7 of 7 items passed, 223 s
   PASS  routing 7 of 7 items passed, 629 s
   PASS  drc     3 of 3 items passed, 1130 s
   SIGNOFF FAIL tdmr_det_meco (not signed off): 3 passed; failed: equiv, frozen

The test base had named the output net of each revision gate after the
gate, and Yosys refuses a netlist in which a wire and a cell share a
name. The 15 nets were renamed with a ``_y`` suffix in the test base by a
short session (net names only, wires untouched), tests/meco/dev_base.tcl
now names them so, and flow/lib/meco.tcl now gives no new net the name of
a cell. ``make meco`` then ran again (section 3), and the second
judgement gave the verdicts below.

========  =======  =========================================================
Check     Verdict  Items
========  =======  =========================================================
frozen    PASS     3 of 3 (base_layers, pins, outline against the test base)
equiv     PASS     6 of 6, against the synthesis of the patched RTL
routing   PASS     7 of 7 (0 opens of 93,374 nets, 0 shorts, 0 violations)
drc       PASS     3 of 3 (GDS equals the database, deck on 94 of 468 windows)
lvs       PASS     7 of 7 (0 shorts, 0 opens of 93,376 nets)
========  =======  =========================================================

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 95 s
         note: compared only with scan_en = 0
   PASS  frozen       3 of 3 items passed, 171 s
   PASS  lvs          7 of 7 items passed, 260 s
   PASS  routing      7 of 7 items passed, 598 s
   PASS  drc          3 of 3 items passed, 1124 s
         note: the deck ran on 94 of the die's 468 windows; --seed draws others
   SIGNOFF PARTIAL tdmr_det_meco (not signed off): 5 passed; not run: lock, design, ...

Sign-off's frozen figures were cells_added, cells_removed, cells_resized
and cells_moved 0, and nets_rerouted 9, the nine nets of section 4.
Equivalence proved 12,533 of 12,533 registers' next states and 100 of
100 outputs equal to the patched synthesis (83,512 cells). The
judgement took 18 min 48 s at 10.5 GB, most of it in drc.

To see that equivalence judges the change, the same ECO layout was
compared with release 1.2's own synthesized netlist (``--only equiv``,
-D eco naming a folder that links that netlist with the ECO's database
and GDS). It failed on exactly the revision bit:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 59 s
         fail registers: 1 of 12533 registers' next states differ from the synthesised netlist: u_ring.ring_out_data[0]_reg

4.7 Not Checked
---------------

- The drill ran on a test base, not on a release database with the
  spare groups of release 1.3. The patch names no spare and no
  synthesis-made net, so it applies to that database unchanged, except
  that rtl.patch must follow where release 1.3 holds the revision.
- Timing was read on the flow's own extraction only. Sign-off's slack,
  crossings and electrical groups did not run.
- No spare flop, spare gate or command other than tie and insert ran.
- drc drew 94 of the die's 468 windows, and whether they cover the
  changed wires was not read.
