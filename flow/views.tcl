# csic hand-off views

source flow/settings.tcl

set build $::env(BUILD_DIR)
set views $build/views
set corner $::env(VIEW_CORNER)
set top $::env(TOP)
file mkdir $views
set_thread_count $::env(NUM_THREADS)

# Read one corner alone
# With both corners loaded, the fast model would get the slow clock-to-output.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set corner_libs [dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner]
foreach lib [concat $::env($corner_libs) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_def $build/final.def

# Drop the port drivers from the functional constraints
# A driving cell on the clock ports would be counted into every arc of the model, and the
# parent drives the ports with its own cells.
set source [open $::env(FUNC_SDC)]
set target [open $views/func.nodrive.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $target $line
  }
}
close $source
close $target

# Time the extracted layout in the functional mode
# The parasitics are read ahead of the constraints, so that the port budgets count from a
# register near the mean clock arrival of the extracted layout, and once more after them,
# because a load set after the parasitics is timed wrongly until they are read again.
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $build/final.spef
read_sdc $views/func.nodrive.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Give each corner its parasitics
# The kit has one set of extraction rules, so the three files hold the same extraction.
file copy -force $build/final.spef $views/${top}_$corner.spef

# Write the timing model of this corner
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib

# Write the abstract and the netlist once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef

  # Free the encoder's quarter in the abstract
  # The abstract blocks each layer over the whole box, the quarter included, so each such
  # box is cut to the two rectangles of the L that the placement blockage leaves.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set quarter [[lindex [$block getBlockages] 0] getBBox]
  lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$quarter xMin] [$quarter yMin]] \
    {expr {$value / double($dbu)}}] x0 y0 x1 y1 notch_x notch_y
  set whole [format {RECT +%s +%s +%s +%s ;} {*}[lmap value [list $x0 $y0 $x1 $y1] {format %g $value}]]
  set l_shape [format "RECT %g %g %g %g ;\n     RECT %g %g %g %g ;" $x0 $y0 $x1 $notch_y $x0 $notch_y $notch_x $y1]
  set file [open $views/$top.lef]
  set abstract [read $file]
  close $file
  set cuts [regsub -all $whole $abstract $l_shape abstract]
  set file [open $views/$top.lef w]
  puts -nonewline $file $abstract
  close $file
  puts "Views: $cuts obstructions cut to the L, quarter from ($notch_x, $notch_y)"

  write_verilog $views/$top.v
}
