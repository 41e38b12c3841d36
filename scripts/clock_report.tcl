# Clock insertion and skew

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
  global failures corner mode
  puts "clock_report: [expr {$failures ? "FAIL" : "PASS"}] at $corner in $mode, $failures failed"
  exit [expr {$failures > 0}]
}
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# Take the settings
set script_dir [file dirname [file normalize [info script]]]
set db_path [setting ODB ""]
set corner [setting CORNER SS]
set spef_path [setting SPEF_$corner [setting SPEF ""]]
set mode [setting MODE func]
set out_dir [setting OUT .]
set sdc_path [setting SDC [file join $script_dir .. constraints rxfe.sdc]]
set platform_dir [setting PLATFORM_DIR [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]]
puts "clock_report: database $db_path, corner $corner, mode $mode, parasitics [expr {$spef_path eq "" ? "estimated" : $spef_path}]"
if {$mode ni {func shift}} {
  result mode 0 "MODE is '$mode', want func or shift"
  finish
}
foreach {label path} [list ODB $db_path SDC $sdc_path] {
  if {$path eq "" || ![file readable $path]} {
    result inputs 0 "$label is unset or not readable: '$path'"
    finish
  }
}
if {$spef_path ne "" && ![file readable $spef_path]} {
  result inputs 0 "SPEF is not readable: '$spef_path'"
  finish
}

# Find the corner's Liberty
# One corner per session: the three threshold voltages of the kit's cells, and the macros'
# typical views, which are the only ones they have.
set lib_dir [file join $platform_dir lib NLDM]
set lib_files {}
set missing {}
foreach vt {L R SL} {
  foreach group {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SEQ_%s_220123.lib SIMPLE_%s_211120.lib.gz} {
    set name asap7sc7p5t_[string map [list %s ${vt}VT_${corner}_nldm] $group]
    lappend lib_files [file join $lib_dir $name]
  }
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_32x46} {
  lappend lib_files [file join $lib_dir $macro.lib]
}
foreach path $lib_files {
  if {![file readable $path]} {
    lappend missing [file tail $path]
  }
}
if {[llength $missing]} {
  result liberty 0 "corner $corner lacks [llength $missing] Liberty files: [lrange $missing 0 4]"
  finish
}

# Count the kit's extraction corners
# ASAP7 ships one OpenRCX rules file without corners, so every corner reads the same
# extraction unless SPEF_TT or SPEF_FF names one of its own.
set rules [glob -nocomplain -directory $platform_dir *.rules]
if {$spef_path ne ""} {
  if {[info exists ::env(SPEF_$corner)] && $::env(SPEF_$corner) ne ""} {
    puts "clock_report: $corner reads its own extraction $spef_path"
  } elseif {$corner ne "SS"} {
    puts "clock_report: $corner reads the one extraction $spef_path, since the platform gives [llength $rules] RC rules file ([join [lmap path $rules {file tail $path}] {, }]) and no RC corner for $corner"
  }
}

# Read the design
read_db $db_path
foreach path $lib_files {
  read_liberty $path
}
set block [ord::get_db_block]
set unmapped {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    if {[sta::find_liberty_cell [$master getName]] eq "NULL"} {
      lappend unmapped [$master getName]
    }
  }
}
set used {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $unmapped} {
    dict set used $name 1
  }
}
if {[dict size $used]} {
  result liberty 0 "[dict size $used] masters in use have no Liberty cell at $corner: [lrange [dict keys $used] 0 4]"
  finish
}
puts "clock_report: read [llength $lib_files] Liberty files for $corner"

# Count the routed clock nets
set clock_nets 0
set routed_clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr clock_nets
  if {[$net getWire] ne "NULL"} {
    incr routed_clock_nets
  }
}
set routed [expr {$clock_nets > 0 && $routed_clock_nets == $clock_nets}]
puts "clock_report: $routed_clock_nets of $clock_nets clock nets are routed"

# Time the design in one of two ways
# "pin" leaves out every set_driving_cell and derate, so that each clock starts as an ideal
# edge at its pin, which is how the integration notes count insertion. It reads the constraints
# without the built tree's flag and propagates the clocks itself, because the port budgets'
# reference pins would stop the second reading. "constrained" then clears the timer and reads
# the constraints as they stand, with the ports' driving cell and the derates, since OpenSTA
# cannot take a driving cell off a port.
set skipped_drivers 0
proc time_design {basis} {
  global mode sdc_path spef_path platform_dir script_dir
  set ::env(SIGNOFF_MODE) $mode
  if {$basis eq "pin"} {
    set ::clock_tree_built 0
    rename set_driving_cell report_set_driving_cell
    proc set_driving_cell {args} {
      incr ::skipped_drivers
    }
  } else {
    sta::clear_sta
    set ::clock_tree_built 1
  }
  set failed [catch {read_sdc $sdc_path} message]
  if {$basis eq "pin"} {
    rename set_driving_cell {}
    rename report_set_driving_cell set_driving_cell
  }
  if {$failed} {
    result constraints 0 "reading $sdc_path: $message"
    finish
  }
  if {$basis eq "pin"} {
    unset_timing_derate
    set_propagated_clock [all_clocks]
    puts "clock_report: $::skipped_drivers set_driving_cell and every derate left out, an ideal edge at each clock pin"
  }

  # Free scan_en while the shift trees are measured
  # With scan_en held at 1 on the clock gates' SE pins, OpenSTA passes no clock edge through the
  # gates and every gated register would read as unclocked. The gate's CLK to GCLK delay does
  # not depend on SE, so the insertion is the same.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    puts "clock_report: scan_en left free in shift so that scan_clk passes the clock gates"
  }

  if {$spef_path ne ""} {
    read_spef $spef_path
    puts "clock_report: parasitics from $spef_path"
  } else {
    set ::env(PLATFORM_DIR) $platform_dir
    source [file join $script_dir .. flow cts_wire_rc.tcl]
    estimate_parasitics -placement
    puts "clock_report: parasitics estimated from placement"
  }
  report_worst_slack -max -digits 1
}

# Collect the clock sinks
# Registers come from the timer, and clock gates and macro clock pins from the cells.
proc clock_sinks {} {
  set sram_masters {fakeram7_256x32 fakeram_256x64 fakeregfile_32x46}
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {$cell in $sram_masters} {
      continue
    }
    lappend sinks [list [expr {[regexp {^(DLL|DHL)} $cell] ? "latch" : "flop"}] $pin $cell]
  }
  foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {[string match ICG* $cell]} {
      set kind gate
    } elseif {$cell in $sram_masters} {
      set kind sram
    } else {
      continue
    }
    foreach pin [get_pins -of_objects $inst] {
      if {[regexp {^(CLK|clk|rclk|wclk)$} [get_property $pin lib_pin_name]]} {
        lappend sinks [list $kind $pin $cell]
      }
    }
  }
  return $sinks
}

# Measure each sink's insertion
# The insertion is the late arrival of each clock's rising source edge at the pin less the
# edge's time. A pin reached through an inverted path counts the same edge. Returns a dict of
# clock,pin to {kind cell insertion}, the unclocked sinks and the counts of ideal and unparsed
# path tags.
proc measure_sinks {sinks} {
  set measured {}
  set unclocked {}
  set ideal 0
  set unparsed 0
  foreach sink $sinks {
    lassign $sink kind pin cell
    set found {}
    foreach vertex [$pin vertices] {
      foreach pin_edge {rise fall} {
        set paths [$vertex path_iterator $pin_edge max]
        while {[$paths has_next]} {
          set path [$paths next]
          set tag [$path tag]
          if {![regexp {\(clock (prop|ideal)\)} $tag -> kind_of_clock]} {
            continue
          }
          if {![regexp {^\S+ \S+ [\^v](?:max|min) (\S+) ([\^v]) \(clock} $tag -> clock source_edge]} {
            incr unparsed
            continue
          }
          if {$kind_of_clock eq "ideal"} {
            incr ideal
          }
          if {$source_edge ne "^"} {
            continue
          }
          set insertion [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
          if {![dict exists $found $clock] || $insertion > [dict get $found $clock]} {
            dict set found $clock $insertion
          }
        }
        $paths finish
      }
    }
    if {[dict size $found] == 0} {
      lappend unclocked "[get_full_name $pin] ($kind)"
      continue
    }
    dict for {clock insertion} $found {
      dict set measured $clock,[get_full_name $pin] [list $kind $cell $insertion]
    }
  }
  return [list $measured $unclocked $ideal $unparsed]
}

# Measure from the pin, then as constrained
time_design pin
set sinks [clock_sinks]
set kinds {}
foreach sink $sinks {
  dict incr kinds [lindex $sink 0]
}
puts "clock_report: sinks $kinds"
lassign [measure_sinks $sinks] from_pin unclocked ideal unparsed
puts "clock_report: measured [dict size $from_pin] sink arrivals from the pin, [llength $unclocked] sinks reached by no clock"

time_design constrained
lassign [measure_sinks $sinks] constrained constrained_unclocked constrained_ideal constrained_unparsed
puts "clock_report: measured [dict size $constrained] sink arrivals as constrained, [llength $constrained_unclocked] sinks reached by no clock"
incr ideal $constrained_ideal
incr unparsed $constrained_unparsed
foreach name $constrained_unclocked {
  if {$name ni $unclocked} {
    lappend unclocked $name
  }
}

# Join the two figures of each sink
set measured {}
foreach key [lsort [dict keys $from_pin]] {
  lassign [dict get $from_pin $key] kind cell insertion
  set clock [lindex [split $key ,] 0]
  set pin [join [lrange [split $key ,] 1 end] ,]
  set as_constrained [expr {[dict exists $constrained $key] ? [lindex [dict get $constrained $key] 2] : ""}]
  lappend measured [list $clock $kind $pin $cell $insertion $as_constrained]
}
foreach key [dict keys $constrained] {
  set name "[join [lrange [split $key ,] 1 end] ,] ([lindex [dict get $constrained $key] 0])"
  if {![dict exists $from_pin $key] && $name ni $unclocked} {
    lappend unclocked $name
  }
}

# Write the per-sink table
file mkdir $out_dir
set stem [file join $out_dir clock_[string tolower $corner]_$mode]
set csv [open $stem.csv w]
puts $csv "corner,mode,clock,kind,pin,cell,insertion_ps,constrained_ps"
foreach row [lsort -index 2 $measured] {
  lassign $row clock kind pin cell insertion as_constrained
  set as_constrained [expr {$as_constrained eq "" ? "" : [format %.2f $as_constrained]}]
  puts $csv [join [list $corner $mode $clock $kind "\"$pin\"" $cell [format %.2f $insertion] $as_constrained] ,]
}
close $csv
puts "clock_report: wrote $stem.csv"

# Sum up each domain
# The judged sinks of a domain are its registers and SRAM clock pins. Clock gate pins sit
# inside the tree and are reported only.
proc statistics {values} {
  if {[llength $values] == 0} {
    return {}
  }
  set min [tcl::mathfunc::min {*}$values]
  set max [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $min [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $max [expr {$max - $min}]]
}
set groups {}
set constrained_groups {}
foreach row $measured {
  lassign $row clock kind pin cell insertion as_constrained
  dict lappend groups $clock,$kind $insertion
  if {$kind ne "gate"} {
    dict lappend groups $clock,all $insertion
  }
  if {$as_constrained ne ""} {
    dict lappend constrained_groups $clock,$kind $as_constrained
    if {$kind ne "gate"} {
      dict lappend constrained_groups $clock,all $as_constrained
    }
  }
}
set clocks [expr {$mode eq "func" ? {clk_core clk_cfg adc_dclk} : {scan_clk}}]
foreach row $measured {
  if {[lindex $row 0] ni $clocks} {
    lappend clocks [lindex $row 0]
  }
}
set summary [open $stem.txt w]
puts $summary "Clock insertion at $corner in $mode, $db_path"
puts $summary "Parasitics: [expr {$spef_path eq "" ? "estimated from placement" : $spef_path}]"
if {$spef_path ne "" && ![info exists ::env(SPEF_$corner)] && $corner ne "SS"} {
  puts $summary "The platform gives one RC corner, so $corner reads the same extraction as SS."
}
foreach {title table} [list \
    "From an ideal edge at the clock pin, no derate (the window)" $groups \
    "As constrained, with the ports' driving cell and the derates (spread and clk_cfg match)" $constrained_groups] {
  puts $summary ""
  puts $summary $title
  puts $summary [format "%-9s %-6s %6s %9s %9s %9s %9s" clock kind count "min (ps)" "mean" "max" "spread"]
  foreach clock $clocks {
    foreach kind {flop latch sram gate all} {
      if {![dict exists $table $clock,$kind]} {
        continue
      }
      set line [format "%-9s %-6s %6d %9.1f %9.1f %9.1f %9.1f" $clock $kind {*}[statistics [dict get $table $clock,$kind]]]
      puts $summary $line
      puts "clock_report: [expr {$table eq $groups ? "pin" : "constrained"}] $line"
    }
  }
}
puts $summary ""
puts $summary "SRAM clock pins, from the pin and as constrained"
foreach row [lsort -index 2 $measured] {
  lassign $row clock kind pin cell insertion as_constrained
  if {$kind eq "sram"} {
    puts $summary [format "  %-9s %-50s %-18s %7.1f ps %7s ps" $clock $pin $cell $insertion \
      [expr {$as_constrained eq "" ? "-" : [format %.1f $as_constrained]}]]
  }
}
if {[llength $unclocked]} {
  puts $summary ""
  puts $summary "Sinks reached by no clock"
  foreach name $unclocked {
    puts $summary "  $name"
  }
}
close $summary
puts "clock_report: wrote $stem.txt"

# Judge the trees
# The insertion windows are planned at SS on the routed, extracted tree, so at TT and FF they
# are reported only. Spread and the clk_cfg match are judged at every corner, as constrained.
result propagated [expr {$ideal == 0 && $unparsed == 0}] "$ideal ideal clock arrivals, $unparsed unparsed path tags"
set judged_unclocked {}
foreach name $unclocked {
  if {![string match "*(gate)" $name]} {
    lappend judged_unclocked $name
  }
}
result clocked [expr {[llength $judged_unclocked] == 0}] \
  "[llength $judged_unclocked] registers or SRAM pins reached by no clock [lrange $judged_unclocked 0 4]"
foreach clock [lrange $clocks 0 [expr {$mode eq "func" ? 2 : 0}]] {
  if {[dict exists $groups $clock,all] && [dict exists $constrained_groups $clock,all]} {
    set domain($clock) [statistics [dict get $groups $clock,all]]
    set constrained_domain($clock) [statistics [dict get $constrained_groups $clock,all]]
  } else {
    set domain($clock) {}
    set constrained_domain($clock) {}
    result $clock 0 "no register or SRAM pin of $clock was measured"
  }
}

# Judge a window on the insertion from the pin
proc window {clock low high} {
  global corner domain constrained_domain spef_path routed measured
  lassign $domain($clock) count min mean max spread
  if {$count eq ""} {
    return
  }
  set under 0
  set over 0
  set earliest ""
  foreach row $measured {
    lassign $row row_clock kind pin cell insertion
    if {$row_clock ne $clock || $kind eq "gate"} {
      continue
    }
    if {$insertion < $low} {
      incr under
    }
    if {$insertion > $high} {
      incr over
    }
    if {$insertion == $min} {
      set earliest $pin
    }
  }
  lassign $constrained_domain($clock) constrained_count constrained_min constrained_mean constrained_max
  set detail [format "%d sinks %.1f to %.1f ps from the pin (%.1f to %.1f ps as constrained), window %s to %s ps, %d under and %d over, earliest %s" \
    $count $min $max $constrained_min $constrained_max $low $high $under $over $earliest]
  if {$corner ne "SS"} {
    puts "INFO ${clock}_window: $detail, judged at SS only"
  } elseif {$spef_path eq "" || !$routed} {
    result ${clock}_window 0 "$detail, not judged: the window needs the routed database and its extraction"
  } else {
    result ${clock}_window [expr {$under == 0 && $over == 0}] $detail
  }
}
proc spread {clock limit} {
  global constrained_domain
  lassign $constrained_domain($clock) count min mean max spread
  if {$count ne ""} {
    result ${clock}_spread [expr {$spread <= $limit}] [format "%.1f ps across %d sinks as constrained, limit %d ps" $spread $count $limit]
  }
}
if {$mode eq "func"} {
  window clk_core 250 350
  spread clk_core 80
  if {[dict exists $groups clk_core,sram]} {
    lassign [statistics [dict get $groups clk_core,sram]] count min mean max
    puts [format "INFO clk_core_sram: %d SRAM clock pins %.1f to %.1f ps from the pin, mean %.1f ps" $count $min $max $mean]
  } else {
    result clk_core_sram 0 "no SRAM clock pin was measured on clk_core"
  }
  window clk_cfg 250 350
  spread clk_cfg 80
  lassign $constrained_domain(clk_core) core_count core_min core_mean
  lassign $constrained_domain(clk_cfg) cfg_count cfg_min cfg_mean
  if {$core_count ne "" && $cfg_count ne ""} {
    result clk_cfg_match [expr {abs($cfg_mean - $core_mean) <= 15.0}] \
      [format "clk_cfg mean %.1f ps, clk_core mean %.1f ps as constrained, %.1f ps apart, limit 15 ps" $cfg_mean $core_mean \
        [expr {abs($cfg_mean - $core_mean)}]]
  }
  window adc_dclk 0 350
  spread adc_dclk 80
} else {
  spread scan_clk 80
}
finish
