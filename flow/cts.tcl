# csic clock trees

source flow/settings.tcl
source flow/load.tcl
source flow/modes.tcl
source flow/report.tcl
source flow/supplies.tcl

# Read the placed design
read_def $build/place.def
read_modes
hold_port_nets
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_dont_use $::env(DONT_USE_CELLS)

# Estimate clock wires as the layer they are routed on
# The kit's clock wire value has 2.7 times the resistance of M5 and sizes the tree for
# wires that it never gets.
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the gate that clocks a macro pin
# Each macro is clocked only through its own gate in its wrapper: the pin's net has that
# gate as its one driver and the macro pin as its one load.
proc macro_gate {iterm} {
  set macro [$iterm getInst]
  set wrapper [string range [$macro getName] 0 [string last . [$macro getName]]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "Clock tree: [$macro getName]/[[$iterm getMTerm] getName] has no net"
  }
  set gates {}
  foreach other [$net getITerms] {
    if {$other eq $iterm} {
      continue
    }
    set inst [$other getInst]
    if {![$other isOutputSignal] || ![string match ICG* [[$inst getMaster] getName]]
        || ![string match "$wrapper*" [$inst getName]]} {
      error "Clock tree: [$macro getName]/[[$iterm getMTerm] getName] shares [$net getName] with [$inst getName]/[[$other getMTerm] getName]"
    }
    lappend gates $inst
  }
  if {[llength $gates] != 1 || [llength [$net getBTerms]] != 0} {
    error "Clock tree: [$macro getName]/[[$iterm getMTerm] getName] is not driven by one gate of its wrapper"
  }
  return [lindex $gates 0]
}

# Take the SRAM clock gates off the clock nets
# The tree builder would give the macros a tree of their own behind their gates, clocked
# well ahead of the registers. The gates are hung on the register tree once it stands.
set macro_clocks {}
foreach pin [get_pins -of_objects [get_cells -filter "is_memory==1" *] -filter "direction==input"] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set gate [macro_gate $iterm]
  lappend macro_clocks [list $iterm [get_name $clocks] $gate]
  [$gate findITerm CLK] disconnect
}
puts "Clock tree: [llength $macro_clocks] macro clock gates taken off their nets"

# Build both trees
clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER \
  -max_skew $CTS_MAX_SKEW -max_slew $CTS_MAX_SLEW

# Trace a clock net back to its port through buffers alone
# A net behind a clock gate or an inverter must not clock an SRAM.
proc ungated_clock_net {net} {
  set seen 0
  while {[llength [$net getBTerms]] == 0} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      return 0
    }
    set cell [[lindex $drivers 0] getInst]
    set master [$cell getMaster]
    if {![string match BUF* [$master getName]]} {
      return 0
    }
    set net [[$cell findITerm A] getNet]
    if {$net eq "NULL" || [incr seen] > 32} {
      return 0
    }
  }
  return 1
}

# Hang each macro's gate beside its macro, fed like the leaf of the nearest register
# The gate hangs on the parent net of that leaf's buffer, so the macro is clocked with the
# registers around it. It is resized to drive the macro's 25 fF clock pin over a few
# micrometres with the slew of a tree leaf.
set gated_macros 0
foreach clock {clk_core clk_fab} {
  set candidates {}
  set verdicts {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory]} {
      continue
    }
    set iterm [[$block findInst [get_full_name $cell]] findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    set name [$net getName]
    if {![dict exists $verdicts $name]} {
      dict set verdicts $name [ungated_clock_net $net]
    }
    if {[dict get $verdicts $name]} {
      lassign [$iterm getAvgXY] found x y
      lappend candidates [list $x $y $net]
    }
  }
  foreach entry $macro_clocks {
    lassign $entry iterm macro_clock gate
    if {$macro_clock ne $clock} {
      continue
    }
    set macro [$iterm getInst]
    set box [$macro getBBox]
    set pin_box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
    set pin_x [expr {[$box xMin] + ([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {[$box yMin] + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$macro getOrient] eq "MY"} {
      set pin_x [expr {[$box xMax] - ([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }

    # Find the nearest register on the ungated tree
    set best {}
    foreach candidate $candidates {
      lassign $candidate x y net
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
    set leaf_net [lindex $best 1]
    foreach leaf_iterm [$leaf_net getITerms] {
      if {[$leaf_iterm isOutputSignal]} {
        set leaf_buffer [$leaf_iterm getInst]
      }
    }
    set parent_net [[$leaf_buffer findITerm A] getNet]

    # Size the gate and place it just outside the macro, level with its clock pin
    $gate swapMaster [[ord::get_db] findMaster $MACRO_GATE_CELL]
    set side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -1 : 1}]
    set gap [expr {round(($MACRO_PLACE_HALO + 0.5) * $dbu)}]
    set x [expr {$side < 0 ? [$box xMin] - $gap - [[$gate getMaster] getWidth] : [$box xMax] + $gap}]
    $gate setLocation $x $pin_y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $parent_net
    incr gated_macros
    puts [format "Clock tree: %s/%s through %s beside %s, nearest register %.1f um away" [$macro getName] \
      [[$iterm getMTerm] getName] [$gate getName] [$leaf_buffer getName] [expr {[lindex $best 0] / double($dbu)}]]
  }
}
if {$gated_macros != [llength $macro_clocks]} {
  error "Clock tree: $gated_macros of [llength $macro_clocks] macro gates found a register leaf"
}

# Take the port budgets from the tree
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# Raise each macro gate until its macro is clocked with the registers
# A gate behind its 25 fF macro pin is slower than a leaf buffer behind its flops, so a
# macro hung like a leaf arrives late, the more so where gated branches deepen the tree.
# A gate whose macro arrives later than the mean register by more than the tolerance
# moves one level up the tree, and goes back if that leaves it further from the mean.
proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}
proc macro_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}
set means [dict create clk_core [mean_register_arrival clk_core] clk_fab [mean_register_arrival clk_fab]]
set settled {}
for {set pass 1} {$pass <= $MACRO_GATE_PASSES} {incr pass} {
  set moves {}
  foreach entry $macro_clocks {
    lassign $entry iterm macro_clock gate
    set late [expr {[macro_arrival $iterm] - [dict get $means $macro_clock]}]
    if {$late <= $MACRO_GATE_TOLERANCE || [lsearch -exact $settled $gate] >= 0} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect [[$driver findITerm A] getNet]
    lappend moves [list $iterm $macro_clock $clock_pin $net $late $gate]
  }
  if {[llength $moves] == 0} {
    break
  }
  estimate_parasitics -placement
  set kept 0
  foreach move $moves {
    lassign $move iterm macro_clock clock_pin net late gate
    set now [expr {[macro_arrival $iterm] - [dict get $means $macro_clock]}]
    if {abs($now) > abs($late)} {
      $clock_pin disconnect
      $clock_pin connect $net
      lappend settled $gate
      set now $late
    } else {
      incr kept
    }
    puts [format "Clock tree: pass %d, %s %.1f ps from the mean register, was %.1f ps" $pass \
      [[$iterm getInst] getName] $now $late]
  }
  estimate_parasitics -placement
  puts "Clock tree: pass $pass raised $kept of [llength $moves] late macro gates"
}
report_stage tree

# Repair setup, then hold, in both modes at both corners
repair_limits
repair_timing -setup -setup_margin $SETUP_MARGIN
if {[llength $PORT_HOLD_PORTS]} {
  port_hold_delays $PORT_HOLD_PORTS $PORT_HOLD_CELL [expr {$HOLD_MARGIN + $PORT_HOLD_EXTRA}] $PORT_HOLD_SETUP_ROOM \
    $PORT_HOLD_PASSES
}
repair_timing -hold -hold_margin $HOLD_MARGIN

# Legalize the new cells and tie their supplies
detailed_placement
check_placement -verbose
connect_supplies

# Check that each macro is clocked only through its own gate on the register tree
foreach entry $macro_clocks {
  lassign $entry iterm macro_clock gate
  if {[macro_gate $iterm] ne $gate || ![ungated_clock_net [[$gate findITerm CLK] getNet]]} {
    error "Clock tree: [[$iterm getInst] getName] is not clocked through its own gate on an ungated net"
  }
}
puts "Clock tree: [llength $macro_clocks] macro clock pins, each behind its own gate on an ungated net"

# Report and save
estimate_parasitics -placement
report_stage cts
write_def $build/cts.def
write_db $build/cts.odb
