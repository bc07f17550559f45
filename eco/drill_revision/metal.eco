# ============================================================================
# metal.eco: revision 0x01 and a buffer pair, as a drill
# ============================================================================

# Revision bit 0
tie u_ring.g_revision[0] high

# Buffer pair ahead of one ring output register
insert u_ring.ring_out_data[10]_reg/D BUF 2
