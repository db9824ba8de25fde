# csic hand-off constraints

source flow/settings.tcl

set build $::env(BUILD_DIR)
set mode $::env(VIEW_MODE)
set_thread_count $::env(NUM_THREADS)

# Read the layout at the slow corner
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_def $build/final.def

# Resolve the constraints of one mode on the extracted layout
# The parasitics are read ahead of the constraints, so that the port budgets count from a
# register near the mean clock arrival of the extracted layout, and once more after them,
# because a load set after the parasitics is timed wrongly until they are read again.
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $build/final.spef
read_sdc $::env([string toupper $mode]_SDC)
set_propagated_clock [all_clocks]
read_spef $build/final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_sdc $build/views/$::env(TOP).$mode.sdc
