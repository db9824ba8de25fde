# csic scan insertion

source flow/settings.tcl
source flow/load.tcl

# Read the floorplan
read_def $build/floorplan.def
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flop for its scan flop
# ASAP7's SDFH has only QN, like the DFFHQN that it replaces, so the functional wiring is
# kept as it is and the chains invert from flop to flop. Flops with an asynchronous reset
# have no scan twin and stay out of the chains.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFF([HL])QN(x[0-9])_} $master_name {SDF\1\2_} twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  set name [$inst getName]
  set pins {}
  foreach term {CLK D QN} {
    dict set pins $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {term net} $pins {
    if {$net ne "NULL"} {
      [$inst findITerm $term] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan: swapped $swapped flops"

# Drive every clock gate's test enable from scan_en
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
      $test_enable disconnect
      $test_enable connect $scan_enable
    }
  }
}

# Sort the cells into the units of the floorplan regions
# Each SRAM wrapper joins the region beside its macro's pins. The stall copies join no
# unit, so that each stands beside its own loads. A cell without a unit's name takes the
# unit of the nearest register that it feeds.
set unit_patterns {
  free {u_stall.*}
  hub {u_ingress.* u_sequencer.* u_core_reset.* u_beam.u_root.* u_beam.u_control.* u_beam.u_ev_bank*}
  arm_west {u_beam.u_arm_west.*}
  arm_south {u_beam.u_arm_south.*}
  beam_select {u_beam.*}
  select {u_select.* u_transform.u_coef_bank[123].*}
  transform {u_transform.*}
  packer {u_packer.* u_egress.* u_fab_reset.* u_fifo.*}
}
set queue {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set unit ""
  foreach {candidate patterns} $unit_patterns {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set unit $candidate
        break
      }
    }
    if {$unit ne ""} {
      break
    }
  }
  if {$unit ne ""} {
    set unit_of($inst) $unit
    lappend queue $inst
  }
}

# Take each unnamed gate into the unit of its loads, breadth first from the registers
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_of($net) [$iterm getInst]
    }
  }
}
for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || ![info exists driver_of($net)]} {
      continue
    }
    set driver $driver_of($net)
    if {![info exists unit_of($driver)] && ![[$driver getMaster] isBlock]} {
      set unit_of($driver) $unit_of($inst)
      lappend queue $driver
    }
  }
}

# Fill each region's group
foreach {unit patterns} $unit_patterns {
  if {$unit ne "free"} {
    set group($unit) [odb::dbGroup_create [$block findRegion $unit] $unit]
  }
}
foreach inst [array names unit_of] {
  if {$unit_of($inst) ne "free"} {
    $group($unit_of($inst)) addInst $inst
  }
}
foreach {unit patterns} $unit_patterns {
  if {$unit ne "free"} {
    puts "Scan: region $unit holds [llength [$group($unit) getInsts]] cells"
  }
}

# Place once to order the chains
global_placement -density $PLACE_DENSITY -random_seed $PLACE_SEED

# Move the nearest flop that may end a chain to an index, searching one way
# Synchronizer stages stay where they are.
proc bring_free_flop {order index step limit fixed} {
  for {set spot $index} {$spot != $limit} {incr spot $step} {
    if {![dict exists $fixed [[lindex $order $spot] getName]]} {
      set inst [lindex $order $spot]
      return [linsert [lreplace $order $spot $spot] $index $inst]
    }
  }
  error "Scan: no flop can end the chain at $index"
}

# Split the scan flops by clock
set domains [dict create clk_core $SCAN_CHAINS_CORE clk_fab $SCAN_CHAINS_FAB]
set first_chain 0
set band [expr {10.0 * [$block getDbUnitsPerMicron]}]
dict for {clock chains} $domains {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  # Keep each synchronizer's first stage just ahead of its second stage
  # A chain then never ends on a first stage, whose output feeds only its second stage.
  set followers {}
  foreach inst $flops {
    set name [$inst getName]
    if {[regsub {first_stage} $name {second_stage} partner] && [$block findInst $partner] ne "NULL"} {
      dict set followers $name [$block findInst $partner]
    }
  }
  set heads {}
  foreach inst $flops {
    set name [$inst getName]
    if {[string match *second_stage* $name]} {
      regsub {second_stage} $name {first_stage} leader
      if {[dict exists $followers $leader]} {
        continue
      }
    }
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend heads [list $row $key $inst]
  }

  # Order the flops along a serpentine through bands of the placement
  set order {}
  foreach head [lsort -integer -index 0 [lsort -real -index 1 $heads]] {
    set inst [lindex $head 2]
    lappend order $inst
    if {[dict exists $followers [$inst getName]]} {
      lappend order [dict get $followers [$inst getName]]
    }
  }

  # Cut the order into chains of equal length with a free flop at each end
  # A flop brought to an end leaves its place in the serpentine, which costs a little
  # scan wire. A cut never parts a synchronizer's two stages.
  set fixed {}
  dict for {leader follower} $followers {
    dict set fixed $leader 1
    dict set fixed [$follower getName] 1
  }
  set per_chain [expr {int(ceil([llength $order] / double($chains)))}]
  set cuts {}
  for {set chain 0} {$chain <= $chains} {incr chain} {
    set cut [expr {min($chain * $per_chain, [llength $order])}]
    if {$cut > 0 && $cut < [llength $order] && [dict exists $followers [[lindex $order [expr {$cut - 1}]] getName]]} {
      incr cut
    }
    lappend cuts $cut
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [lindex $cuts $chain]
    set last [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]
    if {[dict exists $fixed [[lindex $order $first] getName]]} {
      set order [bring_free_flop $order $first 1 [expr {$last + 1}] $fixed]
    }
    set tail [[lindex $order $last] getName]
    if {[dict exists $followers $tail]} {
      set order [bring_free_flop $order $last -1 [expr {$first - 1}] $fixed]
    }
  }

  # Stitch each chain
  for {set chain 0} {$chain < $chains} {incr chain} {
    set index [expr {$first_chain + $chain}]
    set members [lrange $order [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]

    # Link scan_in to the first flop
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {[$scan_in getNet] eq "NULL"} {
      $scan_in connect [odb::dbNet_create $block "scan_in\[$index\]"]
    }
    set previous [$scan_in getNet]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName].scan_out"]
      }
      set previous [$output getNet]
    }

    # Link the last flop to scan_out in place of the constant from the netlist
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
      set driver [[lindex [$old_net getITerms] 0] getInst]
      set next_net "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set next_net [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
      set old_net $next_net
    }
    puts "Scan: chain $index on $clock holds [llength $members] flops"
  }
  set first_chain [expr {$first_chain + $chains}]
}

# Save with the trial placement, which the placement stage starts from
write_def $build/scan.def
write_db $build/scan.odb
