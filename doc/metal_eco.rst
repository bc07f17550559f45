.. ============================================================================
.. metal_eco.rst: metal-only ECO procedure
.. ============================================================================

==============================
tdmr_det: Metal-Only ECO
==============================

A metal-only ECO changes a released tdmr_det by its wiring alone. Every
cell, filler and decap of the released final database keeps its master,
place and orientation, and the pins and outline stay as released, so the
base layers are reused and only wires and vias change. The new logic is
taken from spare cells that the release already carries and from the tie
cells of the ID register's revision bits.

1 Spare and Revision Cells
==========================

The block carries spare groups named ``spare_*``. Each group holds gates
of several kinds and one TIELO cell whose name ends in ``_tielo``. Every
spare input of the group is tied to that cell, and every spare output is
open. The release writes the table build/tdmr_det/spares.csv beside its
final database, with the columns below.

======  ==========================================================
Column  Contents
======  ==========================================================
name    instance name of the spare cell
master  library cell
kind    kind that a patch asks for (a buffer, an inverter, a gate)
region  floorplan region of the group
x, y    lower-left corner of the cell (um)
======  ==========================================================

A spare is free while each of its inputs is open or on the net of a
``*_tielo`` cell and each output drives nothing. Without a table, every
``spare_*`` cell that is not a tie cell counts as a spare.

Bits 7:0 of the ID register (address 0x0000) are the revision. Each bit K
has a tie cell pair, ``u_ring.g_revision[K].u_high`` (TIEHIx1) and
``u_ring.g_revision[K].u_low`` (TIELOx1). Revision 0x00 reads every bit
from the u_low nets. A metal-only change raises bit K by moving every load
of the u_low output to the u_high output.

2 Patch Folder
==============

An ECO is the folder eco/NAME/ in the repository. It holds metal.eco, the
connections, and rtl.patch where the function changes. rtl.patch is a
unified diff against the repository root (applied with ``patch -p1``), and
the flow applies it to copies of the RTL only. The frozen RTL and scripts
stay as they are, so ``make`` still rebuilds the released database.

metal.eco holds one command a line, with ``#`` starting a comment. Names
are written as in the netlist, with plain brackets. The commands are
listed below.

======================================  ==================================================
Command                                 Action
======================================  ==================================================
``tie GROUP high``                      moves every load of GROUP.u_low to GROUP.u_high
``tie GROUP low``                       moves every load of GROUP.u_high to GROUP.u_low
``insert NET KIND COUNT [PIN ...]``     puts COUNT free spares of KIND in a chain between
                                        the net's driver and the pins named, or every load
``insert PIN KIND COUNT``               the same for the net of one input pin, ahead of
                                        that pin alone
``spare LABEL KIND INSTANCE``           takes the free spare of KIND nearest the instance,
                                        and names it LABEL in the commands that follow
``net NAME``                            creates an empty net
``connect PIN NET``                     moves a pin (``INSTANCE/PIN`` or ``LABEL/PIN``)
                                        onto a net
``disconnect PIN``                      leaves a pin open
======================================  ==================================================

KIND is compared, without regard to case, with the table's kind and with
the master's name before its drive strength (BUF for BUFx2_ASAP7_75t_L).
Of the free spares of that kind, the one nearest (Manhattan distance) the
centre of the net's driver and moved loads is taken first. An insert takes
buffers, or inverters in pairs. A line that is not one of these commands
with its words, a name that is not in the database, or a spare that is
not free stops the flow.

3 Flow
======

``make meco ECO=NAME`` runs the ECO on the released build and writes
build/meco/NAME/. Its variables are listed below.

============  ================================  ======================================
Variable      Default                           Meaning
============  ================================  ======================================
ECO           drill_revision                    patch folder under eco/
MECO_BASE     build/tdmr_det/6_final.odb        released final database (its .def
                                                must lie beside it)
MECO_SPARES   spares.csv beside MECO_BASE       spare table
MECO_DIR      build/meco/ECO                    output folder
MECO_THREADS  4                                 threads of every OpenROAD session
============  ================================  ======================================

The target runs the steps below. Each one stops make on an error.

1. The RTL is copied to build/meco/NAME/source, rtl.patch is applied to
   the copies, and flow/lib/synth.tcl synthesizes them into 1_synth.v.
2. flow/lib/meco.tcl reads the base, records every cell and every net's
   pins, opens an incremental global route and applies metal.eco. It then
   stops if any cell was added, removed, moved or resized.
3. The wire of every net whose pins changed is destroyed, the incremental
   global route is closed, and detailed_route routes those nets. A pin
   that the router cannot reach (DRT-1231) has its net's wire destroyed as
   well and the route is run again, as in the ECO stage of the main flow.
   A router marker or an unrouted net stops the session.
4. 6_final.odb, 6_final.def and 6_final.v are written, and
   flow/lib/stream.py writes 6_final.gds as the main flow does.
5. scripts/meco_wires.py compares the base and ECO DEF files and writes
   wires.txt (cells, pins and supply nets unchanged, nets rerouted, wire
   length and vias by layer), and flow/lib/meco_timing.tcl extracts both
   databases and writes the slack of each corner and of each changed net
   (timing_base.txt, timing_eco.txt).

The main flow's fill stage places filler and decap cells only, and the
block has no metal fill. Fillers are base layers, so the ECO keeps every
one and places none. The router may move wires of nets beside the changed
ones, and wires.txt names every net whose routing differs.

4 Sign-off
==========

signoff/tdmr_det_meco.toml includes the locked limits and the block's
settings file signoff/tdmr_det.settings.toml, which signoff/tdmr_det.toml
includes as well, so the two configurations share every platform, mode,
feed point and crossing. Its own part is listed below.

==============  ===============================================================
Key             Value
==============  ===============================================================
vars.base       build/tdmr_det, the released build
vars.eco        build/meco/drill_revision, the ECO's folder
files.synth     ``$eco/1_synth.v``, the synthesized netlist of the patched RTL
files.odb, gds  ``$eco/6_final.odb``, ``$eco/6_final.gds``
frozen.start    ``$base/6_final.odb``
frozen.keep     base_layers, pins, outline
==============  ===============================================================

Another ECO is judged with ``-D eco=build/meco/NAME``, and a base in
another build with ``-D base=FOLDER``. An ECO that clocks a spare flop
lists that flop under frozen.except, with its reason, because the flop
joins a clock tree. The check groups for an ECO are run as below, with an
output folder of their own.

.. code-block:: text

   signoff run signoff/tdmr_det_meco.toml -D eco=build/meco/NAME \
     --only frozen,equiv,routing,drc,lvs --out build/so_meco_NAME

frozen holds the base layers, pins and outline to the release, equiv
proves the rewired netlist equal to the patched RTL's synthesis, and
routing, drc and lvs judge the new wiring. Timing is judged by the full
run, ``signoff run signoff/tdmr_det_meco.toml``.
