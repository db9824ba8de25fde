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

# Start a round of changes on the routed layout
proc start_changes {} {
  set before [cell_states]
  remove_fillers
  global_route -start_incremental
  return $before
}

# Legalize the changes, route every net whose cells changed, moved or went, and time it
proc finish_changes {before name} {
  global block build reports FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
  detailed_placement
  set after [cell_states]
  set touched {}
  dict for {inst state} $after {
    if {![dict exists $before $inst] || [lrange [dict get $before $inst] 0 1] ne [lrange $state 0 1]} {
      foreach net [lindex $state 2] {
        dict set touched $net 1
      }
    }
  }
  dict for {inst state} $before {
    if {![dict exists $after $inst]} {
      foreach net [lindex $state 2] {
        dict set touched $net 1
      }
    }
  }
  foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: $name reroutes [dict size $touched] nets"
  global_route -end_incremental

  # Fill again and route the changes
  filler_placement $FILL_CELLS
  connect_supplies
  detailed_route -output_drc $reports/eco.drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
  write_def $build/eco.def
  write_db $build/eco.odb
  extract_and_time eco
  report_stage eco.$name
}

# Narrow the core clock's skew at the slow corner
# The tree builder balances the registers behind the synthesized clock gates coarsely, and
# routing spreads them further. Each driver of a sink later than the mean by more than
# SKEW_ECO_LATE is made one size stronger, and each macro clock gate whose macro is earlier
# than the mean by more than SKEW_ECO_EARLY one size weaker, while the spread of the
# register and macro clock pins exceeds SKEW_ECO_LIMIT. Times are in ps.
proc skew_sinks {} {
  set sinks [all_registers -clock clk_core -clock_pins]
  foreach pin [get_pins -of_objects [get_cells -filter "is_memory==1" *] -filter "direction==input"] {
    foreach clock [get_property $pin clocks] {
      if {[get_property $clock name] eq "clk_core" && [lsearch -exact $sinks $pin] < 0} {
        lappend sinks $pin
      }
    }
  }
  set arrivals {}
  foreach pin $sinks {
    dict set arrivals $pin [expr {1e12 * [sta::time_ui_sta [get_property $pin arrival_max_rise]]}]
  }
  return $arrivals
}

proc resize_step {inst sizes step} {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Z]+x[0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} $master -> size flavour]} {
    return 0
  }
  set index [lsearch -exact $sizes $size]
  set next [expr {$index + $step}]
  if {$index < 0 || $next < 0 || $next >= [llength $sizes]} {
    return 0
  }
  set new [[ord::get_db] findMaster [lindex $sizes $next]_$flavour]
  if {$new eq "NULL"} {
    return 0
  }
  $inst swapMaster $new
  return 1
}

proc skew_resize {limit late early} {
  set arrivals [skew_sinks]
  set times [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  puts [format "ECO: clk_core spread %.1f ps over %d clock pins at the slow corner, mean %.1f ps" \
    $spread [llength $times] $mean]
  if {$spread <= $limit} {
    return 0
  }
  set stronger {}
  set weaker {}
  dict for {pin arrival} $arrivals {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
    if {$arrival > $mean + $late} {
      dict set stronger [get_full_name $driver] 1
    } elseif {$arrival < $mean - $early && [get_property [get_cells -of_objects $pin] is_memory]} {
      dict set weaker [get_full_name $driver] 1
    }
  }
  set block [ord::get_db_block]
  set gates {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  set buffers {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
  set changed 0
  foreach name [dict keys $stronger] {
    set inst [$block findInst $name]
    incr changed [expr {[resize_step $inst $gates 1] || [resize_step $inst $buffers 1]}]
  }
  foreach name [dict keys $weaker] {
    incr changed [resize_step [$block findInst $name] $gates -1]
  }
  puts "ECO: [dict size $stronger] late clock drivers and [dict size $weaker] early macro gates, $changed resized"
  return $changed
}

if {$SKEW_ECO_LIMIT ne ""} {
  for {set pass 1} {$pass <= $SKEW_ECO_PASSES} {incr pass} {
    set before [start_changes]
    if {![skew_resize $SKEW_ECO_LIMIT $SKEW_ECO_LATE $SKEW_ECO_EARLY]} {
      global_route -end_incremental
      filler_placement $FILL_CELLS
      connect_supplies
      break
    }
    finish_changes $before skew$pass
  }
}

# Give the ingress ports' late paths back the room of one hold buffer
# The flow's sessions hold both corners, and their port budgets count from a reference
# register some ps earlier than sign-off's, one corner a session, so a port path that
# meets setup narrowly here misses there. On each port whose worst path to a register has
# less than PORT_SETUP_TARGET of setup slack, the hold buffer on that path with the most
# hold slack to spare beyond its own delay and ECO_HOLD_MARGIN is taken out. Times are in ps.
proc port_setup_relief {ports target margin} {
  set names {}
  foreach port [get_ports $ports] {
    set path ""
    foreach mode_path [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      if {$path eq "" || [get_property $mode_path slack] < [get_property $path slack]} {
        set path $mode_path
      }
    }
    if {$path eq "" || [get_property $path slack] >= $target} {
      continue
    }
    set best ""
    set best_room $margin
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {![string match {hold*} $name] && ![string match {port_hold_*} $name]} {
        continue
      }
      set input [get_pins -of_objects $cell -filter "direction==input"]
      set delay 1e30
      foreach edge {rise fall} {
        set through [expr {[get_property $pin arrival_min_$edge] - [get_property $input arrival_min_$edge]}]
        set delay [expr {min($delay, $through)}]
      }
      set room [expr {[get_property $pin slack_min] - $delay}]
      if {$room > $best_room} {
        set best $name
        set best_room $room
      }
    }
    if {$best ne ""} {
      puts [format "ECO: %s setup %.1f ps, takes out %s (%.1f ps of hold slack left)" [get_full_name $port] \
        [get_property $path slack] $best $best_room]
      lappend names $best
    }
  }
  set names [lsort -unique $names]
  puts "ECO: [llength $names] port hold buffers taken out"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  return [llength $names]
}

if {$PORT_SETUP_TARGET ne ""} {
  for {set pass 1} {$pass <= $PORT_SETUP_PASSES} {incr pass} {
    set before [start_changes]
    if {![port_setup_relief $PORT_HOLD_PORTS $PORT_SETUP_TARGET $ECO_HOLD_MARGIN]} {
      global_route -end_incremental
      filler_placement $FILL_CELLS
      connect_supplies
      break
    }
    finish_changes $before ports$pass
  }
}

# Repair in rounds while a corner of either mode misses and the last round gained
set miss [total_miss]
for {set round 1} {$round <= $ECO_ROUNDS && $miss > 0} {incr round} {
  puts [format "ECO: round %d starts %.1f ps short" $round [expr {1e12 * $miss}]]
  set before [start_changes]

  # Repair on the extracted wires
  repair_limits
  repair_timing -setup -setup_margin $ECO_SETUP_MARGIN
  repair_timing -hold -hold_margin $ECO_HOLD_MARGIN
  finish_changes $before round$round
  set last_miss $miss
  set miss [total_miss]
  if {$miss > 0.95 * $last_miss} {
    puts "ECO: round $round gained too little, stopping"
    break
  }
}
report_stage eco
