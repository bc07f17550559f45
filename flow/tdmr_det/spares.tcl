# ============================================================================
# spares.tcl: tdmr_det revision cells and spare cell plan
# ============================================================================

# Revision cells
# Eight tie-low and eight tie-high cells of the ID register's revision field
set revision_pattern  u_ring.g_revision*
set revision_count    16
set revision_pins     ring_*
set revision_inset_um 4.0

# Group mix: kind, master and count
set spare_mix {
  nand2  NAND2x1_ASAP7_75t_L  3
  nor2   NOR2x1_ASAP7_75t_L   3
  inv    INVx1_ASAP7_75t_L    3
  buf    BUFx2_ASAP7_75t_L    2
  aoi21  AOI21x1_ASAP7_75t_L  2
  oai21  OAI21x1_ASAP7_75t_L  2
  xor2   XOR2x1_ASAP7_75t_L   1
  flop   SDFHx1_ASAP7_75t_L   2
}

# Reach of a group (um)
# Every register must lie within this Manhattan distance of a group.
set spare_reach_um 30.0

# Groups by region
# Places in um from the core's lower left corner, chosen on the globally
# placed registers to reach each within 25 um, with at least one group per
# 1,500 cells of the region. The north strip groups serve ring_clk fixes.
set spare_groups {
  west_north         {{27.0 100.3} {9.0 100.3} {43.0 102.3} {17.0 122.3} {35.0 144.3} {13.0 84.3} {27.0 120.3}}
  west_south         {{33.0 69.0} {13.0 61.0} {33.0 51.0} {23.0 81.0} {27.0 79.0} {35.0 19.0} {5.0 45.0}}
  centre_west_north  {{75.0 134.3} {77.0 116.3} {69.0 150.3} {89.0 146.3} {51.0 118.3} {51.0 136.3}}
  centre_west_south  {{71.0 45.0} {71.0 23.0} {71.0 55.0} {89.0 31.0} {51.0 27.0} {51.0 55.0}}
  ecs_west_north     {{113.0 134.3} {99.0 100.3} {137.0 142.3} {103.0 156.3} {123.0 84.3} {125.0 112.3}
                      {95.0 98.3} {101.0 122.3} {129.0 130.3}}
  ecs_west_south     {{123.0 67.0} {101.0 57.0} {125.0 9.0} {127.0 79.0} {95.0 33.0} {141.0 53.0}
                      {95.0 69.0} {111.0 75.0} {117.0 49.0}}
  ecs_east_north     {{186.8 136.3} {168.8 108.3} {154.8 144.3} {184.8 102.3} {174.8 156.3} {152.8 84.3}
                      {146.8 104.3} {172.8 118.3}}
  ecs_east_south     {{176.8 61.0} {158.8 29.0} {190.8 25.0} {148.8 69.0} {190.8 63.0} {162.8 5.0}
                      {146.8 3.0} {148.8 81.0}}
  east_north         {{224.6 96.3} {218.6 134.3} {236.6 98.3} {198.6 84.3} {216.6 150.3} {222.6 116.3}}
  east_south         {{220.6 75.0} {220.6 27.0} {228.6 77.0} {212.6 69.0} {224.6 29.0} {216.6 25.0} {198.6 69.0}}
  north_strip        {{93.0 109.8} {51.0 107.8}}
}
