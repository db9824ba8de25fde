# Twiddle check ECO: routing of the touched nets

source flow/settings.tcl
source flow/load.tcl
source flow/modes.tcl
source flow/report.tcl
source flow/supplies.tcl
source eco/settings.tcl

# Read the placed layout
read_db $build/place.odb
set ::clock_tree_built 1
read_modes
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set block [ord::get_db_block]

# Unroute the nets whose pins changed
set touched {}
set file [open $build/touched.nets]
while {[gets $file name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: touched net $name is not in the layout"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend touched $name
}
close $file
puts "ECO: [llength $touched] nets unrouted"

# Route globally with the release's adjustments
# The router gives guides to every net but keeps the sound wires of the others.
foreach {layer adjustment} $ROUTE_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/route.congestion.rpt -verbose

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
