# Port times from the worst paths

# Give the latest (max) or earliest (min) time at a port on the paths of its budget clock,
# from that clock's edge at the block's clock port. An input gives the arrival that its worst
# path allows, an output its own arrival. Both are read the same way in a flat session and
# in a parent with the block's model, so the two can be compared, as long as no driving cell
# stands on an input: some timers count its delay into the port's point and others don't.
# Paths from the reset ports are bounded, not clocked, and stay out.
proc port_time {port direction delay clock} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $delay]
  } else {
    set paths [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $delay]
  }
  if {![llength $paths]} {
    return ""
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  if {$direction eq "output"} {
    return [get_property [lindex $points end] arrival]
  }
  set arrival [get_property [lindex $points 0] arrival]
  set slack [get_property $path slack]
  return [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
}
