# csic routing

source flow/settings.tcl
source flow/load.tcl
source flow/modes.tcl
source flow/report.tcl
source flow/supplies.tcl

# Read the design with its clock trees
read_def $build/cts.def
set ::clock_tree_built 1
read_modes
hold_port_nets
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_dont_use $::env(DONT_USE_CELLS)

# Route globally
foreach {layer adjustment} $ROUTE_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage groute

# Repair on the global routes
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route.congestion.rpt
estimate_parasitics -global_routing
report_stage grepair

# Fill the rows before the wires go in
# Decaps go in ahead of detailed routing, which then routes around their M1.
filler_placement $FILL_CELLS
connect_supplies
check_placement -verbose

# Route in detail
detailed_route -output_drc $reports/route.drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
check_antennas -report_file $reports/route.antenna.rpt

# Save before extraction, which drops the router's patches
write_def $build/route.def
write_db $build/route.odb

# Extract and report
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
report_stage route
