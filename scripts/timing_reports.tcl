# Timing reports of one mode and corner

source scripts/layout_timing.tcl

set reports $::env(TIMING_REPORTS)
file mkdir $reports
set prefix $reports/$mode.$corner
set clocks [lmap clock [all_clocks] {get_name $clock}]
puts "timing-reports: $mode mode at $corner into $prefix.*"

# Worst slack, failing endpoints and their sum for each path group
proc group_figures {delay} {
  set figures {}
  foreach group [sta::path_group_names] {
    set paths [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      continue
    }
    set total 0.0
    set failing [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]
    foreach path $failing {
      set total [expr {$total + [get_property $path slack]}]
    }
    dict set figures $group [list [get_property [lindex $paths 0] slack] [llength $failing] $total]
  }
  return $figures
}

# Summarize the session
set setup [group_figures max]
set hold [group_figures min]
set summary [open $prefix.summary.txt w]
puts $summary "Mode $mode, corner $corner, layout $::env(LAYOUT_DEF), parasitics $parasitics ($::env(LAYOUT_SPEF))"
puts $summary [format "Endpoints %d, failing setup %d, failing hold %d" \
  [sta::endpoint_count] [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
foreach clock $clocks {
  puts $summary [format "Mean clock arrival of %s at the registers: %.1f ps" $clock [mean_clock_arrival $clock]]
}
puts $summary ""
puts $summary [format "%-16s %12s %8s %12s %12s %8s %12s" "path group" "setup WNS" "failing" "setup TNS" \
  "hold WNS" "failing" "hold TNS"]
foreach group [lsort -unique [concat [dict keys $setup] [dict keys $hold]]] {
  set line [format "%-16s" $group]
  foreach figures [list $setup $hold] {
    if {[dict exists $figures $group]} {
      lassign [dict get $figures $group] worst count total
      append line [format " %12.1f %8d %12.1f" $worst $count $total]
    } else {
      append line [format " %12s %8s %12s" - - -]
    }
  }
  puts $summary $line
}
puts $summary ""
puts $summary [format "Slew violations %d, capacitance violations %d, fanout violations %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
close $summary

# Report the 20 worst paths of each path group, one per endpoint
foreach {delay name} {max setup min hold} {
  report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $prefix.$name.rpt
}

# Read back the port budgets as the constraints resolved them
# write_sdc gives one line for each port, edge and delay, which is simpler to read than the SDC.
write_sdc $prefix.resolved.sdc
set budgets {}
set resolved [open $prefix.resolved.sdc]
foreach line [split [read $resolved] \n] {
  if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\].* -(min|max) .*\[get_ports \{(\S+)\}\]} \
      $line -> direction value clock edge port]} {
    continue
  }
  dict set budgets $port $clock $edge [format %.1f $value]
}
close $resolved

# Time every port against its budget
source scripts/port_times.tcl
set rows {}
foreach direction {input output} {
  foreach port [lsort -dictionary [lmap p [all_${direction}s] {get_full_name $p}]] {
    if {$port in {clk_core clk_fab}} {
      continue
    }
    set pin [get_ports $port]
    set latest {}
    set earliest {}
    if {[dict exists $budgets $port]} {
      set clock [lindex [dict keys [dict get $budgets $port]] 0]
      set latest [port_time $port $direction max $clock]
      set earliest [port_time $port $direction min $clock]
    }
    lappend rows [list $port $direction $latest $earliest [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}
set ports [open $prefix.ports.tsv w]
puts $ports [join {port direction clock budget_max_ps budget_min_ps time_max_ps time_min_ps setup_slack_ps hold_slack_ps} \t]
set unconstrained 0
foreach row $rows {
  lassign $row port direction latest earliest setup_slack hold_slack
  set clock -
  set budget_max -
  set budget_min -
  if {[dict exists $budgets $port]} {
    set clock [join [dict keys [dict get $budgets $port]] ,]
    set budget_max [join [lmap c [dict keys [dict get $budgets $port]] {dict get $budgets $port $c max}] ,]
    set budget_min [join [lmap c [dict keys [dict get $budgets $port]] {dict get $budgets $port $c min}] ,]
  }
  foreach name {latest earliest setup_slack hold_slack} {
    if {[set $name] eq "" || abs([set $name]) > 1e20} {
      set $name -
    } else {
      set $name [format %.1f [set $name]]
    }
  }
  if {$setup_slack eq "-" && $hold_slack eq "-"} {
    incr unconstrained
  }
  puts $ports [join [list $port $direction $clock $budget_max $budget_min $latest $earliest $setup_slack $hold_slack] \t]
}
close $ports
puts "timing-reports: [llength $rows] ports, $unconstrained of them untimed in the $mode mode"

# Report the bounded crossings
# The synchronizers' first stages are bounded from the other clock, and in the functional mode
# the reset ports are bounded into their synchronizers and the logic behind the bypass.
set bounded [open $prefix.bounds.rpt w]
set sync_inputs [get_pins *first_stage*/D]
puts $bounded "Synchronizer first stages: [llength $sync_inputs] inputs"
foreach clock $clocks {
  set paths [find_timing_paths -from [get_clocks $clock] -to $sync_inputs -path_delay max -group_path_count 1000 \
    -endpoint_path_count 1]
  puts $bounded "  bounded from $clock: [llength $paths] endpoints"
}
puts $bounded [format "%-60s %10s %10s %10s" endpoint arrival required slack]
foreach path [find_timing_paths -to $sync_inputs -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set slack [get_property $path slack]
  puts $bounded [format "%-60s %10.1f %10.1f %10.1f" [get_full_name [get_property $path endpoint]] \
    $arrival [expr {$arrival + $slack}] $slack]
}
if {$mode eq "func"} {
  foreach port {rst_core_n rst_fab_n} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -sort_by_slack]
    set worst_path [lindex $paths 0]
    puts $bounded ""
    puts $bounded [format "Reset port %s: %d bounded endpoints, worst slack %.1f ps at %s" $port [llength $paths] \
      [get_property $worst_path slack] [get_full_name [get_property $worst_path endpoint]]]
  }
}
close $bounded
report_checks -to $sync_inputs -path_delay max -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
  -digits 1 >> $prefix.bounds.rpt

# Report the reset copies' paths to the two port gates
# ev_ready and rpt_valid are gated by their domain's reset copy, a register, so these are
# ordinary output paths within the port budgets.
set reset_copies {rst_core_n u_core_reset/rst_out_n$_DFF_P_ clk_core ev_ready rst_fab_n u_fab_reset/rst_out_n$_DFF_P_ clk_fab rpt_valid}
if {$mode eq "func"} {
  set copies [open $prefix.reset.rpt w]
  puts $copies [format "%-12s %-34s %-10s %10s %10s" port "reset copy" gate setup hold]
  foreach {port copy clock gate} $reset_copies {
    set figures {}
    foreach delay {max min} {
      set path [find_timing_paths -from [get_cells $copy] -to [get_ports $gate] -path_delay $delay]
      if {![llength $path]} {
        error "timing-reports: no timed path from $copy to $gate"
      }
      lappend figures [format %.1f [get_property $path slack]]
    }
    puts $copies [format "%-12s %-34s %-10s %10s %10s" $port $copy $gate {*}$figures]
  }
  close $copies
  foreach {port copy clock gate} $reset_copies {
    foreach delay {max min} {
      report_checks -from [get_cells $copy] -to [get_ports $gate] -path_delay $delay -format full_clock_expanded \
        -digits 1 >> $prefix.reset.rpt
    }
  }
}

# Trace each reset port through its synchronizer's clear arcs into the reset copy
# The timer stops a path at a clear pin unless these arcs are enabled, which is done last,
# since it adds paths to the session. The copy takes the reset at the first or second edge
# after the port falls only if the whole path and the copy's setup fit in one period.
# The bound on the reset ports then covers the whole path, so the copy's setup is the
# difference between the bound and the required time.
if {$mode eq "func"} {
  set sdc [open $::env(FUNC_SDC)]
  if {![regexp {set_max_delay (\S+) -ignore_clock_latency -from \$reset_ports} [read $sdc] -> reset_bound]} {
    error "timing-reports: no reset bound found in $::env(FUNC_SDC)"
  }
  close $sdc
  set ::sta_preset_clear_arcs_enabled 1
  set copies [open $prefix.reset.rpt a]
  puts $copies ""
  puts $copies [format "%-12s %-34s %12s %10s %10s" port "reset copy" "arrival" allowed margin]
  set late 0
  foreach {port copy clock gate} $reset_copies {
    set path [find_timing_paths -from [get_ports $port] -to [get_pins $copy/D] -path_delay max -unconstrained]
    if {![llength $path]} {
      error "timing-reports: no path from $port through the clear arcs to $copy"
    }
    set arrival [get_property $path arrival]
    set setup [expr {$reset_bound - [get_property $path required]}]
    set allowed [expr {[get_property [get_clocks $clock] period] - $setup}]
    set margin [expr {$allowed - $arrival}]
    puts $copies [format "%-12s %-34s %12.1f %10.1f %10.1f" $port $copy $arrival $allowed $margin]
    if {$margin < 0} {
      incr late
    }
  }
  close $copies
  report_checks -from [get_ports {rst_core_n rst_fab_n}] -to [get_pins [lmap {port copy clock gate} $reset_copies {set pin $copy/D}]] \
    -path_delay max -unconstrained -group_path_count 2 -endpoint_path_count 1 -format full -digits 1 >> $prefix.reset.rpt
  if {$late} {
    error "timing-reports: $late reset ports reach their reset copy later than one period less setup"
  }
}

puts "timing-reports: $mode $corner done"
