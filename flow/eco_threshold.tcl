# Threshold swaps for the ECO (sourced by flow/eco_repair.tcl)
#
# The kit gives each cell in three threshold flavours, named by the suffixes _SL, _L and _R. Their
# LEF macros have the same size, pins and obstructions and differ only in the implant layers
# (LVTN, RVTN, SLVTN and their P twins): the three installed LEFs were compared macro by macro,
# all 212 cells, with the suffix and the implant layer names set aside. A swap between flavours
# therefore keeps every wire and every access point of a routed block. eco_threshold_families
# checks this again on the loaded masters, and only flavours that pass are swapped.

# The flavours, fastest first
set ::eco_flavours {SL L R}

# The masters of each family whose geometry, implant layers aside, equals that of the family's
# other flavours; returns a dict from master name to family name
proc eco_threshold_families { db } {
  set shapes [dict create]
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if { ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> family] } {
        continue
      }
      set geometry [list [$master getWidth] [$master getHeight]]
      foreach mterm [$master getMTerms] {
        lappend geometry [$mterm getName] [$mterm getIoType]
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            lappend geometry [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
        }
      }
      foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if { $layer != "NULL" && [regexp {VT[NP]$} [$layer getName]] } {
          continue
        }
        lappend geometry [expr { $layer == "NULL" ? "" : [$layer getName] }] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
      dict lappend shapes $family [list $name $geometry]
    }
  }
  set families [dict create]
  set refused 0
  dict for {family members} $shapes {
    set first [lindex $members 0 1]
    set same 1
    foreach member $members {
      if { [lindex $member 1] ne $first } {
        set same 0
      }
    }
    if { !$same } {
      incr refused
      continue
    }
    foreach member $members {
      dict set families [lindex $member 0] $family
    }
  }
  puts "ECO: [dict size $families] masters in [expr { [dict size $shapes] - $refused }] threshold\
    families of equal geometry; $refused families differ and are not swapped"
  return $families
}

# Cells that the DONT_USE_CELLS list bars, except the scan flops and clock gates: those are
# barred only so that synthesis and repair add none, and a cell already placed may change flavour.
proc eco_threshold_allowed { name } {
  if { [string match "SDF*" $name] || [string match "ICG*" $name] } {
    return 1
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $name] } {
      return 0
    }
  }
  return 1
}

# The flavour of the same family one step faster (step -1) or slower (step 1), or ""
proc eco_threshold_neighbour { families name step } {
  if { ![dict exists $families $name] } {
    return ""
  }
  set family [dict get $families $name]
  set index [lsearch -exact $::eco_flavours [string range $name [string length $family] end]]
  set next [lindex $::eco_flavours [expr { $index + $step }]]
  if { $next eq "" || $index + $step < 0 } {
    return ""
  }
  set candidate $family$next
  if { ![dict exists $families $candidate] || ![eco_threshold_allowed $candidate] \
    || [get_lib_cells -quiet */$candidate] eq "" } {
    return ""
  }
  return $candidate
}

proc eco_is_clock_cell { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal] } {
      return 1
    }
  }
  return 0
}

# Worst slack (slack_max for setup, slack_min for hold) over every output pin of a cell
proc eco_cell_slack { inst property } {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin $property]
    if { $slack ne "" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# The worst path with slack under the margin whose endpoint is not abandoned, as its endpoint pin,
# its slack and each point's pin and arrival, or "". The path is read at once, since a later slack
# query or swap frees it.
proc eco_failing_path { delay margin abandoned } {
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $margin \
    -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint_pin [get_property $path_end endpoint]
    if { [dict exists $abandoned [get_full_name $endpoint_pin]] } {
      continue
    }
    set points [lmap point [get_property $path_end points] {
      list [get_property $point pin] [get_property $point arrival]
    }]
    return [list $endpoint_pin [get_property $path_end slack] $points]
  }
  return ""
}

# Hold: make cells of each failing hold path slower, the one with the most setup slack first,
# while the setup slack through it stays above the setup margin. Flops and data cells only; a
# cell that drives a clock net is never swapped. Returns the number of swaps.
proc eco_threshold_hold { families setup_margin hold_margin } {
  puts "ECO: threshold hold: start"
  flush stdout
  set swaps 0
  set tried [dict create]
  set abandoned [dict create]
  for { set round 0 } { $round < 2000 } { incr round } {
    set path [eco_failing_path min $hold_margin $abandoned]
    if { $path eq "" } {
      break
    }
    lassign $path endpoint_pin hold_before points
    set endpoint [get_full_name $endpoint_pin]
    set best ""
    set best_slack -1e30
    foreach point $points {
      set pin [lindex $point 0]
      if { [get_property $pin direction] ne "output" } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if { [dict exists $tried [get_full_name $cell]] } {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if { $inst == "NULL" || [eco_is_clock_cell $inst] } {
        continue
      }
      set slower [eco_threshold_neighbour $families [[$inst getMaster] getName] 1]
      if { $slower eq "" } {
        continue
      }
      set slack [eco_cell_slack $cell slack_max]
      if { $slack > $best_slack } {
        set best $cell
        set best_slack $slack
        set best_master $slower
      }
    }
    if { $best eq "" || $best_slack < $setup_margin } {
      puts [format "ECO: threshold hold: no cell on the path to %s (%.1f ps) can be made slower" \
        $endpoint $hold_before]
      dict set abandoned $endpoint 1
      continue
    }
    # A slower flavour has weaker drive and may put its net over a slew or capacitance limit
    set limits_before [eco_limit_count]
    set old [get_property $best ref_name]
    set best_name [get_full_name $best]
    replace_cell $best $best_master
    set setup_after [eco_cell_slack $best slack_max]
    set hold_after [get_property $endpoint_pin slack_min]
    if { $setup_after < $setup_margin || $hold_after <= $hold_before \
      || [eco_limit_count] > $limits_before } {
      replace_cell $best $old
      dict set tried $best_name 1
      puts [format "ECO: threshold hold: reverted %s to %s, hold at %s %.1f -> %.1f ps, setup through it %.1f ps" \
        $best_name $old $endpoint $hold_before $hold_after $setup_after]
      flush stdout
      continue
    }
    puts [format "ECO: threshold hold: %s %s -> %s, hold at %s %.1f -> %.1f ps, setup through it %.1f ps" \
      $best_name $old $best_master $endpoint $hold_before $hold_after $setup_after]
    flush stdout
    incr swaps
  }
  return $swaps
}

proc eco_limit_count { } {
  return [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
}

# Pins over a slew or capacitance limit, from report_check_types
proc eco_limit_violators { } {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if { [regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin] } {
      lappend pins $pin
    } elseif { [string match "*VIOLATED*" $line] } {
      error "ECO: unparsed line of report_check_types: $line"
    }
  }
  set count [eco_limit_count]
  if { $count > 0 && [llength $pins] == 0 } {
    error "ECO: $count slew or capacitance violations, but none read from report_check_types"
  }
  return [lsort -unique $pins]
}

# Slew and capacitance: give the driver of each violating net a faster flavour. Returns the number
# of swaps.
proc eco_threshold_limits { families } {
  set swaps 0
  foreach pin [eco_limit_violators] {
    set object [get_pins -quiet $pin]
    set net [expr { $object eq "" ? "" : [get_nets -quiet -of_objects $object] }]
    if { $net eq "" } {
      puts "ECO: threshold limits: no pin or net found for $pin; it stays a violator"
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set inst_name [get_full_name $cell]
      set inst [sta::sta_to_db_inst $cell]
      while { 1 } {
        set faster [eco_threshold_neighbour $families [[$inst getMaster] getName] -1]
        if { $faster eq "" } {
          break
        }
        set old [[$inst getMaster] getName]
        replace_cell $cell $faster
        puts "ECO: threshold limits: $inst_name $old -> $faster for $pin"
        incr swaps
      }
    }
  }
  return $swaps
}

# Setup: make cells of each failing setup path faster, the one with the longest delay on the path
# first, while the hold paths through it keep the hold margin. The resizer's own threshold move
# is not used: on the routed block it stopped with EST-0104 (inconsistent parasitics state) and
# the session then crashed. Returns the number of swaps.
proc eco_threshold_setup { families setup_margin hold_margin } {
  set swaps 0
  set tried [dict create]
  set abandoned [dict create]
  for { set round 0 } { $round < 2000 } { incr round } {
    set path [eco_failing_path max $setup_margin $abandoned]
    if { $path eq "" } {
      break
    }
    lassign $path endpoint_pin setup_before points
    set endpoint [get_full_name $endpoint_pin]
    set best ""
    set best_delay -1e30
    set previous ""
    foreach point $points {
      lassign $point pin arrival
      if { [get_property $pin direction] eq "output" } {
        set cell [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        set delay [expr { $previous eq "" ? 0 : $arrival - $previous }]
        if { ![dict exists $tried [get_full_name $cell]] && $inst != "NULL" && ![eco_is_clock_cell $inst] } {
          set faster [eco_threshold_neighbour $families [[$inst getMaster] getName] -1]
          if { $faster ne "" && $delay > $best_delay } {
            set best $cell
            set best_delay $delay
            set best_master $faster
          }
        }
      }
      set previous $arrival
    }
    # The capturing register comes last: a faster flavour has a shorter setup time
    if { $best eq "" } {
      set capture [get_cells -quiet -of_objects $endpoint_pin]
      if { $capture ne "" } {
        set inst [sta::sta_to_db_inst $capture]
        if { ![dict exists $tried [get_full_name $capture]] && $inst != "NULL" && ![eco_is_clock_cell $inst] } {
          set faster [eco_threshold_neighbour $families [[$inst getMaster] getName] -1]
          if { $faster ne "" } {
            set best $capture
            set best_master $faster
          }
        }
      }
    }
    if { $best eq "" } {
      set cells {}
      foreach point $points {
        set pin [lindex $point 0]
        if { [get_property $pin direction] eq "output" } {
          lappend cells [get_property [get_cells -of_objects $pin] ref_name]
        }
      }
      puts [format "ECO: threshold setup: no cell on the path to %s (%.1f ps) can be made faster: %s" \
        $endpoint $setup_before $cells]
      dict set abandoned $endpoint 1
      continue
    }
    # The hold paths through the cell and those to the endpoint keep the hold margin, or do not
    # get worse where they were below it already
    set endpoint_hold_before [get_property $endpoint_pin slack_min]
    set old [get_property $best ref_name]
    set best_name [get_full_name $best]
    replace_cell $best $best_master
    set hold_after [eco_cell_slack $best slack_min]
    set endpoint_hold [get_property $endpoint_pin slack_min]
    set setup_after [get_property $endpoint_pin slack_max]
    if { $hold_after < $hold_margin \
      || $endpoint_hold < min($hold_margin, $endpoint_hold_before) \
      || $setup_after <= $setup_before } {
      replace_cell $best $old
      dict set tried $best_name 1
      puts [format "ECO: threshold setup: reverted %s to %s, setup at %s %.1f -> %.1f ps, hold %.1f ps" \
        $best_name $old $endpoint $setup_before $setup_after [expr { min($hold_after, $endpoint_hold) }]]
      flush stdout
      continue
    }
    puts [format "ECO: threshold setup: %s %s -> %s, setup at %s %.1f -> %.1f ps, hold through it %.1f ps" \
      $best_name $old $best_master $endpoint $setup_before $setup_after $hold_after]
    flush stdout
    incr swaps
  }
  return $swaps
}
