name,figure,value
csic,bench_report_cycles,31808
csic,cell_area_um2,15385.6
csic,cells_power_mw,32.1501
csic,core_area_um2,49694.2
csic,die_area_um2,51679.9
csic,excepted_endpoints,88
csic,exceptions,14
csic,hold_slack_ns,0.002636
csic,max_delays_ns,1
csic,period_ns,0.709
csic,power_mw,89.3872
csic,setup_slack_ns,0.025469
csic,synth_cells,86338
csic,timed_endpoints,77652
csic,wire_length_um,533870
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
csic_fast,cell_area_um2,15480.9
csic_fast,cells_power_mw,34.4606
csic_fast,core_area_um2,49694.2
csic_fast,die_area_um2,51679.9
csic_fast,excepted_endpoints,88
csic_fast,exceptions,14
csic_fast,hold_slack_ns,0.008066
csic_fast,max_delays_ns,1
csic_fast,period_ns,0.666
csic_fast,power_mw,95.3578
csic_fast,setup_slack_ns,0.006184
csic_fast,synth_cells,86338
csic_fast,timed_endpoints,77652
csic_fast,wire_length_um,538408
