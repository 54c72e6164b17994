name,figure,value
ruian_scb,bench_beats_per_cycle,4
ruian_scb,bench_max_latency_cycles,7
ruian_scb,cell_area_um2,634512
ruian_scb,core_area_um2,7.22935e+06
ruian_scb,die_area_um2,7.31271e+06
ruian_scb,excepted_endpoints,3718
ruian_scb,exceptions,14
ruian_scb,hold_slack_ns,0.038172
ruian_scb,max_delays_ns,12.5
ruian_scb,period_ns,12.5
ruian_scb,power_mw,207.242
ruian_scb,setup_slack_ns,0.0946
ruian_scb,synth_cells,58373
ruian_scb,timed_endpoints,40960
ruian_scb,wire_length_um,5.72527e+06
