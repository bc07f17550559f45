run,netlist,stage,cells,core_um,utilization_pct,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,record
grid_rails,trial,floorplan,,238.52x159.03,,,,,,,17447,grid_rails.rst
place_first,M=6 74803 cells,place,78392,250.18x166.86,49.2,-3.1,-3.5,-6.6,0,,20549,place_first.rst
place_second,M=6 74733 cells,place,78191,250.13x166.86,49.2,-2.0,-3.1,-5.7,0,,20528,cts_first.rst
cts_first,M=6 74733 cells,cts,87284,250.13x166.86,51.1,1.4,0.0,0.0,,,21316,cts_first.rst
