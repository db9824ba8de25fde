name,figure,value
csic,bench_report_cycles,31808
csic,cell_area_um2,15555.9
csic,cells_power_mw,32.0304
csic,core_area_um2,49694.2
csic,die_area_um2,51679.9
csic,excepted_endpoints,88
csic,exceptions,14
csic,hold_slack_ns,0.00516
csic,max_delays_ns,1.6
csic,period_ns,0.709
csic,power_mw,89.2686
csic,setup_slack_ns,0.027728
csic,synth_cells,88526
csic,timed_endpoints,76246
csic,wire_length_um,564526
csic-eco1,bench_report_cycles,31808
csic-eco1,cell_area_um2,15667.3
csic-eco1,core_area_um2,49694.2
csic-eco1,die_area_um2,51679.9
csic-eco1,excepted_endpoints,22572
csic-eco1,exceptions,14
csic-eco1,hold_slack_ns,0.006099
csic-eco1,max_delays_ns,1.6
csic-eco1,period_ns,0.709
csic-eco1,power_mw,158.187
csic-eco1,setup_slack_ns,0.025057
csic-eco1,synth_cells,88952
csic-eco1,timed_endpoints,76150
csic-eco1,wire_length_um,570932
csic_fast,bench_report_cycles,31810
csic_fast,cell_area_um2,15788.3
csic_fast,cells_power_mw,34.8874
csic_fast,core_area_um2,49694.2
csic_fast,die_area_um2,51679.9
csic_fast,excepted_endpoints,88
csic_fast,exceptions,14
csic_fast,hold_slack_ns,0.008905
csic_fast,max_delays_ns,1.6
csic_fast,period_ns,0.666
csic_fast,power_mw,95.7838
csic_fast,setup_slack_ns,0.011043
csic_fast,synth_cells,88526
csic_fast,timed_endpoints,76246
csic_fast,wire_length_um,572007
