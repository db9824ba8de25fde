# Layout power on the workload

source scripts/layout_timing.tcl

# Read the workload's activity
puts "Power: reading activity from $::env(ACTIVITY)"
read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)
with_output_to_variable annotation { report_activity_annotation }
puts $annotation
set file [open $::env(POWER_DIR)/annotation.txt w]
puts -nonewline $file $annotation
close $file

# Report by group and by instance
report_power -digits 4
report_power -digits 4 -format json > $::env(POWER_DIR)/groups.json
report_power -instances [get_cells *] -digits 4 -format json > $::env(POWER_DIR)/instances.json
puts "Power: groups and instances written to $::env(POWER_DIR)"

# Charge the ideal clock nets
# Before the tree is built, each clock port drives its registers itself, and a net driven
# by a port counts for no cell, so its switching power is taken as C V^2 f here.
set supply 0.7
foreach clock {clk_core clk_fab} {
  set net [get_nets -of_objects [get_ports $clock]]
  with_output_to_variable net_report { report_net -digits 4 $net }
  if {![regexp {Total capacitance:\s+([0-9.]+)(?:-([0-9.]+))?} $net_report -> low high]} {
    puts "power-estimate FAIL: no capacitance of $clock in the net report"
    exit 1
  }
  set capacitance [expr {$high eq "" ? $low : $high}]
  set period [get_property [get_clocks $clock] period]
  set watts [expr {$capacitance * 1e-15 * $supply * $supply / ($period * 1e-12)}]
  puts [format "Power: port net %s %.4e W, %s fF at %s ps" $clock $watts $capacitance $period]
}
