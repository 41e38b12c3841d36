# Clock tree completion

set block [ord::get_db_block]
set flow_dir [file dirname [file normalize [info script]]]
set tree_buffer [dict get $::tree_plan tree_buffer]
set delay_buffer [dict get $::tree_plan delay_buffer]

# Find the clock buffers below a net
# Returns a list of {buffer input_net drives_sinks} for the whole subtree.
proc clock_tree_buffers { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { ![string match "BUF*" [[$inst getMaster] getName]] } {
          continue
        }
        # Skip the dummy loads that the tree builder leaves without an output net
        set output [[$inst findITerm Y] getNet]
        if { $output == "NULL" } {
          continue
        }
        set sinks 0
        foreach load [$output getITerms] {
          if { [$load isInputSignal] && ![string match "BUF*" [[[$load getInst] getMaster] getName]] } {
            set sinks 1
            break
          }
        }
        lappend found [list $inst $current $sinks]
        lappend next $output
      }
    }
    set nets $next
  }
  return $found
}

proc sta_pin { iterm } {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Keep the clock root muxes again
foreach name $::clock_root_muxes {
  [$block findInst $name] setDoNotTouch 1
}

# Bring every leaf buffer to its sinks
# On small gated trees the tree builder leaves some leaves without sink clustering, and a
# leaf of the frame writer's gate drove flops 110 um away at 120 ps of slew. A leaf whose
# sinks lie in two groups keeps the near one, and the far one gets a buffer of its own at
# its centre, fed from the leaf buffer's input net so that it stays at the leaf's depth.
# A leaf whose sinks all lie far from it is moved to their centre.
proc sink_groups { sinks span_limit } {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $sinks] < 2 || $width + $height <= $span_limit } {
    return [list $sinks]
  }
  set axis [expr { $width >= $height ? 1 : 2 }]
  set ordered [lsort -integer -index $axis $sinks]
  set cut 1
  set widest -1
  for { set index 1 } { $index < [llength $ordered] } { incr index } {
    set gap [expr { [lindex $ordered $index $axis] - [lindex $ordered [expr { $index - 1 }] $axis] }]
    if { $gap > $widest } {
      set widest $gap
      set cut $index
    }
  }
  return [list [lrange $ordered 0 [expr { $cut - 1 }]] [lrange $ordered $cut end]]
}

proc group_centre { group } {
  set sum_x 0
  set sum_y 0
  foreach sink $group {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  return [list [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]]
}

set span_limit [ord::microns_to_dbu [dict get $::tree_plan leaf_span]]
set roots {}
foreach name $::clock_root_muxes {
  lappend roots [[[$block findInst $name] findITerm Y] getNet]
}
foreach inst [$block getInsts] {
  if { [string match "ICG*" [[$inst getMaster] getName]] } {
    lappend roots [[$inst findITerm GCLK] getNet]
  }
}
set split 0
set moved 0
foreach root $roots {
  foreach entry [clock_tree_buffers $root] {
    lassign $entry leaf input_net drives_sinks
    if { !$drives_sinks } {
      continue
    }
    set sinks {}
    set dummies {}
    set branches 0
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      set load [$iterm getInst]
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [regexp {^(BUF|ICG|INV|CKINV)} [[$load getMaster] getName]] } {
        if { [string match "clkload*" [$load getName]] } {
          lappend dummies $load
        } else {
          incr branches
        }
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    if { [llength $sinks] == 0 } {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set groups [sink_groups $sinks [expr { 2 * $span_limit }]]
    set far ""
    set far_distance -1
    foreach group $groups {
      lassign [group_centre $group] centre_x centre_y
      set distance [expr { abs($centre_x - $leaf_x) + abs($centre_y - $leaf_y) }]
      if { $distance > $far_distance } {
        set far_distance $distance
        set far [list $group $centre_x $centre_y]
      }
    }
    lassign $far group centre_x centre_y

    # Move a leaf that stands away from its one group, with its dummy loads
    if { [llength $groups] == 1 } {
      if { $far_distance > $span_limit && $branches == 0 } {
        $leaf setLocation $centre_x $centre_y
        foreach dummy $dummies {
          $dummy setLocation $centre_x $centre_y
        }
        puts [format "Moved %s %.0f um to its %d sinks" [$leaf getName] [ord::dbu_to_microns $far_distance] [llength $sinks]]
        incr moved
      }
      continue
    }

    # Feed the far group from the leaf buffer's input net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tree_buffer] clkbuf_split_$split]
    $buffer setLocation $centre_x $centre_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_split_$split]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    puts [format "Split %d of %d sinks off %s, %.0f um from it" [llength $group] [llength $sinks] [$leaf getName] \
      [ord::dbu_to_microns $far_distance]]
    incr split
  }
}
puts "Split $split leaves that spanned two sink groups and moved $moved leaves to their sinks"

# Time the built tree with the project's constraints
set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Measure the insertion of a clock's sinks
# Returns {arrival net} pairs at SS. Callers hold scan_mode low first, because scan_clk reaches
# the same pins through the root muxes and the arrival property takes the later of the two clocks.
proc sink_insertions { clock } {
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set iterm [sta::sta_to_db_pin $pin]
    if { $arrival == "" || $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      continue
    }
    lappend found [list $arrival [$iterm getNet]]
  }
  return $found
}

proc mean_insertion { clock } {
  set sum 0.0
  set count 0
  foreach sink [sink_insertions $clock] {
    set sum [expr { $sum + [lindex $sink 0] }]
    incr count
  }
  if { $count == 0 } {
    return 0.0
  }
  return [expr { $sum / $count }]
}

# Hold scan_clk off for the measurements
set_case_analysis 0 [get_ports scan_mode]

# Take back the tree builder's surplus padding
# The builder pads the ungated register tree to the gated ones with a chain of delay buffers,
# and on the frozen placement that tree came out 18 ps late on average and 40 ps late at its
# latest sink. A delay buffer whose subtree's mean lies more than 10 ps after clk_core's mean
# is taken out, one a round, as long as the subtree's mean stays above the floor.
proc subtree_sinks { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [regexp {^(BUF|INV|CKINV)} $master] } {
          set output [[$inst findITerm Y] getNet]
          if { $output != "NULL" } {
            lappend next $output
          }
        } elseif { [string match "ICG*" $master] } {
          lappend next [[$inst findITerm GCLK] getNet]
        } else {
          lappend found [sta_pin $iterm]
        }
      }
    }
    set nets $next
  }
  return $found
}

proc mean_of { pins } {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival != "" } {
      set sum [expr { $sum + $arrival }]
      incr count
    }
  }
  return [expr { $count ? $sum / $count : 0.0 }]
}

set floor_margin [expr { [dict get $::tree_plan window_low] + 10 }]
set removed 0
for { set round 0 } { $round < 3 } { incr round } {
  set core_mean [mean_insertion clk_core]
  set victim ""
  set worst 10.0
  foreach inst [$block getInsts] {
    if { ![string match "delaybuf_*" [$inst getName]] } {
      continue
    }
    set excess [expr { [mean_of [subtree_sinks [[$inst findITerm Y] getNet]]] - $core_mean }]
    if { $excess > $worst && $core_mean + $excess - 25.0 > $floor_margin } {
      set worst $excess
      set victim $inst
    }
  }
  if { $victim == "" } {
    break
  }
  set input_net [[$victim findITerm A] getNet]
  set output_net [[$victim findITerm Y] getNet]
  set name [$victim getName]
  foreach iterm [$output_net getITerms] {
    if { [$iterm getInst] != $victim } {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $victim
  odb::dbNet_destroy $output_net
  estimate_parasitics -placement
  puts [format "Took out %s, whose subtree was %.1f ps after the clk_core mean of %.1f ps" $name $worst $core_mean]
  incr removed
}
puts "Took out $removed of the tree builder's delay buffers"

# Hang the SRAM clock pins ahead of their registers
# Each pin gets a buffer of its own at the pin, since several 25 fF pins joined straight to a
# tree net slowed the leaf buffers below them by up to 300 ps. Neighbouring pins of one root
# share a group buffer at their centre, fed from the tree net whose arrival, with about 45 ps
# for the two buffers and 0.25 ps/um of wire, comes closest to the registers' mean less the
# planned lead. A leaf buffer's input net, used before, put the SRAMs 40 to 100 ps after the
# registers. The edits go through odb because insert_buffer stops with EST-0104 on the
# estimated tree.
set sram_lead [dict get $::tree_plan sram_lead]
set sram_floor [expr { [dict get $::tree_plan window_low] + 15 }]
set reach [ord::microns_to_dbu 120]
set tree_master [[ord::get_db] findMaster $tree_buffer]
foreach clock {clk_core clk_cfg adc_dclk} {
  set register_mean($clock) [mean_insertion $clock]
}
array unset sram_roots
foreach entry $::sram_clock_pins {
  lassign $entry name pin driver_name driver_pin
  lappend sram_roots([list $driver_name $driver_pin]) [list $name $pin]
}
set sram_index 0
set group_index 0
foreach root_key [array names sram_roots] {
  lassign $root_key driver_name driver_pin
  set root [[[$block findInst $driver_name] findITerm $driver_pin] getNet]
  if { [string match "*adc_clock_mux*" $driver_name] } {
    set target [expr { $register_mean(adc_dclk) - $sram_lead }]
  } elseif { [string match "*cfg_clock_mux*" $driver_name] } {
    set target [expr { max($register_mean(clk_cfg) - $sram_lead, $sram_floor) }]
  } else {
    set target [expr { max($register_mean(clk_core) - $sram_lead, $sram_floor) }]
  }
  set candidates {}
  foreach buffer [clock_tree_buffers $root] {
    lassign $buffer candidate input_net
    set arrival [get_property [sta_pin [$candidate findITerm A]] arrival_max_rise]
    if { $arrival != "" } {
      lappend candidates [list $candidate $input_net $arrival]
    }
  }

  # Group the pins along their row
  set pins {}
  foreach member $sram_roots($root_key) {
    lassign $member name pin
    set iterm [[$block findInst $name] findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      error "SRAM clock $name/$pin has no pin shape"
    }
    lappend pins [list $iterm $x $y]
  }
  set pins [lsort -integer -index 2 [lsort -integer -index 1 $pins]]
  set groups {}
  set group {}
  foreach point $pins {
    if { [llength $group] > 0 && ([llength $group] >= [dict get $::tree_plan sram_group_pins]
        || abs([lindex $point 2] - [lindex $group end 2]) > $reach / 4) } {
      lappend groups $group
      set group {}
    }
    lappend group $point
  }
  lappend groups $group

  foreach group $groups {
    set centre_x [expr { [tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group] }]
    set centre_y [expr { [tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / [llength $group] }]

    # Pick the feed net
    set feed $root
    set best -1
    foreach candidate $candidates {
      lassign $candidate candidate_buffer input_net arrival
      lassign [$candidate_buffer getLocation] buffer_x buffer_y
      set distance [expr { abs($buffer_x - $centre_x) + abs($buffer_y - $centre_y) }]
      if { $distance > $reach } {
        continue
      }
      set error [expr { abs($arrival + 45.0 + 0.25 * [ord::dbu_to_microns $distance] - $target) }]
      if { $best < 0 || $error < $best } {
        set best $error
        set feed $input_net
      }
    }

    # Place the group buffer and one buffer at each pin
    set group_buffer [odb::dbInst_create $block $tree_master clkbuf_sram_group_$group_index]
    $group_buffer setLocation $centre_x $centre_y
    $group_buffer setPlacementStatus PLACED
    set group_net [odb::dbNet_create $block clknet_sram_group_$group_index]
    $group_net setSigType CLOCK
    [$group_buffer findITerm A] connect $feed
    [$group_buffer findITerm Y] connect $group_net
    foreach point $group {
      lassign $point iterm x y
      set buffer [odb::dbInst_create $block $tree_master clkbuf_sram_$sram_index]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block clknet_sram_$sram_index]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $group_net
      [$buffer findITerm Y] connect $net
      $iterm connect $net
      incr sram_index
    }
    puts [format "Clocked %d SRAM pins from %s through clkbuf_sram_group_%d, aiming at %.0f ps" \
      [llength $group] [$feed getName] $group_index $target]
    incr group_index
  }
}
estimate_parasitics -placement

# Advance the late leaves of clk_core
# One branch of the ungated register tree ends 50 ps after the median sink. A leaf buffer
# whose earliest sink lies more than 30 ps after the median is fed from the input net of the
# buffer above it, which takes one level off its path.
set sinks [lsort -real -index 0 [sink_insertions clk_core]]
set median [lindex $sinks [expr { [llength $sinks] / 2 }] 0]
array unset earliest
foreach sink $sinks {
  lassign $sink arrival net
  if { ![info exists earliest($net)] || $arrival < $earliest($net) } {
    set earliest($net) $arrival
  }
}
set advanced 0
foreach net [array names earliest] {
  if { $earliest($net) - $median <= 30 } {
    continue
  }
  set leaf ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set leaf [$iterm getInst]
    }
  }
  if { $leaf == "" || ![string match "BUF*" [[$leaf getMaster] getName]] } {
    continue
  }
  set leaf_input [$leaf findITerm A]
  set parent ""
  foreach iterm [[$leaf_input getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set parent [$iterm getInst]
    }
  }
  if { $parent == "" || ![string match "BUF*" [[$parent getMaster] getName]] } {
    continue
  }
  set upper_net [[$parent findITerm A] getNet]
  $leaf_input disconnect
  $leaf_input connect $upper_net
  puts [format "Fed %s from %s, its sinks from %.1f ps against a median of %.1f ps" \
    [$leaf getName] [$upper_net getName] $earliest($net) $median]
  incr advanced
}
estimate_parasitics -placement
puts "Advanced $advanced late clk_core leaves"

# Delay the early leaves of clk_core
# The tree builder balances each clock gate's tree only roughly against the others. A leaf whose
# latest sink lies below the floor, the 99th percentile less the skew limit and a 25 ps margin,
# gets a buffer in front of its register loads. Buffers, clock gates, SRAMs and dummy loads on
# the same net stay ahead of it, so that no subtree is delayed.
set skew_limit [dict get $::tree_plan skew_limit]
set delayed 0
for { set pass 0 } { $pass < 3 } { incr pass } {
  set sinks [lsort -real -index 0 [sink_insertions clk_core]]
  set late [lindex $sinks [expr { [llength $sinks] * 99 / 100 }] 0]
  set floor [expr { max([dict get $::tree_plan window_low] + 10, $late - $skew_limit + 25) }]
  array unset latest
  foreach sink $sinks {
    lassign $sink arrival net
    set latest($net) $arrival
  }
  set pass_count 0
  foreach net [array names latest] {
    if { $latest($net) >= $floor } {
      continue
    }
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      set load_master [[$iterm getInst] getMaster]
      if { ![$iterm isInputSignal] || [regexp {^(BUF|ICG|CKINV)} [$load_master getName]] || [$load_master getType] == "BLOCK" } {
        continue
      }
      lappend loads [sta_pin $iterm]
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr sum_x $load_x
      incr sum_y $load_y
    }
    set count [llength $loads]
    if { $count == 0 } {
      continue
    }
    insert_buffer -buffer_cell $delay_buffer -load_pins $loads \
      -location [list [ord::dbu_to_microns [expr { $sum_x / $count }]] [ord::dbu_to_microns [expr { $sum_y / $count }]]] \
      -buffer_name clkbuf_delay_$delayed -net_name clknet_delay_$delayed
    incr delayed
    incr pass_count
  }
  estimate_parasitics -placement
  puts [format "Delayed %d early clk_core leaves below %.1f ps, 99th percentile at %.1f ps" $pass_count $floor $late]
  if { $pass_count == 0 } {
    break
  }
}

# Pad the clk_cfg root up to clk_core's insertion
# clk_cfg's tree is half as deep as clk_core's, and the two are timed together. Buffers go in
# one at a time between the root mux and the tree until the means lie within 15 ps.
set core_insertion [mean_insertion clk_core]
set cfg_mux [$block findInst [lsearch -inline $::clock_root_muxes *cfg*]]
set cfg_root [[$cfg_mux findITerm Y] getNet]
lassign [$cfg_mux getLocation] mux_x mux_y
set padding 0
while { $padding < 24 } {
  set cfg_insertion [mean_insertion clk_cfg]
  if { $core_insertion - $cfg_insertion < 15 } {
    break
  }
  set loads {}
  set first_load ""
  foreach iterm [$cfg_root getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [sta_pin $iterm]
      set first_load $iterm
    }
  }
  insert_buffer -buffer_cell $delay_buffer -load_pins $loads \
    -location [list [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns $mux_y]] \
    -buffer_name clkbuf_cfg_pad_$padding -net_name clknet_cfg_pad_$padding
  set cfg_root [$first_load getNet]
  incr padding
}
puts [format "Padded the clk_cfg root with %d buffers, mean insertion %.1f ps against %.1f ps for clk_core" \
  $padding $cfg_insertion $core_insertion]

# Delay scan_clk ahead of the adc_dclk root mux
# In shift mode scan_clk drives all three trees, and the adc_dclk tree is far shorter than the
# clk_core tree. Buffers go in one at a time at the mux's scan input until the two trees'
# scan_clk means lie within 15 ps, so the functional adc_dclk tree stays short. The amount is only
# known once the trees are built and clk_cfg is padded, which is why this is not done before the
# tree. The buffers are kept so that repair cannot remove them.
proc mean_arrival { pins } {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival != "" } {
      set sum [expr { $sum + $arrival }]
      incr count
    }
  }
  if { $count == 0 } {
    error "No clock arrival on the [llength $pins] clock pins"
  }
  return [expr { $sum / $count }]
}

set adc_pins [all_registers -clock adc_dclk -clock_pins]
set core_pins [all_registers -clock clk_core -clock_pins]
set_case_analysis 1 [get_ports scan_mode]
set core_scan [mean_arrival $core_pins]
set adc_scan [mean_arrival $adc_pins]
set adc_mux [$block findInst [lsearch -inline $::clock_root_muxes *adc*]]
set adc_scan_input [sta::find_pin "[$adc_mux getName]/B1"]
lassign [$adc_mux getLocation] mux_x mux_y
$adc_mux setDoNotTouch 0
set scan_delay 0
while { $core_scan - $adc_scan >= 15 && $scan_delay < 16 } {
  insert_buffer -buffer_cell $delay_buffer -load_pins [list $adc_scan_input] \
    -location [list [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns $mux_y]] \
    -buffer_name clkbuf_scan_delay_$scan_delay -net_name clknet_scan_delay_$scan_delay
  incr scan_delay
  set adc_scan [mean_arrival $adc_pins]
}
# Connect the delay buffers' supplies before they are kept, since global_connect skips kept cells
global_connect
$adc_mux setDoNotTouch 1
foreach inst [$block getInsts] {
  if { [string match "clkbuf_scan_delay_*" [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
puts [format "Delayed scan_clk to the adc_dclk root mux by %d buffers, scan_clk mean insertion %.1f ps against %.1f ps for clk_core" \
  $scan_delay $adc_scan $core_scan]
if { $core_scan - $adc_scan >= 15 } {
  puts "WARNING: the scan_clk delay ahead of the adc_dclk root mux stopped at $scan_delay buffers"
}

# Report the trimmed trees
set_case_analysis 0 [get_ports scan_mode]
foreach clock {clk_core clk_cfg adc_dclk} {
  set arrivals {}
  foreach sink [sink_insertions $clock] {
    lappend arrivals [lindex $sink 0]
  }
  if { [llength $arrivals] == 0 } {
    puts "WARNING: no sink of $clock was measured"
    continue
  }
  puts [format "Tree %s: %d sinks, %.1f to %.1f ps, mean %.1f ps at SS" $clock [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]]
}
set arrivals {}
foreach entry $::sram_clock_pins {
  lassign $entry name pin
  lappend arrivals [get_property [sta::find_pin $name/$pin] arrival_max_rise]
}
puts [format "SRAM clock pins: %.1f to %.1f ps at SS" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
unset_case_analysis [get_ports scan_mode]

# Reorder the scan chains on the built tree
if { [file exists $flow_dir/scan_reorder.tcl] } {
  source $flow_dir/scan_reorder.tcl
}

# Repair setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
report_clock_skew
