# csic functional mode constraints (ps, fF)

# Core clock
create_clock -name clk_core -period 709 [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Fabric clock
create_clock -name clk_fab -period 1428 [get_ports clk_fab]
set_clock_uncertainty -setup 40 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

# Test inputs held inactive
# Scan shift and the reset bypass are timed in the shift mode instead.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set fab_edge [at_mean_arrival clk_fab]

# Eigenvector stream and slot timing
set core_inputs [get_ports {ev_valid ev_data[*] ev_last slot_hold}]
set_input_delay {*}$core_edge -max 300 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 300 [get_ports ev_ready]
set_output_delay {*}$core_edge -min 0 [get_ports ev_ready]

# Report stream
set_input_delay {*}$fab_edge -max 500 [get_ports rpt_ready]
set_input_delay {*}$fab_edge -min 0 [get_ports rpt_ready]
set fab_outputs [get_ports {rpt_valid rpt_data[*] rpt_last rpt_part rpt_bits[*] rpt_tag[*]}]
set_output_delay {*}$fab_edge -max 500 $fab_outputs
set_output_delay {*}$fab_edge -min 0 $fab_outputs

# Scan ports at 30% of the period of their chain's clock
set core_scan_delay [expr {0.3 * 709}]
set fab_scan_delay [expr {0.3 * 1428}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_edge -max $core_scan_delay $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max $core_scan_delay $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$fab_edge -max $fab_scan_delay [get_ports {scan_in[16]}]
set_input_delay {*}$fab_edge -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fab_edge -max $fab_scan_delay [get_ports {scan_out[16]}]
set_output_delay {*}$fab_edge -min 0 [get_ports {scan_out[16]}]

# Scan enable and test mode reach both domains
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -max $core_scan_delay $test_inputs
set_input_delay {*}$core_edge -min 0 $test_inputs
set_input_delay {*}$fab_edge -max $fab_scan_delay -add_delay $test_inputs
set_input_delay {*}$fab_edge -min 0 -add_delay $test_inputs

# Asynchronous resets
# Each reset port clears its own reset synchronizer, whose release is resynchronized, so
# the port is bounded instead of timed and hold is not checked. With test_mode = 0 the
# synchronizers' test-mode bypass blocks the port, so the bound ends at their clear pins.
# The bound leaves the clear arc, the bypass gate and the reset copy's setup within one
# core period of the fast grade, so the copy takes the reset at the first or second edge.
set reset_ports [get_ports {rst_core_n rst_fab_n}]
set_max_delay 400 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Clock domain crossings
# Only the FIFO's Gray pointers and the flush handshake's reset levels and acknowledges
# cross, each into the first stage of a two-flop synchronizer. The bound keeps the bits of
# a Gray pointer less than one core period apart. Hold between the asynchronous clocks has
# no meaning, and the bound's margin covers the launch skew that it ignores.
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
