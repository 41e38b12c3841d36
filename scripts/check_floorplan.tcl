# Floorplan and scan check

set db_path $::env(CHECK_DB)
set config_path [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]
set want_scan [expr {[info exists ::env(CHECK_SCAN)] ? $::env(CHECK_SCAN) : 1}]
set gp_path [expr {[info exists ::env(CHECK_GP_DB)] ? $::env(CHECK_GP_DB) : "[file dirname $db_path]/3_3_place_gp.odb"}]
puts "check_floorplan: $db_path"
read_db $db_path
suppress_message PSM 38
suppress_message PSM 39

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set failures 0

# Print one result
proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}
proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Tolerances
set utilization_target 54.0
set utilization_tolerance 1.5
set aspect_target 1.6
set aspect_tolerance 0.1
set channel_min [expr {round(6.0 * $dbu)}]
set channel_max [expr {round(6.1 * $dbu)}]
set keepout_x [expr {round(3.0 * $dbu)}]
set keepout_y [expr {round(2.0 * $dbu)}]

# Check utilization at global placement
# Utilization counts cells, taps and macros, read from the database that global placement wrote.
if {![file exists $gp_path]} {
  puts "FAIL utilization: $gp_path not found"
  incr failures
  set gp_block $block
} else {
  set gp_db [odb::dbDatabase_create]
  odb::read_db $gp_db $gp_path
  set gp_block [[$gp_db getChip] getBlock]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$gp_block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
puts "check_floorplan: utilization from $gp_path"
result utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "%.2f%% (cells and taps %.1f um2, macros %.1f um2, core %.1f um2), target %.1f +/- %.1f" $utilization \
    [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}] \
    $utilization_target $utilization_tolerance]
set aspect [expr {double($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
result aspect [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
  [format "core %s x %s um, aspect %.2f, target %.1f +/- %.1f" [um [expr {$core_x1 - $core_x0}]] \
    [um [expr {$core_y1 - $core_y0}]] $aspect $aspect_target $aspect_tolerance]

# Collect macros by master, ordered by index
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set name [$inst getName]
      if {![regexp {.*\[(\d+)} $name -> index] && ![regexp {(\d+)\D*$} $name -> index]} {
        set index 0
      }
      lappend found [list $index $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}
set fifo [macros_of fakeregfile_32x46]
set delay [macros_of fakeram_256x64]
set banks [macros_of fakeram7_256x32]
set macros [concat $fifo $delay $banks]
result macro_count [expr {[llength $fifo] == 1 && [llength $delay] == 2 && [llength $banks] == 16}] \
  "[llength $fifo] FIFO, [llength $delay] delay-line, [llength $banks] bank macros (want 1, 2, 16)"
if {[llength $macros] != 19} {
  puts "check_floorplan: $failures failed"
  exit 1
}

# Check every macro is fixed and on the site, row and M4 track grids
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set m4_pitch [[$tech findLayer M4] getPitch]
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] track_origin track_count track_step
set grid_misses {}
foreach inst $macros {
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm wclk]
  }
  set pin_box [$clock_pin getBBox]
  set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {![$inst isFixed] || ($x - $core_x0) % $site_width != 0 || ($pin_centre - $track_origin) % $track_step != 0
      || $x < $core_x0 || $y < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1} {
    lappend grid_misses [$inst getName]
  }
}
result macro_grid [expr {[llength $grid_misses] == 0}] \
  "fixed, inside the core, on the site grid with pins on M4 tracks; misses: [llength $grid_misses] $grid_misses"

# Check no two macros overlap
set overlaps 0
for {set i 0} {$i < 19} {incr i} {
  for {set j [expr {$i + 1}]} {$j < 19} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
result macro_overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# Check the FIFO at the west edge, centred, pins east
set box [[lindex $fifo 0] getBBox]
set offset [expr {abs(([$box yMin] + [$box yMax]) - ($core_y0 + $core_y1)) / 2}]
result fifo [expr {[[lindex $fifo 0] getOrient] eq "MY" && [$box xMin] == $core_x0 && $offset <= 2 * $dbu}] \
  "[[lindex $fifo 0] getOrient] at ([um [$box xMin]], [um [$box yMin]]), [um $offset] um off centre"

# Check the delay-line pair in the south-west corner, pins facing the channel
set west [[lindex $delay 0] getBBox]
set east [[lindex $delay 1] getBBox]
set channel [expr {[$east xMin] - [$west xMax]}]
result delay_line [expr {[[lindex $delay 0] getOrient] eq "MY" && [[lindex $delay 1] getOrient] eq "R0"
    && [$west xMin] == $core_x0 && [$west yMin] == $core_y0 && [$east yMin] == $core_y0
    && $channel >= $channel_min && $channel <= $channel_max}] \
  "MY at ([um [$west xMin]], [um [$west yMin]]), R0 at ([um [$east xMin]], [um [$east yMin]]), channel [um $channel] um"

# Check the bank rows flush east, 6.48 um inside the north and south edges, as pairs with pin
# channels, the north row mirrored about x
set bank_inset [expr {round(6.48 * $dbu)}]
foreach first {0 8} row_name {south north} {
  set row [lrange $banks $first [expr {$first + 7}]]
  set problems {}
  for {set k 0} {$k < 8} {incr k} {
    set inst [lindex $row $k]
    set box [$inst getBBox]
    if {$row_name eq "south"} {
      set want [expr {$k % 2 == 0 ? "MY" : "R0"}]
    } else {
      set want [expr {$k % 2 == 0 ? "R180" : "MX"}]
    }
    if {[$inst getOrient] ne $want} {
      lappend problems "[$inst getName] is [$inst getOrient]"
    }
    if {$row_name eq "south" && [$box yMin] - $core_y0 != $bank_inset} {
      lappend problems "[$inst getName] [um [expr {[$box yMin] - $core_y0}]] um above the south edge"
    }
    set north_gap [expr {$core_y1 - [$box yMax]}]
    if {$row_name eq "north" && ($north_gap < $bank_inset || $north_gap >= $bank_inset + $row_height)} {
      lappend problems "[$inst getName] [um $north_gap] um below the north edge"
    }
    if {$k > 0} {
      set gap [expr {[$box xMin] - [[[lindex $row [expr {$k - 1}]] getBBox] xMax]}]
      if {$k % 2 == 1 && ($gap < $channel_min || $gap > $channel_max)} {
        lappend problems "channel [um $gap] um before [$inst getName]"
      }
      if {$k % 2 == 0 && ($gap < 0 || $gap >= $site_width)} {
        lappend problems "back gap [um $gap] um before [$inst getName]"
      }
    }
  }
  set east_gap [expr {$core_x1 - [[[lindex $row 7] getBBox] xMax]}]
  if {$east_gap >= $site_width} {
    lappend problems "[um $east_gap] um from the east edge"
  }
  result bank_row_$row_name [expr {[llength $problems] == 0}] \
    "banks $first to [expr {$first + 7}] west to east, [expr {$row_name eq "south" ? "MY/R0" : "R180/MX"}] pairs, east gap [um $east_gap] um; [join $problems {; }]"
}

# Check keep-outs around macros
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMin] < [$box xMax] + $keepout_x && [$box xMin] - $keepout_x < [$cell xMax]
        && [$cell yMin] < [$box yMax] + $keepout_y && [$box yMin] - $keepout_y < [$cell yMax]} {
      incr intruders
      break
    }
  }
}
result keepout [expr {$intruders == 0}] "$intruders cells within [um $keepout_x] um (x) or [um $keepout_y] um (y) of a macro"

# Check a soft blockage at every channel mouth and at the FIFO
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
proc covered {soft x y} {
  foreach box $soft {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}
set mouths {}
set box [[lindex $fifo 0] getBBox]
lappend mouths [list [expr {[$box xMax] + $keepout_x + 1}] [expr {([$box yMin] + [$box yMax]) / 2}]]
set centre_x [expr {([$west xMax] + [$east xMin]) / 2}]
lappend mouths [list $centre_x [expr {[$west yMax] + $keepout_y + 1}]]
foreach first {0 8} {
  for {set k 0} {$k < 8} {incr k 2} {
    set a [[lindex $banks [expr {$first + $k}]] getBBox]
    set b [[lindex $banks [expr {$first + $k + 1}]] getBBox]
    set centre_x [expr {([$a xMax] + [$b xMin]) / 2}]
    if {$first == 0} {
      lappend mouths [list $centre_x [expr {[$a yMax] + $keepout_y + 1}]]
    } else {
      lappend mouths [list $centre_x [expr {[$a yMin] - $keepout_y - 1}]]
    }
  }
}
set open_mouths 0
foreach mouth $mouths {
  if {![covered $soft {*}$mouth]} {
    incr open_mouths
  }
}
result soft_blockages [expr {$open_mouths == 0}] \
  "[llength $soft] soft blockages, [expr {[llength $mouths] - $open_mouths}] of [llength $mouths] mouths covered"

# Check pin sides and layers
set bank_height [[[lindex $banks 0] getMaster] getHeight]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set pin_problems {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  switch -glob $name {
    adc_*     { set side west; set layer M4 }
    m_axis_*  { set side east; set layer M4 }
    s_axil_* - clk_cfg - cfg_rst_n - clk_core - core_rst_n { set side north; set layer M5 }
    scan_*    { set side south; set layer M5 }
    default   { set side none; set layer none }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend pin_problems "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set on_side none
  if {[$box xMin] == [$die xMin]} { set on_side west }
  if {[$box xMax] == [$die xMax]} { set on_side east }
  if {[$box yMin] == [$die yMin]} { set on_side south }
  if {[$box yMax] == [$die yMax]} { set on_side north }
  set on_layer [[$box getTechLayer] getName]
  if {$on_side ne $side || $on_layer ne $layer} {
    lappend pin_problems "$name on $on_side $on_layer, want $side $layer"
  }
  if {$side eq "east" && ($y < $core_y0 + $bank_height || $y > $core_y1 - $bank_height)} {
    lappend pin_problems "$name outside the strip between the bank rows"
  }
  if {$name eq "adc_dclk" && abs($y - $die_middle) > 5 * $dbu} {
    lappend pin_problems "adc_dclk [um [expr {abs($y - $die_middle)}]] um from the middle of the west edge"
  }
}
result pins [expr {[llength $pin_problems] == 0}] \
  "$pin_count signal pins on their sides and layers; [join [lrange $pin_problems 0 9] {; }]"

# Check routing layers in the flow settings
set min_layer ""
set max_layer ""
set config [open $config_path]
foreach line [split [read $config] "\n"] {
  regexp {^\s*(?:export\s+)?MIN_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> min_layer
  regexp {^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> max_layer
}
close $config
result routing_layers [expr {$min_layer eq "M2" && $max_layer eq "M7"}] \
  "$config_path sets signals on $min_layer to $max_layer, want M2 to M7"

# Check supply pins on M9 and M7 straps narrow enough to leave M7 to signals
# The grid's M7 straps run over the whole core and join the M6 stripes to M8, so M7 may carry
# supply straps of up to 0.6 um that take at most a quarter of the layer.
set supply_problems {}
set m7_supply_area 0.0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend supply_problems "$net_name missing"
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          lappend supply_problems "$net_name pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      set m7_supply_area [expr {$m7_supply_area + double([$box getDX]) * [$box getDY]}]
      if {min([$box getDX], [$box getDY]) > 0.6 * $dbu} {
        lappend supply_problems "$net_name M7 shape [um [$box getDX]] x [um [$box getDY]] um"
      }
    }
  }
}
set m7_share [expr {100.0 * $m7_supply_area / (double($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
if {$m7_share > 25.0} {
  lappend supply_problems [format "M7 supply straps cover %.1f%% of the core" $m7_share]
}
result supply_layers [expr {[llength $supply_problems] == 0}] \
  "supply pins on M9, M7 straps at most 0.6 um wide covering [format %.1f $m7_share]% of the core; [join [lrange [lsort -unique $supply_problems] 0 5] {; }]"

# Check the grid reaches every supply pin
foreach net_name {VDD VSS} {
  set connected [expr {![catch {check_power_grid -net $net_name} message]}]
  result grid_$net_name $connected [expr {$connected ? "all shapes and pins connected" : $message}]
}

# Trace scan chains from scan_in to scan_out
proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
# Find the next scan input or the chain's port, through buffers, inverters and lockup latches only
proc next_chain_stage {net port} {
  set frontier [list $net]
  set seen {}
  for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
    set following {}
    foreach current $frontier {
      if {[dict exists $seen [$current getName]]} {
        continue
      }
      dict set seen [$current getName] 1
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $port} {
          return [list end $bterm]
        }
      }
      foreach iterm [next_loads $current] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $iterm]
        }
      }
      foreach iterm [next_loads $current] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|INV|HB|DLL)} $master]} {
          set out [output_net [$iterm getInst]]
          if {$out ne "NULL"} {
            lappend following $out
          }
        }
      }
    }
    set frontier $following
  }
  return [list none NULL]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops == 0 && !$want_scan} {
  puts "SKIP scan_chains: no scan flops, and CHECK_SCAN=0 marks this database as before the scan swap"
} else {
  set lengths {}
  set chain_problems {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend chain_problems "scan_in\[$chain\] missing"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set ended 0
    for {set step 0} {$step < 100000} {incr step} {
      lassign [next_chain_stage $net "scan_out\[$chain\]"] kind found
      if {$kind eq "end"} {
        set ended 1
        break
      }
      if {$kind eq "none"} {
        break
      }
      incr length
      set net [output_net [$found getInst]]
      if {$net eq "NULL"} {
        break
      }
    }
    if {!$ended} {
      lappend chain_problems "chain $chain does not reach scan_out\[$chain\]"
    }
    lappend lengths $length
  }
  set total 0
  foreach length $lengths {
    incr total $length
  }
  set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
  result scan_chains [expr {[llength $chain_problems] == 0 && $total == $scan_flops && $spread <= 1}] \
    "16 chains, lengths [lsort -integer -unique $lengths], $total of $scan_flops scan flops on chains; [join [lrange $chain_problems 0 5] {; }]"
}

puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]
