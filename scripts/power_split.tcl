# Power split on the workload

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
  puts "power_split: [expr {$failures ? "FAIL" : "PASS"}], $failures failed"
  exit [expr {$failures > 0}]
}
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Take the settings
# Sign-off's power check runs at the typical corner in func, so those are the defaults.
set script_dir [file dirname [file normalize [info script]]]
set db_path [setting ODB ""]
set spef_path [setting SPEF ""]
set activity_path [setting ACTIVITY ""]
set corner [setting CORNER TT]
set mode [setting MODE func]
set out_dir [setting OUT .]
set sdc_path [setting SDC [file join $script_dir .. constraints rxfe.sdc]]
set limits_path [setting LIMITS [file join $script_dir .. signoff rxfe.limits.toml]]
set platform_dir [setting PLATFORM_DIR [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]]
puts "power_split: database $db_path, corner $corner, mode $mode"
puts "power_split: activity $activity_path, parasitics $spef_path"
foreach {label path} [list ODB $db_path SPEF $spef_path ACTIVITY $activity_path SDC $sdc_path LIMITS $limits_path] {
  if {$path eq "" || ![file readable $path]} {
    result inputs 0 "$label is unset or not readable: '$path'"
    finish
  }
}
if {$mode ni {func shift}} {
  result inputs 0 "MODE is '$mode', want func or shift"
  finish
}

# Read the macros' added power from the limits
# Sign-off adds these figures to each SRAM's Liberty power, whose views are estimates.
set macro_mw {}
set limits [open $limits_path]
set section ""
while {[gets $limits line] >= 0} {
  regexp {^\[(\S+)\]} $line -> section
  if {$section eq "power" && [regexp {^macro_mw\.(\w+)\s*=\s*([0-9.]+)} $line -> macro value]} {
    dict set macro_mw $macro $value
  }
}
close $limits
if {![dict size $macro_mw]} {
  result limits 0 "$limits_path has no macro_mw entries under \[power\]"
  finish
}
puts "power_split: added macro power [join [lmap {name value} $macro_mw {format "%s %.1f mW" $name $value}] {, }]"

# Find the corner's Liberty
set lib_dir [file join $platform_dir lib NLDM]
set lib_files {}
foreach vt {L R SL} {
  foreach group {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SEQ_%s_220123.lib SIMPLE_%s_211120.lib.gz} {
    lappend lib_files [file join $lib_dir asap7sc7p5t_[string map [list %s ${vt}VT_${corner}_nldm] $group]]
  }
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_32x46} {
  lappend lib_files [file join $lib_dir $macro.lib]
}
set missing {}
foreach path $lib_files {
  if {![file readable $path]} {
    lappend missing [file tail $path]
  }
}
if {[llength $missing]} {
  result liberty 0 "corner $corner lacks [llength $missing] Liberty files: [lrange $missing 0 4]"
  finish
}

# Read the design
suppress_message STA 1212
read_db $db_path
foreach path $lib_files {
  read_liberty $path
}
set block [ord::get_db_block]
read_spef $spef_path
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_path} message]} {
  result constraints 0 "reading $sdc_path: $message"
  finish
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
puts "power_split: read [llength $lib_files] Liberty files, the SPEF and the $mode constraints"

# Annotate the workload's activity
# The file is the one that sign-off's activity step writes from the workload run on the final
# netlist. It names each pin and port with its toggle density and duty.
namespace eval ::so {}
if {[catch {source $activity_path} message]} {
  result activity 0 "sourcing $activity_path: $message"
  finish
}
set annotated 0
set pins 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated
    }
  }
}
set annotated_pct [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
puts [format "power_split: %d of %d connected pins (%.1f%%) take their activity from the workload" $annotated $pins $annotated_pct]
if {$annotated_pct < 95.0} {
  result activity 0 [format "only %.1f%% of the pins are annotated, so %s does not belong to %s" $annotated_pct $activity_path $db_path]
  finish
}

# Find the clock network and the registers
set registers {}
foreach inst [all_registers -cells] {
  dict set registers [plain [get_full_name $inst]] 1
}
proc carries_clock {inst} {
  foreach pin [get_pins -quiet -of_objects $inst -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} {
      return 1
    }
  }
  return 0
}

# Find the cells behind each clock gate
# A clock cell is gated when its input traces back through an ICG before it reaches a root mux.
set gated_memo {}
proc behind_gate {inst} {
  global gated_memo
  set key [$inst getName]
  if {[dict exists $gated_memo $key]} {
    return [dict get $gated_memo $key]
  }
  dict set gated_memo $key 0
  set gated 0
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          set gated [expr {[string match ICG* [[$driver getMaster] getName]] || [behind_gate $driver]}]
          break
        }
      }
    }
  }
  dict set gated_memo $key $gated
  return $gated
}

# Add up each instance's power
# Groups follow sign-off's power figures. A cell that drives a clock counts as clock, then
# come macros and registers, and the rest is combinational.
set groups {clock sequential combinational macro}
set parts {internal switching leakage}
foreach group $groups {
  foreach part $parts {
    set sum($group,$part) 0.0
  }
  set cells($group) 0
}
foreach part {gate gated ungated mux} {
  set clock_part($part) 0.0
  set clock_cells($part) 0
}
set added_mw 0.0
set no_model {}
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  set name [$master getName]
  if {[$inst liberty_cell] eq "NULL"} {
    if {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      dict incr no_model $name
    }
    continue
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  if {[carries_clock $inst]} {
    set group clock
    if {[string match ICG* $name]} {
      set part gate
    } elseif {[string match *_clock_mux/u_mux [plain [$db_inst getName]]]} {
      set part mux
    } elseif {[behind_gate $db_inst]} {
      set part gated
    } else {
      set part ungated
    }
    set clock_part($part) [expr {$clock_part($part) + $total}]
    incr clock_cells($part)
  } elseif {[$master isBlock]} {
    set group macro
    if {![dict exists $macro_mw $name]} {
      result limits 0 "macro $name has no macro_mw entry in $limits_path"
      finish
    }
    set added_mw [expr {$added_mw + [dict get $macro_mw $name]}]
  } elseif {[dict exists $registers [plain [get_full_name $inst]]]} {
    set group sequential
  } else {
    set group combinational
  }
  incr cells($group)
  foreach part $parts value [list $internal $switching $leakage] {
    set sum($group,$part) [expr {$sum($group,$part) + $value}]
  }
}
if {[dict size $no_model]} {
  result liberty 0 "[dict size $no_model] masters in use have no Liberty cell at $corner: [lrange [dict keys $no_model] 0 4]"
  finish
}

# Print the table
file mkdir $out_dir
set table_path [file join $out_dir power_split_[string tolower $corner]_$mode.txt]
set table [open $table_path w]
proc emit {line} {
  global table
  puts $table $line
  puts "power_split: $line"
}
emit "Power of $db_path on the workload at $corner in $mode (mW)"
emit [format "%-26s %8s %10s %10s %10s %10s %7s" group cells internal switching leakage total share]
set grand 0.0
foreach group $groups {
  set group_total($group) [expr {($sum($group,internal) + $sum($group,switching) + $sum($group,leakage)) * 1e3}]
  if {$group eq "macro"} {
    set group_total($group) [expr {$group_total($group) + $added_mw}]
  }
  set grand [expr {$grand + $group_total($group)}]
}
set leakage_total 0.0
foreach group $groups {
  set leakage_total [expr {$leakage_total + $sum($group,leakage) * 1e3}]
  emit [format "%-26s %8d %10.3f %10.3f %10.3f %10.3f %6.1f%%" $group $cells($group) \
    [expr {$sum($group,internal) * 1e3}] [expr {$sum($group,switching) * 1e3}] [expr {$sum($group,leakage) * 1e3}] \
    $group_total($group) [expr {100.0 * $group_total($group) / $grand}]]
}
emit [format "%-26s %8s %10s %10s %10s %10.3f %6.1f%%" "  of which macro estimate" "" "" "" "" $added_mw [expr {100.0 * $added_mw / $grand}]]
emit [format "%-26s %8s %10s %10s %10.3f %10s %6.1f%%" "leakage, all groups" "" "" "" $leakage_total "" [expr {100.0 * $leakage_total / $grand}]]
emit [format "%-26s %8s %10s %10s %10s %10.3f" total "" "" "" "" $grand]
emit ""
emit "Clock power by part (mW)"
emit [format "%-26s %8s %10s %7s" part cells total share]
set clock_sum 0.0
foreach {part label} {ungated "ungated tree" gated "tree behind clock gates" gate "clock gates (ICG)" mux "root muxes"} {
  set value [expr {$clock_part($part) * 1e3}]
  set clock_sum [expr {$clock_sum + $value}]
  emit [format "%-26s %8d %10.3f %6.1f%%" $label $clock_cells($part) $value [expr {$group_total(clock) > 0 ? 100.0 * $value / $group_total(clock) : 0.0}]]
}
set gate_share [expr {$group_total(clock) > 0 ? 100.0 * ($clock_part(gate) + $clock_part(gated)) * 1e3 / $group_total(clock) : 0.0}]
emit [format "Clock gates and the trees behind them take %.1f%% of clock power, the gates alone %.2f%%." \
  $gate_share [expr {$group_total(clock) > 0 ? 100.0 * $clock_part(gate) * 1e3 / $group_total(clock) : 0.0}]]
close $table
puts "power_split: wrote $table_path"

# Judge the split
result groups [expr {$cells(clock) > 0 && $cells(sequential) > 0 && $cells(combinational) > 0 && $cells(macro) > 0}] \
  "clock $cells(clock), sequential $cells(sequential), combinational $cells(combinational), macro $cells(macro) cells"
result clock_gates [expr {$clock_cells(gate) > 0}] "$clock_cells(gate) clock gates found on the clock network"
result clock_parts [expr {abs($clock_sum - $group_total(clock)) <= 1e-6 * max(1.0, $group_total(clock))}] \
  [format "clock parts sum to %.4f mW against %.4f mW" $clock_sum $group_total(clock)]
finish
