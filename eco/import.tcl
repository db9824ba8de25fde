# Twiddle check ECO: new cones in the released layout

source flow/settings.tcl
source flow/load.tcl
source eco/settings.tcl

# Read the released layout
read_def $::env(RELEASE_DIR)/final.def
set block [ord::get_db_block]
set db [ord::get_db]
set log [open $build/import.changes w]

# Add a cell, or a flop that the chains take later
proc eco_cell {name master_name} {
  global block db log added
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "ECO: $name is already in the layout"
  }
  odb::dbInst_create $block $master $name
  lappend added $name
  puts $log "added $name $master_name"
}

proc eco_flop {name master_name} {
  global flops
  eco_cell $name $master_name
  lappend flops $name
}

# Connect a pin, making the net if it is new
proc eco_connect {name pin net_name} {
  global block
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  [[$block findInst $name] findITerm $pin] connect $net
}

# Move a register's data input to its new cone
proc eco_data {name net_name} {
  global block old_nets log
  set iterm [[$block findInst $name] findITerm D]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend old_nets [$old getName]
    $iterm disconnect
  }
  eco_connect $name D $net_name
  puts $log "rewired $name D"
}

set added {}
set flops {}
set old_nets {}
source $::env(ECO_EDITS)
puts "ECO: [llength $added] cells added, [llength $flops] of them flops, [llength $old_nets] data inputs moved"

# Remove the gates that no longer drive anything
# Only gates behind the moved data inputs are looked at, so that no cell elsewhere that
# was built without a load, such as a tie cell of a spare input, is touched.
proc loads_of {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set removed {}
set touched $old_nets
set queue $old_nets
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [loads_of $net] > 0} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [lsearch -exact $added [$inst getName]] >= 0} {
      continue
    }
    set busy 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal] && [loads_of $other] > 0} {
        set busy 1
      }
      if {[$iterm isInputSignal]} {
        lappend inputs [$other getName]
      }
    }
    if {$busy} {
      continue
    }
    lappend removed [$inst getName]
    puts $log "removed [$inst getName] [$master getName]"
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    lappend queue {*}$inputs
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "ECO: [llength $removed] gates removed"

# Hang the new flops on the clock leaf, scan enable and chain of a neighbour
set neighbour [$block findInst $ECO_CHAIN_NEIGHBOUR]
set clock_net [[$neighbour findITerm CLK] getNet]
set enable_net [[$neighbour findITerm SE] getNet]
set chain_net [[$neighbour findITerm SI] getNet]

# Check that the leaf is not behind a clock gate
set net $clock_net
while {[llength [$net getBTerms]] == 0} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    error "ECO: clock net [$net getName] has no driver"
  }
  if {[string match ICG* [[$driver getMaster] getName]]} {
    error "ECO: clock leaf [$clock_net getName] is behind the clock gate [$driver getName]"
  }
  set net [[$driver findITerm A] getNet]
}
puts "ECO: new flops on the ungated leaf [$clock_net getName] from [[lindex [$net getBTerms] 0] getName]"

[$neighbour findITerm SI] disconnect
foreach name $flops {
  set flop [$block findInst $name]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect $enable_net
  [$flop findITerm SI] connect $chain_net
  set chain_net [[$flop findITerm QN] getNet]
}
[$neighbour findITerm SI] connect $chain_net

# Find the chain by its scan output and write its new length for the scan check
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Search a flop's output, through buffers, for the next scan input or a scan output
proc next_in_chain {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 40 && [llength $frontier] > 0} {incr depth} {
    set further {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop [$iterm getInst]]
        }
      }
      foreach iterm [$current getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
          lappend further [output_net [$iterm getInst]]
        }
      }
    }
    set frontier $further
  }
  error "ECO: no scan input follows [$net getName]"
}

set flop $neighbour
set port ""
for {set step 0} {$step < 100000} {incr step} {
  lassign [next_in_chain [[$flop findITerm QN] getNet]] kind next
  if {$kind eq "port"} {
    set port $next
    break
  }
  set flop $next
}
if {![regexp {scan_out\[(\d+)\]} $port -> chain]} {
  error "ECO: the chain of $ECO_CHAIN_NEIGHBOUR ends at $port"
}
set scan_in [open $::env(RELEASE_DIR)/scan.log]
set scan_out [open $build/scan.log w]
while {[gets $scan_in line] >= 0} {
  if {[regexp {^Scan: chain (\d+) on (\w+) holds (\d+) flops(.*)$} $line -> index clock length rest] && $index == $chain} {
    set line "Scan: chain $index on $clock holds [expr {$length + [llength $flops]}] flops$rest"
  }
  puts $scan_out $line
}
close $scan_in
close $scan_out
puts "ECO: [llength $flops] flops joined chain $chain ahead of $ECO_CHAIN_NEIGHBOUR"

# Put each new cell at the middle of its placed neighbours, for the legalizer
foreach name $added {
  set inst [$block findInst $name]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net eq $clock_net} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour_inst [$other getInst]
      if {$neighbour_inst ne $inst && [$neighbour_inst isPlaced]} {
        lassign [$neighbour_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  lassign $ECO_WINDOW_CENTER x y
  set x [expr {int($x * [$block getDbUnitsPerMicron])}]
  set y [expr {int($y * [$block getDbUnitsPerMicron])}]
  if {[llength $xs] > 0} {
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# List the nets whose pins changed, for the router
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend touched [$net getName]
    }
  }
}
lappend touched [[[$neighbour findITerm SI] getNet] getName]
set touched [lsort -unique $touched]
set file [open $build/touched.nets w]
set count 0
foreach name $touched {
  if {[$block findNet $name] ne "NULL"} {
    puts $file $name
    incr count
  }
}
close $file
puts "ECO: $count nets touched"

close $log
write_db $build/import.odb
write_def $build/import.def
puts "ECO: import done, [llength $added] added and [llength $removed] removed"
