# Broadcast path slack

source scripts/layout_timing.tcl

# Stages from the eigenvector banks to the lane groups, and the skid register beside them
set banks {u_beam\.u_ev_bank[0-9]+\.u_macro}
set landing {u_beam\.u_ev_bank[0-9]+\.u_landing\.landing\[.*}
set skid {u_beam\.u_ev_bank[0-9]+\.u_landing\.skid\[.*}
set root {u_beam\.u_root\.word\[.*}
set arm {u_beam\.u_arm_[a-z]+\.word\[.*}
set group {u_beam\.u_arm_[a-z]+\.g_group\[[0-9]+\]\.u_group\.word\[.*}
set hops [list \
  "bank to landing" $banks $landing \
  "landing to root" $landing $root \
  "root to arm" $root $arm \
  "arm to lane group" $arm $group \
  "bank to skid" $banks $skid \
  "skid to landing" $skid $landing]

# Report the worst setup path of each hop
set failures 0
set worst_all 1e9
foreach {label from to} $hops {
  set from_cells [get_cells -quiet -regexp $from]
  set to_cells [get_cells -quiet -regexp $to]
  if {![llength $from_cells] || ![llength $to_cells]} {
    puts "broadcast-slack: $label: [llength $from_cells] start and [llength $to_cells] end cells found"
    incr failures
    continue
  }
  set paths [find_timing_paths -from $from_cells -to $to_cells -path_delay max]
  if {![llength $paths]} {
    puts "broadcast-slack: $label: no timed path"
    incr failures
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set worst_all [expr {min($worst_all, $slack)}]
  puts [format "broadcast-slack: %-18s %4d to %4d cells  worst %8.1f ps  to %s" $label \
    [llength $from_cells] [llength $to_cells] $slack [get_full_name [get_property $path endpoint]]]
  if {$slack < 0} {
    incr failures
  }
}

# Report the last hop for each lane group
foreach cell [get_cells -regexp $group] {
  regexp {^(.*\.u_group)\.} [get_full_name $cell] -> name
  dict lappend lane_groups $name $cell
}
dict for {name cells} $lane_groups {
  set path [lindex [find_timing_paths -from [get_cells -regexp $arm] -to $cells -path_delay max] 0]
  puts [format "broadcast-slack: %-40s worst %8.1f ps" $name [get_property $path slack]]
}

# Judge
set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]
if {$failures} {
  puts [format "broadcast-slack FAIL: %d hops negative or untimed, worst %.1f ps at %s with %s" \
    $failures $worst_all $corner $clocks]
  exit 1
}
puts [format "broadcast-slack PASS: 6 hops, worst %.1f ps at %s with %s" $worst_all $corner $clocks]
