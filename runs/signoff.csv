name,figure,value
csic,bench_report_cycles,31675
csic,cell_area_um2,15548.1
csic,core_area_um2,49694.2
csic,die_area_um2,51679.9
csic,excepted_endpoints,21576
csic,exceptions,14
csic,hold_slack_ns,0.005004
csic,max_delays_ns,1.6
csic,period_ns,0.709
csic,power_mw,160.184
csic,setup_slack_ns,-0.03304
csic,synth_cells,93912
csic,timed_endpoints,72258
csic,wire_length_um,578163
