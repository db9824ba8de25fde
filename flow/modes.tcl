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
