# Twiddle check ECO: placement in a window

source flow/settings.tcl
source flow/load.tcl
source flow/supplies.tcl
source eco/settings.tcl

# Read the layout with its new cells
read_db $build/import.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Collect the new cells and their area
set added {}
set added_area 0
set changes [open $build/import.changes]
while {[gets $changes line] >= 0} {
  if {[lindex $line 0] eq "added"} {
    set inst [$block findInst [lindex $line 1]]
    lappend added $inst
    set master [$inst getMaster]
    set added_area [expr {$added_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
  }
}
close $changes
puts [format "ECO: %d new cells, %.2f um2" [llength $added] $added_area]

# Widen the window until its fillers and decaps give room enough
proc fill_in {box} {
  global block
  lassign $box x0 y0 x1 y1
  set fill {}
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE_SPACER [$master getType]] && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set bbox [$inst getBBox]
    if {[$bbox xMin] >= $x0 && [$bbox xMax] <= $x1 && [$bbox yMin] >= $y0 && [$bbox yMax] <= $y1} {
      lappend fill $inst
      set area [expr {$area + [$bbox getDX] * [$bbox getDY]}]
    }
  }
  return [list $fill $area]
}

set center_x 0
set center_y 0
foreach inst $added {
  lassign [$inst getLocation] x y
  set center_x [expr {$center_x + $x / double([llength $added])}]
  set center_y [expr {$center_y + $y / double([llength $added])}]
}
set half [expr {int(2.0 * $units)}]
set step [expr {int($ECO_WINDOW_STEP * $units)}]
while 1 {
  set box [list [expr {int($center_x) - $half}] [expr {int($center_y) - $half}] \
    [expr {int($center_x) + $half}] [expr {int($center_y) + $half}]]
  lassign [fill_in $box] fill area
  set room [expr {$area / double($units * $units)}]
  if {$room >= $ECO_WINDOW_ROOM * $added_area} {
    break
  }
  incr half $step
}
puts [format "ECO: window (%.3f %.3f) (%.3f %.3f) um holds %d fillers and decaps, %.2f um2" \
  {*}[lmap value $box {expr {$value / double($units)}}] [llength $fill] $room]

# Take the window's fillers and decaps out
set window [open $build/window.fill w]
foreach inst $fill {
  puts $window "[$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}
close $window

# Place the new cells with every other cell locked
set status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst placement} $status {
  $inst setPlacementStatus $placement
}
check_placement -verbose

# Report how far each new cell went from its first place
set farthest 0
foreach inst $added {
  lassign [$inst getLocation] x y
  set farthest [expr {max($farthest, hypot($x - $center_x, $y - $center_y) / $units)}]
}
puts [format "ECO: new cells placed, the farthest %.2f um from the window centre" $farthest]

# Fill the window again
filler_placement -prefix ECO1_FILL_ $FILL_CELLS
connect_supplies
check_placement -verbose

write_db $build/place.odb
write_def $build/place.def
puts "ECO: placement done"
