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
# M8 and M9 straps are the block's supply pins and reach the die edge. M7 straps run
# under every other M9 strap, so every via stack climbs one layer at a time: a stack from
# M5 straight to M8 would leave M6 and M7 pads as tall as the M8 strap, over the deck's
# width limit on M6 and under its enclosure rule for V7. M8 and M9 carry no signals and
# stand at half the M7 pitch, so that M7 runs at most a quarter pitch to an M8 strap.
define_pdn_grid -name core -voltage_domains CORE -pins $PDN_PIN_LAYERS
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $PDN_M5_WIDTH -spacing $PDN_M5_SPACING -pitch $PDN_M5_PITCH \
  -offset $PDN_M5_OFFSET
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch $PDN_TOP_PITCH -offset $PDN_TOP_OFFSET
add_pdn_stripe -grid core -layer M8 -width $PDN_TOP_WIDTH -spacing $PDN_TOP_SPACING -pitch $PDN_PIN_PITCH \
  -offset $PDN_TOP_OFFSET -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $PDN_TOP_WIDTH -spacing $PDN_TOP_SPACING -pitch $PDN_PIN_PITCH \
  -offset $PDN_TOP_OFFSET -extend_to_boundary

# Core grid vias
# Cuts above M5 are spread to the deck's spacing, which the default arrays miss.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Sort the macro masters by area
# The SRAMs have their supply pins on M4 across their whole width. A macro smaller than
# two cells of the core M6 and M7 straps meets too few of them for its current, so it
# gets M6 and M7 straps of its own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set small_area [expr {2 * 5.4 * $PDN_TOP_PITCH}]
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macro_masters [$master getName] [list [expr {[$master getWidth] / double($dbu)}] \
      [expr {[$master getHeight] / double($dbu)}]]
  }
}

# Offset of a strap pattern whose first pair straddles the middle of a side
# The analysis draws a macro's current at the middle of each supply pin, so a strap of
# each net stands right beside it.
proc middle_offset {side pitch pair_step} {
  set offset [expr {$side / 2.0 - $pair_step / 2.0}]
  return [expr {$offset - floor($offset / $pitch) * $pitch}]
}

# Macro grids, one a master
foreach master_name [lsort [dict keys $macro_masters]] {
  lassign [dict get $macro_masters $master_name] width height
  set grid grid_$master_name
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $master_name \
    -halo {1.0 1.0 1.0 1.0} -orient {R0 MY} -starts_with POWER
  if {$width * $height >= $small_area} {
    # Join M5 straps over the pins to the core M6 straps
    add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 \
      -offset [middle_offset $width 2.16 1.08]
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    puts [format "Grid: %s %.2f x %.2f um, M5 straps joined to the core M6" $master_name $width $height]
    continue
  }

  # Cover a small macro with its own M5, M6 and M7 straps up to the core M8
  # M5 pairs stay 0.4 um off the macro's sides, clear of the signal pins on its edge.
  set pairs [expr {int(($width - 0.8) / 0.96)}]
  if {$pairs % 2 == 0} {
    incr pairs -1
  }
  set m5_offset [expr {$width / 2.0 - 0.24 - 0.96 * ($pairs - 1) / 2.0}]
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.36 -pitch 0.96 -offset $m5_offset \
    -number_of_straps $pairs
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 \
    -offset [middle_offset $height 2.16 1.08]
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 \
    -offset [middle_offset $width 2.16 1.08]
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid $grid -layers {M7 M8}
  puts [format "Grid: %s %.2f x %.2f um, %d M5 pairs, own M6 and M7 straps" $master_name $width $height $pairs]
}

pdngen

# Save
write_def $build/pdn.def
write_db $build/pdn.odb
