# Clock tree completion

set block [ord::get_db_block]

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

# Hang each SRAM clock pin on the register tree
# Each pin gets a buffer of its own at the pin, fed from the input net of the leaf buffer nearest
# to it, so that the SRAM sits at the depth of the registers around it. Joined straight to a tree
# net, several 25 fF pins slowed the leaf buffers below them by up to 300 ps.
# The edits go through odb because insert_buffer stops with EST-0104 on the estimated tree.
set sram_index 0
foreach entry $::sram_clock_pins {
  lassign $entry name pin driver_name driver_pin
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set root [[[$block findInst $driver_name] findITerm $driver_pin] getNet]
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    error "SRAM clock $name/$pin has no pin shape"
  }
  set target $root
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set best -1
  foreach buffer [clock_tree_buffers $root] {
    lassign $buffer tree_buffer input_net sinks
    if { !$sinks } {
      continue
    }
    lassign [$tree_buffer getLocation] buffer_x buffer_y
    set distance [expr { abs($buffer_x - $x) + abs($buffer_y - $y) }]
    if { $best < 0 || $distance < $best } {
      set best $distance
      set target $input_net
      set master [$tree_buffer getMaster]
    }
  }

  # Place the buffer at the pin
  set buffer [odb::dbInst_create $block $master clkbuf_sram_$sram_index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$sram_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $target
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts "Clocked $name/$pin from [$target getName] through clkbuf_sram_$sram_index"
  incr sram_index
}

# Keep the clock root muxes again
foreach name $::clock_root_muxes {
  [$block findInst $name] setDoNotTouch 1
}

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

# Delay the early leaves of clk_core
# The tree builder balances each clock gate's tree only roughly against the others, so a leaf
# whose latest sink is more than 45 ps ahead of the 99th percentile gets a buffer in front of its
# register loads. Buffers, clock gates, SRAMs and dummy loads on the same net stay ahead of it,
# so that no subtree is delayed.
set delayed 0
for { set pass 0 } { $pass < 3 } { incr pass } {
  set sinks [lsort -real -index 0 [sink_insertions clk_core]]
  set late [lindex $sinks [expr { [llength $sinks] * 99 / 100 }] 0]
  array unset latest
  foreach sink $sinks {
    lassign $sink arrival net
    set latest($net) $arrival
  }
  set pass_count 0
  foreach net [array names latest] {
    if { $late - $latest($net) <= 45 } {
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
      lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr sum_x $load_x
      incr sum_y $load_y
    }
    set count [llength $loads]
    if { $count == 0 } {
      continue
    }
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $loads \
      -location [list [ord::dbu_to_microns [expr { $sum_x / $count }]] [ord::dbu_to_microns [expr { $sum_y / $count }]]] \
      -buffer_name clkbuf_delay_$delayed -net_name clknet_delay_$delayed
    incr delayed
    incr pass_count
  }
  estimate_parasitics -placement
  puts [format "Delayed %d early clk_core leaves, 99th percentile at %.1f ps" $pass_count $late]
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
      lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set first_load $iterm
    }
  }
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $loads \
    -location [list [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns $mux_y]] \
    -buffer_name clkbuf_cfg_pad_$padding -net_name clknet_cfg_pad_$padding
  set cfg_root [$first_load getNet]
  incr padding
}
puts [format "Padded the clk_cfg root with %d buffers, mean insertion %.1f ps against %.1f ps for clk_core" \
  $padding $cfg_insertion $core_insertion]

# Delay scan_clk ahead of the adc_dclk root mux
# In shift mode scan_clk drives all three trees, and the adc_dclk tree is about 240 ps shorter
# than the clk_core tree. Buffers go in one at a time at the mux's scan input until the two trees'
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
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [list $adc_scan_input] \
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

# Order the scan chains by clock leaf
source [file join [file dirname [info script]] scan_reorder.tcl]

# Repair setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
report_clock_skew
