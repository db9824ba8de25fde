# csic timing repair on the routed layout

source flow/settings.tcl
source flow/load.tcl
source flow/modes.tcl
source flow/report.tcl
source flow/supplies.tcl

# Read the routed design
read_def $build/route.def
set ::clock_tree_built 1
read_modes
hold_port_nets
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Time the extracted wires
proc extract_and_time {name} {
  global build rules
  extract_parasitics -ext_model_file $rules
  write_spef $build/$name.spef
  read_spef $build/$name.spef
}
# Save the layout as it stands, before extraction drops the router's patches
write_def $build/eco.def
write_db $build/eco.odb
extract_and_time eco
report_stage eco.start

# Record each cell's master, place and nets
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets [$net getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $states
}

# Sum the negative slack of every scene
proc total_miss {} {
  set total 0.0
  foreach scene [get_scenes] {
    foreach side {max min} {
      set total [expr {$total - [sta::total_negative_slack_scene_cmd $scene $side]}]
    }
  }
  return $total
}

# Repair in rounds while a corner of either mode misses and the last round gained
set miss [total_miss]
for {set round 1} {$round <= $ECO_ROUNDS && $miss > 0} {incr round} {
  puts [format "ECO: round %d starts %.1f ps short" $round [expr {1e12 * $miss}]]
  set before [cell_states]

  # Repair on the extracted wires
  remove_fillers
  global_route -start_incremental
  repair_limits
  repair_timing -setup -setup_margin $ECO_SETUP_MARGIN
  repair_timing -hold -hold_margin $ECO_HOLD_MARGIN
  detailed_placement

  # Unroute every net whose cells changed, moved or went
  set after [cell_states]
  set touched {}
  dict for {name state} $after {
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 1] ne [lrange $state 0 1]} {
      foreach net [lindex $state 2] {
        dict set touched $net 1
      }
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      foreach net [lindex $state 2] {
        dict set touched $net 1
      }
    }
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: round $round reroutes [dict size $touched] nets"
  global_route -end_incremental

  # Fill again and route the changes
  filler_placement $FILL_CELLS
  connect_supplies
  detailed_route -output_drc $reports/eco.drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
  write_def $build/eco.def
  write_db $build/eco.odb
  extract_and_time eco
  report_stage eco.round$round
  set last_miss $miss
  set miss [total_miss]
  if {$miss > 0.95 * $last_miss} {
    puts "ECO: round $round gained too little, stopping"
    break
  }
}
report_stage eco
