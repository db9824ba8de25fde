# Twiddle check ECO: worst paths of the changed registers

source scripts/layout_timing.tcl

# Collect the changed registers and the new cells
set registers [get_cells {u_ingress.n_tw* u_ingress.report_start* u_ingress.error_start* u_ingress.error_status*}]
set added [get_cells eco1_*]
puts "eco-paths: [llength $registers] changed registers, [llength $added] new cells at $corner"

# Report the worst setup and hold path into each changed register
set worst_setup 1e9
set worst_hold 1e9
foreach register $registers {
  set data [get_pins -of_objects $register -filter "lib_pin_name==D"]
  set setup [get_property $data slack_max]
  set hold [get_property $data slack_min]
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  puts [format "eco-paths: %-40s setup %8.1f ps  hold %8.1f ps" [get_full_name $register] $setup $hold]
}

# Report the worst paths out of the new flops and through the new cells
# Slacks are in the constraints' unit, ps.
set out_setup 1e9
foreach pin [get_pins -of_objects [get_cells u_ingress.n_tw*] -filter "direction==output"] {
  set out_setup [expr {min($out_setup, [get_property $pin slack_max])}]
}
puts [format "eco-paths: worst setup from the count flops %.1f ps" $out_setup]
report_checks -path_delay max -through [get_pins -of_objects $added -filter "direction==output"] -format full_clock_expanded -digits 1
report_checks -path_delay min -through [get_pins -of_objects $added -filter "direction==output"] -format full_clock_expanded -digits 1
puts [format "eco-paths: worst into the changed registers: setup %.1f ps, hold %.1f ps at %s" \
  $worst_setup $worst_hold $corner]
