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
