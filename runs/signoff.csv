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
