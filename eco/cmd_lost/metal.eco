# ============================================================================
# metal.eco: STATUS.cmd_lost from spares, revision 0x01
# ============================================================================

# Revision bit 0
tie u_ring.g_revision[0] high

# Every spare below is named by its own place, so the patch takes exactly
# these cells of group ecs_west_north_g6 and no nearer free one of another
# group.

# cmd_lost register
# The flop stays off the scan chain. SE and SI go back to the group's
# tie-low, so D is always the functional input.
spare cmd_lost FLOP spare_ecs_west_north_g6_flop_0
net u_ring.cmd_lost_qn
net u_ring.cmd_lost_next
connect cmd_lost/CLK clknet_3_0__leaf_clock_registers_ring_net
connect cmd_lost/SE  spare_ecs_west_north_g6_low
connect cmd_lost/SI  spare_ecs_west_north_g6_low
connect cmd_lost/D   u_ring.cmd_lost_next
connect cmd_lost/QN  u_ring.cmd_lost_qn

# Clear term, a write of 1 to STATUS bit 2
spare status_bit2 NOR2 spare_ecs_west_north_g6_nor2_1
net u_ring.status_bit2
connect status_bit2/A _061630_
connect status_bit2/B _061243_
connect status_bit2/Y u_ring.status_bit2

spare clear_n NAND2 spare_ecs_west_north_g6_nand2_2
net u_ring.cmd_lost_clear_n
connect clear_n/A _061653_
connect clear_n/B u_ring.status_bit2
connect clear_n/Y u_ring.cmd_lost_clear_n

spare clear_reset NAND2 spare_ecs_west_north_g6_nand2_1
net u_ring.cmd_lost_clear_reset
connect clear_reset/A u_ring.cmd_lost_clear_n
connect clear_reset/B net1996
connect clear_reset/Y u_ring.cmd_lost_clear_reset

# Set term, a COMMAND write dropped while busy
spare dropped_n NAND2 spare_ecs_west_north_g6_nand2_0
net u_ring.command_dropped_n
connect dropped_n/A _061697_
connect dropped_n/B _061532_
connect dropped_n/Y u_ring.command_dropped_n

# Next state
# The set and clear terms never meet, since they decode different
# addresses, so the clear and the reset share one input.
spare next AOI21 spare_ecs_west_north_g6_aoi21_0
connect next/A1 u_ring.command_dropped_n
connect next/A2 u_ring.cmd_lost_qn
connect next/B  u_ring.cmd_lost_clear_reset
connect next/Y  u_ring.cmd_lost_next

# STATUS read of bit 2
# The term is ORed in ahead of the repeaters of ring_out_data[2], so the
# register keeps its D wire. It carries its own reset gating, as the
# existing read logic does.
spare status_read NOR2 spare_ecs_west_north_g6_nor2_0
net u_ring.status_read
connect status_read/A _061630_
connect status_read/B net6242
connect status_read/Y u_ring.status_read

spare cmd_lost_live NOR2 spare_ecs_west_north_g6_nor2_2
net u_ring.cmd_lost_live
connect cmd_lost_live/A ring_rst
connect cmd_lost_live/B u_ring.cmd_lost_qn
connect cmd_lost_live/Y u_ring.cmd_lost_live

spare read_bit2_n AOI21 spare_ecs_west_north_g6_aoi21_1
net u_ring.read_bit2_n
connect read_bit2_n/A1 u_ring.status_read
connect read_bit2_n/A2 u_ring.cmd_lost_live
connect read_bit2_n/B  _060925_
connect read_bit2_n/Y  u_ring.read_bit2_n

spare read_bit2 INV spare_ecs_west_north_g6_inv_0
net u_ring.read_bit2
connect read_bit2/A u_ring.read_bit2_n
connect read_bit2/Y u_ring.read_bit2
connect wire5606/A  u_ring.read_bit2
