# csic hand-off views

source flow/settings.tcl

set build $::env(BUILD_DIR)
set views $build/views
set corner $::env(VIEW_CORNER)
file mkdir $views
set_thread_count $::env(NUM_THREADS)

# Read one corner alone
# With both corners loaded, the fast model would get the slow clock-to-output.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set corner_libs [dict get {slow SLOW_LIBS fast FAST_LIBS} $corner]
foreach lib [concat $::env($corner_libs) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_def $build/final.def

# Drop the port drivers from the constraints
# A driving cell on the clock ports would be counted into every arc of the model.
foreach mode {func shift} {
  set source [open $::env([string toupper $mode]_SDC)]
  set target [open $views/$mode.nodrive.sdc w]
  foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" $line]} {
      puts $target $line
    }
  }
  close $source
  close $target
}

# Time the extracted layout in the functional mode
set ::clock_tree_built 1
read_sdc $views/func.nodrive.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $build/final.$corner.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the timing model of this corner
write_timing_model -library_name $::env(TOP)_$corner $views/$::env(TOP)_$corner.lib

# Write the abstract and the constraints of both modes once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
  write_sdc $views/$::env(TOP).func.sdc
  read_sdc -mode shift $views/shift.nodrive.sdc
  write_sdc -mode shift $views/$::env(TOP).shift.sdc
}
