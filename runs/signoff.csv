name,figure,value
ruian_scb,bench_beats_per_cycle,4
ruian_scb,bench_max_latency_cycles,7
ruian_scb,cell_area_um2,660505
ruian_scb,core_area_um2,7.22935e+06
ruian_scb,die_area_um2,7.31271e+06
ruian_scb,excepted_endpoints,3696
ruian_scb,exceptions,14
ruian_scb,hold_slack_ns,0.039745
ruian_scb,logic_power_mw,78.2933
ruian_scb,max_delays_ns,12.5
ruian_scb,period_ns,12.5
ruian_scb,power_mw,182.786
ruian_scb,setup_slack_ns,0.058634
ruian_scb,synth_cells,58035
ruian_scb,timed_endpoints,40777
ruian_scb,wire_length_um,6.24172e+06
ruian_scb_eco,bench_beats_per_cycle,4
ruian_scb_eco,bench_max_latency_cycles,7
ruian_scb_eco,cell_area_um2,671276
ruian_scb_eco,core_area_um2,7.22935e+06
ruian_scb_eco,die_area_um2,7.31271e+06
ruian_scb_eco,eco_cells_touched,1247
ruian_scb_eco,excepted_endpoints,3698
ruian_scb_eco,exceptions,14
ruian_scb_eco,hold_slack_ns,0.018254
ruian_scb_eco,max_delays_ns,12.5
ruian_scb_eco,period_ns,12.5
ruian_scb_eco,power_mw,183.227
ruian_scb_eco,setup_slack_ns,0.096575
ruian_scb_eco,synth_cells,58035
ruian_scb_eco,timed_endpoints,40778
ruian_scb_eco,wire_length_um,6.23453e+06
