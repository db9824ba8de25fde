# Stall enable slack

source scripts/layout_timing.tcl

set regions {hub west south corner}
set enable_pins {ce_in we_in wen_in ren_in}
set failures 0
set found {}

# Follow each region's cause register to the enables it reaches
foreach region $regions {
  set cause [get_cells -quiet u_stall.$region*]
  if {[llength $cause] != 1} {
    puts "stall-slack: [llength $cause] cause registers match u_stall.$region"
    incr failures
    continue
  }
  set outputs [get_pins -of_objects $cause -filter "direction==output"]
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set name [get_property $pin lib_pin_name]
    if {[string match ICG* $master] && $name eq "ENA"} {
      set kind "clock gate"
    } elseif {[get_property [get_lib_cells -of_objects $cell] is_memory] && $name in $enable_pins} {
      set kind "SRAM"
    } else {
      continue
    }
    set slack [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    dict lappend found $region [list [get_full_name $pin] $kind $slack $hold]
  }
}

# List every enable, worst first, then each region
set total 0
set negative 0
set worst_all 1e9
set worst_hold 1e9
foreach region $regions {
  if {![dict exists $found $region]} {
    puts "stall-slack: $region reaches no clock-gate or SRAM enable"
    incr failures
    continue
  }
  set enables [lsort -real -index 2 [dict get $found $region]]
  foreach enable $enables {
    lassign $enable pin kind slack hold
    puts [format "stall-slack: %-7s %-10s setup %8.1f ps  hold %8.1f ps  %s" $region $kind $slack $hold $pin]
    if {$slack < 0 || $hold < 0} {
      incr negative
    }
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
  set gates [llength [lsearch -all -index 1 $enables "clock gate"]]
  set worst [lindex $enables 0 2]
  set worst_all [expr {min($worst_all, $worst)}]
  incr total [llength $enables]
  dict set summary $region [format "%-7s %4d clock gates %4d SRAM pins  worst %8.1f ps" \
    $region $gates [expr {[llength $enables] - $gates}] $worst]
}
foreach region $regions {
  if {[dict exists $summary $region]} {
    puts "stall-slack: [dict get $summary $region]"
  }
}

# Count the enables in the whole design
set all_gates [llength [get_cells -quiet -filter "ref_name=~ICG*" *]]
set all_memories [llength [get_cells -quiet -filter "is_memory==1" *]]
puts "stall-slack: the design has $all_gates clock gates and $all_memories SRAM macros"

# Keep the table for the hand-off report
if {[info exists ::env(STALL_TABLE)]} {
  set table [open $::env(STALL_TABLE) w]
  puts $table [join {region pin kind setup_ps hold_ps} \t]
  foreach region $regions {
    if {[dict exists $found $region]} {
      foreach enable [dict get $found $region] {
        puts $table [join [concat $region $enable] \t]
      }
    }
  }
  close $table
  puts "stall-slack: wrote $::env(STALL_TABLE)"
}

# Judge
set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]
if {$failures || $negative} {
  puts [format "stall-slack FAIL: %d of %d enables negative, worst setup %.1f ps and hold %.1f ps at %s with %s, %d regions unchecked" \
    $negative $total $worst_all $worst_hold $corner $clocks $failures]
  exit 1
}
puts [format "stall-slack PASS: %d stall-driven enables, worst setup %.1f ps and hold %.1f ps at %s with %s" \
  $total $worst_all $worst_hold $corner $clocks]
