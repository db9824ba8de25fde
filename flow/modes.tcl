# Timing modes of the layout stages

# Read both modes, each at both corners
# Scan shift is timed beside the functional mode, so that repair also sees the shift
# paths through the reset bypass and from scan_en. The SDCs are read again once the tree
# stands, because their port budgets follow its mean arrival.
proc read_modes {} {
  set_mode func
  read_sdc $::env(FUNC_SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
  if {[llength [get_scenes -modes shift]] == 0} {
    define_scene shift_slow -mode shift -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
    define_scene shift_fast -mode shift -liberty [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)]
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach mode {shift func} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}

# Repair slew, load and fanout, the scan_en tree included
# Repair leaves nets under case analysis alone, and scan_en is held in both modes, so the
# case is lifted meanwhile. Sign-off's extraction read its long nets 20% slower than the
# flow's, so each limit keeps that much in hand.
proc repair_limits {} {
  set held {func {scan_en 0} shift {scan_en 1}}
  dict for {mode case} $held {
    set_mode $mode
    unset_case_analysis [get_ports [dict keys $case]]
  }
  set_mode func
  repair_design -slew_margin 20 -cap_margin 20
  dict for {mode case} $held {
    set_mode $mode
    dict for {port value} $case {
      set_case_analysis $value [get_ports $port]
    }
  }
  set_mode func
}

# Keep each port's first buffer beside its pin
# Timing repair would remove or rebuffer the buffers that the ports were given and leave
# the first cell far inside the block. The block's timing model lumps that wire into the
# pin capacitance, and a parent then times the port up to 13 ps away from flat timing.
proc hold_port_nets {} {
  set block [ord::get_db_block]
  set held {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    lappend held [$net getName]
    foreach iterm [$net getITerms] {
      lappend held [[$iterm getInst] getName]
    }
  }
  set_dont_touch $held
  puts "Ports: [llength $held] port nets and their buffers held"
}

# Take the buffers that the timing-driven placer put on port nets
# The port buffering skips a port that already drives one buffer, wherever it stands.
proc remove_port_buffers {} {
  set block [ord::get_db_block]
  set buffers {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set iterms [[[$block findBTerm [get_full_name $port]] getNet] getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers [$inst getName]
    }
  }
  puts "Ports: [llength $buffers] placement buffers taken off port nets"
  if {[llength $buffers]} {
    remove_buffers $buffers
  }
}

# Give the short port paths their hold delay ahead of the capture muxes
# The hold repair buffers an endpoint at its D pin. In the ingress skid buffer an ev_data
# bit and the enable from ev_valid meet in the same mux, so the delay that the data bit
# needs for hold lands on the enable's long path as well. Here each load of a port's first
# buffer that still misses hold, and has setup slack to spare, is moved behind a buffer on
# its own branch, until it meets hold with the margin. Slacks are in ps.
proc port_hold_delays {ports cell hold_margin setup_room passes} {
  set block [ord::get_db_block]
  set escape {[ \\[ ] \\] * \\* ? \\?}
  set inserted 0
  foreach port [get_ports $ports] {
    set port_net [[$block findBTerm [get_full_name $port]] getNet]
    set first [lindex [$port_net getITerms] 0]
    set output ""
    foreach iterm [[$first getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq ""} {
      continue
    }
    set net [$output getNet]
    for {set pass 1} {$pass <= $passes} {incr pass} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [get_pins [string map $escape [$iterm getName]]]
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold < $hold_margin && $setup > $setup_room} {
          lappend loads $pin
        }
      }
      if {![llength $loads]} {
        break
      }
      set name port_hold_${inserted}
      insert_buffer -net [get_nets [string map $escape [$net getName]]] -load_pins $loads -buffer_cell $cell \
        -buffer_name $name -net_name ${name}_net
      incr inserted
      estimate_parasitics -placement
      set net [$block findNet [get_full_name [get_nets -of_objects [lindex $loads 0]]]]
    }
  }
  puts "Ports: $inserted hold buffers on the branches of [llength [get_ports $ports]] ports"
}
