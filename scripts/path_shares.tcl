# Setup paths by unit and by share of delay

source scripts/layout_timing.tcl

set table_file $::env(SHARES_TABLE)
set worst_count [expr {[info exists ::env(SHARES_PATHS)] ? $::env(SHARES_PATHS) : 10}]
set from {}
if {[info exists ::env(SHARES_FROM)] && $::env(SHARES_FROM) ne ""} {
  set from [list -from [get_ports $::env(SHARES_FROM)]]
}
puts "path-shares: $mode mode at $corner, $worst_count worst paths into $table_file"

# Name the unit of a pin from its instance's first level
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  if {[get_property $pin is_port]} {
    return "ports"
  }
  return "top"
}

# Split a path's data arrival into logic, buffers, hold buffers and wire
# The clock's part ends at the launch register's clock pin, or at the port.
proc path_shares {path} {
  set shares [dict create logic 0.0 buffer 0.0 hold 0.0 wire 0.0 stages 0]
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set delay [expr {$arrival - $previous}]
      if {[get_property $pin is_port] || [get_property $pin direction] eq "input"} {
        dict set shares wire [expr {[dict get $shares wire] + $delay}]
      } else {
        set instance [get_cells -of_objects $pin]
        set master [get_property $instance ref_name]
        if {[string match hold* [get_full_name $instance]]} {
          set kind hold
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          set kind buffer
        } else {
          set kind logic
        }
        dict set shares $kind [expr {[dict get $shares $kind] + $delay}]
        dict incr shares stages
      }
    }
    set previous $arrival
  }
  return $shares
}

# Count failing endpoints of each unit
set failing [find_timing_paths {*}$from -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
set units [dict create]
set total 0.0
foreach path $failing {
  dict incr units [unit_of [get_property $path endpoint]]
  set total [expr {$total + [get_property $path slack]}]
}
set worst [find_timing_paths {*}$from -path_delay max -group_path_count $worst_count -endpoint_path_count 1 -sort_by_slack]
set worst [lrange [lsort -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $worst] 0 [expr {$worst_count - 1}]]
set wns [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
puts [format "path-shares: setup WNS %s ps, TNS %.1f ps, %d failing endpoints" $wns $total [llength $failing]]

# Write both tables
set table [open $table_file w]
puts $table "# failing endpoints by unit"
puts $table "unit\tfailing"
foreach unit [lsort [dict keys $units]] {
  puts $table "$unit\t[dict get $units $unit]"
  puts [format "path-shares: %-18s %6d failing" $unit [dict get $units $unit]]
}
puts $table ""
puts $table "# worst paths, one per endpoint"
puts $table "slack\tstart\tend\tunit\tlogic\tbuffer\thold_buffer\twire\tstages"
foreach path $worst {
  set shares [path_shares $path]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  puts $table [format "%.1f\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%d" [get_property $path slack] \
    [get_full_name $start] [get_full_name $end] [unit_of $end] [dict get $shares logic] \
    [dict get $shares buffer] [dict get $shares hold] [dict get $shares wire] [dict get $shares stages]]
}
close $table
puts "path-shares: wrote $table_file"
