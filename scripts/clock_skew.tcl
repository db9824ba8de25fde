# Core clock skew

source scripts/layout_timing.tcl

set limit 60.0
if {!$::clock_tree_built} {
  puts "skew-check FAIL: no clock tree in $::env(LAYOUT_DEF) at $corner, clk_core drives $root_loads pins itself"
  exit 1
}

# Take the late rising arrival at every register and macro clock pin of clk_core
# The register file's Liberty has no register clock, so macro clock pins are added by clock.
set sinks [all_registers -clock clk_core -clock_pins]
foreach pin [get_pins -of_objects [get_cells -filter "is_memory==1" *] -filter "direction==input"] {
  foreach clock [get_property $pin clocks] {
    if {[get_property $clock name] eq "clk_core" && [lsearch -exact $sinks $pin] < 0} {
      lappend sinks $pin
    }
  }
}
set earliest {}
set latest {}
set total 0.0
set macros 0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    puts "skew-check: no arrival at [get_full_name $pin]"
    exit 1
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
  set total [expr {$total + $arrival}]
  if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
    incr macros
  }
}

# Judge
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts [format "skew-check: %s: %d clock pins, %d of them on macros" $corner [llength $sinks] $macros]
puts [format "skew-check: %s: earliest %.1f ps at %s" $corner {*}$earliest]
puts [format "skew-check: %s: latest %.1f ps at %s" $corner {*}$latest]
set verdict [expr {$skew <= $limit ? "PASS" : "FAIL"}]
puts [format "skew-check %s: %s skew %.1f ps (limit %.0f), insertion %.1f to %.1f ps, mean %.1f ps, %s" \
  $verdict $corner $skew $limit [lindex $earliest 0] [lindex $latest 0] [expr {$total / [llength $sinks]}] $parasitics]
if {$verdict eq "FAIL"} {
  exit 1
}
