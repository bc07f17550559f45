name,figure,value
tdmr_det,bench_cycles,24566
tdmr_det,bench_pairs_per_kcycle,1750
tdmr_det,cell_area_um2,14611.5
tdmr_det,core_area_um2,41659.8
tdmr_det,die_area_um2,43478.5
tdmr_det,excepted_endpoints,14904
tdmr_det,exceptions,11
tdmr_det,hold_slack_ns,0.005928
tdmr_det,max_delays_ns,1.176
tdmr_det,period_ns,1.176
tdmr_det,power_mw,97.5188
tdmr_det,setup_slack_ns,0.008082
tdmr_det,synth_cells,87222
tdmr_det,timed_endpoints,63662
tdmr_det,wire_length_um,712354
tdmr_det_meco,bench_cycles,24566
tdmr_det_meco,bench_pairs_per_kcycle,1750
tdmr_det_meco,cell_area_um2,14368
tdmr_det_meco,core_area_um2,41659.8
tdmr_det_meco,die_area_um2,43478.5
tdmr_det_meco,excepted_endpoints,15340
tdmr_det_meco,exceptions,11
tdmr_det_meco,hold_slack_ns,0.006046
tdmr_det_meco,max_delays_ns,1.176
tdmr_det_meco,period_ns,1.176
tdmr_det_meco,power_mw,95.7561
tdmr_det_meco,setup_slack_ns,0.009845
tdmr_det_meco,synth_cells,83537
tdmr_det_meco,timed_endpoints,65268
tdmr_det_meco,wire_length_um,691831
