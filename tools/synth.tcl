# csic synthesis

set top $::env(TOP)
set out $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)

# Read the slow corner, macros last
# Flops without a scan twin, scan flops and clock gates stay out of the mapping, so that
# every inferred flop can be swapped for its scan flop after the floorplan.
read_liberty {*}$::env(SLOW_LIBS) {*}$::env(MACRO_LIBS)
set_dont_use $::env(DONT_USE_CELLS)
read_lef $::env(TECH_LEF)
read_lef {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)

# Keep registers as written
# The stall cause register is copied once per floorplan region on purpose, so equal
# registers must not be merged. Registers store the source value for the equivalence check.
set_flatten_separator .
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the reset synchronizers whole
# Their test-mode bypass must stay one multiplexer in front of the synchronized
# reset net. Merged into the logic behind it, the raw reset port reaches thousands
# of registers past the synchronizer, and case analysis on test_mode cannot cut it.
set_keep_hierarchy -in_place csic_reset_sync

# Read the design, at the RTL's own size unless LANES is given
set options [list -top $top -include $::env(RTL_INCLUDE)]
if {$::env(LANES) ne ""} {
  lappend options -parameter LANES=$::env(LANES)
}
read_rtl {*}$options {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

# Map for the real clock
# Write the inner stages for the equivalence check
file delete -force $out/synth.stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/synth.stages
report_results
report_results > $out/synth.results.rpt
report_cell_usage -flat > $out/synth.cells.rpt
report_checks -path_count 20 > $out/synth.timing.rpt

write_netlist $out/synth.v
