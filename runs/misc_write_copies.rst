.. ============================================================================
.. misc_write_copies.rst: kept write-data copies of the sample splitter
.. ============================================================================

==================================================
Run Record: Kept Write-Data Copies
==================================================

1 Cause
=======

smp_split holds the head word of its input queue in four registers
(``pair_data``), one for each pair of sample buffers, so that no single
register drives all eight macros across the west band. The wire carries a
keep attribute, but the frozen netlist has no ``pair_data`` register: the
four copies have equal inputs, ``opt_merge`` folded them into one register
of the queue, and an inverter per bit drives the 128 wires that the copies
should drive:

.. code-block:: text

   INVx1_ASAP7_75t_L _121328_ ( .A(_055077_), .Y(\u_split.pair_data[0] ) );
   assign { \u_split.pair_data[127] , ... } = { \u_split.pair_data[31] , ... };

2 Fix
=====

Synthesis now sets keep on the four register cells that drive
``pair_data`` before the first ``opt_merge`` and asserts that it found
exactly four. A small design with the same pattern showed that keep on the
cells stops the merge and survives ``dfflibmap``. The synthesis of the
committed RTL with the new script (run ``misc_keep``, RTL taken from the
last commit, since other RTL files were being edited in the working copy)
gave:

===========  ================  ==================
Unit         Frozen netlist    Kept copies
===========  ================  ==================
u_split      3,591 cells       3,915 cells
u_split      819 flops         915 flops
Total        74,731 cells      75,055 cells
===========  ================  ==================

The 128 ``pair_data`` registers are all present. The 32 data bits of the
queue head, which no other logic reads, were merged into one of the copies,
hence 96 more flops rather than 128.

3 Placed Timing
===============

Both netlists were placed with the same flow and floorplan (run
``misc_frozen`` from the frozen netlist, run ``misc_keep`` from the new
one), and the write-data trees were read at SS with placement parasitics.
A tree runs from its source registers through buffers and inverters to the
``wd_in`` pins of the eight sample buffers.

====================================  ==============  ==============
Figure                                Frozen          Kept copies
====================================  ==============  ==============
Source registers                      32              128
Buffers and inverters in the trees    160             214
Tree nets, total HPWL                 192, 6,602 um   342, 6,173 um
Latest arrival at wd_in               230.1 ps        242.8 ps
Worst slack at wd_in                  860.9 ps        848.2 ps
Worst slack at the source registers   381.7 ps        21.4 ps
Design setup WNS at placement         -1.3 ps         0.0 ps
Cells after placement                 78,283          78,613
====================================  ==============  ==============

The macro side had ample slack before and after. The cost of the copies
is on their input side: the select of their input multiplexer now reaches
128 registers spread over the four pairs, through ten repair buffers:

.. code-block:: text

    35   27.7  129.7  102.5  621.1 v _122404_/Y (XNOR2x2_ASAP7_75t_L)
     3    8.4  111.1   58.6  738.3 ^ _122690_/Y (NAND2x1_ASAP7_75t_L)
     ...
     6    9.0   32.7   36.5 1082.0 ^ load_slew960/Y (BUFx4f_ASAP7_75t_L)
     1    0.6   24.9   13.7 1095.7 v _122841_/Y (OAI21x1_ASAP7_75t_L)
                24.9    0.0 1095.7 v u_split.pair_data[68]_reg/D (SDFHx1_ASAP7_75t_L)
                              21.4   slack (MET)

4 Not Checked
=============

The netlist with the copies was not routed. The equivalence and gate-level
bench checks of sign-off were not run on it.
