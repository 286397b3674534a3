name,figure,value
pdsch_jd,bench_symbol_cycles,308
pdsch_jd,cell_area_um2,761170
pdsch_jd,core_area_um2,4.539e+06
pdsch_jd,die_area_um2,4.72491e+06
pdsch_jd,excepted_endpoints,7578
pdsch_jd,exceptions,14
pdsch_jd,hold_slack_ns,0.079834
pdsch_jd,max_delays_ns,12.8
pdsch_jd,period_ns,12.8
pdsch_jd,power_mw,110.727
pdsch_jd,setup_slack_ns,0.948672
pdsch_jd,synth_cells,48815
pdsch_jd,timed_endpoints,52692
pdsch_jd,wire_length_um,3.10802e+06
pdsch_jd_compact,bench_symbol_cycles,308
pdsch_jd_compact,cell_area_um2,748160
pdsch_jd_compact,core_area_um2,3.33315e+06
pdsch_jd_compact,die_area_um2,3.49277e+06
pdsch_jd_compact,excepted_endpoints,6632
pdsch_jd_compact,exceptions,14
pdsch_jd_compact,hold_slack_ns,0.066875
pdsch_jd_compact,max_delays_ns,12.8
pdsch_jd_compact,period_ns,12.8
pdsch_jd_compact,power_mw,104.018
pdsch_jd_compact,setup_slack_ns,0.564286
pdsch_jd_compact,synth_cells,49063
pdsch_jd_compact,timed_endpoints,51741
pdsch_jd_compact,wire_length_um,3.30228e+06
pdsch_jd_eco,bench_symbol_cycles,308
pdsch_jd_eco,cell_area_um2,761418
pdsch_jd_eco,core_area_um2,4.539e+06
pdsch_jd_eco,die_area_um2,4.72491e+06
pdsch_jd_eco,eco_change_share,0.00109334
pdsch_jd_eco,excepted_endpoints,7578
pdsch_jd_eco,exceptions,14
pdsch_jd_eco,hold_slack_ns,0.077835
pdsch_jd_eco,max_delays_ns,12.8
pdsch_jd_eco,period_ns,12.8
pdsch_jd_eco,power_mw,112.19
pdsch_jd_eco,setup_slack_ns,0.860319
pdsch_jd_eco,synth_cells,48815
pdsch_jd_eco,timed_endpoints,52692
pdsch_jd_eco,wire_length_um,3.10835e+06
pdsch_jd_fix,bench_symbol_cycles,308
pdsch_jd_fix,cell_area_um2,762500
pdsch_jd_fix,core_area_um2,4.539e+06
pdsch_jd_fix,die_area_um2,4.72491e+06
pdsch_jd_fix,excepted_endpoints,7484
pdsch_jd_fix,exceptions,14
pdsch_jd_fix,hold_slack_ns,0.073843
pdsch_jd_fix,max_delays_ns,12.8
pdsch_jd_fix,period_ns,12.8
pdsch_jd_fix,power_mw,112.608
pdsch_jd_fix,setup_slack_ns,0.730828
pdsch_jd_fix,synth_cells,48846
pdsch_jd_fix,timed_endpoints,51735
pdsch_jd_fix,wire_length_um,3.04234e+06
pdsch_jd_lp,bench_symbol_cycles,308
pdsch_jd_lp,cell_area_um2,734461
pdsch_jd_lp,core_area_um2,4.539e+06
pdsch_jd_lp,die_area_um2,4.72491e+06
pdsch_jd_lp,excepted_endpoints,6072
pdsch_jd_lp,exceptions,14
pdsch_jd_lp,hold_slack_ns,0.071341
pdsch_jd_lp,max_delays_ns,12.8
pdsch_jd_lp,period_ns,12.8
pdsch_jd_lp,power_mw,103.478
pdsch_jd_lp,setup_slack_ns,0.484442
pdsch_jd_lp,synth_cells,49063
pdsch_jd_lp,timed_endpoints,51187
pdsch_jd_lp,wire_length_um,3.18937e+06
pdsch_jd_metal,bench_symbol_cycles,308
pdsch_jd_metal,cell_area_um2,762500
pdsch_jd_metal,core_area_um2,4.539e+06
pdsch_jd_metal,die_area_um2,4.72491e+06
pdsch_jd_metal,excepted_endpoints,7484
pdsch_jd_metal,exceptions,14
pdsch_jd_metal,hold_slack_ns,0.073843
pdsch_jd_metal,max_delays_ns,12.8
pdsch_jd_metal,period_ns,12.8
pdsch_jd_metal,power_mw,112.606
pdsch_jd_metal,setup_slack_ns,0.730828
pdsch_jd_metal,synth_cells,48675
pdsch_jd_metal,timed_endpoints,51735
pdsch_jd_metal,wire_length_um,3.04052e+06
