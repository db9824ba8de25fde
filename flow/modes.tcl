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

# Give the short port paths their hold delay on their own branches
# The hold repair buffers a path near its endpoint or on the port's trunk. In the ingress
# skid buffer an ev_data bit and the enable from ev_valid meet in the same mux, and
# ev_valid's short paths branch off its long ones, so the delay that a short path needs
# lands on the long paths as well. Here each port path that misses hold by the margin is
# buffered ahead of its first pin with setup slack to spare, nearest the port, so that
# only paths with that much slack pass the buffer. Slacks are in ps.
proc port_hold_delays {ports cell hold_margin setup_room passes} {
  set escape {[ \\[ ] \\] * \\* ? \\?}
  set inserted 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set branches [dict create]
    set paths [find_timing_paths -from [get_ports $ports] -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $hold_margin]
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
          continue
        }
        if {[get_property $pin slack_max] > $setup_room} {
          dict set branches [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin] 1
          break
        }
      }
    }
    puts "Ports: pass $pass, [llength $paths] port paths under the hold margin, [dict size $branches] branches to buffer"
    if {![dict size $branches]} {
      break
    }
    dict for {net pins} $branches {
      set loads [get_pins [lmap pin [dict keys $pins] {string map $escape $pin}]]
      set name port_hold_${inserted}
      insert_buffer -net [get_nets [string map $escape $net]] -load_pins $loads -buffer_cell $cell \
        -buffer_name $name -net_name ${name}_net
      incr inserted
    }
    estimate_parasitics -placement
  }
  puts "Ports: $inserted hold buffers on the branches of [llength [get_ports $ports]] ports"
}
