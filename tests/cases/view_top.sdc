# csic test top constraints (ps, fF)

# Clocks at the block's clock pins
# The core period is the grade's, from the flat session's constraints.
set core_period $::env(CORE_PERIOD)
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fab -period 1428 [get_ports clk_fab]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -setup 40 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fab}]

# Propagate the clocks into the block's model, whose arcs hold its own tree
set_propagated_clock [all_clocks]

# Functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Pin slews as in the flat comparison, loads as in the block's own sign-off
source tests/cases/view_pins.sdc
set_load 4 [all_outputs]

# Port budgets from the ideal clock edge
set core_inputs [get_ports {ev_valid ev_data[*] ev_last slot_hold}]
set_input_delay -clock clk_core -max 300 $core_inputs
set_input_delay -clock clk_core -min 0 $core_inputs
set_output_delay -clock clk_core -max 300 [get_ports ev_ready]
set_output_delay -clock clk_core -min 0 [get_ports ev_ready]
set_input_delay -clock clk_fab -max 500 [get_ports rpt_ready]
set_input_delay -clock clk_fab -min 0 [get_ports rpt_ready]
set fab_outputs [get_ports {rpt_valid rpt_data[*] rpt_last rpt_part rpt_bits[*] rpt_tag[*]}]
set_output_delay -clock clk_fab -max 500 $fab_outputs
set_output_delay -clock clk_fab -min 0 $fab_outputs

# Scan ports at 30% of their chain's clock
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay -clock clk_core -max [expr {0.3 * $core_period}] $core_scan
set_input_delay -clock clk_core -min 0 $core_scan
set_output_delay -clock clk_core -max [expr {0.3 * $core_period}] $core_scan_out
set_output_delay -clock clk_core -min 0 $core_scan_out
set_input_delay -clock clk_fab -max [expr {0.3 * 1428}] [get_ports {scan_in[16]}]
set_input_delay -clock clk_fab -min 0 [get_ports {scan_in[16]}]
set_output_delay -clock clk_fab -max [expr {0.3 * 1428}] [get_ports {scan_out[16]}]
set_output_delay -clock clk_fab -min 0 [get_ports {scan_out[16]}]

# On-chip variation, which the model's arcs leave to the parent
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
