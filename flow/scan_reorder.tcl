# Scan chain reorder by clock leaf

set block [ord::get_db_block]
set chain_count 16
set chain_path $::env(RESULTS_DIR)/scan_chains.txt

namespace eval scan_reorder {
  variable problems {}
}

proc scan_reorder::problem { message } {
  variable problems
  puts "ERROR $message"
  lappend problems $message
}

# Stop after a group of checks when any failed
proc scan_reorder::stop_on_problems { stage } {
  variable problems
  if { [llength $problems] > 0 } {
    error "Scan reorder stopped $stage with [llength $problems] problems"
  }
}

proc scan_reorder::plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

proc scan_reorder::driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Follow a scan input back through buffers
# Returns the scan_in port, the flop or latch whose output feeds the pin, or NULL.
proc scan_reorder::scan_source { net } {
  for { set step 0 } { $step < 16 && $net != "NULL" } { incr step } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set driver [driver $net]
    if { $driver == "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(SDF|DLL)} $master] } {
      return [list cell $inst]
    }
    if { ![regexp {^(BUF|HB)} $master] } {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Trace every chain from its scan_in port to its scan_out port
# Returns one list of instances per chain, flops and lockup latches in shift order.
proc scan_reorder::trace_chains { block chain_count } {
  set flop_count 0
  set next {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match "SDF*" $master] } {
      set pin SI
      incr flop_count
    } elseif { [string match "DLL*" $master] && [string match "scan_lockup_*" [$inst getName]] } {
      set pin D
    } else {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    set source [expr { $net == "NULL" ? "NULL" : [scan_source $net] }]
    if { $source == "NULL" } {
      problem "[plain_name $inst]/$pin is not fed by a scan_in port, flop or lockup latch"
      continue
    }
    set key [lindex $source 1]
    if { [dict exists $next $key] } {
      set other [plain_name [dict get $next $key]]
      problem "[expr { [lindex $source 0] == "port" ? $key : [plain_name $key] }] feeds both $other and [plain_name $inst]"
      continue
    }
    dict set next $key $inst
  }

  set chains {}
  set visited 0
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set members {}
    set key "scan_in\[$chain\]"
    while { [dict exists $next $key] && [llength $members] <= $flop_count } {
      set key [dict get $next $key]
      lappend members $key
    }
    incr visited [llength [lsearch -all -glob [lmap inst $members { [$inst getMaster] getName }] SDF*]]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set end NULL
    if { $scan_out != "NULL" && [$scan_out getNet] != "NULL" } {
      set end [scan_source [$scan_out getNet]]
    }
    if { [llength $members] == 0 } {
      problem "chain $chain has no flops after scan_in\[$chain\]"
    } elseif { $end == "NULL" || [lindex $end 1] != [lindex $members end] } {
      problem "chain $chain stops at [plain_name [lindex $members end]], which does not drive scan_out\[$chain\]"
    }
    lappend chains $members
  }
  if { $visited != $flop_count } {
    problem "[expr { $flop_count - $visited }] of $flop_count scan flops are on no chain"
  }
  return $chains
}

# Check that the chains are balanced within one flop
proc scan_reorder::check_balance { chains } {
  set lengths [lmap members $chains {
    llength [lsearch -all -glob [lmap inst $members { [$inst getMaster] getName }] SDF*]
  }]
  set spread [expr { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] }]
  if { $spread > 1 } {
    problem "chain lengths differ by $spread flops: $lengths"
  }
  return $lengths
}

# Read the chain file's rows by chain
proc scan_reorder::read_chain_file { path } {
  set rows {}
  set file [open $path]
  set number 0
  while { [gets $file line] >= 0 } {
    incr number
    if { [string match "#*" $line] || [string trim $line] == "" } {
      continue
    }
    if { [llength $line] != 5 || [lindex $line 2] ni {flop lockup} } {
      problem "$path:$number: cannot read '$line'"
      continue
    }
    lassign $line chain position kind name clock
    dict lappend rows $chain [list $position $kind $name $clock]
  }
  close $file
  return $rows
}

# Compare the chain file with the traced chains
# Each chain must hold the same flops and latches and end on the same flop. The clock of every
# member is taken from the file.
proc scan_reorder::match_chain_file { rows chains } {
  set clock_of {}
  set chain 0
  foreach members $chains {
    set names [lmap inst $members { plain_name $inst }]
    set listed {}
    if { [dict exists $rows $chain] } {
      set listed [lsort -integer -index 0 [dict get $rows $chain]]
    }
    set listed_names [lmap row $listed { lindex $row 2 }]
    if { [lsort $listed_names] != [lsort $names] } {
      problem "chain $chain lists [llength $listed_names] members in the chain file and has [llength $names] in the database"
    } elseif { [lindex $listed_names end] != [lindex $names end] } {
      problem "chain $chain ends on [lindex $listed_names end] in the chain file and on [lindex $names end] in the database"
    }
    foreach row $listed {
      dict set clock_of [lindex $row 2] [lindex $row 3]
    }
    incr chain
  }
  return $clock_of
}

# Split each chain at its lockup latches
# Every part holds flops of one clock, and every latch sits between two clocks.
proc scan_reorder::sections { chains clock_of } {
  set result {}
  set chain 0
  foreach members $chains {
    set parts {}
    set flops {}
    set latch ""
    foreach inst $members {
      if { [string match "DLL*" [[$inst getMaster] getName]] } {
        lappend parts [list $latch $flops]
        set latch $inst
        set flops {}
      } else {
        lappend flops $inst
      }
    }
    lappend parts [list $latch $flops]
    set previous ""
    foreach part $parts {
      lassign $part latch flops
      set clocks [lsort -unique [lmap inst $flops {
        expr { [dict exists $clock_of [plain_name $inst]] ? [dict get $clock_of [plain_name $inst]] : "unknown" }
      }]]
      if { [llength $flops] == 0 } {
        problem "chain $chain has a lockup latch with no flop after it"
      } elseif { [llength $clocks] != 1 || $clocks == "unknown" } {
        problem "chain $chain has a section with clocks [join $clocks {, }] and no lockup latch between them"
      } elseif { $clocks == $previous } {
        problem "chain $chain has a lockup latch [plain_name $latch] inside clock $clocks"
      }
      set previous $clocks
    }
    lappend result $parts
    incr chain
  }
  return $result
}

# Name a flop's clock leaf and the net above it
proc scan_reorder::leaf { inst } {
  set net [[$inst findITerm CLK] getNet]
  set parent none
  set driver [driver $net]
  if { $driver != "NULL" } {
    set driver_inst [$driver getInst]
    set input [$driver_inst findITerm A]
    if { [string match "ICG*" [[$driver_inst getMaster] getName]] } {
      set input [$driver_inst findITerm CLK]
    }
    if { $input != "NULL" && [$input getNet] != "NULL" } {
      set parent [[$input getNet] getName]
    } else {
      set parent [$driver_inst getName]
    }
  }
  return [list [$net getName] $parent]
}

# Count the flop to flop links by kind
proc scan_reorder::link_kinds { sections } {
  set counts [dict create same_leaf 0 same_parent 0 other 0]
  foreach parts $sections {
    foreach part $parts {
      set previous ""
      foreach inst [lindex $part 1] {
        set current [leaf $inst]
        if { $previous != "" } {
          if { [lindex $current 0] == [lindex $previous 0] } {
            dict incr counts same_leaf
          } elseif { [lindex $current 1] == [lindex $previous 1] } {
            dict incr counts same_parent
          } else {
            dict incr counts other
          }
        }
        set previous $current
      }
    }
  }
  return $counts
}

proc scan_reorder::report { label lengths counts } {
  puts [format "%s: chain lengths %d to %d flops, links same leaf %d, same parent %d, other %d" \
    $label [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
    [dict get $counts same_leaf] [dict get $counts same_parent] [dict get $counts other]]
  puts "  lengths $lengths"
}

# Order groups by nearest neighbour from a start point
# Each item is {key x y}. The item named last, when given, is kept for the end.
proc scan_reorder::nearest_path { items x y last } {
  set order {}
  set remaining [lsearch -all -inline -not -exact -index 0 $items $last]
  while { [llength $remaining] > 0 } {
    set best 0
    set best_distance -1
    set index 0
    foreach item $remaining {
      set distance [expr { abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $remaining $best] key x y
    lappend order $key
    set remaining [lreplace $remaining $best $best]
  }
  if { $last != "" && [lsearch -exact -index 0 $items $last] >= 0 } {
    lappend order $last
  }
  return $order
}

proc scan_reorder::centre { insts } {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $insts]
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

# Order one section's flops by parent net, leaf net and location
# The section's last flop stays last, so the lockup latch or scan_out behind it keeps its
# driver and no chain can come to end on a synchroniser's first stage.
proc scan_reorder::order_section { flops x y } {
  set tail [lindex $flops end]
  lassign [leaf $tail] tail_leaf tail_parent
  set by_leaf {}
  set leaves_of {}
  foreach inst $flops {
    lassign [leaf $inst] leaf parent
    if { ![dict exists $by_leaf $leaf] } {
      dict lappend leaves_of $parent $leaf
    }
    dict lappend by_leaf $leaf $inst
  }

  set parents {}
  dict for {parent leaves} $leaves_of {
    set members {}
    foreach leaf $leaves {
      lappend members {*}[dict get $by_leaf $leaf]
    }
    lappend parents [list $parent {*}[centre $members]]
  }

  set ordered {}
  foreach parent [nearest_path $parents $x $y $tail_parent] {
    set leaves [lmap leaf [dict get $leaves_of $parent] { list $leaf {*}[centre [dict get $by_leaf $leaf]] }]
    foreach leaf [nearest_path $leaves $x $y [expr { $parent == $tail_parent ? $tail_leaf : "" }]] {
      set members [lmap inst [dict get $by_leaf $leaf] { list $inst {*}[$inst getLocation] }]
      foreach inst [nearest_path $members $x $y [expr { $leaf == $tail_leaf ? $tail : "" }]] {
        lappend ordered $inst
        lassign [$inst getLocation] x y
      }
    }
  }
  return $ordered
}

# Remove buffers left without loads on an old scan net
proc scan_reorder::remove_unloaded { net } {
  set removed 0
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1 } {
    set driver [driver $net]
    set next NULL
    if { $driver != "NULL" } {
      set inst [$driver getInst]
      if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        return $removed
      }
      set next [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      incr removed
    }
    odb::dbNet_destroy $net
    set net $next
  }
  return $removed
}

# Check the chains as they stand
puts "Reordering scan chains by clock leaf"
set chains [scan_reorder::trace_chains $block $chain_count]
scan_reorder::stop_on_problems "tracing the chains"
set lengths [scan_reorder::check_balance $chains]
if { ![file readable $chain_path] } {
  scan_reorder::problem "chain file $chain_path not found"
}
scan_reorder::stop_on_problems "checking the chains"
set rows [scan_reorder::read_chain_file $chain_path]
set clock_of [scan_reorder::match_chain_file $rows $chains]
set sections [scan_reorder::sections $chains $clock_of]
scan_reorder::stop_on_problems "reading $chain_path"
scan_reorder::report "Before" $lengths [scan_reorder::link_kinds $sections]

# Order every section
set new_chains {}
set chain 0
foreach parts $sections {
  set members {}
  foreach part $parts {
    lassign $part latch flops
    if { $latch != "" } {
      lappend members $latch
      lassign [$latch getLocation] x y
    } else {
      set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    lappend members {*}[scan_reorder::order_section $flops $x $y]
  }
  lappend new_chains $members
  incr chain
}

# Restitch the links that changed
# A chain's new head takes the net that fed the old head, which is the scan input's port buffer
# where the placement step put one. Up to r12 the new head took the port's own net, the port
# buffer was then left without a load and removed below, and scan_in[1] met its flop bare
# (sign-off's port_buffers check, and a shift hold miss of 26.7 ps at SS on that link).
set old_nets {}
set moved 0
set chain 0
foreach members $new_chains {
  set net [[[lindex $chains $chain 0] findITerm SI] getNet]
  set previous "scan_in\[$chain\]"
  foreach inst $members {
    set pin [expr { [string match "DLL*" [[$inst getMaster] getName]] ? "D" : "SI" }]
    set iterm [$inst findITerm $pin]
    if { [lindex [scan_reorder::scan_source [$iterm getNet]] 1] != $previous } {
      lappend old_nets [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
    set net [[$inst findITerm [expr { $pin == "D" ? "Q" : "QN" }]] getNet]
    set previous $inst
  }
  incr chain
}
set removed 0
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if { $net != "NULL" } {
    incr removed [scan_reorder::remove_unloaded $net]
  }
}
puts "Moved $moved scan inputs, removed $removed scan buffers left without loads"

# Check the restitched chains
set traced [scan_reorder::trace_chains $block $chain_count]
scan_reorder::stop_on_problems "tracing the reordered chains"
set lengths [scan_reorder::check_balance $traced]
scan_reorder::match_chain_file $rows $traced
set sections [scan_reorder::sections $traced $clock_of]
scan_reorder::stop_on_problems "checking the reordered chains"
scan_reorder::report "After" $lengths [scan_reorder::link_kinds $sections]

# Rewrite the chain file
set chain_file [open $chain_path w]
puts $chain_file "# chain position kind instance clock"
set chain 0
foreach members $traced {
  set position 0
  foreach inst $members {
    set name [scan_reorder::plain_name $inst]
    set kind [expr { [string match "DLL*" [[$inst getMaster] getName]] ? "lockup" : "flop" }]
    puts $chain_file "$chain $position $kind $name [dict get $clock_of $name]"
    incr position
  }
  incr chain
}
close $chain_file
puts "Wrote the new chain order to $chain_path"

# Refresh the wire estimate for timing repair
# A database read without Liberty, as in a standalone run, has nothing to estimate.
if { [llength [get_libs -quiet *]] > 0 } {
  estimate_parasitics -placement
}
