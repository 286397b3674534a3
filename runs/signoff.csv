name,figure,value
pdsch_jd,bench_symbol_cycles,308
pdsch_jd,cell_area_um2,723625
pdsch_jd,core_area_um2,4.539e+06
pdsch_jd,die_area_um2,4.72491e+06
pdsch_jd,excepted_endpoints,7294
pdsch_jd,exceptions,14
pdsch_jd,hold_slack_ns,0.035088
pdsch_jd,max_delays_ns,12.8
pdsch_jd,period_ns,12.8
pdsch_jd,power_mw,105.664
pdsch_jd,setup_slack_ns,0.884584
pdsch_jd,synth_cells,48675
pdsch_jd,timed_endpoints,51542
pdsch_jd,wire_length_um,3.00464e+06
