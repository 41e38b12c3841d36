# Take an early-leaf delay off a leaf whose registers launch a failing path
#
# The tree step delays early clk_core leaves before the repair, on the tree's arrivals alone
# (cts_post.tcl), so a leaf can be delayed although its registers launch one of the slowest
# paths. In run r24 two delays on a CORDIC leaf put its registers 62 ps after the pilot loop's
# control word, whose paths from them were the worst after the tree's repair (-19.6 ps) and in
# global routing (-47.2 ps); the repair cannot win back clock skew.
#
# After the repair, the last delay buffer of a leaf comes off when the registers that it drives
# launch a path under 0 ps of setup slack and taking it off raises the worse of two slacks by
# CTS_UNDELAY_GAIN (5 ps unless set): the launch slack, which gains the buffer's delay, and the
# setup slack at those registers' own data pins, which loses it. The leaf's earliest sink must
# also stay within 78 ps of the latest clk_core sink (the skew target is 80 ps). The leaf's
# registers then hang on the buffer's input net. Hold from those registers loses the delay too;
# the caller runs the repair again, which mends it with its own margin.
#
# Returns the number of buffers taken off.

proc undelay_pin_slack { pin_name property } {
  set pin [sta::find_pin $pin_name]
  if { $pin eq "NULL" || $pin eq "" } {
    return ""
  }
  set slack [get_property $pin $property]
  if { $slack eq "" || abs($slack) > 1e20 } {
    return ""
  }
  return $slack
}

proc undelay_pin_arrival { pin_name } {
  set pin [sta::find_pin $pin_name]
  if { $pin eq "NULL" || $pin eq "" } {
    error "Undelay: no timing pin $pin_name"
  }
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival eq "" } {
    error "Undelay: no arrival at $pin_name"
  }
  return $arrival
}

proc undelay_early_leaves { block } {
  set gain [expr { [env_var_exists_and_non_empty CTS_UNDELAY_GAIN] ? $::env(CTS_UNDELAY_GAIN) : 5 }]
  set latest 0
  foreach sink [sink_insertions clk_core] {
    set latest [expr { max($latest, [lindex $sink 0]) }]
  }
  set floor [expr { $latest - 78 }]

  # Each leaf's last delay buffer drives register loads only
  set candidates {}
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_delay_* [$inst getName]] } {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    set registers {}
    foreach iterm [$output_net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [regexp {^(BUF|ICG|CKINV)} [[$load getMaster] getName]] || [[$load getMaster] getType] == "BLOCK" } {
        set registers {}
        break
      }
      lappend registers $iterm
    }
    if { [llength $registers] > 0 } {
      lappend candidates [list $inst $input_net $output_net $registers]
    }
  }

  set removed 0
  set kept_for {}
  foreach candidate $candidates {
    lassign $candidate inst input_net output_net registers
    set name [$inst getName]
    set launch_setup ""
    set launch_hold ""
    set capture_setup ""
    set earliest ""
    foreach iterm $registers {
      set load [$iterm getInst]
      set load_name [$load getName]
      set clock_arrival [undelay_pin_arrival "$load_name/[[$iterm getMTerm] getName]"]
      set earliest [expr { $earliest eq "" ? $clock_arrival : min($earliest, $clock_arrival) }]
      foreach pin_iterm [$load getITerms] {
        if { [$pin_iterm getNet] eq "NULL" || $pin_iterm eq $iterm } {
          continue
        }
        set mterm [$pin_iterm getMTerm]
        if { [$mterm getSigType] in {POWER GROUND} } {
          continue
        }
        set pin_name "$load_name/[$mterm getName]"
        if { [$pin_iterm isOutputSignal] } {
          set slack [undelay_pin_slack $pin_name slack_max]
          if { $slack ne "" } {
            set launch_setup [expr { $launch_setup eq "" ? $slack : min($launch_setup, $slack) }]
          }
          set slack [undelay_pin_slack $pin_name slack_min]
          if { $slack ne "" } {
            set launch_hold [expr { $launch_hold eq "" ? $slack : min($launch_hold, $slack) }]
          }
        } elseif { [$pin_iterm isInputSignal] } {
          set slack [undelay_pin_slack $pin_name slack_max]
          if { $slack ne "" } {
            set capture_setup [expr { $capture_setup eq "" ? $slack : min($capture_setup, $slack) }]
          }
        }
      }
    }
    if { $launch_setup eq "" || $launch_setup >= 0 } {
      continue
    }
    set delay [expr { [undelay_pin_arrival "$name/Y"] - [undelay_pin_arrival "$name/A"] }]
    set reasons {}
    set after [expr { $launch_setup + $delay }]
    if { $capture_setup ne "" } {
      set after [expr { min($after, $capture_setup - $delay) }]
    }
    if { $after < $launch_setup + $gain } {
      lappend reasons [format "setup at its registers %.1f ps" $capture_setup]
    }
    if { $earliest - $delay < $floor } {
      lappend reasons [format "earliest sink %.1f ps against %.1f ps" [expr { $earliest - $delay }] $floor]
    }
    if { [llength $reasons] > 0 } {
      puts [format "Undelay: kept %s (launch setup %.1f ps, delay %.1f ps): %s" $name $launch_setup $delay [join $reasons {, }]]
      continue
    }
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr removed
    puts [format "Undelay: took %s off %d registers (launch setup %.1f ps, delay %.1f ps, setup at the registers %s ps, hold from them %s ps)" \
      $name [llength $registers] $launch_setup $delay \
      [expr { $capture_setup eq "" ? "none" : [format %.1f $capture_setup] }] \
      [expr { $launch_hold eq "" ? "none" : [format %.1f $launch_hold] }]]
  }
  estimate_parasitics -placement
  puts "Undelay: took $removed delay buffers off of [llength $candidates] leaves' last delays"
  return $removed
}

# Delay the leaf of a failing path's capturing registers
#
# The other side of the same skew: a path under 0 ps of setup slack whose capturing register sits
# on a leaf that is early among its neighbours gains a buffer's delay when that leaf gets one more
# delay buffer in front of its register loads. The leaf's registers must launch with room for the
# delay (their worst setup slack from their outputs less the delay stays above the failing slack
# plus CTS_UNDELAY_GAIN), and its latest sink with the delay must not pass the latest clk_core
# sink, so that the insertion window's ceiling does not move. Hold at the leaf's data pins loses
# the delay; the caller repairs again. Each leaf is taken once, for the 50 worst endpoints.
#
# Returns the number of buffers put in.
proc delay_late_captures { block } {
  set gain [expr { [env_var_exists_and_non_empty CTS_UNDELAY_GAIN] ? $::env(CTS_UNDELAY_GAIN) : 5 }]
  set delay_estimate 34
  set latest 0
  foreach sink [sink_insertions clk_core] {
    set latest [expr { max($latest, [lindex $sink 0]) }]
  }
  set done {}
  set added 0
  # The path ends are read before any change, since a change of the netlist frees them; the
  # endpoint pins stay
  set failing {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
    set endpoint [get_property $path_end endpoint]
    lappend failing [list $endpoint [get_full_name $endpoint] [get_property $path_end slack]]
  }
  foreach item $failing {
    lassign $item endpoint endpoint_name slack
    set iterm [sta::sta_to_db_pin $endpoint]
    if { $iterm eq "NULL" } {
      continue
    }
    set inst [$iterm getInst]
    set clock_iterm NULL
    foreach pin_iterm [$inst getITerms] {
      if { [[$pin_iterm getMTerm] getSigType] eq "CLOCK" || [[$pin_iterm getMTerm] getName] eq "CLK" } {
        set clock_iterm $pin_iterm
      }
    }
    if { $clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL" } {
      continue
    }
    set leaf [$clock_iterm getNet]
    if { [dict exists $done [$leaf getName]] } {
      continue
    }
    dict set done [$leaf getName] 1
    set loads {}
    set launch_setup ""
    set leaf_latest 0
    set sum_x 0
    set sum_y 0
    foreach load_iterm [$leaf getITerms] {
      if { ![$load_iterm isInputSignal] } {
        continue
      }
      set load [$load_iterm getInst]
      if { [regexp {^(BUF|ICG|CKINV)} [[$load getMaster] getName]] || [[$load getMaster] getType] == "BLOCK" } {
        continue
      }
      set load_name [$load getName]
      set pin_name "$load_name/[[$load_iterm getMTerm] getName]"
      lappend loads [sta::find_pin $pin_name]
      set leaf_latest [expr { max($leaf_latest, [undelay_pin_arrival $pin_name]) }]
      lassign [$load getLocation] load_x load_y
      incr sum_x $load_x
      incr sum_y $load_y
      foreach pin_iterm [$load getITerms] {
        if { [$pin_iterm isOutputSignal] && [$pin_iterm getNet] ne "NULL" } {
          set pin_slack [undelay_pin_slack "$load_name/[[$pin_iterm getMTerm] getName]" slack_max]
          if { $pin_slack ne "" } {
            set launch_setup [expr { $launch_setup eq "" ? $pin_slack : min($launch_setup, $pin_slack) }]
          }
        }
      }
    }
    set count [llength $loads]
    if { $count == 0 } {
      continue
    }
    set name [$leaf getName]
    if { $launch_setup ne "" && $launch_setup - $delay_estimate < $slack + $gain } {
      puts [format "Delay: kept leaf %s of %s (slack %.1f ps): its registers launch at %.1f ps" \
        $name $endpoint_name $slack $launch_setup]
      continue
    }
    if { $leaf_latest + $delay_estimate > $latest } {
      puts [format "Delay: kept leaf %s of %s (slack %.1f ps): its latest sink %.1f ps would pass %.1f ps" \
        $name $endpoint_name $slack [expr { $leaf_latest + $delay_estimate }] $latest]
      continue
    }
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $loads \
      -location [list [ord::dbu_to_microns [expr { $sum_x / $count }]] [ord::dbu_to_microns [expr { $sum_y / $count }]]] \
      -buffer_name clkbuf_capture_delay_$added -net_name clknet_capture_delay_$added
    incr added
    puts [format "Delay: put a buffer on leaf %s of %s (slack %.1f ps, %d registers launching at %s ps)" \
      $name $endpoint_name $slack $count \
      [expr { $launch_setup eq "" ? "none" : [format %.1f $launch_setup] }]]
  }
  estimate_parasitics -placement
  puts "Delay: put $added buffers on the leaves of failing endpoints"
  return $added
}
