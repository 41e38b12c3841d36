# Hold buffer ledger

# Print one result and the verdict
set failures 0
proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}
proc finish {} {
  global failures
  puts "hold_ledger: [expr {$failures ? "FAIL" : "PASS"}], $failures failed"
  exit [expr {$failures > 0}]
}

# Read the database
set db_path [expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]
set out_dir [expr {[info exists ::env(OUT)] ? $::env(OUT) : "."}]
if {$db_path eq "" || ![file readable $db_path]} {
  result database 0 "ODB is unset or not readable: '$db_path'"
  finish
}
puts "hold_ledger: reading $db_path"
read_db $db_path
set block [ord::get_db_block]
if {$block eq "NULL"} {
  result database 0 "$db_path holds no block"
  finish
}
set dbu [$block getDbUnitsPerMicron]

proc area_of {inst} {
  global dbu
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}
proc is_clock_pin {iterm} {
  set mterm [$iterm getMTerm]
  return [expr {[$mterm getSigType] eq "CLOCK" || [regexp {^(CLK|clk|rclk|wclk)$} [$mterm getName]]}]
}
proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

# Return the driver of a net as {iterm ITERM}, {port BTERM} or {none}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return [list port $bterm]
    }
  }
  return none
}

# Find the clock domain of every register and macro
# Each functional clock is followed from its port through any cell to clock pins. Clock gates
# pass it on from CLK to GCLK. scan_clk is not followed, since it reaches every register.
set domain [dict create]
foreach clock {clk_core clk_cfg adc_dclk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    result clock_ports 0 "clock port $clock is missing or unconnected"
    finish
  }
  set frontier [list [$port getNet]]
  set seen [dict create]
  while {[llength $frontier]} {
    set following {}
    foreach net $frontier {
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_sequential $inst]} {
          if {![is_clock_pin $iterm]} {
            continue
          }
          dict set domain [$inst getName] $clock
          if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
          }
        }
        foreach output [signal_iterms $inst out] {
          lappend following [$output getNet]
        }
      }
    }
    set frontier $following
  }
}
puts "hold_ledger: [dict size $domain] registers, gates and macros assigned to clk_core, clk_cfg or adc_dclk"

# Collect the fan-in of a net back to registers and ports
# The tags are launch:CLOCK for a register, adc for the ADC bus ports, scan for scan_in and
# scan_en, port:NAME for other inputs and undriven for a net without a driver.
set fanin_memo [dict create]
proc fanin_tags {net} {
  global fanin_memo domain
  set key [$net getId]
  if {[dict exists $fanin_memo $key]} {
    return [dict get $fanin_memo $key]
  }
  dict set fanin_memo $key {}
  set driver [driver_of $net]
  switch [lindex $driver 0] {
    none {
      set tags undriven
    }
    port {
      set name [[lindex $driver 1] getName]
      if {[regexp {^(adc_data\[|adc_valid$)} $name]} {
        set tags adc
      } elseif {[regexp {^(scan_in\[|scan_en$)} $name]} {
        set tags scan
      } else {
        set tags port:$name
      }
    }
    iterm {
      set inst [[lindex $driver 1] getInst]
      if {[is_sequential $inst]} {
        set name [$inst getName]
        set tags [list launch:[expr {[dict exists $domain $name] ? [dict get $domain $name] : "none"}]]
      } else {
        set tags {}
        foreach input [signal_iterms $inst in] {
          lappend tags {*}[fanin_tags [$input getNet]]
        }
        set tags [lsort -unique $tags]
      }
    }
  }
  dict set fanin_memo $key $tags
  return $tags
}

# Collect the capture domains in the fan-out of a net
set fanout_memo [dict create]
proc fanout_domains {net} {
  global fanout_memo domain
  set key [$net getId]
  if {[dict exists $fanout_memo $key]} {
    return [dict get $fanout_memo $key]
  }
  dict set fanout_memo $key {}
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_sequential $inst]} {
      set name [$inst getName]
      if {[dict exists $domain $name]} {
        lappend found [dict get $domain $name]
      }
    } else {
      foreach output [signal_iterms $inst out] {
        lappend found {*}[fanout_domains [$output getNet]]
      }
    }
  }
  set found [lsort -unique $found]
  dict set fanout_memo $key $found
  return $found
}

# Find the hold cells
# The flow's hold repair names its buffers hold<N>. Their total is counted here on its own,
# and again below through the chains, so that a buffer the chains miss shows up in the sum.
# The standard-cell area is sign-off's cell area: logic and tie cells, without macros, well
# taps, fillers and decaps. The taps are summed apart so that the two figures can be matched.
set hold [dict create]
set hold_total_area 0.0
set cell_area 0.0
set tap_area 0.0
set tap_count 0
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + [area_of $inst]}]
    incr tap_count
    continue
  }
  if {[$master isBlock] || [$master getType] in $physical_types || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [area_of $inst]}]
  if {[string match hold* [$inst getName]]} {
    dict set hold [$inst getName] $inst
    set hold_total_area [expr {$hold_total_area + [area_of $inst]}]
  }
}
set hold_total [dict size $hold]
puts "hold_ledger: $hold_total hold cells, [format %.1f $hold_total_area] um2"
if {$hold_total == 0} {
  result hold_cells 0 "no hold* cells in $db_path, so it is before hold repair or the flow names them differently"
  finish
}

proc is_hold {inst} {
  global hold
  return [dict exists $hold [$inst getName]]
}
proc hold_ports {inst} {
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  if {$input eq "NULL" || $output eq "NULL"} {
    return {}
  }
  return [list [$input getNet] [$output getNet]]
}

# Trace each chain from its head
# A head is a hold cell whose input is not driven by another hold cell. Below it the chain
# may branch, and each cell's loads are the non-hold pins and ports that its own branch
# reaches. The rule, taken in this order for each cell:
#   scan shift     a load is an SI or SE pin, a lockup latch or a scan_out port, or the
#                  source's fan-in holds scan_in or scan_en
#   ADC bus        the source's fan-in holds adc_data or adc_valid
#   SRAM pins      a load is a macro input pin
#   clk_cfg        the source's fan-in launches in one of clk_cfg and clk_core and the
#   crossing       loads capture in the other
#   register       the source's fan-in holds an AXI4-Lite input (s_axil_*), timed
#   ports          against clk_cfg
#   stream ready   the source's fan-in holds m_axis_tready, timed against clk_core
#   adc_dclk       the source's fan-in launches in one of adc_dclk and clk_core and the
#   crossing       loads capture in the other (the sample FIFO's synchronisers)
#   one domain     none of the above, and the source's fan-in launches in a clock that
#                  also captures at the loads, so the hold is against that clock's own skew
#   other          every chain that can be traced and meets none of the above
# A cell that meets several origins is counted under the first, and the others go into the
# ledger's also column and the summary's table of shared cells.
# A cell that has no A or Y pin, whose chain has no driven source, or whose branch reaches no
# load cannot be classified and fails the check.
set ledger {}
set unclassified {}
set origin_names {scan adc sram cfg_crossing register_ports stream_ready adc_crossing one_domain other}
foreach origin $origin_names {
  set origin_count($origin) 0
  set origin_area($origin) 0.0
}
set shared_count {}
set shared_area {}
proc hold_children {inst} {
  set children {}
  set loads {}
  set output [lindex [hold_ports $inst] 1]
  if {$output eq "" || $output eq "NULL"} {
    return [list {} {}]
  }
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_hold [$iterm getInst]]} {
      lappend children [$iterm getInst]
    } else {
      lappend loads {*}[through_repeaters $iterm 0]
    }
  }
  foreach bterm [$output getBTerms] {
    lappend loads [list port $bterm]
  }
  return [list $children $loads]
}

# Look through buffers and inverters to the pins they drive
# Placement and routing put repeaters between many hold cells and their endpoints, so a
# macro pin or SI pin behind them still counts as the cell's load.
proc through_repeaters {iterm depth} {
  set inst [$iterm getInst]
  set outputs [signal_iterms $inst out]
  if {$depth >= 8 || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [llength $outputs] != 1} {
    return [list [list iterm $iterm]]
  }
  set net [[lindex $outputs 0] getNet]
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads {*}[through_repeaters $load [expr {$depth + 1}]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list port $bterm]
  }
  if {[llength $loads] == 0} {
    return [list [list iterm $iterm]]
  }
  return $loads
}
proc branch_loads {inst} {
  global branch_memo
  set name [$inst getName]
  if {[info exists branch_memo($name)]} {
    return $branch_memo($name)
  }
  set branch_memo($name) {}
  lassign [hold_children $inst] children loads
  foreach child $children {
    lappend loads {*}[branch_loads $child]
  }
  set branch_memo($name) $loads
  return $loads
}
proc classify {inst source_tags source_ok} {
  global domain
  if {[llength [hold_ports $inst]] != 2} {
    return [list {} "no A or Y pin on [[$inst getMaster] getName]"]
  }
  if {!$source_ok} {
    return [list {} "the chain's source net has no driver"]
  }
  set loads [branch_loads $inst]
  if {[llength $loads] == 0} {
    return [list {} "its branch reaches no load"]
  }
  set scan_load 0
  set macro_load 0
  set capture {}
  foreach load $loads {
    lassign $load kind object
    if {$kind eq "port"} {
      if {[string match scan_out* [$object getName]]} {
        set scan_load 1
      }
      continue
    }
    set load_inst [$object getInst]
    set pin [[$object getMTerm] getName]
    set master [$load_inst getMaster]
    if {($pin in {SI SE} && [regexp {^(SDF|ICG)} [$master getName]]) || [string match DLL* [$master getName]]} {
      set scan_load 1
    }
    if {[$master isBlock]} {
      set macro_load 1
    }
    if {[is_sequential $load_inst]} {
      if {[dict exists $domain [$load_inst getName]]} {
        lappend capture [dict get $domain [$load_inst getName]]
      }
    } else {
      foreach output [signal_iterms $load_inst out] {
        lappend capture {*}[fanout_domains [$output getNet]]
      }
    }
  }

  # Collect every origin that applies, in the order of the rule
  set origins {}
  if {$scan_load || "scan" in $source_tags} {
    lappend origins scan
  }
  if {"adc" in $source_tags} {
    lappend origins adc
  }
  if {$macro_load} {
    lappend origins sram
  }
  if {("launch:clk_cfg" in $source_tags && "clk_core" in $capture)
      || ("launch:clk_core" in $source_tags && "clk_cfg" in $capture)} {
    lappend origins cfg_crossing
  }
  if {[lsearch -glob $source_tags port:s_axil_*] >= 0} {
    lappend origins register_ports
  }
  if {"port:m_axis_tready" in $source_tags} {
    lappend origins stream_ready
  }
  if {("launch:adc_dclk" in $source_tags && "clk_core" in $capture)
      || ("launch:clk_core" in $source_tags && "adc_dclk" in $capture)} {
    lappend origins adc_crossing
  }

  # Count hold within one clock only when nothing above applies
  if {![llength $origins]} {
    foreach clock {clk_core clk_cfg adc_dclk} {
      if {"launch:$clock" in $source_tags && $clock in $capture} {
        lappend origins one_domain
        break
      }
    }
  }
  if {![llength $origins]} {
    lappend origins other
  }
  return [list $origins ""]
}

set visited 0
dict for {name inst} $hold {
  set ports [hold_ports $inst]
  if {[llength $ports] == 2 && [lindex $ports 0] ne "NULL"} {
    set driver [driver_of [lindex $ports 0]]
    if {[lindex $driver 0] eq "iterm" && [is_hold [[lindex $driver 1] getInst]]} {
      continue
    }
  }

  # Find the chain's source
  set source_net [lindex $ports 0]
  set source_ok [expr {$source_net ne "" && $source_net ne "NULL" && [lindex [driver_of $source_net] 0] ne "none"}]
  set source_tags [expr {$source_ok ? [fanin_tags $source_net] : {}}]
  set source_name ""
  if {$source_ok} {
    lassign [driver_of $source_net] kind object
    set source_name [expr {$kind eq "port" ? [$object getName] : "[[$object getInst] getName]/[[$object getMTerm] getName]"}]
  }

  # Classify every cell of the chain
  set stack [list $inst]
  while {[llength $stack]} {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    incr visited
    lassign [classify $current $source_tags $source_ok] origins reason
    set origin [lindex $origins 0]
    set also [lrange $origins 1 end]
    set area [area_of $current]
    set loads [branch_loads $current]
    set first_load ""
    if {[llength $loads]} {
      lassign [lindex $loads 0] kind object
      set first_load [expr {$kind eq "port" ? [$object getName] : "[[$object getInst] getName]/[[$object getMTerm] getName]"}]
    }
    if {$origin eq ""} {
      lappend unclassified "[$current getName]: $reason"
      set origin unclassified
    } else {
      incr origin_count($origin)
      set origin_area($origin) [expr {$origin_area($origin) + $area}]
      if {[llength $also]} {
        set pair [join $origins +]
        dict incr shared_count $pair
        dict set shared_area $pair [expr {([dict exists $shared_area $pair] ? [dict get $shared_area $pair] : 0.0) + $area}]
      }
    }
    lappend ledger [list [$current getName] [[$current getMaster] getName] $area $origin [join $also +] $source_name [llength $loads] $first_load]
    lappend stack {*}[lindex [hold_children $current] 0]
  }
}
puts "hold_ledger: traced $visited hold cells from their chain heads"

# Write the ledger
file mkdir $out_dir
set csv_path [file join $out_dir hold_ledger.csv]
set csv [open $csv_path w]
puts $csv "cell,master,area_um2,origin,also,source,loads,first_load"
foreach row $ledger {
  lassign $row name master area origin also source loads first_load
  puts $csv [join [list $name $master [format %.4f $area] $origin $also $source $loads $first_load] ,]
}
close $csv
puts "hold_ledger: wrote $csv_path"

set labels {scan "scan shift" adc "ADC bus" sram "SRAM pins" cfg_crossing "clk_cfg crossing"
  register_ports "register ports" stream_ready "stream ready" adc_crossing "adc_dclk crossing"
  one_domain "one domain" other other}
set sum_count 0
set sum_area 0.0
set summary_path [file join $out_dir hold_ledger.txt]
set summary [open $summary_path w]
puts $summary "Hold cells of $db_path by origin"
puts $summary ""
puts $summary [format "%-18s %8s %12s %8s" origin cells "area (um2)" share]
foreach {origin label} $labels {
  set line [format "%-18s %8d %12.2f %7.1f%%" $label $origin_count($origin) $origin_area($origin) \
    [expr {100.0 * $origin_area($origin) / $hold_total_area}]]
  puts $summary $line
  puts "hold_ledger: $line"
  incr sum_count $origin_count($origin)
  set sum_area [expr {$sum_area + $origin_area($origin)}]
}
set line [format "%-18s %8d %12.2f" "sum of origins" $sum_count $sum_area]
puts $summary $line
puts "hold_ledger: $line"
set line [format "%-18s %8d %12.2f" "all hold cells" $hold_total $hold_total_area]
puts $summary $line
puts "hold_ledger: $line"
set share [expr {100.0 * $hold_total_area / $cell_area}]
set line [format "Standard-cell area %.1f um2 (logic and tie cells, as sign-off's cell area), of which hold cells %.2f%%." \
  $cell_area $share]
puts $summary $line
puts "hold_ledger: $line"
set line [format "Left out: macros, fillers, decaps and %d well taps of %.1f um2 (%.1f um2 with the taps)." \
  $tap_count $tap_area [expr {$cell_area + $tap_area}]]
puts $summary $line
puts "hold_ledger: $line"

# Explain the rule and list the cells that serve more than one origin
set rule {
  "Each hold cell is counted once, under the first origin that its chain meets in this order:"
  "scan shift (an SI or SE pin, a lockup latch or scan_out among its loads, or scan_in or"
  "scan_en in the source's fan-in), ADC bus (adc_data or adc_valid in the fan-in), SRAM pins"
  "(a macro input among its loads), clk_cfg crossing (launched in one of clk_cfg and clk_core"
  "and captured in the other), register ports (an s_axil input in the fan-in), stream ready"
  "(m_axis_tready in the fan-in), adc_dclk crossing (launched in one of adc_dclk and clk_core"
  "and captured in the other), one domain (none of these, launched and captured in the same"
  "clock), other. Loads are seen through buffers and inverters. Hold between adc_dclk and"
  "clk_core is a false path, so the adc_dclk crossing cells answer another check of the same"
  "flops, such as scan_clk's in the flow mode."
}
puts $summary ""
foreach line $rule {
  puts $summary $line
  puts "hold_ledger: $line"
}
puts $summary ""
if {[dict size $shared_count]} {
  puts $summary "Cells that serve more than one origin, counted under the first:"
  puts $summary [format "%-30s %8s %12s" origins cells "area (um2)"]
  foreach pair [lsort [dict keys $shared_count]] {
    set line [format "%-30s %8d %12.2f" $pair [dict get $shared_count $pair] [dict get $shared_area $pair]]
    puts $summary $line
    puts "hold_ledger: shared $line"
  }
} else {
  puts $summary "No cell serves more than one origin."
  puts "hold_ledger: no cell serves more than one origin"
}
if {[llength $unclassified]} {
  puts $summary ""
  puts $summary "Cells that could not be classified:"
  foreach entry $unclassified {
    puts $summary "  $entry"
  }
}
close $summary
puts "hold_ledger: wrote $summary_path"

# Judge the ledger
result classified [expr {[llength $unclassified] == 0}] \
  "[llength $unclassified] hold cells without an origin [lrange $unclassified 0 4]"
result ledger_sum [expr {$sum_count == $hold_total && abs($sum_area - $hold_total_area) < 1e-6 * $hold_total_area}] \
  [format "origins sum to %d cells and %.2f um2, against %d cells and %.2f um2 in the database" \
    $sum_count $sum_area $hold_total $hold_total_area]
result hold_area [expr {$share < 10.0}] \
  [format "hold cells take %.2f um2, %.2f%% of %.1f um2 of standard cells without taps, limit 10%%" \
    $hold_total_area $share $cell_area]
finish
