run,rtl,fill_depth,stage,synth_cells,layout_netlist_cells,registers,clock_gates,std_cell_area_um2,core_um,utilization_pct,wns_ps,tns_ps,hold_ps,failing_endpoints,overflow,drc
synth_depth1,6eb270e+,1,synthesis,20549,,6150,164,3199.6,,,-22,,,,,
synth_depth2,6eb270e+,2,synthesis,21491,,6779,184,3472.1,,,-18,,,,,
synth_depth3,6eb270e+,3,synthesis,22659,,7408,204,3696.5,,,-15,,,,,
placed_depth2_first,f3508b5+,2,detailed placement,22011,22011,6777,184,,239.2 x 159.6,52.8,-346.2,-253477,-7.6,,0.0997,
placed_depth2,6eb270e+,2,detailed placement,21491,21491,6779,184,4754,239.3 x 159.6,52.8,-393.0,-38637,-1.7,435,0.0998,
placed_depth2_counters,bfed7a8+,2,detailed placement,21412,21412,6789,184,4768,239.3 x 159.6,52.9,-161.4,-68064,1.8,1395,0.0986,
placed_depth2_base,df22b78,2,detailed placement,22113,22113,6869,180,4482,239.8 x 159.8,52.8,-69.7,-365,-6.6,9,,
placed_depth2_repair_first,df22b78,2,detailed placement,22113,22113,6869,180,,239.8 x 159.8,,3.2,0,-6.6,0,,
placed_depth2_repair_rvt,df22b78,2,detailed placement,22113,22113,6869,180,4525,239.8 x 159.8,52.9,47.1,0,-5.4,0,,
placed_depth2_repair_rvt_margin,df22b78,2,detailed placement,22113,22113,6869,180,4520,239.8 x 159.8,52.9,49.7,0,-5.4,0,,
placed_depth2_repair_lvt,df22b78,2,detailed placement,22113,22113,6869,180,4426,239.8 x 159.8,52.7,92.1,0,-6.3,0,0.0984,
placed_depth3_repair_lvt,e1306d6,3,detailed placement,23322,23322,7498,200,4660,241.4 x 160.9,52.6,81.3,0,-1.4,0,0.0980,
placed_depth3_resize_after_legal,e1306d6,3,detailed placement,23322,23322,7498,200,4655,241.4 x 160.9,52.5,89.2,0,-1.4,0,0.0980,
route_depth2_first,02879ec+,2,detailed route,22197,22197,6820,184,5251,239.7 x 159.8,54.8,21.6,0,6.5,0,0,1546
route_depth3_grid,e1306d6,3,detailed route,23322,23322,7498,206,5279,241.4 x 160.9,54.1,33.3,0,3.4,0,0,0
route_depth3_strap54,e1306d6,3,detailed route,23302,23302,7498,206,5325,241.4 x 160.9,54.5,49.0,0,7.3,0,0,0
signoff_pass,e1306d6,3,sign-off,23302,23302,7498,206,5325,241.4 x 160.9,54.5,64.3,0,6.1,0,0,0
route_clock_builder,e1306d6,3,detailed route,23302,23302,7498,206,,241.4 x 160.9,,61.4,0,5.7,0,0,0
route_clock_even,e1306d6,3,detailed route,23302,23302,7498,206,5245,241.4 x 160.9,54.3,67.6,0,3.6,0,0,0
signoff_clock_even,e1306d6,3,sign-off,23302,23302,7498,206,5245,241.4 x 160.9,54.3,65.6,0,2.9,0,0,0
route_clock_macro_kept,e1306d6,3,detailed route,23302,23302,7498,206,5248,241.4 x 160.9,54.3,67.9,0,4.6,0,0,0
signoff_clock_final,e1306d6,3,sign-off,23302,23302,7498,206,5248,241.4 x 160.9,54.3,65.3,0,4.0,0,0,0
eco_defeature_trial,e1306d6+8be6594,3,detailed route,23213,23334,7500,206,5252,241.4 x 160.9,54.32,69.7,0,4.6,0,0,0
eco_defeature,e1306d6+8be6594,3,detailed route,23213,23334,7500,206,5252,241.4 x 160.9,54.32,69.7,0,4.7,0,0,0
signoff_defeature,e1306d6+8be6594,3,sign-off,23213,23334,7500,206,5252,241.4 x 160.9,54.32,65.2,0,4.1,0,0,0
clock_power_uncopied_lvt,e1306d6+8be6594,3,detailed route,23213,23213,7500,206,,241.4 x 160.9,,31.4,0,12.2,0,0,0
clock_power_ndr_full,e1306d6+8be6594,3,detailed route,23213,23213,7500,206,,241.4 x 160.9,,80.3,0,12.2,0,0,0
clock_power_gates_pulled,e1306d6+8be6594,3,detailed route,23213,23213,7500,206,,241.4 x 160.9,,92.8,0,10.1,0,0,0
clock_power_gates_at_flops,e1306d6+8be6594,3,detailed route,23213,23213,7500,206,,241.4 x 160.9,,91.9,0,7.3,0,0,0
clock_power_setup_margin,e1306d6+8be6594,3,detailed route,23213,23213,7500,206,,241.4 x 160.9,,92.7,0,12.0,0,0,0
signoff_clock_power_first,e1306d6+8be6594,3,sign-off,23213,23213,7500,206,5368.5,241.4 x 160.9,,95.4,0,7.1,0,0,0
clock_power_clusters_64,e1306d6+8be6594,3,detailed route,23213,23213,7500,206,,241.4 x 160.9,,82.9,0,9.3,0,0,0
clock_power,e1306d6+8be6594,3,detailed route,23213,23213,7500,206,5345,241.4 x 160.9,54.56,82.9,0,16.0,0,0,0
signoff_clock_power,e1306d6+8be6594,3,sign-off,23213,23213,7500,206,5345,241.4 x 160.9,54.56,87.2,0,15.0,0,0,0
counter_freeze_cut_at_pin,e1306d6+8be6594+919fb17,3,metal ECO,23404,23213,7501,206,5345,241.4 x 160.9,54.56,,,,,0,6
counter_freeze_dead_vias,e1306d6+8be6594+919fb17,3,metal ECO,23404,23213,7501,206,5345,241.4 x 160.9,54.56,,,,,0,1
signoff_counter_freeze_ao22,e1306d6+8be6594+919fb17,3,sign-off,23404,23213,7501,206,5345,241.4 x 160.9,54.56,86.7,0,15.0,0,0,0
counter_freeze,e1306d6+8be6594+919fb17,3,metal ECO,23404,23213,7501,206,5345,241.4 x 160.9,54.56,,,,,0,0
signoff_counter_freeze,e1306d6+8be6594+919fb17,3,sign-off,23404,23213,7501,206,5345,241.4 x 160.9,54.56,86.7,0,15.0,0,0,0
budget_1ghz,e1306d6+8be6594+919fb17,3,timing at 1.0 GHz,23404,23213,7501,206,5345,241.4 x 160.9,54.56,-93.8,,14.8,303,,
uoc_1ghz_synth,e1306d6+8be6594+919fb17,3,synthesis,23074,,,,,,,-20,,,,,
uoc_1ghz_trial,e1306d6+8be6594+919fb17,3,detailed placement,23074,23074,,,,,,99.9,,12.6,0,,
uoc_1ghz_first,e1306d6+8be6594+919fb17,3,detailed route,23054,23054,7501,206,5235,241.4 x 160.9,54.28,43.1,0,16.0,0,0,0
signoff_1ghz_first,e1306d6+8be6594+919fb17,3,sign-off,23054,23054,7501,206,5235,241.4 x 160.9,54.28,61.5,0,12.9,0,0,0
signoff_1ghz,e1306d6+8be6594+919fb17,3,sign-off,23054,23054,7501,206,5235,241.4 x 160.9,54.28,61.5,0,12.9,0,0,0
compact_trial,e1306d6+8be6594+919fb17,3,global route,23404,23404,7501,206,,221.2 x 147.4,,70.1,0,5.8,0,0,
compact_first,e1306d6+8be6594+919fb17,3,detailed route,23404,23404,7501,206,5218.1,221.2 x 147.4,64.56,83.3,0,16.1,0,0,0
signoff_compact_first,e1306d6+8be6594+919fb17,3,sign-off,23404,23404,7501,206,5218.1,221.2 x 147.4,64.56,92.3,0,7.3,0,0,0
compact_hold,e1306d6+8be6594+919fb17,3,detailed route,23404,23404,7501,206,5281.6,221.2 x 147.4,64.75,83.3,0,22.0,0,0,0
compact_spares,e1306d6+8be6594+919fb17,3,detailed route,23404,23404,7501,206,5414.6,221.2 x 147.4,65.16,61.3,0,19.9,0,0,0
uoc_compact,e1306d6+8be6594+919fb17,3,detailed route,23404,23404,7501,206,5421.7,221.2 x 147.4,65.18,31.9,0,20.5,0,0,0
signoff_compact,e1306d6+8be6594+919fb17,3,sign-off,23404,23404,7501,206,5421.7,221.2 x 147.4,65.18,75.5,0,18.5,0,0,0
compact_first_rebuilt,e1306d6+8be6594+919fb17,3,detailed route,23404,23404,7501,206,,221.2 x 147.4,,83.3,0,16.1,0,0,0
signoff_compact_first_rebuilt,e1306d6+8be6594+919fb17,3,sign-off,23404,23404,7501,206,,221.2 x 147.4,,92.3,0,7.3,0,,
compact_rebase16,e1306d6+8be6594+919fb17,3,detailed route,23404,23404,7501,206,,221.2 x 147.4,,20.3,0,16.1,0,0,0
signoff_compact_rebase16,e1306d6+8be6594+919fb17,3,sign-off,23404,23404,7501,206,,221.2 x 147.4,,76.5,0,13.6,0,,
uoc_compact_151,e1306d6+8be6594+919fb17,3,detailed route,23404,23404,7501,206,5353.9,221.2 x 147.4,64.98,20.3,0,17.0,0,0,0
signoff_compact_151,e1306d6+8be6594+919fb17,3,sign-off,23404,23404,7501,206,5353.9,221.2 x 147.4,64.98,76.5,0,14.9,0,0,0
compact_skew30,e1306d6+8be6594+919fb17,3,detailed route,23404,23404,7501,206,,221.2 x 147.4,,56.0,0,17.0,0,0,0
signoff_compact_skew30,e1306d6+8be6594+919fb17,3,sign-off,23404,23404,7501,206,,221.2 x 147.4,,57.0,0,16.0,0,,
crossing_reset_first,e1306d6+8be6594+919fb17+ebcb7dd,3,detailed route,23404,,7504,206,,241.4 x 160.9,,-79.5,-79.5,-19.3,,0,0
uoc_1ghz_16_first,e1306d6+8be6594+919fb17+ebcb7dd,3,detailed route,23177,,7504,206,,241.4 x 160.9,,41.1,0,16.0,0,0,0
compact_16_first,e1306d6+8be6594+919fb17+ebcb7dd,3,detailed route,23404,,7504,206,,221.2 x 147.4,,-97.1,-97.1,-9.1,,0,0
crossing_reset_second,e1306d6+8be6594+919fb17+ebcb7dd,3,detailed route,23404,,7504,206,,241.4 x 160.9,,77.1,0,16.0,0,0,0
signoff_crossing_reset_second,e1306d6+8be6594+919fb17+ebcb7dd,3,sign-off,23404,,7504,206,,241.4 x 160.9,,98.4,0,7.7,,,
uoc_1ghz_16,e1306d6+8be6594+919fb17+ebcb7dd,3,detailed route,23177,,7504,206,5329.5,241.4 x 160.9,54.52,8.5,0,16.0,0,0,0
signoff_1ghz_16,e1306d6+8be6594+919fb17+ebcb7dd,3,sign-off,23177,,7504,206,5329.5,241.4 x 160.9,54.52,14.3,0,10.1,0,0,0
uoc_compact_16,e1306d6+8be6594+919fb17+ebcb7dd,3,detailed route,23404,,7504,206,5383.5,221.2 x 147.4,65.07,37.6,0,17.1,0,0,0
signoff_compact_16,e1306d6+8be6594+919fb17+ebcb7dd,3,sign-off,23404,,7504,206,5383.5,221.2 x 147.4,65.07,55.1,0,15.1,0,0,0
crossing_reset,e1306d6+8be6594+919fb17+ebcb7dd,3,detailed route,23404,,7504,206,5358.5,241.4 x 160.9,54.59,71.9,0,16.0,0,0,0
signoff_crossing_reset,e1306d6+8be6594+919fb17+ebcb7dd,3,sign-off,23404,,7504,206,5358.5,241.4 x 160.9,54.59,94.7,0,11.4,0,0,0
