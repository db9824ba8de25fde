name,figure,value
csic,bench_report_cycles,31808
csic,cell_area_um2,15658.2
csic,core_area_um2,49694.2
csic,die_area_um2,51679.9
csic,excepted_endpoints,22562
csic,exceptions,14
csic,hold_slack_ns,0.005979
csic,max_delays_ns,1.6
csic,period_ns,0.709
csic,power_mw,158.173
csic,setup_slack_ns,0.025057
csic,synth_cells,89598
csic,timed_endpoints,76130
csic,wire_length_um,569579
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
