# csic placement

source flow/settings.tcl
source flow/load.tcl
source flow/modes.tcl

# Read the design with its grid
read_def $build/pdn.def
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_dont_use $::env(DONT_USE_CELLS)

# Place from the trial placement of the scan stage, each unit in its region
# The timing-driven mode is left off. Its trial repair sizes only the cells of no region,
# and its net weights took the wire length from 439 to 667 mm and left 23 ps less slack.
global_placement -skip_initial_place -density $PLACE_DENSITY -random_seed $PLACE_SEED

# Free the units from their regions before repair and legalization
# With the groups in place, legalizing pushes every cell of no group out of the regions
# and the setup repair stops early, 230 ps short of what it reaches on the same placement
# without them. From here on cells move only locally, so the units stay where the placer
# put them. The scan stage's DEF keeps the region table for the floorplan check.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Buffer the ports and repair slew, load and fanout
# Case analysis is lifted meanwhile, because the repair leaves constant nets alone and
# scan_en must still get a buffer tree to every scan flop and clock gate.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
remove_port_buffers
buffer_ports
repair_design
hold_port_nets
set_case_analysis 0 $test_ports

# Legalize, then repair setup on the placed wires
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner with variation
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/place.setup.rpt
report_checks -path_delay max -corner slow -group_path_count 200 -format end -digits 1 > $reports/place.ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place.drv.rpt
report_design_area

# Sort the failing paths by cause where the tools can
set stage place
if {[info exists ::env(REPORT_HOOK)]} {
  source $::env(REPORT_HOOK)
}

# Count the cells of each threshold flavour
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
puts "Placement: cells by threshold $flavours"

# Check the supplies and save
check_power_grid -net VDD
check_power_grid -net VSS
write_def $build/place.def
write_db $build/place.odb
