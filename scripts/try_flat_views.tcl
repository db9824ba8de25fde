# Block netlist, parasitics and constraints timed flat

set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set tolerance $::env(VIEW_TOLERANCE)
set top $::env(TOP)
puts "try-views: $top.v with ${top}_$corner.spef and $top.$mode.sdc"

# Read the netlist, the constraints as written and the parasitics
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set corner_libs [dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner]
foreach lib [concat $::env($corner_libs) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $views/$top.v
link_design $top
read_sdc $views/$top.$mode.sdc
read_spef $views/${top}_$corner.spef

# Worst slack of each clock's path group, as the flat reports give it
proc group_slacks {delay} {
  set found {}
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set paths [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths]} {
      dict set found $clock [get_property [lindex $paths 0] slack]
    }
  }
  return $found
}
set setup [group_slacks max]
set hold [group_slacks min]

# Compare with the summary of the flat timing
set summary [open $::env(FLAT_SUMMARY)]
set compared 0
set failures {}
foreach line [split [read $summary] \n] {
  if {![regexp {^(clk_\w+)\s+(\S+)\s+\S+\s+\S+\s+(\S+)} $line -> group flat_setup flat_hold]} {
    continue
  }
  foreach {label flat figures} [list setup $flat_setup $setup hold $flat_hold $hold] {
    if {![dict exists $figures $group]} {
      lappend failures "$group $label not timed from the views"
      continue
    }
    set value [dict get $figures $group]
    incr compared
    puts [format "try-views: %s %s %s %-8s %8.1f ps from the views, %8.1f ps flat" $mode $corner $group $label $value $flat]
    if {abs($value - $flat) > $tolerance} {
      lappend failures [format "%s %s %.1f ps against %.1f ps" $group $label $value $flat]
    }
  }
}
close $summary

# Judge
if {[llength $failures] || $compared == 0} {
  puts "try-views FAIL: $mode $corner: [llength $failures] of $compared worst slacks differ by more than $tolerance ps: [join $failures {; }]"
  exit 1
}
puts "try-views PASS: $mode $corner: $compared worst slacks within $tolerance ps of the flat timing"
