# Scan description

proc stop {message} {
  puts "FAIL scan_description: $message"
  exit 1
}
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Read the chain file and the database
set db_path [setting ODB ""]
set chains_path [setting CHAINS ""]
set out_dir [setting VIEWS_DIR ""]
foreach {label path} [list ODB $db_path CHAINS $chains_path] {
  if {$path eq "" || ![file readable $path]} {
    stop "$label is unset or not readable: '$path'"
  }
}
if {$out_dir eq ""} {
  stop "VIEWS_DIR is unset"
}
set members {}
set chain_file [open $chains_path]
set line_number 0
while {[gets $chain_file line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^(\d+) (\d+) (flop|lockup) (\S+) (clk_core|clk_cfg|adc_dclk)$} $line -> chain position kind name clock]} {
    stop "$chains_path:$line_number cannot be read: '$line'"
  }
  dict lappend members $chain [list $position $kind $name $clock]
}
close $chain_file
set chain_count [dict size $members]
puts "scan_description: $chain_count chains in $chains_path"
if {$chain_count != 16} {
  stop "$chains_path holds $chain_count chains, want 16"
}
puts "scan_description: reading $db_path"
read_db $db_path
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$db_path holds no block"
}

# Follow a data net back through buffers and inverters
# Returns the driving pin or port and the number of inverters passed.
proc data_source {net} {
  set inverters 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list none "" $inverters]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inverters]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return [list none "" $inverters]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^INV} $master]} {
      incr inverters
      set net [[$inst findITerm A] getNet]
    } else {
      return [list pin "[plain [$inst getName]]/[[$driver getMTerm] getName]" $inverters]
    }
  }
  return [list none "" $inverters]
}

# Follow a clock net back to its root mux
set root_memo {}
proc clock_root {net} {
  global root_memo
  set key [$net getId]
  if {[dict exists $root_memo $key]} {
    return [dict get $root_memo $key]
  }
  set root unknown
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      break
    }
  }
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *_clock_mux/u_mux [plain [$inst getName]]]} {
      set root [plain [$inst getName]]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set root [clock_root [[$inst findITerm A] getNet]]
    } elseif {[regexp {^ICG} $master]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    }
  }
  dict set root_memo $key $root
  return $root
}
# Index the instances by their unescaped names, as the chain file writes them
set by_name {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DLL)} $master]} {
    dict set by_name [plain [$inst getName]] $inst
  }
}
proc find_inst {name} {
  global by_name
  return [expr {[dict exists $by_name $name] ? [dict get $by_name $name] : "NULL"}]
}

# Walk each chain and check its links in the database
set chain_rows {}
set section_rows {}
set lockup_rows {}
set roots_seen {}
dict for {chain elements} $members {
  set elements [lsort -integer -index 0 $elements]
  set previous "scan_in\[$chain\]"
  set previous_kind port
  set inverters 0
  set flops 0
  set lockups 0
  set sections {}
  set position_expected 0
  foreach element $elements {
    lassign $element position kind name clock
    if {$position != $position_expected} {
      stop "chain $chain jumps from position [expr {$position_expected - 1}] to $position"
    }
    incr position_expected
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
      stop "chain $chain position $position: $name is not in the database"
    }
    set master [[$inst getMaster] getName]
    set input_pin [expr {$kind eq "flop" ? "SI" : "D"}]
    set input [$inst findITerm $input_pin]
    if {$input eq "NULL"} {
      stop "chain $chain position $position: $name ($master) has no $input_pin pin"
    }
    lassign [data_source [$input getNet]] source_kind source passed
    set expected [expr {$previous_kind eq "port" ? $previous : "$previous/[expr {$previous_kind eq "flop" ? "QN" : "Q"}]"}]
    if {$source ne $expected} {
      stop "chain $chain position $position: $name/$input_pin comes from '$source', want $expected"
    }
    incr inverters $passed
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq "unknown"} {
      stop "chain $chain position $position: the clock of $name reaches no root mux"
    }
    dict set roots_seen $clock $root 1
    if {$kind eq "flop"} {
      incr flops
      incr inverters
      if {[llength $sections] && [lindex $sections end 0] eq $clock} {
        lset sections end 2 $position
        lset sections end 4 [expr {[lindex $sections end 4] + 1}]
      } else {
        lappend sections [list $clock $position $position $root 1]
      }
    } else {
      incr lockups
      set next [lindex $elements [expr {$position + 1}]]
      lappend lockup_rows [list $chain $position $name $master $clock $root [lindex $next 3]]
    }
    set previous [plain [$inst getName]]
    set previous_kind $kind
  }

  # Check the chain end at its port
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    stop "chain $chain: no port scan_out\[$chain\]"
  }
  lassign [data_source [$port getNet]] source_kind source passed
  if {$source ne "$previous/QN"} {
    stop "chain $chain: scan_out\[$chain\] comes from '$source', want $previous/QN"
  }
  incr inverters $passed
  foreach section $sections {
    lappend section_rows [list $chain {*}$section]
  }
  lappend chain_rows [list $chain $flops $lockups [expr {$inverters % 2}] [join [lmap section $sections {format "%s %d" [lindex $section 0] [lindex $section 4]}] ", "]]
  puts [format "scan_description: chain %2d, %4d flops, %d lockup latches, %s" $chain $flops $lockups [lindex $chain_rows end end]]
}

# Check that each clock has one tree root
dict for {clock roots} $roots_seen {
  if {[dict size $roots] != 1} {
    stop "$clock flops sit on [dict size $roots] tree roots: [dict keys $roots]"
  }
}

# Write the description
file mkdir $out_dir
set rst_path [file join $out_dir rxfe_scan.rst]
set rst [open $rst_path w]
proc table {file header rows} {
  puts $file ".. list-table::"
  puts $file "   :header-rows: 1"
  puts $file ""
  foreach row [linsert $rows 0 $header] {
    set first 1
    foreach cell $row {
      puts $file [expr {$first ? "   * - $cell" : "     - $cell"}]
      set first 0
    }
  }
  puts $file ""
}
set longest [tcl::mathfunc::max {*}[lmap row $chain_rows {lindex $row 1}]]
set total_flops [tcl::mathop::+ {*}[lmap row $chain_rows {lindex $row 1}]]
puts $rst "rxfe scan chains"
puts $rst "================"
puts $rst ""
puts $rst "The block holds $chain_count scan chains of $total_flops scan flops (``SDFHx1``) in all, with"
puts $rst "[llength $lockup_rows] lockup latches. Chain ``N`` runs from ``scan_in\[N\]`` to ``scan_out\[N\]``."
puts $rst "The chains were read from the flow's chain file and each link was traced in the routed"
puts $rst "database ([file tail $db_path])."
puts $rst ""
puts $rst "Shift protocol"
puts $rst "--------------"
puts $rst ""
table $rst {Port Value Notes} [list \
  [list ``scan_mode`` "1, static" "Selects ``scan_clk`` at the root mux of every tree. Set it before the first shift and hold it for the whole test." ] \
  [list ``scan_en`` "1 to shift" "Selects the SI input of every scan flop and enables every clock gate." ] \
  [list ``scan_clk`` "100 MHz at most" "Every scan flop shifts on its rising edge." ] \
  [list ``scan_in\[15:0\]`` "driven by the tester" "Input delay 0 to 3 ns after ``scan_clk`` at the registers." ] \
  [list ``scan_out\[15:0\]`` "read by the tester" "Output delay 0 to 3 ns, so the value is valid from 7 ns after the edge until the next edge." ]]
puts $rst "A full load or unload takes $longest ``scan_clk`` cycles, the length of the longest chain."
puts $rst "The lockup latches add no cycle. The scan flop has only an inverting output, so a bit"
puts $rst "reaches ``scan_out`` inverted when the chain's inversion count is odd (table below)."
puts $rst "The functional clocks are ignored while ``scan_mode`` is 1."
puts $rst ""
puts $rst "Chains"
puts $rst "------"
puts $rst ""
table $rst {Chain "Scan in" "Scan out" Flops "Lockup latches" "scan_out shows the bit" Sections} \
  [lmap row $chain_rows {
    lassign $row chain flops lockups odd sections
    list $chain ``scan_in\[$chain\]`` ``scan_out\[$chain\]`` $flops $lockups [expr {$odd ? "inverted" : "true"}] $sections
  }]
puts $rst "Sections"
puts $rst "--------"
puts $rst ""
puts $rst "Each section is clocked by one tree. In shift the tree's root mux passes ``scan_clk``."
puts $rst ""
table $rst {Chain Positions Clock "Tree root" Flops} \
  [lmap row $section_rows {
    lassign $row chain clock first last root count
    list $chain "$first to $last" ``$clock`` ``$root`` $count
  }]
puts $rst "Lockup latches"
puts $rst "--------------"
puts $rst ""
puts $rst "A lockup latch sits where a chain passes from one tree to the next. It is clocked by the"
puts $rst "launching section's tree and is open while that clock is low, so the next section may be"
puts $rst "clocked later than the last flop before it."
puts $rst ""
table $rst {Chain Position Latch Cell "Clocked by" "Tree root" "Next section"} \
  [lmap row $lockup_rows {
    lassign $row chain position name master clock root next
    list $chain $position ``$name`` ``$master`` ``$clock`` ``$root`` ``$next``
  }]
close $rst
puts "scan_description: PASS, wrote $rst_path, longest chain $longest flops"
