# Block views in a test top

set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set tolerance $::env(VIEW_TOLERANCE)
set top $::env(TOP)
puts "try-views: $corner Liberty and the LEF of $views in a test top"

# Read the kit, the abstract and one corner's timing model
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $views/$top.lef
set corner_libs [dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner]
foreach lib $::env($corner_libs) {
  read_liberty $lib
}
read_liberty $views/${top}_$corner.lib
read_verilog tests/cases/view_top.v
link_design ${top}_view_top
read_sdc tests/cases/view_top.sdc

# Check that the block came from the abstract and the model
set block [get_cells u_$top]
set master [[[ord::get_db_block] findInst u_$top] getMaster]
puts [format "try-views: u_%s is %s, %.3f x %.3f um, from the LEF of class %s" $top [get_property $block ref_name] \
  [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [$master getType]]

# Compare every port with the flat timing of the same corner
source scripts/port_times.tcl
set flat [open $::env(FLAT_PORTS)]
gets $flat
set compared 0
set skipped {}
set failures {}
set worst 0.0
set table [open $::env(VIEW_TABLE) w]
puts $table [join {port direction flat_max_ps model_max_ps flat_min_ps model_min_ps top_setup_slack_ps top_hold_slack_ps} \t]
while {[gets $flat line] >= 0} {
  lassign [split $line \t] port direction clock budget_max budget_min flat_max flat_min
  if {$clock eq "-" || [string match *,* $clock] || $flat_max eq "-" || $flat_min eq "-"} {
    lappend skipped $port
    continue
  }
  set pin [get_ports $port]
  set model_max [port_time $port $direction max $clock]
  set model_min [port_time $port $direction min $clock]
  if {$model_max eq "" || $model_min eq "" || abs($model_max) > 1e20 || abs($model_min) > 1e20} {
    puts "try-views: $corner: $port untimed in the model"
    lappend failures $port
    continue
  }
  incr compared
  set differs 0
  foreach {flat_value model_value label} [list $flat_max $model_max latest $flat_min $model_min earliest] {
    set difference [expr {$model_value - $flat_value}]
    if {abs($difference) > abs($worst)} {
      set worst $difference
    }
    if {abs($difference) > $tolerance} {
      puts [format "try-views: %s: %s %s %.1f ps in the model, %.1f ps flat" $corner $port $label $model_value $flat_value]
      set differs 1
    }
  }
  if {$differs} {
    lappend failures $port
  }
  puts $table [join [list $port $direction $flat_max [format %.1f $model_max] $flat_min [format %.1f $model_min] \
    [format %.1f [get_property $pin slack_max]] [format %.1f [get_property $pin slack_min]]] \t]
}
close $flat
close $table

# Judge
puts "try-views: $corner: ports without a single clocked budget, not compared: [join $skipped {, }]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {[llength $failures] || $compared == 0} {
  puts [format "try-views FAIL: %s: %d of %d ports differ by more than %.1f ps from the flat timing, worst %.1f ps: %s" \
    $corner [llength $failures] $compared $tolerance $worst [join [lrange $failures 0 9] {, }]]
  exit 1
}
puts [format "try-views PASS: %s: %d ports within %.1f ps of the flat timing, worst %.1f ps" \
  $corner $compared $tolerance $worst]
