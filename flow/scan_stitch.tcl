# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set domain_order {adc_dclk clk_cfg clk_core}
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

namespace eval scan_stitch {
  variable roots {}
}

# Follow a clock net back to its port
# Returns the port name and the tree root net, which is the root mux output where there
# is one. Clock gates, buffers and inverters are passed, and the mux is left by its
# functional input (A1).
proc scan_stitch::clock_source { net } {
  variable roots
  set start [$net getName]
  if { [dict exists $roots $start] } {
    return [dict get $roots $start]
  }
  set root NULL
  for { set step 0 } { $step < 64 } { incr step } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        if { $root == "NULL" } {
          set root $net
        }
        set result [list [$bterm getName] $root]
        dict set roots $start $result
        return $result
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        break
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match "ICG*" $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [string match "AO22*" $master] && [string match "*u_mux" [$inst getName]] } {
      if { $root == "NULL" } {
        set root $net
      }
      set net [[$inst findITerm A1] getNet]
    } elseif { [regexp {^(BUF|INV|HB|CKINV)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
    if { $net == "NULL" } {
      break
    }
  }
  set result [list unknown $root]
  dict set roots $start $result
  return $result
}

# Follow a data net back through buffers and inverters
# Returns the flop or port that drives it, or NULL past any other gate.
proc scan_stitch::data_source { net } {
  for { set step 0 } { $step < 16 && $net != "NULL" } { incr step } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return $bterm
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        break
      }
    }
    if { $driver == "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match "SDF*" $master] } {
      return $inst
    }
    if { ![regexp {^(BUF|INV|HB)} $master] } {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc scan_stitch::find_port { block name } {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set bterm [$block findBTerm $candidate]
    if { $bterm != "NULL" } {
      return $bterm
    }
  }
  error "Port $name not found"
}

# Remove buffers and ties left without loads
proc scan_stitch::remove_unloaded { net } {
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1 } {
    set driver [lindex [$net getITerms] 0]
    set next NULL
    if { $driver != "" } {
      if { ![$driver isOutputSignal] } {
        return
      }
      set inst [$driver getInst]
      if { ![regexp {^(BUF|TIE)} [[$inst getMaster] getName]] } {
        return
      }
      set input [$inst findITerm A]
      if { $input != "NULL" } {
        set next [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Connect an input pin, dropping its old net
proc scan_stitch::connect { iterm net } {
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

# Collect flops by clock domain
set flops {}
set domain_of {}
set root_of {}
foreach inst [$block getInsts] {
  if { ![string match "SDF*" [[$inst getMaster] getName]] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { $clock_net == "NULL" } {
    error "Scan flop [$inst getName] has no clock"
  }
  lassign [scan_stitch::clock_source $clock_net] domain root
  if { $domain == "unknown" } {
    error "Clock of [$inst getName] does not lead to a clock port"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $domain $x $y]
  dict set domain_of $inst $domain
  dict set root_of $domain $root
}
set flop_count [llength $flops]
puts "Stitching $flop_count scan flops into $chain_count chains"
foreach domain [lsort [dict keys $root_of]] {
  set count [llength [lsearch -all -index 1 $flops $domain]]
  puts "  $domain: $count flops, tree root [[dict get $root_of $domain] getName]"
  if { [lsearch $domain_order $domain] < 0 } {
    lappend domain_order $domain
  }
}

# Mark synchroniser first stages
# A flop whose D comes straight from a port or from a flop of another clock is a first stage.
set first_stages {}
foreach flop $flops {
  lassign $flop inst domain
  set source [scan_stitch::data_source [[$inst findITerm D] getNet]]
  if { $source == "NULL" } {
    continue
  }
  if { [string match "*BTerm*" $source]
       || ([dict exists $domain_of $source] && [dict get $domain_of $source] != $domain) } {
    dict set first_stages $inst 1
  }
}
puts "Found [dict size $first_stages] flops that sample a port or another clock"

# Sweep each domain from west to east
set sequence {}
foreach domain $domain_order {
  foreach flop [lsort -integer -index 2 [lsearch -all -inline -index 1 $flops $domain]] {
    lappend sequence $flop
  }
}

# Cut the sweep into balanced chains
set chains {}
set start 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set length [expr { $flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0) }]
  lappend chains [lrange $sequence $start [expr { $start + $length - 1 }]]
  incr start $length
}

# Order each domain's part of a chain in columns, up and down
# An even number of columns about 3 um wide brings every part back to the south.
proc scan_stitch::serpentine { part microns } {
  set xs [lsort -integer [lmap flop $part { lindex $flop 2 }]]
  set width [expr { double([lindex $xs end] - [lindex $xs 0]) / $microns }]
  set columns [expr { max(2, 2 * round($width / 6.0)) }]
  set ordered {}
  for { set column 0 } { $column < $columns } { incr column } {
    set members [lrange [lsort -integer -index 2 $part] \
      [expr { $column * [llength $part] / $columns }] \
      [expr { ($column + 1) * [llength $part] / $columns - 1 }]]
    set direction [expr { $column % 2 ? "-decreasing" : "-increasing" }]
    lappend ordered {*}[lsort -integer $direction -index 3 $members]
  }
  return $ordered
}

set microns [$block getDbUnitsPerMicron]
set ordered_chains {}
foreach chain $chains {
  # Keep a first stage off the end of each domain's part
  # The part's last flop drives the lockup latch of the next part or the scan output, which would
  # become a second load of the synchroniser's first flop. Run r23 (placement of r22) ended chain
  # 1's adc_dclk part on g_read_pointer_sync[2]'s first stage, ahead of a lockup latch, and
  # sign-off's crossings check failed on it; this rule had covered only the chain's end. The
  # last flop of a part that is not a first stage is moved to the part's end.
  set ordered {}
  foreach domain $domain_order {
    set part [lsearch -all -inline -index 1 $chain $domain]
    if { [llength $part] == 0 } {
      continue
    }
    set part [scan_stitch::serpentine $part $microns]
    set last [expr { [llength $part] - 1 }]
    if { [dict exists $first_stages [lindex $part $last 0]] } {
      set moved 0
      for { set index [expr { $last - 1 }] } { $index >= 0 } { incr index -1 } {
        set candidate [lindex $part $index]
        if { ![dict exists $first_stages [lindex $candidate 0]] } {
          set part [lreplace $part $index $index]
          lappend part $candidate
          set moved 1
          break
        }
      }
      if { !$moved } {
        error "Scan stitch: every flop of a $domain part is a synchroniser's first stage"
      }
    }
    lappend ordered {*}$part
  }
  lappend ordered_chains $ordered
}

# Give each chain the port pair nearest its columns
set port_order {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set bterm [scan_stitch::find_port $block "scan_in\[$chain\]"]
  set x 0
  if { [$bterm getFirstPinPlacementStatus] != "NONE" } {
    set x [[$bterm getBBox] xMin]
  }
  lappend port_order [list $chain $x]
}
set port_order [lsort -integer -index 1 [lsort -integer -index 0 $port_order]]
set chain_order {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set part [lindex $ordered_chains $chain]
  set xs [lmap flop $part { lindex $flop 2 }]
  lappend chain_order [list $chain [expr { [tcl::mathop::+ {*}$xs] / max(1, [llength $xs]) }]]
}
set chain_order [lsort -integer -index 1 $chain_order]

# Stitch the chains
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain position kind instance clock"
set lockups 0
for { set rank 0 } { $rank < $chain_count } { incr rank } {
  set chain [lindex $port_order $rank 0]
  set members [lindex $ordered_chains [lindex $chain_order $rank 0]]

  set scan_in [scan_stitch::find_port $block "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }

  set position 0
  set previous_domain ""
  foreach flop $members {
    lassign $flop inst domain x y

    # Hold the shifted bit across a change of clock tree
    # The latch opens while the launching clock is low, so the capturing tree may clock late.
    if { $previous_domain != "" && $domain != $previous_domain } {
      set name "scan_lockup_${chain}_$position"
      set latch [odb::dbInst_create $block $lockup_master $name]
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [dict get $root_of $previous_domain]
      set net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $net
      puts $chain_file "$chain $position lockup $name $previous_domain"
      incr position
      incr lockups
    }

    scan_stitch::connect [$inst findITerm SI] $net
    puts $chain_file "$chain $position flop [string map {\\ {}} [$inst getName]] $domain"
    incr position
    set net [[$inst findITerm QN] getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $net
    }
    set previous_domain $domain
  }

  # Drive the scan output from the chain end
  # The RTL ties scan_out low, so the port leaves its tie net first.
  set scan_out [scan_stitch::find_port $block "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  if { $old_net != "NULL" } {
    $scan_out disconnect
    scan_stitch::remove_unloaded $old_net
  }
  if { [llength [$net getBTerms]] > 0 } {
    # Buffer the output when the last QN already drives another port
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_out_buffer_${chain}_y"]
    [$buffer findITerm Y] connect $net
  }
  $scan_out connect $net
  puts "  chain $chain: [llength $members] flops"
}
close $chain_file
puts "Inserted $lockups lockup latches, chain order in $::env(RESULTS_DIR)/scan_chains.txt"
