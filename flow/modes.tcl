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
