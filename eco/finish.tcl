# Twiddle check ECO: final layout

source flow/settings.tcl
source flow/load.tcl
source flow/modes.tcl
source flow/report.tcl
source flow/supplies.tcl
source eco/settings.tcl

# Read the routed design after its repairs
read_db $build/route.odb
set ::clock_tree_built 1
read_modes
source $::env(PLATFORM_DIR)/setRC.tcl

# Check the cells, wires and supplies
connect_supplies
check_placement -verbose
check_antennas -report_file $reports/final.antenna.rpt
detailed_route -check_only -output_drc $reports/final.drc.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# Save the layout and its netlist before extraction
write_def $build/final.def
write_db $build/final.odb
write_verilog $build/final.v

# Extract once and give each corner its file
# The kit has one set of extraction rules, so both corners read the same values.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} {
  file copy -force $build/final.spef $build/final.$corner.spef
}
read_spef $build/final.spef
report_stage final
