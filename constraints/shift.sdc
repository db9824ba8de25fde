# csic scan shift mode constraints (ps, fF)

# Core clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Fabric clock
create_clock -name clk_fab -period 10000 [get_ports clk_fab]
set_clock_uncertainty -setup 40 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

# Shift with the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set fab_edge [at_mean_arrival clk_fab]
set port_delay [expr {0.3 * 10000}]

# Core clock ports
# The resets reach the reset copies through the bypass and are timed as data here.
set core_inputs [get_ports {ev_valid ev_data[*] ev_last slot_hold rst_core_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_outputs [get_ports {ev_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_edge -max $port_delay $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max $port_delay $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Fabric clock ports
set fab_inputs [get_ports {rpt_ready rst_fab_n scan_in[16]}]
set fab_outputs [get_ports {rpt_valid rpt_data[*] rpt_last rpt_part rpt_bits[*] rpt_tag[*] scan_out[16]}]
set_input_delay {*}$fab_edge -max $port_delay $fab_inputs
set_input_delay {*}$fab_edge -min 0 $fab_inputs
set_output_delay {*}$fab_edge -max $port_delay $fab_outputs
set_output_delay {*}$fab_edge -min 0 $fab_outputs

# Scan enable and test mode reach both domains
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -max $port_delay $test_inputs
set_input_delay {*}$core_edge -min 0 $test_inputs
set_input_delay {*}$fab_edge -max $port_delay -add_delay $test_inputs
set_input_delay {*}$fab_edge -min 0 -add_delay $test_inputs

# Clock domain crossings
# The synchronizers' first stages take the same bound as in the functional mode. The
# chains never cross between the clocks, so no shift path is cut by it.
set sync_inputs [get_pins *first_stage*/D]
set_max_delay 600 -ignore_clock_latency -from [get_clocks clk_core] -to $sync_inputs
set_max_delay 600 -ignore_clock_latency -from [get_clocks clk_fab] -to $sync_inputs
set_false_path -hold -from [get_clocks clk_core] -to $sync_inputs
set_false_path -hold -from [get_clocks clk_fab] -to $sync_inputs

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only
set typical_only [get_lib_cells {*/fakeram_* */fakeram7_* */fakeregfile_*}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
