# Broadcast path slack

source scripts/layout_timing.tcl

# Stages from the eigenvector banks to the lane groups, and the skid register beside them
set bank_pattern {u_beam\.u_ev_bank%d\.u_macro}
set landing_pattern {u_beam\.u_ev_bank%d\.u_landing\.landing\[.*}
set skid_pattern {u_beam\.u_ev_bank%d\.u_landing\.skid\[.*}
set root {u_beam\.u_root\.word\[.*}
set arm_pattern {u_beam\.u_arm_%s\.word\[.*}
set group {u_beam\.u_arm_[a-z]+\.g_group\[[0-9]+\]\.u_group\.word\[.*}

# Worst setup and hold slack between two sets of cells
proc hop_slack {from to} {
  set from_cells [get_cells -quiet -regexp $from]
  set to_cells [get_cells -quiet -regexp $to]
  if {![llength $from_cells] || ![llength $to_cells]} {
    return [list [llength $from_cells] [llength $to_cells] {} {} {}]
  }
  set setup_paths [find_timing_paths -from $from_cells -to $to_cells -path_delay max]
  set hold_paths [find_timing_paths -from $from_cells -to $to_cells -path_delay min]
  if {![llength $setup_paths] || ![llength $hold_paths]} {
    return [list [llength $from_cells] [llength $to_cells] {} {} {}]
  }
  set path [lindex $setup_paths 0]
  return [list [llength $from_cells] [llength $to_cells] [get_property $path slack] \
    [get_property [lindex $hold_paths 0] slack] [get_full_name [get_property $path endpoint]]]
}

# List the hops: each bank's own, each arm's and each lane group's
set hops {}
for {set bank 0} {$bank < 5} {incr bank} {
  set macro [format $bank_pattern $bank]
  set landing [format $landing_pattern $bank]
  set skid [format $skid_pattern $bank]
  lappend hops "bank to landing" E$bank $macro $landing
  lappend hops "landing to root" E$bank $landing $root
  lappend hops "bank to skid" E$bank $macro $skid
  lappend hops "skid to landing" E$bank $skid $landing
}
foreach arm {west south} {
  lappend hops "root to arm" $arm $root [format $arm_pattern $arm]
}
foreach cell [get_cells -regexp $group] {
  regexp {^u_beam\.u_arm_([a-z]+)\.g_group\[([0-9]+)\]\.u_group\.} [get_full_name $cell] -> arm index
  dict set lane_groups "$arm.$index" $arm
}
dict for {name arm} $lane_groups {
  lassign [split $name .] arm index
  set target [format {u_beam\.u_arm_%s\.g_group\[%d\]\.u_group\.word\[.*} $arm $index]
  lappend hops "arm to lane group" $name [format $arm_pattern $arm] $target
}

# Time every hop
set failures 0
set worst_setup 1e9
set worst_hold 1e9
set rows {}
foreach {label source from to} $hops {
  lassign [hop_slack $from $to] from_count to_count setup hold endpoint
  if {$setup eq ""} {
    puts "broadcast-slack: $label from $source: $from_count start and $to_count end cells, no timed path"
    incr failures
    continue
  }
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  puts [format "broadcast-slack: %-18s %-8s %4d to %4d cells  setup %8.1f ps  hold %8.1f ps  to %s" \
    $label $source $from_count $to_count $setup $hold $endpoint]
  if {$setup < 0 || $hold < 0} {
    incr failures
  }
  lappend rows [list $label $source $setup $hold $endpoint]
}

# Keep the table for the hand-off report
if {[info exists ::env(BROADCAST_TABLE)]} {
  set table [open $::env(BROADCAST_TABLE) w]
  puts $table [join {hop source setup_ps hold_ps endpoint} \t]
  foreach row $rows {
    puts $table [join $row \t]
  }
  close $table
  puts "broadcast-slack: wrote $::env(BROADCAST_TABLE)"
}

# Judge
set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]
set count [expr {[llength $hops] / 4}]
if {$failures} {
  puts [format "broadcast-slack FAIL: %d of %d hops negative or untimed, worst setup %.1f ps and hold %.1f ps at %s with %s" \
    $failures $count $worst_setup $worst_hold $corner $clocks]
  exit 1
}
puts [format "broadcast-slack PASS: %d hops, worst setup %.1f ps and hold %.1f ps at %s with %s" \
  $count $worst_setup $worst_hold $corner $clocks]
