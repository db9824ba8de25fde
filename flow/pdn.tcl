# csic power grid

source flow/settings.tcl
source flow/load.tcl

# Read the scan netlist
read_def $build/scan.def
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M8 and M9 straps are the block's supply pins and reach the die edge. Each M8 pair sits
# in the gap between two M6 pairs. M7 straps run under the M9 straps, so every via
# stack climbs one layer at a time: a stack from M5 straight to M8 would leave M6 and
# M7 pads as tall as the M8 strap, over the deck's width limit on M6 and under its
# enclosure rule for V7.
define_pdn_grid -name core -voltage_domains CORE -pins $PDN_PIN_LAYERS
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch $PDN_TOP_PITCH -offset $PDN_TOP_OFFSET
add_pdn_stripe -grid core -layer M8 -width $PDN_TOP_WIDTH -spacing $PDN_TOP_SPACING -pitch $PDN_TOP_PITCH \
  -offset $PDN_TOP_OFFSET -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $PDN_TOP_WIDTH -spacing $PDN_TOP_SPACING -pitch $PDN_TOP_PITCH \
  -offset $PDN_TOP_OFFSET -extend_to_boundary

# Core grid vias
# Cuts above M5 are spread to the deck's spacing, which the default arrays miss.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids
# The SRAMs have their supply pins on M4 across their whole width, so M5 straps cross
# them and carry the supply up to the core grid's M6 straps over the macro.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
  -halo {1.0 1.0 1.0 1.0} -orient {R0 MY}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Save
write_def $build/pdn.def
write_db $build/pdn.odb
