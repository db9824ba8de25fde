# csic floorplan

source flow/settings.tcl
source flow/load.tcl

# Read the netlist
read_verilog $build/synth.v
link_design $::env(TOP)
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the cells and macros
# Flops count at the area of their scan flop, which they become before placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[regsub {^DFF([HL])QN(x[0-9])_} [$master getName] {SDF\1\2_} twin_name]} {
    set master [[ord::get_db] findMaster $twin_name]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Take the outline fixed at the RTL freeze
# The L is three quarters of a 3:2 box, and the northeast quarter is left to the encoder.
# Quarter sides are multiples of eight sites and eight rows. Eight rows (2.16 um) are
# also a multiple of the M4 track pitch, which keeps the macros' M4 pins on their tracks.
set site [[lindex [[ord::get_db] getLibs] 0] findSite $PLACE_SITE]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_width $CORE_WIDTH
set core_height $CORE_HEIGHT
set quarter_width [expr {$core_width / 2.0}]
set quarter_height [expr {$core_height / 2.0}]
set l_area [expr {3 * $quarter_width * $quarter_height}]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, L %.1f um2 (%.1f%% used), box %.3f x %.3f um" \
  $cell_area $macro_area $l_area [expr {100.0 * ($cell_area + $macro_area) / $l_area}] $core_width $core_height]

# Make the die and the rows
set margin $CORE_MARGIN
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $PLACE_SITE -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Cut the rows of the northeast quarter
set notch_x [expr {round(($margin + $quarter_width) * $dbu)}]
set notch_y [expr {round(($margin + $quarter_height) * $dbu)}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < $notch_y} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  lassign [$row getOrigin] row_x row_y
  set sites [expr {($notch_x - $row_x) / [$row_site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $row_x $row_y $orient HORIZONTAL $sites [$row_site getWidth]
}

# Keep the northeast quarter clear
# A hard placement blockage and a routing blockage on every layer leave the quarter to the
# encoder, which routes over it as its own area.
set die_x [expr {round($die_width * $dbu)}]
set die_y [expr {round($die_height * $dbu)}]
odb::dbBlockage_create $block $notch_x $notch_y $die_x $die_y

# The routing blockage stands a little off the notch edges, so that the rails and pins
# on those edges stay whole.
set clearance [expr {round(0.1 * $dbu)}]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [expr {$notch_x + $clearance}] [expr {$notch_y + $clearance}] $die_x $die_y
  }
}

# Macro places, by quarter
# Coordinates count from the core's lower left corner, and width and height are the
# macro's own.
# E0 to E4 stand in two columns by the west edge with a pin channel between, pins east.
# P0 and P1 stand on the west arm's notch edge, P2 and P3 back to back under the south
# arm's notch edge, and the FIFO beside the egress pins. T0 to T3 stand in a row on the
# south edge of the south arm, between the transform and coefficient selection.
set W $core_width
set H $core_height
set Wq $quarter_width
set Hq $quarter_height
set channel $MACRO_PIN_CHANNEL

# Stacked banks stand a little apart. The lowest pin of a bank lies 48 nm above its edge,
# and a wire into it flush against the bank below breaks M4 spacing to that bank.
set gap $MACRO_STACK_GAP
set bank_width [expr {[[[ord::get_db] findMaster fakeram_256x64] getWidth] / double($dbu)}]
set proj_width [expr {[[[ord::get_db] findMaster fakeram7_128x64] getWidth] / double($dbu)}]
set fifo_width [expr {[[[ord::get_db] findMaster fakeregfile_32x46] getWidth] / double($dbu)}]
set bank_height [expr {[[[ord::get_db] findMaster fakeram_256x64] getHeight] / double($dbu)}]
set proj_height [expr {[[[ord::get_db] findMaster fakeram7_128x64] getHeight] / double($dbu)}]

# Place the coefficient row clear of the south pins
# The row is two back-to-back pairs with a pin channel between. It starts just east of
# the test_mode pin, so that slot_hold and rst_fab_n fall in its channel and no south pin
# stands under a bank.
set coef_row_x [expr {$Wq + 15.9}]

# The twiddle memory is lower than the M7 strap pitch. It is centred on one M8 pair,
# so that a strap of each supply crosses it.
set top_pair_middle [expr {$PDN_TOP_OFFSET + ($PDN_TOP_WIDTH + $PDN_TOP_SPACING) / 2}]
set twiddle_height [expr {[[[ord::get_db] findMaster fakeram7_64x28] getHeight] / double($dbu)}]
set twiddle_y [expr {floor(($Hq - 20 - $twiddle_height) / $PDN_TOP_PITCH) * $PDN_TOP_PITCH + $top_pair_middle - $twiddle_height / 2}]
set twiddle_y [expr {floor($twiddle_y / $MACRO_PIN_GRID) * $MACRO_PIN_GRID}]

# The report memory stands under the notch edge just east of the egress pins, which
# take about 26 um beside the FIFO.
set macro_plan [list \
  E0 {*u_ev_bank0.*} fakeram_256x64 {0} {$H - 3 * $height - 2 * $gap} MY \
  E1 {*u_ev_bank1.*} fakeram_256x64 {0} {$H - 2 * $height - $gap} MY \
  E2 {*u_ev_bank2.*} fakeram_256x64 {0} {$H - $height} MY \
  E3 {*u_ev_bank3.*} fakeram_256x64 {$width + $channel} {$H - 3 * $height - 2 * $gap} MY \
  E4 {*u_ev_bank4.*} fakeram_256x64 {$width + $channel} {$H - 2 * $height - $gap} MY \
  T0 {*u_coef_bank0.*} fakeram_256x64 {$coef_row_x} {0} R0 \
  T1 {*u_coef_bank1.*} fakeram_256x64 {$coef_row_x + $width} {0} MY \
  T2 {*u_coef_bank2.*} fakeram_256x64 {$coef_row_x + 2 * $width + $channel} {0} R0 \
  T3 {*u_coef_bank3.*} fakeram_256x64 {$coef_row_x + 3 * $width + $channel} {0} MY \
  P0 {*u_proj_bank0.*} fakeram7_128x64 {$Wq - $width} {$Hq} R0 \
  P1 {*u_proj_bank1.*} fakeram7_128x64 {$Wq - $width} {$Hq + $height + $gap} R0 \
  P2 {*u_proj_bank2.*} fakeram7_128x64 {$Wq} {$Hq - $height} R0 \
  P3 {*u_proj_bank3.*} fakeram7_128x64 {$Wq + $width} {$Hq - $height} MY \
  FIFO {*fifo*} fakeregfile_32x46 {$Wq + 2 * $proj_width + $channel} {$Hq - $height} MY \
  REPORT {u_packer.*} fakeram7_128x64 {$Wq + 2 * $proj_width + $channel + $fifo_width + 32.0} {$Hq - $height} R0 \
  POWER {*u_power_mem.*} fakeram7_256x32 {$Wq / 2} {0} R0 \
  TWIDDLE {*u_twiddle_mem.*} fakeram7_64x28 {$Wq - $width - 20} {$twiddle_y} R0 \
]

# Place the macros, each found by name and master
set macro_boxes {}
foreach {label pattern master_name x_expr y_expr orient} $macro_plan {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "Floorplan: $label ($pattern, $master_name) matches [llength $found] instances"
  }
  set inst [lindex $found 0]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set x [expr {$margin + [expr $x_expr]}]
  set y [expr {$margin + [expr $y_expr]}]
  if {abs($y / $MACRO_PIN_GRID - round($y / $MACRO_PIN_GRID)) > 1e-6} {
    error "Floorplan: $label at y = $y would put its pins off the M4 tracks"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  dict set macro_boxes $label [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  puts [format "Floorplan: %-8s %-40s %s at (%.3f, %.3f)" $label [$inst getName] $orient $x $y]
}

# Cut rows around the macros, then add end caps and taps
# Row pieces narrower than a tap pitch would get no tap, so they are dropped.
tapcell -distance $TAPCELL_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
  -halo_width_x $MACRO_PLACE_HALO -halo_width_y $MACRO_PLACE_HALO -row_min_width $ROW_MIN_WIDTH

# Place every signal pin where release 1.3 shipped it
# Ports, pin shapes and pin order are part of the block's interface, so they come from a
# table of the released layout rather than from the pin placer, which orders the west
# and south pins by the netlist and moves them with any change of the logic.
source flow/pin_table.tcl
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "Floorplan: pin [$bterm getName] is not in the pin table"
  }
  incr placed
}
if {$placed != $pin_table_count} {
  error "Floorplan: $placed signal pins placed, the pin table has $pin_table_count"
}
puts "Floorplan: $placed signal pins placed from the pin table"

# Unit regions, in the data flow's order
# Boxes count from the core's lower left corner. The arms share the west of the L beside
# the eigenvector banks, the transform takes the notch corner beside the projection banks,
# and selection and the packer the rest of the south arm. Each SRAM wrapper belongs to
# the region beside its macro's pins, so the hub also takes the eigenvector banks' pin
# channel and a strip east of them, and selection the pin channel of T1 and T2. Two
# channels of 3 and 4 um, between the arms and south of the notch corner, are left to
# cells of no region: the stall copies, and the port and clock buffers added later.
set e_bottom [expr {$H - 3 * $bank_height - 2 * $gap}]
set p1_top [expr {$Hq + 2 * $proj_height + $gap}]
set arm_split [expr {$Hq + 25.0}]
set coef_row_end [expr {$coef_row_x + 4 * $bank_width + $channel}]
set fifo_x [expr {$Wq + 2 * $proj_width + $channel}]
set packer_east [expr {$fifo_x + $fifo_width + 12.0}]
set report_east [expr {$fifo_x + $fifo_width + 32.0 + $proj_width}]
set wrapper_strip [expr {2 * $bank_width + $channel + 6.0}]
set region_plan [list \
  hub {
    {0 0 {$bank_width + $channel} $e_bottom}
    {$bank_width $e_bottom {$bank_width + $channel} $H}
    {{2 * $bank_width + $channel} $e_bottom $wrapper_strip {$H - $bank_height}}
  } \
  arm_west {
    {{$bank_width + $channel} {$H - $bank_height} {$Wq - 31} $H}
    {$wrapper_strip $arm_split {$Wq - 31} {$H - $bank_height}}
    {{$Wq - 31} {$p1_top + 1.6} $Wq $H}
  } \
  arm_south {
    {{$bank_width + $channel} 0 {$Wq / 2 - 10.5} 30}
    {{$bank_width + $channel} 30 {$Wq - 33} $e_bottom}
    {$wrapper_strip $e_bottom {$Wq - 33} {$arm_split - 3}}
    {{$Wq - 33} $Hq {$Wq - 31} {$arm_split - 3}}
  } \
  beam_select {
    {{$Wq / 2 - 10.5} 0 {$Wq - 17} 30}
  } \
  transform {
    {{$Wq - 33} 30 $Wq $Hq}
    {{$Wq - 31} $Hq {$Wq - $proj_width} {$p1_top + 1.6}}
    {{$Wq - 13} 0 $coef_row_x 30}
    {$Wq 30 $coef_row_x {$Hq - $proj_height}}
    {$coef_row_x {$bank_height + 2} $fifo_x {$Hq - $proj_height}}
    {{$Wq + 2 * $proj_width} {$Hq - $proj_height} $fifo_x $Hq}
  } \
  select {
    {{$coef_row_x + 2 * $bank_width} 0 {$coef_row_x + 2 * $bank_width + $channel} {$bank_height + 2}}
    {{$coef_row_end + 1} 0 $W {$bank_height + 2}}
    {$packer_east {$bank_height + 2} $W {$Hq - $proj_height}}
    {$report_east {$Hq - $proj_height} $W $Hq}
  } \
  packer {
    {$fifo_x {$bank_height + 2} $packer_east $Hq}
    {$packer_east {$Hq - $proj_height} $report_east $Hq}
  } \
]

# Make the regions, which the scan stage fills with the units' cells
foreach {name boxes} $region_plan {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box {expr {round(($margin + [expr $value]) * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    puts [format "Floorplan: region %-12s (%.3f, %.3f) to (%.3f, %.3f)" $name \
      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  }
}

# Report and save
report_design_area
write_def $build/floorplan.def
write_db $build/floorplan.odb
