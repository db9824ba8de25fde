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

# Let each cell of no region join the region that it stands in
# Port and repair buffers join no group, and legalizing would push them out of every
# region, away from the loads that they were put beside.
proc join_regions {block} {
  set boxes {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "Placement: $joined cells joined the region that they stand in"
}

# Place for timing, from the trial placement of the scan stage
global_placement -timing_driven -skip_initial_place -density $PLACE_DENSITY -random_seed $PLACE_SEED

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
join_regions [ord::get_db_block]
detailed_placement
estimate_parasitics -placement
repair_timing -setup
join_regions [ord::get_db_block]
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
