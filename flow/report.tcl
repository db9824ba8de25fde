# Stage reports

set reports $build/reports
file mkdir $reports

# Print and keep the timing of a stage at each corner
# Slack is read per scene, because the worst over both corners hides which corner fails.
proc report_stage {stage} {
  global reports
  set summary {}
  foreach scene [get_scenes] {
    set corner [$scene name]
    set setup_wns [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    set setup_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]
    set hold_wns [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    set hold_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]
    set line [format "%s: %-4s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps" \
      $stage $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    puts $line
    lappend summary $line
    report_checks -path_delay max -corner $corner -group_path_count 20 -format full_clock_expanded \
      -digits 1 > $reports/$stage.$corner.setup.rpt
    report_checks -path_delay min -corner $corner -group_path_count 20 -format full_clock_expanded \
      -digits 1 > $reports/$stage.$corner.hold.rpt
  }
  set file [open $reports/$stage.skew.rpt w]
  close $file
  foreach scene [get_scenes -modes func] {
    report_clock_latency -scenes $scene -digits 1
    report_clock_skew -scenes $scene -digits 1 >> $reports/$stage.skew.rpt
    report_clock_latency -scenes $scene -digits 1 >> $reports/$stage.skew.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.drv.rpt
  report_design_area

  # Sort the failing paths by cause where the tools can
  if {[info exists ::env(REPORT_HOOK)]} {
    source $::env(REPORT_HOOK)
  }

  set file [open $reports/$stage.summary.txt w]
  puts $file [join $summary \n]
  close $file
}
