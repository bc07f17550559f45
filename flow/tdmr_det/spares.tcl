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
# Places in um from the core's lower left corner, chosen on the registers
# of the detailed placement to reach each within 25 um, with at least one
# group per 1,500 cells of the region. The north strip groups serve ring_clk
# fixes. Written by scripts/spare_places.tcl from the release 1.5 detailed
# placement (run clean_fourteenth).
set spare_groups {
  west_north         {{27.0 102.3} {9.0 100.3} {39.0 98.3} {27.0 122.3} {35.0 142.3} {3.0 84.3}}
  west_south         {{31.0 67.0} {9.0 67.0} {41.0 63.0} {11.0 43.0} {25.0 81.0} {13.0 7.0}}
  centre_west_north  {{73.0 128.3} {73.0 150.3} {53.0 120.3} {89.0 126.3} {73.0 158.3} {57.0 108.3}
                      {71.0 164.3} {51.0 122.3}}
  centre_west_south  {{73.0 35.0} {71.0 51.0} {73.0 17.0} {51.0 23.0} {87.0 25.0} {69.0 57.0}
                      {51.0 3.0} {51.0 49.0}}
  ecs_west_north     {{107.0 134.3} {131.0 140.3} {97.0 94.3} {137.0 98.3} {99.0 156.3} {115.0 96.3}
                      {121.0 126.3} {95.0 96.3} {115.0 146.3}}
  ecs_west_south     {{113.0 73.0} {107.0 27.0} {95.0 61.0} {137.0 65.0} {127.0 15.0} {95.0 3.0}
                      {125.0 43.0} {107.0 81.0} {129.0 77.0}}
  ecs_east_north     {{184.8 124.3} {156.8 102.3} {180.8 152.3} {184.8 94.3} {148.8 138.3} {184.8 150.3}
                      {146.8 84.3} {146.8 156.3} {192.8 138.3}}
  ecs_east_south     {{172.8 43.0} {184.8 17.0} {188.8 65.0} {150.8 55.0} {146.8 19.0} {194.8 23.0}
                      {156.8 81.0} {146.8 5.0} {174.8 81.0}}
  east_north         {{224.6 94.3} {222.6 138.3} {246.6 98.3} {212.6 98.3} {216.6 150.3} {198.6 84.3} {226.6 124.3}}
  east_south         {{222.6 75.0} {220.6 25.0} {230.6 75.0} {210.6 69.0} {216.6 39.0} {216.6 3.0}
                      {198.6 69.0} {226.6 81.0}}
  north_strip        {{51.0 107.7} {93.0 109.7}}
}
