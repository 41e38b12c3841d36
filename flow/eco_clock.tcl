# Move clk_core's latest registers to earlier leaves of their own clock
#
# The window for clk_core is 250 to 350 ps from an ideal edge at the clock pin at SS, judged by
# the clock report (scripts/clock_report.tcl) on the routed, extracted block. Run r25's tree put
# its latest registers (the configuration shadow's matched-filter coefficients, the frame
# buffer's bank address and output registers) at 382.4 ps on the placement estimates; run r23's
# extracted block read 26.6 ps under its estimates, which would leave r25's a few ps over.
#
# The ECO stage runs the clock report on the routed block's extraction before the repair step.
# Each register whose insertion from the pin is over ECO_CLOCK_CEILING (the Makefile's, 350 ps) less
# ECO_CLOCK_MARGIN (4 ps unless set) moves its clock pin to a leaf net that:
# - has the same clock source: the first cell above it that is not a buffer (the root mux or
#   the same clock gate), so that the register keeps its gating and its clock;
# - clocks a register within ECO_CLOCK_RADIUS (30 um unless set) of the register, measured
#   between the cells' origins;
# - reaches its registers at least the needed gain earlier as constrained: the insertion over
#   the ceiling less the margin, times the late derate of the constraints (1.05);
# - takes at most 6 moved registers and keeps at most 32 loads.
# Of those leaves the one with the smallest gain is taken, so that the register moves no more
# than it must. A move must keep the setup slack at the register's data pins and the hold slack
# of the paths that it launches each ECO_CLOCK_SLACK_MARGIN (5 ps unless set) above the gain,
# since capture comes earlier by the gain and so does launch. A register with no such leaf
# stays, and is listed.
#
# Every slack and arrival is read before the first change, since a path end read after a
# netlist change points at freed memory (a first form of the tree step's skew give-back crashed
# that way). Returns the names of the nets that the moved clock pins left, whose wires the
# caller clears.

# Read the clock report's table of sinks
# Returns {pin insertion kind} for each clk_core clock pin over the threshold: flop, latch,
# gate (a clock gate) or sram. A missing file, a row that does not parse or a table without
# clk_core registers is an error.
proc eco_late_sinks { csv threshold } {
  if { ![file readable $csv] } {
    error "ECO: the clock report's table $csv cannot be read"
  }
  set stream [open $csv r]
  set header [gets $stream]
  if { $header ne "corner,mode,clock,kind,pin,cell,insertion_ps,constrained_ps" } {
    close $stream
    error "ECO: $csv has the header '$header'"
  }
  set registers 0
  set late {}
  while { [gets $stream line] >= 0 } {
    if { ![regexp {^([^,]+),([^,]+),([^,]+),([^,]+),"([^"]+)",([^,]+),(-?[0-9.]+),(-?[0-9.]*)$} \
             $line -> corner mode clock kind pin cell insertion constrained] } {
      close $stream
      error "ECO: a row of $csv does not parse: $line"
    }
    if { $clock ne "clk_core" } {
      continue
    }
    if { $kind in {flop latch} } {
      incr registers
    }
    if { $insertion > $threshold } {
      lappend late [list $pin $insertion $kind]
    }
  }
  close $stream
  if { $registers == 0 } {
    error "ECO: $csv holds no clk_core register"
  }
  return [lsort -real -decreasing -index 1 $late]
}

# The first cell above a clock net that is not a buffer, or the port that drives it
proc eco_clock_source { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        break
      }
    }
    if { $driver == "NULL" } {
      set bterms [$net getBTerms]
      return [expr { [llength $bterms] ? "port [[lindex $bterms 0] getName]" : "none" }]
    }
    set inst [$driver getInst]
    if { ![string match "BUF*" [[$inst getMaster] getName]] } {
      return "cell [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
    if { $net == "NULL" } {
      return "none"
    }
  }
  error "ECO: the clock net above [$net getName] is deeper than 64 buffers"
}

# A register's clock pin that a leaf can take: not a buffer, clock gate, inverter or macro
proc eco_register_clock_pin { iterm } {
  set master [[$iterm getInst] getMaster]
  return [expr { [$iterm isInputSignal] && ![regexp {^(BUF|ICG|CKINV)} [$master getName]] \
                   && [$master getType] != "BLOCK" }]
}

# The timer's pin of a database pin
proc eco_timing_pin { iterm } {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" || $pin eq "" } {
    error "ECO: no timing pin $name"
  }
  return $pin
}

proc eco_move_late_sinks { block csv } {
  if { ![env_var_exists_and_non_empty ECO_CLOCK_CEILING] } {
    error "ECO: ECO_CLOCK_CEILING is not set"
  }
  set ceiling $::env(ECO_CLOCK_CEILING)
  set margin [expr { [env_var_exists_and_non_empty ECO_CLOCK_MARGIN] ? $::env(ECO_CLOCK_MARGIN) : 4 }]
  set radius [expr { [env_var_exists_and_non_empty ECO_CLOCK_RADIUS] ? $::env(ECO_CLOCK_RADIUS) : 30 }]
  set slack_margin [expr { [env_var_exists_and_non_empty ECO_CLOCK_SLACK_MARGIN] ? \
    $::env(ECO_CLOCK_SLACK_MARGIN) : 5 }]
  set target [expr { $ceiling - $margin }]
  set late [eco_late_sinks $csv $target]
  puts [format "ECO: %d clk_core clock pins over %.1f ps from the pin in the clock report" [llength $late] $target]
  if { [llength $late] == 0 } {
    return {}
  }
  set radius_dbu [expr { round($radius * [$block getDbUnitsPerMicron]) }]

  # The leaves: nets driven by a buffer with a register clock pin among their loads
  set_case_analysis 0 [get_ports scan_mode]
  set leaves [dict create]
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || ![eco_register_clock_pin $iterm] } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [dict exists $leaves [$net getName]] } {
      continue
    }
    set driver NULL
    foreach net_iterm [$net getITerms] {
      if { [$net_iterm isOutputSignal] } {
        set driver [$net_iterm getInst]
      }
    }
    if { $driver == "NULL" || ![string match "BUF*" [[$driver getMaster] getName]] } {
      continue
    }
    set latest ""
    set points {}
    set loads 0
    foreach net_iterm [$net getITerms] {
      if { ![$net_iterm isInputSignal] } {
        continue
      }
      incr loads
      if { ![eco_register_clock_pin $net_iterm] } {
        continue
      }
      set arrival [get_property [eco_timing_pin $net_iterm] arrival_max_rise]
      if { $arrival ne "" && ($latest eq "" || $arrival > $latest) } {
        set latest $arrival
      }
      lappend points [[$net_iterm getInst] getLocation]
    }
    if { $latest eq "" } {
      continue
    }
    dict set leaves [$net getName] [dict create net $net source [eco_clock_source $net] \
      latest $latest points $points loads $loads taken 0]
  }
  puts "ECO: [dict size $leaves] clk_core register leaves"

  # Plan every move before the first change
  set moves {}
  set unmoved {}
  foreach entry $late {
    lassign $entry pin_name insertion kind
    if { $kind ni {flop latch} } {
      lappend unmoved [format "%s (%.1f ps, %s: only registers move)" $pin_name $insertion $kind]
      continue
    }
    # The report prints names without the database's escapes before brackets
    set pin [sta::find_pin [string map {[ \\[ ] \\]} $pin_name]]
    if { $pin eq "NULL" || $pin eq "" } {
      error "ECO: the clock report's pin $pin_name is not in the block"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set own [$net getName]
    if { ![dict exists $leaves $own] } {
      lappend unmoved "$pin_name (its clock net $own is not a buffered leaf)"
      continue
    }
    set source [dict get $leaves $own source]
    set arrival [get_property $pin arrival_max_rise]
    set need [expr { ($insertion - $target) * 1.05 }]
    lassign [$inst getLocation] x y

    # Setup at the register's data pins and hold of the paths it launches
    set setup ""
    foreach data_iterm [$inst getITerms] {
      if { [$data_iterm isInputSignal] && [$data_iterm getNet] != "NULL" && $data_iterm ne $iterm } {
        set slack [get_property [eco_timing_pin $data_iterm] slack_max]
        if { $slack ne "" && abs($slack) < 1e20 && ($setup eq "" || $slack < $setup) } {
          set setup $slack
        }
      }
    }
    set hold ""
    foreach path_end [find_timing_paths -from $pin -path_delay min -group_path_count 1] {
      set slack [get_property $path_end slack]
      if { $hold eq "" || $slack < $hold } {
        set hold $slack
      }
    }

    set best ""
    set nearest ""
    dict for {name leaf} $leaves {
      if { $name eq $own || [dict get $leaf source] ne $source || [dict get $leaf taken] >= 6 \
             || [dict get $leaf loads] >= 32 } {
        continue
      }
      set gain [expr { $arrival - [dict get $leaf latest] }]
      if { $gain < $need } {
        continue
      }
      if { ($setup ne "" && $setup - $gain < $slack_margin) || ($hold ne "" && $hold - $gain < $slack_margin) } {
        continue
      }
      set distance ""
      foreach point [dict get $leaf points] {
        set d [expr { abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) }]
        if { $distance eq "" || $d < $distance } {
          set distance $d
        }
      }
      if { $nearest eq "" || $distance < [lindex $nearest 1] } {
        set nearest [list $name $distance]
      }
      if { $distance <= $radius_dbu && ($best eq "" || $gain < [lindex $best 1]) } {
        set best [list $name $gain]
      }
    }
    if { $best eq "" } {
      lappend unmoved [format "%s (%.1f ps, needs %.1f ps earlier, setup %s, hold from it %s, nearest leaf with the gain %s)" \
        $pin_name $insertion $need [expr { $setup eq "" ? "none" : [format %.1f $setup] }] \
        [expr { $hold eq "" ? "none" : [format %.1f $hold] }] \
        [expr { $nearest eq "" ? "none" : [format "%s at %.1f um" [lindex $nearest 0] \
          [expr { [lindex $nearest 1] / double([$block getDbUnitsPerMicron]) }]] }]]
      continue
    }
    lassign $best name gain
    dict set leaves $name taken [expr { [dict get $leaves $name taken] + 1 }]
    dict set leaves $name loads [expr { [dict get $leaves $name loads] + 1 }]
    lappend moves [list $iterm $own $name $gain $insertion]
  }
  unset_case_analysis [get_ports scan_mode]

  # Move the clock pins
  set left {}
  foreach move $moves {
    lassign $move iterm own name gain insertion
    $iterm disconnect
    $iterm connect [dict get $leaves $name net]
    if { $own ni $left } {
      lappend left $own
    }
    puts [format "ECO: late register %s/%s (%.1f ps from the pin) moved from %s to %s, %.1f ps earlier as constrained" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $insertion $own $name $gain]
  }
  foreach name $unmoved {
    puts "ECO: late clock pin kept: $name"
  }
  puts "ECO: moved [llength $moves] of [llength $late] late clk_core clock pins to earlier leaves,\
    [llength $unmoved] kept"
  return $left
}
