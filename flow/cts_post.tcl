# Clock tree completion

set block [ord::get_db_block]

# Find the clock buffers below a net
# Returns a list of {buffer input_net drives_registers} for the whole subtree. Only a register's
# clock pin counts as a sink here: a buffer whose loads are clock gates (the back half's stage
# gates, the split gates' copies) sits a gate and its subtree ahead of the registers. In run r22
# such a buffer was the one nearest frame buffer banks 8 and 9, and their clock pins read
# 197.5 ps from the pin, about 100 ps ahead of the other banks, once routed and extracted at SS.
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
          set load_master [[$load getInst] getMaster]
          if { [$load isInputSignal] && ![regexp {^(BUF|ICG|CKINV)} [$load_master getName]] \
                 && [$load_master getType] != "BLOCK" } {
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

# Add a clock buffer
# The buffer of the given master is placed at x y (database units), fed from input_net, and
# drives a new clock net that takes the given pins from wherever they were connected.
proc add_clock_buffer { block master input_net name net_name x y iterms } {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return $buffer
}

# Hang each SRAM clock pin on the register tree
# Each pin gets a buffer of its own at the pin, fed from the input net of the register leaf buffer
# nearest to it, so that the SRAM sits at the depth of the registers around it. Joined straight to a tree
# net, several 25 fF pins slowed the leaf buffers below them by up to 300 ps.
# The edits go through odb because insert_buffer stops with EST-0104 on the estimated tree.
set sram_groups [dict create]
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
  dict lappend sram_groups [$target getId] [list $name $pin $iterm $x $y $master]
}

# Give the SRAMs that share a tree net a branch of their own
# Eight SRAM buffers on one net above the leaves slowed the 13 to 18 leaf buffers on that net,
# which put the registers around the frame buffer banks 15 ps behind the rest of the tree on the
# estimates. Where several SRAMs share a net, one buffer beside the net's driver is fed from the
# net above and drives the SRAMs' own buffers, so the SRAMs keep the leaves' depth.
set sram_index 0
set trunk_index 0
dict for {id members} $sram_groups {
  set target [odb::dbNet_getNet $block $id]
  set feed $target
  foreach candidate [$target getITerms] {
    set driver [$candidate getInst]
    if { [llength $members] > 1 && [$candidate isOutputSignal] && [string match "BUF*" [[$driver getMaster] getName]] } {
      lassign [$driver getLocation] trunk_x trunk_y
      set trunk [add_clock_buffer $block [lindex $members 0 5] [[$driver findITerm A] getNet] \
        clkbuf_sram_trunk_$trunk_index clknet_sram_trunk_$trunk_index $trunk_x $trunk_y {}]
      set feed [[$trunk findITerm Y] getNet]
      puts "Fed [llength $members] SRAM clock buffers under [$target getName] from clkbuf_sram_trunk_$trunk_index"
      incr trunk_index
      break
    }
  }

  # Place each SRAM's buffer at its pin
  foreach member $members {
    lassign $member name pin iterm x y master
    add_clock_buffer $block $master $feed clkbuf_sram_$sram_index clknet_sram_$sram_index $x $y [list $iterm]
    puts "Clocked $name/$pin from [$feed getName] through clkbuf_sram_$sram_index"
    incr sram_index
  }
}

# Keep the clock root muxes again
foreach name $::clock_root_muxes {
  [$block findInst $name] setDoNotTouch 1
}

# Split the clock leaves whose far pins are slow
# The specification limits the clock-pin slew to 60 ps at TT. Run r14 read up to 81.1 ps there on
# 36 register clock pins, the far loads of leaves such as clkbuf_leaf_4_core_clock_regs (one
# BUFx12 driving 30 flops over 78 x 45 um, 55.5 ps at its output and 82.1 ps at its far pins on
# the estimates at SS): most of that slew is in the leaf's wire, so a larger leaf buffer does not
# close it, and smaller clusters in the tree builder (r14's trials) moved the spread past 80 ps or
# added 40 ps of insertion. Here the tree keeps its levels, and each leaf whose worst register
# clock pin reads over CTS_LEAF_SLEW_TARGET (50 ps unless set; the estimate at SS read within
# 1 ps of sign-off's TT figure in r14) is cut in two across its longer side at the median sink. A
# second buffer of the same master, fed from the leaf's own input net, takes the far half; each
# buffer is moved to the middle of its half. A split leaf keeps its depth, so its sinks' insertion
# changes only by the shorter wires and the parent's one more load, and the early-leaf step below
# balances what it moves. Leaves driven by a cell other than a buffer are listed and left.
#
# A net of fewer than four register sinks cannot be cut in two. In run r15 the one such net over
# the target was clknet_1_1__leaf_cfg_clock, whose buffer drives six leaf buffers and, about
# 130 um away, the lockup latch scan_lockup_1_476 (124.4 ps on the estimates, 85.5 ps routed at
# SS). Such sinks get a buffer of the driver's master of their own, placed among them and fed
# from the net, which puts them at the depth of the leaf buffers' sinks.
proc clock_leaf_slews { } {
  set worst [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set iterm [sta::sta_to_db_pin $pin]
    if { $slew == "" || $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      continue
    }
    set id [[$iterm getNet] getId]
    if { ![dict exists $worst $id] || [dict get $worst $id] < $slew } {
      dict set worst $id $slew
    }
  }
  return $worst
}

# The leaves whose worst register clock pin reads over a limit, as a dict of net id and slew,
# and the worst register clock pin of all
proc clock_leaves_over { limit } {
  set slews [clock_leaf_slews]
  set over [dict filter $slews script {id slew} { expr { $slew > $limit } }]
  return [list $over [tcl::mathfunc::max 0 {*}[dict values $slews]]]
}

# The centre of a list of {x y iterm} sinks
proc sinks_centre { sinks } {
  set count [llength $sinks]
  set x [expr { round([tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 0 }]] / double($count)) }]
  set y [expr { round([tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / double($count)) }]
  return [list $x $y]
}

proc split_clock_leaf { block net index } {
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [$iterm isInputSignal] && ![string match "BUF*" [[[$iterm getInst] getMaster] getName]] } {
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend sinks [list $x $y $iterm]
    }
  }
  if { $driver == "NULL" || ![string match "BUF*" [[$driver getMaster] getName]] } {
    return "left: driven by [expr { $driver == "NULL" ? "no cell" : [[$driver getMaster] getName] }]"
  }
  if { [llength $sinks] < 4 } {
    lassign [sinks_centre $sinks] x y
    add_clock_buffer $block [$driver getMaster] $net clkbuf_split_$index clknet_split_$index $x $y \
      [lmap sink $sinks { lindex $sink 2 }]
    return [format "buffered: %d sinks at (%.1f, %.1f) um on clkbuf_split_%d" [llength $sinks] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $index]
  }
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 0 : 1 }]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr { [llength $sinks] / 2 }]
  set near [lrange $sinks 0 [expr { $half - 1 }]]
  set far [lrange $sinks $half end]

  set input [[$driver findITerm A] getNet]
  lassign [$driver getLocation] x y
  set buffer [add_clock_buffer $block [$driver getMaster] $input clkbuf_split_$index clknet_split_$index \
    $x $y [lmap sink $far { lindex $sink 2 }]]
  foreach {inst half_sinks} [list $driver $near $buffer $far] {
    $inst setLocation {*}[sinks_centre $half_sinks]
    $inst setPlacementStatus PLACED
  }
  return [format "split: %d sinks over %.1f x %.1f um, %d moved to clkbuf_split_%d" [llength $sinks] \
    [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] [llength $far] $index]
}

# The step runs before the constraints are read with the built tree below, since a second reading
# of those stops on the ports' reference-pin delays. The clocks are propagated here so that the
# clock pins carry the tree's own slews.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf_slew_target [expr { [env_var_exists_and_non_empty CTS_LEAF_SLEW_TARGET] ? \
  $::env(CTS_LEAF_SLEW_TARGET) : 50 }]
set split_count 0
for { set pass 0 } { $pass < 3 } { incr pass } {
  lassign [clock_leaves_over $leaf_slew_target] over worst_slew
  puts [format "Clock leaves over %.0f ps at SS (pass %d): %d, worst register clock pin %.1f ps" \
    $leaf_slew_target $pass [dict size $over] $worst_slew]
  set pass_count 0
  dict for {id slew} $over {
    set net [odb::dbNet_getNet $block $id]
    set outcome [split_clock_leaf $block $net $split_count]
    puts [format "  %s %.1f ps: %s" [$net getName] $slew $outcome]
    if { ![string match "left:*" $outcome] } {
      incr split_count
      incr pass_count
    }
  }
  if { $pass_count == 0 } {
    break
  }
  # The timer of the tree step's session does not follow these odb edits (a trial on r14's
  # placement read every split leaf at its old slew in later passes), so it is cleared and the
  # constraints read again, still without the built tree's reference pins, before the next pass.
  sta::clear_sta
  read_sdc $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
lassign [clock_leaves_over $leaf_slew_target] over worst_slew
puts [format "Split or buffered %d clock leaves; %d leaves left over %.0f ps, worst register clock pin %.1f ps" \
  $split_count [dict size $over] $leaf_slew_target $worst_slew]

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

# Print each SRAM clock pin's insertion beside the registers' range of its clock
# A figure on the estimates at SS, for the record; the clock report judges the routed block.
proc report_sram_insertions { when } {
  foreach clock {clk_core adc_dclk} {
    set arrivals [lsort -real [lmap sink [sink_insertions $clock] { lindex $sink 0 }]]
    if { [llength $arrivals] > 0 } {
      puts [format "%s: %s registers %.1f to %.1f ps on the estimates at SS" $when $clock \
        [lindex $arrivals 0] [lindex $arrivals end]]
    }
  }
  foreach entry $::sram_clock_pins {
    lassign $entry name pin
    set sta_pin [sta::find_pin "$name/$pin"]
    if { $sta_pin == "" } {
      error "SRAM clock $name/$pin is not in the timer"
    }
    set arrival [get_property $sta_pin arrival_max_rise]
    puts [format "%s: SRAM clock %s/%s at %s ps" $when $name $pin \
      [expr { $arrival == "" ? "no arrival" : [format %.1f $arrival] }]]
  }
}
report_sram_insertions "Tree built"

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
# one at a time between the root mux and the tree until clk_cfg's estimated mean lies less than
# CTS_CFG_PAD_GAP below clk_core's (30 ps unless set). The specification wants the two means within
# 15 ps at SS on the routed block. Run r14, which stopped within 15 ps on the estimates, ended 4.4 ps
# above clk_core there (386.8 against 382.4 ps) and 15.6 ps above it routed and extracted (360.2
# against 344.6 ps, scripts/clock_report.tcl at SS): the deeper clk_core tree loses about 20 ps
# more of its estimated wire delay. Stopping 30 ps short of clk_core leaves clk_cfg 10 to 30 ps
# below it on the estimates, and about 10 ps either side of it once routed.
set core_insertion [mean_insertion clk_core]
set cfg_mux [$block findInst [lsearch -inline $::clock_root_muxes *cfg*]]
set cfg_root [[$cfg_mux findITerm Y] getNet]
lassign [$cfg_mux getLocation] mux_x mux_y
set cfg_pad_gap [expr { [env_var_exists_and_non_empty CTS_CFG_PAD_GAP] ? $::env(CTS_CFG_PAD_GAP) : 30 }]
set padding 0
while { $padding < 24 } {
  set cfg_insertion [mean_insertion clk_cfg]
  if { $core_insertion - $cfg_insertion < $cfg_pad_gap } {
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

# Delay scan_clk ahead of the adc_dclk and clk_cfg root muxes
# In shift mode scan_clk drives all three trees, and the adc_dclk tree is about 240 ps shorter
# than the clk_core tree. Buffers go in one at a time at the mux's scan input until the two trees'
# scan_clk means lie within 15 ps, so the functional adc_dclk tree stays short. The amount is only
# known once the trees are built and clk_cfg is padded, which is why this is not done before the
# tree. The buffers are kept so that repair cannot remove them.
#
# The clk_cfg mux gets the same treatment. Run r15 padded clk_cfg to its functional match with
# clk_core (5.1 ps apart, routed and extracted at SS), yet in shift its sinks' scan_clk mean lay
# 34.7 ps below clk_core's (370.5 against 405.2 ps), since scan_clk reaches the clk_cfg tree 23.1 ps
# after clk_cfg does and the clk_core tree 63.0 ps after clk_core does. That put scan_clk's spread
# in shift at 95.1 ps (limit 80), where r14 had 74.8 ps.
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

# Put buffers at a root mux's scan input until the scan_clk mean of the given clock pins lies
# within 15 ps of clk_core's; returns the number of buffers and the pins' mean at the end. The pins
# are found before scan_mode is held at 1, since the functional clocks reach no pin after that.
proc delay_scan_input { block mux_pattern pins prefix core_scan } {
  set mux [$block findInst [lsearch -inline $::clock_root_muxes $mux_pattern]]
  set scan_input [sta::find_pin "[$mux getName]/B1"]
  lassign [$mux getLocation] mux_x mux_y
  $mux setDoNotTouch 0
  set count 0
  set mean [mean_arrival $pins]
  while { $core_scan - $mean >= 15 && $count < 16 } {
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [list $scan_input] \
      -location [list [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns $mux_y]] \
      -buffer_name ${prefix}_$count -net_name [string map {clkbuf clknet} $prefix]_$count
    incr count
    set mean [mean_arrival $pins]
  }
  return [list $count $mean]
}

set adc_pins [all_registers -clock adc_dclk -clock_pins]
set cfg_pins [all_registers -clock clk_cfg -clock_pins]
set core_pins [all_registers -clock clk_core -clock_pins]
set_case_analysis 1 [get_ports scan_mode]
set core_scan [mean_arrival $core_pins]
lassign [delay_scan_input $block *adc* $adc_pins clkbuf_scan_delay $core_scan] scan_delay adc_scan
lassign [delay_scan_input $block *cfg* $cfg_pins clkbuf_cfg_scan_delay $core_scan] cfg_scan_delay cfg_scan
# Connect the delay buffers' supplies before they are kept, since global_connect skips kept cells
global_connect
foreach name $::clock_root_muxes {
  [$block findInst $name] setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if { [string match "clkbuf_*scan_delay_*" [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
puts [format "Delayed scan_clk to the adc_dclk root mux by %d buffers, scan_clk mean insertion %.1f ps against %.1f ps for clk_core" \
  $scan_delay $adc_scan $core_scan]
puts [format "Delayed scan_clk to the clk_cfg root mux by %d buffers, scan_clk mean insertion %.1f ps against %.1f ps for clk_core" \
  $cfg_scan_delay $cfg_scan $core_scan]
foreach {name gap} [list adc_dclk [expr { $core_scan - $adc_scan }] clk_cfg [expr { $core_scan - $cfg_scan }]] {
  if { $gap >= 15 } {
    puts "WARNING: the scan_clk delay ahead of the $name root mux stopped 16 buffers in, [format %.1f $gap] ps short"
  }
}

# Order the scan chains by clock leaf
source [file join [file dirname [info script]] scan_reorder.tcl]

# Give the scan inputs' hold a margin for the repair
# The scan inputs' budget is taken at the register clock pin whose scan_clk arrival lies nearest
# the mean (the reference pin), so their hold depends on the skew between that pin's leaf and the
# capturing flop's leaf. The
# estimates misjudged that skew by about 19 ps on scan_in[0] to the SI pin of
# u_pilot_path/u_mixer/g_sample[1].u_rotator/product_i_sine[10]_reg: run r14 left hold at -2.9 ps
# there at FF in shift at sign-off, and run r15 at -0.9 ps on the flow's extraction, each after
# the repair's 15 ps margin. During this repair only, the scan inputs' earliest arrival is moved
# CTS_SCAN_IN_HOLD_MARGIN (25 ps unless set) before the reference edge, so that their paths get
# hold buffers before routing; the budget is set back afterwards, so that later stages and the
# written constraints keep the specification's.
set scan_in_hold_margin [expr { [env_var_exists_and_non_empty CTS_SCAN_IN_HOLD_MARGIN] ? \
  $::env(CTS_SCAN_IN_HOLD_MARGIN) : 25 }]
set scan_in_reference [at_mean_arrival scan_clk]
set_input_delay {*}$scan_in_reference -min [expr { -$scan_in_hold_margin }] [get_ports {scan_in[*]}]
puts "Scan inputs' hold budget moved $scan_in_hold_margin ps early for the repair ($scan_in_reference)"

# Repair setup and hold
# Where the repair leaves a path failing on the skew between two leaves, the launching leaf loses
# its last early-leaf delay or the capturing leaf gains one (cts_undelay.tcl), and the repair
# then runs again.
repair_timing_helper
source [file join [file dirname [info script]] cts_undelay.tcl]
set_case_analysis 0 [get_ports scan_mode]
set skew_changes [undelay_early_leaves $block]
incr skew_changes [delay_late_captures $block]
unset_case_analysis [get_ports scan_mode]
if { $skew_changes > 0 } {
  repair_timing_helper
}
set_input_delay {*}$scan_in_reference -min 0 [get_ports {scan_in[*]}]
detailed_placement
check_placement -verbose
report_clock_skew
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_mode]
report_sram_insertions "After repair"
unset_case_analysis [get_ports scan_mode]
lassign [clock_leaves_over 60] over worst_slew
puts [format "After repair: %d clock leaves with a register clock pin over 60 ps at SS, worst %.1f ps" \
  [dict size $over] $worst_slew]
report_checks -path_delay min -from [get_ports {scan_in[*]}] -format end -group_path_count 3
