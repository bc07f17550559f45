.. ============================================================================
.. NOTES.rst: metal edits of STATUS.cmd_lost on release 1.3
.. ============================================================================

==================================================
Metal ECO cmd_lost: Nets, Spares and Proofs
==================================================

1 Change
========

STATUS bit 2 (cmd_lost) is set when a write to COMMAND is dropped because
the node is busy, and cleared by a write of 1 to bit 2 or by the ring_clk
reset. The ID register reads 0x7D3E_0101 because revision bit 0 moves to
its tie-high. rtl.patch gives the RTL meaning, and metal.eco builds it on
release 1.3's final database (run clean_twelfth) from one spare flop, nine
spare gates and the revision tie. No cell is added, moved, resized or
swapped.

The register's next state and the read of bit 2 are built as below, where
QN is the spare flop's output, so cmd_lost = ~QN.

::

    next      = ~(command_dropped_n & QN | (clear | rst))
    read_bit2 = old_d2 | (status_read & ~rst & ~QN)

The set term (a COMMAND address) and the clear term (the STATUS address)
never hold together, so the clear and the reset share one gate input and
the next state equals the RTL's in every state, reset cycles included.
The read term is ORed in at the output of the existing read logic
(``_135973_``, an AOI221 whose C input is ``ring_rst``), ahead of the two
repeaters that carry it to ``u_ring.ring_out_data[2]_reg``, so the
register keeps its D wire.

2 Nets Used
===========

scripts/meco_functions.py read the final netlist (6_final.v) and the
kit's SS Liberty functions, evaluated the 1,566 gates that feed the ring
node's registers with 8,192 random vectors (register outputs, with
Q = ~QN, and ports, scan_en = 0), and matched every net's signature
against the RTL terms and their complements. Each chosen net was then
proved by exhaustive simulation over every value of its inputs, which
are its structural support in the netlist together with the inputs of
the term. The nets and proofs are listed below.

=====================  ==============  =====================================  ==================
Term (ring_node.sv)    Net             Driver                                 Proof, inputs
=====================  ==============  =====================================  ==================
write_dropped          ``_061697_``    ``_136081_``                           all 2^23 values
address_command        ``_061532_``    ``_135864_``                           all 2^16 values
access_write           ``_061653_``    ``_135999_``                           all 2^5 values
~address_status        ``_061630_``    ``_135974_``                           all 2^16 values
~ring_in_data[2]       ``_061243_``    ``_134975_``                           all 2^1 values
~rst                   ``net1996``     ``wire1998``                           all 2^1 values
rst                    ``ring_rst``    ``_136118_``                           all 2^1 values
~read_select           ``net6242``     ``load_slew6244``                      all 2^4 values
=====================  ==============  =====================================  ==================

Here rst is the Q of ``u_ring_reset.rst_q_reg``, the synchronized ring_clk
reset that every ring register sees, and read_select is
ring_in_valid & data_beat_q & frame_target_q & ~frame_write_q, the select
that picks read_value over ring_in_data. As a check of the method, the D
net of ``u_ring.overrun_q_reg`` (``_060957_``) matched and was proved
equal to overrun_q's next state over all 2^25 values, and the wrong claim
``_061532_ = address_status`` failed.

No net holds address_status & access_write, the clear term, the set term
or the status read, so these are built from spares. The old D function of
ring_out_data[2] (``_060925_``) depends on the zone, target, scale and
staging registers and was not proved by the script. It is used unchanged,
and sign-off's equivalence covers it.

On the edited netlist the same script proved the new nets
``u_ring.cmd_lost_next`` (all 2^25 values, with the spare flop as
cmd_lost_q), ``u_ring.command_dropped_n``, ``u_ring.cmd_lost_clear_n``,
``u_ring.status_read`` and ``u_ring.cmd_lost_live``.

The commands were:

.. code-block:: text

   python3 scripts/meco_functions.py 6_final.v --def 6_final.def \
     --prove _061697_=write_dropped _061532_=address_command _061653_=access_write \
     _061630_=~address_status _061243_=~ring_in_data[2] net1996=~rst ring_rst=rst \
     net6242=~read_select _060957_=overrun_next
   python3 scripts/meco_functions.py build/meco_unrouted/6_final.v \
     --register cmd_lost_q=spare_ecs_west_north_g6_flop_0 \
     --prove u_ring.cmd_lost_next=cmd_lost_next ...

3 Spare Cells
=============

Every cell comes from group ecs_west_north_g6, centred at (97.2, 100.3) um.
Among the groups, it gives the shortest sum of legs from the spares to the
existing nets (about 90 um). Group ecs_west_north_g1 gives about 100 um,
and north_strip_g0, the nearest group of the north strip, about 226 um,
with legs of up to 29 um. Each spare is named in metal.eco by its own
place, so the patch takes exactly these cells. The legs below are
Manhattan distances from the spare to the nearest existing pin of the net,
taken from the cell origins in the DEF, and all lie within the 30 um reach
of the specification (section 10.3).

=====================================  ======  ================================  ===========
Spare                                  Master  Function                          Legs (um)
=====================================  ======  ================================  ===========
spare_ecs_west_north_g6_flop_0         SDFHx1  cmd_lost register                 0.7 (CLK)
spare_ecs_west_north_g6_nor2_1         NOR2x1  address_status & ring_in_data[2]  9.1, 13.6
spare_ecs_west_north_g6_nand2_2        NAND2x1 ~clear (with access_write)        12.7
spare_ecs_west_north_g6_nand2_1        NAND2x1 clear | rst                       0.4
spare_ecs_west_north_g6_nand2_0        NAND2x1 ~command_dropped                  14.6, 11.4
spare_ecs_west_north_g6_aoi21_0        AOI21x1 next state                        none
spare_ecs_west_north_g6_nor2_0         NOR2x1  status read                       10.4, 1.1
spare_ecs_west_north_g6_nor2_2         NOR2x1  ~rst & cmd_lost                   1.3
spare_ecs_west_north_g6_aoi21_1        AOI21x1 ~(old D | read term)              15.3
spare_ecs_west_north_g6_inv_0          INVx1   D of ring_out_data[2] repeaters   7.3
=====================================  ======  ================================  ===========

The group's three NAND2, three NOR2 and two AOI21 are all used, and two
INVx1, the second flop, two BUFx2, two OAI21 and the XOR2 stay free. Nine
gates is the fewest found for this function from these kinds, since
address_status is only available inverted and the flop gives QN only.

The group lies in the ecs_west_north region of the floorplan, whereas the
specification (section 10.2) assigns ring_clk fixes to the north strip.
The ring node's status and write logic was placed in ecs_west_north, near
(101, 94) um, about 25 um south of north_strip_g0.

4 Clock
=======

The flop's CLK joins ``clknet_3_0__leaf_clock_registers_ring_net``, a leaf
of the ring_clk tree driven by ``clkbuf_3_0__f_clock_registers_ring_net``.
Its nearest sink, ``u_ring_reset.rst_q_reg``, is 0.7 um away, and the
net also clocks ``u_ring.data_beat_q_reg``, ``frame_write_q_reg``,
``ring_out_valid_reg`` and ``frame_address_q[6:4]``. It had 9 register
sinks and now has 10.

5 Scan
======

The flop is left off the scan chains. Its SE and SI go back to the
group's tie-low (``spare_ecs_west_north_g6_low``), so D is always the
functional input, in shift as well. The chains, their lengths and the
scan ports stay as released.

The cost is test coverage. The flop can neither be loaded nor read by
scan, so faults in its next-state gates (the NOR2, two NAND2s, the AOI21
and the flop) are not observable, and the read gates are observed at
ring_out_data[2] only when the flop holds a known value, which a capture
sequence must first set through a dropped COMMAND write. About 10 cells
and 30 pins of the block's roughly 93,700 cells are affected.

6 Unrouted Check
================

The edits were applied to release 1.3's database by a copy of the flow's
metal-ECO session, with the route left out (build/meco_unrouted, 4
threads, 30 s, peak 2.1 GB):

.. code-block:: text

   meco: 1500 spares read from /var/cache/tdmr_rel16/tdmr_det/spares.csv
   meco: 10 spares used, 23 nets to reroute
   meco: tie u_ring.g_revision[0] high: 1 loads from u_ring.g_revision\[0\].u_low/L to u_ring.g_revision\[0\].u_high/H
   meco: spare spare_ecs_west_north_g6_flop_0 SDFHx1_ASAP7_75t_L FLOP ecs_west_north 0.0 um from (97.4, 100.8)

The session found the cell count, every master, place and orientation
unchanged. Sign-off's equivalence then compared the unrouted database with
the synthesis of the patched RTL (``signoff run signoff/tdmr_det_meco.toml
--only equiv``, 44 s, peak 1.5 GB):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 40 s
         note: compared only with scan_en = 0

It proved 12,534 of 12,534 registers' next states, clocks and resets and
100 of 100 outputs, and points.txt is empty. The count includes
``u_ring.cmd_lost_q_reg`` of the patched synthesis, and no register was
left without a partner.

To see that the check judges the change, the same database was compared
with release 1.3's own synthesis (80 s). It failed on exactly the two
changed read bits and left the spare flop unpaired:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 80 s
         fail registers: 2 of 12533 registers' next states differ from the synthesised netlist: u_ring.ring_out_data[0]_reg, u_ring.ring_out_data[2]_reg
         note: 1 registers of the final netlist have no partner: spare_ecs_west_north_g6_flop_0

7 Not Checked
=============

- The 23 changed nets were not routed, so routing, DRC, LVS, frozen,
  antennas and timing have no verdict for this patch.
- Hold and skew at the new flop and the delay added ahead of
  ring_out_data[2] were not read. ring_clk runs at 100 MHz.
- The specification's wording of the version field and the interface
  specification's STATUS table are not part of this folder.
