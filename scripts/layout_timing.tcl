# Layout timing views for the checks

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# Load one corner a session
# With several corners loaded, clock latencies mix them, as sign-off avoids too.
set corner $::env(CHECK_CORNER)
set corner_libs [dict get {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]
foreach lib [concat $::env($corner_libs) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# Read the layout and find out whether its clock tree is built
# Before the tree, the core clock port drives every register and gate itself.
puts "Timing: reading $::env(LAYOUT_DEF) at $corner"
read_def $::env(LAYOUT_DEF)
set root_loads [llength [get_pins -of_objects [get_nets -of_objects [get_ports clk_core]]]]
set ::clock_tree_built [expr {$root_loads <= 64}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
source $::env(PLATFORM_DIR)/setRC.tcl

# Take extracted parasitics where there are any
# They are read ahead of the constraints, so that the port budgets count from a register
# near the mean clock arrival of the extracted layout, and once more after them, because a
# load set after the parasitics is timed wrongly until they are read again.
set extracted [expr {[info exists ::env(LAYOUT_SPEF)] && [file exists $::env(LAYOUT_SPEF)]}]
if {$extracted} {
  read_spef $::env(LAYOUT_SPEF)
}
read_sdc $::env([string toupper $mode]_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {$extracted} {
  read_spef $::env(LAYOUT_SPEF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts [format "Timing: %s mode, clock tree %s, clk_core drives %d pins, parasitics %s" \
  $mode [expr {$::clock_tree_built ? "built" : "not built, clocks ideal"}] $root_loads $parasitics]
