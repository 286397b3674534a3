name,figure,value
pdsch_jd,bench_symbol_cycles,308
pdsch_jd,cell_area_um2,722783
pdsch_jd,core_area_um2,4.539e+06
pdsch_jd,die_area_um2,4.72491e+06
pdsch_jd,excepted_endpoints,7254
pdsch_jd,exceptions,14
pdsch_jd,hold_slack_ns,0.072984
pdsch_jd,max_delays_ns,12.8
pdsch_jd,period_ns,12.8
pdsch_jd,power_mw,107.441
pdsch_jd,setup_slack_ns,0.929265
pdsch_jd,synth_cells,48675
pdsch_jd,timed_endpoints,51505
pdsch_jd,wire_length_um,3.01555e+06
pdsch_jd_eco,bench_symbol_cycles,308
pdsch_jd_eco,cell_area_um2,722817
pdsch_jd_eco,core_area_um2,4.539e+06
pdsch_jd_eco,die_area_um2,4.72491e+06
pdsch_jd_eco,eco_change_share,0.00014238
pdsch_jd_eco,excepted_endpoints,7254
pdsch_jd_eco,exceptions,14
pdsch_jd_eco,hold_slack_ns,0.078886
pdsch_jd_eco,max_delays_ns,12.8
pdsch_jd_eco,period_ns,12.8
pdsch_jd_eco,power_mw,108.88
pdsch_jd_eco,setup_slack_ns,0.791064
pdsch_jd_eco,synth_cells,48675
pdsch_jd_eco,timed_endpoints,51505
pdsch_jd_eco,wire_length_um,3.01558e+06
