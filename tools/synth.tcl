# csic synthesis

set top $::env(TOP)
set out $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)

# Read the slow corner, macros last
# Flops without a scan twin and scan flops stay out of the mapping, so that every
# inferred flop can be swapped for its scan flop after the floorplan. Clock gates are
# barred from layout repair only.
read_liberty {*}$::env(SLOW_LIBS) {*}$::env(MACRO_LIBS)
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) ICG*]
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
# Their test-mode bypass, an AO22 and an inverter from the kit, must stay in front of
# the synchronized reset net, where test_mode = 0 cuts the reset port from it. Merged
# into the logic behind it, the port would reach thousands of registers past the
# synchronizer, and a mapping with a consensus term keeps that arc under case analysis.
set_keep_hierarchy -in_place csic_reset_sync

# Aim at the clock with a margin for layout
# As the least period of a free-period build, the clock is aimed at even where a
# stage is out of the estimate's reach, where a given period would make the whole
# clock slower. The 30 ps margin covers the scan multiplexer and the skew between
# regions that the estimate does not see.
# A trial for the fast grade gives its own least period.
set least_period 709
if {[info exists ::env(SYNTH_LEAST_PERIOD)] && $::env(SYNTH_LEAST_PERIOD) ne ""} {
  set least_period $::env(SYNTH_LEAST_PERIOD)
}
set_free_period -margin 30 -least $least_period

# Gate the clock of registers that share an enable
# A clock gate in place of the hold multiplexer of each bit saves about 6% of the cell
# area, which the fixed outline needs. The layout connects each gate's test enable to
# scan_en, as for the gates that the RTL instantiates.
set_clock_gating -cells ICGx2_ASAP7_75t_R

# Keep the hold multiplexers of registers added by a functional ECO
# An ECO puts its new flops on an existing ungated clock leaf, so a new gate would
# have no place in the frozen clock tree.
if {[info exists ::env(SYNTH_UNGATED)] && $::env(SYNTH_UNGATED) ne ""} {
  set_clock_gating -except $::env(SYNTH_UNGATED)
}

# Read the design, at the RTL's own size unless LANES is given
set options [list -top $top -include $::env(RTL_INCLUDE)]
if {$::env(LANES) ne ""} {
  lappend options -parameter LANES=$::env(LANES)
}
read_rtl {*}$options {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

# Count port budgets from the registers' clock
# Layout times each port from the mean clock arrival at the registers, while synthesis
# would count it from the clock source and take the whole estimated tree off every
# output. A zero latency puts the registers' edge at the source; the tree behind
# clock gates still counts.
set_clock_latency 0 [get_clocks {clk_core clk_fab}]

# Map, weighing 1% of period as 3% of area
# Write the inner stages for the equivalence check
file delete -force $out/synth.stages
synthesize -effort $::env(SYNTH_EFFORT) -tradeoff 3 -stages $out/synth.stages
report_results
report_results > $out/synth.results.rpt
report_cell_usage -flat > $out/synth.cells.rpt
report_checks -path_count 20 > $out/synth.timing.rpt
report_estimate > $out/synth.estimate.rpt

write_netlist $out/synth.v
