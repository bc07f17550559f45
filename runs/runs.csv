run,netlist,stage,cells,core_um,utilization_pct,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,record
grid_rails,trial,floorplan,,238.52x159.03,,,,,,,8748,grid_rails.rst
place_first,M=6 74803 cells,place,78392,250.18x166.86,49.2,-3.1,-3.5,-6.6,0,,11850,place_first.rst
place_second,M=6 74733 cells,place,78191,250.13x166.86,49.2,-2.0,-3.1,-5.7,0,,11829,cts_first.rst
cts_first,M=6 74733 cells,cts,87284,250.13x166.86,51.1,1.4,0.0,0.0,,,12617,cts_first.rst
place_third,M=6 74731 cells,place,78199,250.07x166.59,49.2,-4.2,-7.9,-5.0,0,,11817,cts_second.rst
cts_second,M=6 74731 cells,cts,80584,250.07x166.59,50.2,0.0,0.0,0.0,,,12207,cts_second.rst
grt_first,M=6 74731 cells,grt,81153,250.07x166.59,50.4,0.0,0.0,0.0,0,,12278,route_first.rst
route_first,M=6 74731 cells,route,81153,250.07x166.59,50.4,,,,0,9,12278,route_first.rst
eco_first,M=6 74731 cells,eco,81153,250.07x166.59,50.4,3.4,0.0,-21.7,,9,12278,route_first.rst
cts_third,M=6 74731 cells,cts,81230,250.07x166.59,50.3,0.0,0.0,0.0,,,12258,route_first.rst
grt_second,M=6 74731 cells,grt,82590,250.07x166.59,50.8,0.0,0.0,0.0,0,,12447,route_first.rst
route_second,M=6 74731 cells,signoff,81616,250.07x166.59,49.7,-2.1,-2.6,-12.8,0,23110,12379,route_second.rst
views_first,M=6 74731 cells,views,81174,250.07x166.59,,,,,,,,views_first.rst
misc_frozen,M=6 74731 cells,place,78283,250.07x166.59,49.3,-1.3,-1.3,-0.5,0,,11831,misc_write_copies.rst
misc_keep_place,M=6 75055 cells (kept copies),place,78613,250.07x166.59,49.4,0.0,0.0,-0.5,0,,11877,misc_write_copies.rst
misc_keep_cts,M=6 75055 cells (kept copies),cts,81357,250.07x166.59,50.4,0.0,0.0,0.0,,,12294,misc_scan_ports.rst
misc_keep_grt,M=6 75055 cells (kept copies),grt,83195,250.07x166.59,51.0,0.0,0.0,0.0,0,,12535,misc_slew_margin.rst
grid_m6,M=6 74731 cells,grt,82125,250.07x166.59,50.8,0.5,0.0,0.0,0,,12454,grid_m6.rst
integ_first,M=6 82925 cells (RTL e8f9a90),grt,92339,250.07x166.59,54.8,-0.1,-0.1,0.0,0,,14110,integ_first.rst
eco_held,M=6 74731 cells,eco,,250.07x166.59,,,,,,47,,eco_held.rst
clk_base,M=6 74731 cells,grt,81803,250.07x166.59,,-5.8,-38.5,,0,,,clock_tree.rst
clk,M=6 74731 cells,grt,81734,250.07x166.59,,-0.1,-0.1,,0,,,clock_tree.rst
clk_soft,M=6 RTL 4bd156f,grt,92449,250.07x166.59,54.9,0.0,0.0,0.0,0,,14152,clock_tree.rst
views_second,M=6 74731 cells,views,81174,250.07x166.59,,,,,,,,views_second.rst
clean_first,M=6 RTL 4bd156f,signoff,91962,250.07x166.59,55.1,-0.9,-0.9,-5.7,0,0,14063,clean_first.rst
clean_second,M=6 RTL 4bd156f,signoff,92757,250.07x166.59,55.2,3.1,0.0,3.5,0,0,14117,clean_second.rst
eco_routed,M=6 RTL 4bd156f,eco,92837,250.07x166.59,54.8,3.1,0.0,-25.5,,0,14123,eco_routed.rst
clean_third,M=6 RTL ab9e3e9,signoff,93965,250.07x166.59,55.5,0.2,0.0,0.7,0,0,14228,clean_third.rst
clean_fourth,M=6 RTL 9b8256b,signoff,94276,250.07x166.59,55.8,12.5,0.0,-7.0,0,0,14339,clean_fourth.rst
clean_fifth,M=6 RTL 9b8256b,signoff,94971,250.07x166.59,55.9,3.9,0.0,1.4,0,0,14388,clean_fifth.rst
shift_free,M=6 RTL 9b8256b (clean_fifth layout),timing,94971,250.07x166.59,55.9,3.9,0.0,-42.5,,,14388,scan_enable.rst
shift_cut,M=6 RTL 9b8256b (clean_fifth layout),timing,94971,250.07x166.59,55.9,3.9,0.0,1.4,,,14388,scan_enable.rst
shift_hold,M=6 RTL 9b8256b (clean_fifth layout),timing,94971,250.07x166.59,55.9,3.9,0.0,1.4,,,14388,scan_enable.rst
shift_final,M=6 RTL 9b8256b (clean_fifth layout),timing,94971,250.07x166.59,55.9,3.9,0.0,1.4,,,14388,scan_enable.rst
eco_trial_second,M=6 RTL 9b8256b,eco,95022,250.07x166.59,55.9,2.1,0.0,9.0,,0,14392,eco_stage.rst
eco_flow,M=6 RTL 9b8256b,eco,94973,250.07x166.59,55.9,3.9,0.0,5.0,,0,14388,eco_stage.rst
clk_a2,M=6 RTL 9b8256b,cts,90632,250.07x166.59,54.5,0.0,0.0,0.0,,,14000,clock_structure.rst
clk_a3,M=6 RTL 9b8256b,cts,90365,250.07x166.59,54.4,0.0,0.0,0.0,,,13982,clock_structure.rst
clk_a4,M=6 RTL 9b8256b,grt,92779,250.07x166.59,55.1,0.0,0.0,0.0,0,,14247,clock_structure.rst
clk_a5,M=6 RTL 9b8256b,cts,90292,250.07x166.59,54.4,0.0,0.0,0.0,,,13980,clock_structure.rst
clk_a6,M=6 RTL 9b8256b,cts,90763,250.07x166.59,54.5,0.0,0.0,0.0,,,14015,clock_structure.rst
clk_a7,M=6 RTL 9b8256b,cts,90343,250.07x166.59,54.4,-0.2,-0.2,0.0,,,13984,clock_structure.rst
clk_a8,M=6 RTL 9b8256b,cts,90277,250.07x166.59,54.4,0.0,0.0,0.0,,,13977,clock_structure.rst
clk_b2,M=6 RTL 9b8256b,grt,94425,250.07x166.59,55.3,-0.1,-0.1,0.0,0,,14357,clock_structure.rst
clean_sixth,M=6 RTL 9b8256b,signoff,92704,250.07x166.59,55.5,8.2,0.0,5.0,0,0,14245,clean_sixth.rst
clean_seventh,M=6 RTL 9b8256b,grt,,250.07x166.59,,,,,,,,clock_structure.rst
clean_eighth,M=6 RTL 9b8256b,grt,,250.07x166.59,,,,,,,,clock_structure.rst
clean_ninth,M=6 RTL 9b8256b,signoff,92650,250.07x166.59,55.5,18.0,0.0,4.6,0,0,14238,clean_ninth.rst
leaf_r1,M=6 RTL 9b8256b,grt,92454,250.07x166.59,55.0,0.0,0.0,0.0,0,,14222,leaf_drivers.rst
clean_tenth,M=6 RTL 9b8256b,route,,250.07x166.59,,,,,,0,,clean_tenth.rst
layers_l1,M=6 RTL 9b8256b,grt,92207,250.07x166.59,,0.0,0.0,0.0,0,,,trunk_layers.rst
clean_eleventh,M=6 RTL 9b8256b,signoff,92316,250.07x166.59,55.4,3.7,0.0,3.8,0,0,14201,clean_eleventh.rst
spare_cells,M=6 RTL ae20c59,cts,91806,250.07x166.59,55.3,0.0,0.0,0.0,,,14146,spare_cells.rst
meco_drill,test base of clean_eleventh with eco/drill_revision,meco,,250.07x166.59,,3.7,0.0,3.8,,0,,metal_eco_drill.rst
far_r3,M=6 RTL 9b8256b,grt,91989,250.07x166.59,54.9,0.0,0.0,0.0,0,,14181,worst_paths.rst
dev_d1,M=6 RTL ae20c59,eco,93801,250.07x166.59,55.4,0.0,0.0,0.0,0,13,14374,worst_paths.rst
bends_b2,M=6 RTL ae20c59,grt,93704,250.07x166.59,55.4,0.0,0.0,0.0,0,,14368,worst_paths.rst
meco_drill_13,clean_twelfth with eco/drill_revision,meco,,250.07x166.59,,,,,,6,,metal_eco_drill.rst
meco_drill_held,clean_twelfth with eco/drill_revision,meco,,250.07x166.59,,9.8,0.0,6.0,,0,,metal_eco_drill.rst
base_rebuild,clean_twelfth's inputs (commit d2ae31b),final,,250.07x166.59,,9.8,0.0,6.0,,0,,base_rebuild.rst
clean_twelfth,M=6 RTL ae20c59,signoff,93704,250.07x166.59,55.8,9.8,0.0,6.0,0,0,14368,clean_twelfth.rst
meco_cmd_patchless,clean_twelfth with eco/cmd_lost,meco,,250.07x166.59,,,,,,1,,metal_eco_drill.rst
meco_cmd_corner,clean_twelfth with eco/cmd_lost,meco,,250.07x166.59,,,,,,1,,metal_eco_drill.rst
meco_cmd_m4,clean_twelfth with eco/cmd_lost,meco,,250.07x166.59,,,,,,0,,metal_eco_drill.rst
clean_thirteenth,M=6 RTL ae20c59 with eco/cmd_lost,signoff,93704,250.07x166.59,55.8,9.8,0.0,6.0,0,0,14368,clean_thirteenth.rst
meco_drill_final,clean_thirteenth's base with eco/drill_revision,meco,,250.07x166.59,,9.8,0.0,6.0,,0,,metal_eco_drill.rst
dev_e1,M=6 RTL 9da43d2,eco,97162,250.07x166.59,55.9,7.5,0.0,0.1,0,1,14596,dev_e1.rst
dev_e2,M=6 RTL 9da43d2 with spares 86b0917,eco,97353,250.07x166.59,56.0,5.5,0.0,3.2,0,,14615,clean_fourteenth.rst
dev_e3,M=6 RTL 9da43d2 with spares 86b0917 and flow 22dd1e6,signoff,97354,250.07x166.59,56.4,5.5,0.0,0.2,0,0,14615,clean_fourteenth.rst
clean_fourteenth,M=6 RTL 9da43d2 with spares 86b0917 and flow 6162ea1,signoff,97354,250.07x166.59,56.4,5.5,0.0,0.2,0,0,14615,clean_fourteenth.rst
dev_f1,M=6 RTL 9da43d2 with spares 1b070a1,signoff,97332,250.07x166.59,56.4,9.0,0.0,6.6,0,0,14612,clean_fifteenth.rst
clean_fifteenth,M=6 RTL 9da43d2 with spares 1b070a1 and bench 19b7b2e,signoff,97332,250.07x166.59,56.4,9.0,0.0,6.6,0,0,14612,clean_fifteenth.rst
dev_g0,M=6 RTL 9da43d2 with spares 1b070a1 (rebuild of 30903d8),route,,250.07x166.59,,9.0,,6.6,0,,,clean_sixteenth.rst
dev_g1,M=6 RTL 9da43d2 with spares 1b070a1 and flow df77cd9,route,,250.07x166.59,,8.1,,5.9,0,0,,clean_sixteenth.rst
clean_sixteenth,M=6 RTL 9da43d2 with spares 1b070a1 and flow df77cd9,signoff,97324,250.07x166.59,56.4,8.1,0.0,5.9,0,0,14611,clean_sixteenth.rst
