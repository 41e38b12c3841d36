# Pin placement by side

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Collect ports by name
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
  }
  return [lsort -dictionary $names]
}

# Measure macro sizes by master
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [master_size fakeram7_256x32] bank_width bank_height
lassign [master_size fakeram_256x64] delay_width delay_height

# Spread a list of pins along one edge around a centre
proc spread_pins {names side layer centre pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $names]
  set start [expr {$centre - $pitch * ($count - 1) / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $pitch}]
    switch $side {
      west  { set location [list 0 $along] }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
      south { set location [list $along 0] }
      north { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts [format "  %-5s %3d pins on %s from %.2f to %.2f um" $side $count $layer $start \
    [expr {$start + ($count - 1) * $pitch}]]
}

# Use the platform's pin layers, M4 on the sides and M5 on the ends
set side_layer M4
set end_layer M5

# Place ADC pins west around the FIFO, clock in the middle
set adc_pins [ports_matching {adc_data* adc_valid adc_rst_n}]
set half [expr {[llength $adc_pins] / 2}]
set west_pins [concat [lrange $adc_pins 0 [expr {$half - 1}]] adc_dclk [lrange $adc_pins $half end]]
puts "Pin placement"
spread_pins $west_pins west $side_layer [expr {$die_height / 2}] 0.96

# Place the stream east at the strip between the bank rows
set strip_centre [expr {($core_y0 + $bank_height + $core_y1 - $bank_height) / 2}]
set east_pins [ports_matching {m_axis_*}]
spread_pins $east_pins east $side_layer $strip_centre 0.96

# Place AXI4-Lite, clocks and resets north, west of the north bank row
set bank_row_width [expr {8 * $bank_width + 4 * 6.0}]
set north_span [expr {$core_x1 - $bank_row_width - $core_x0}]
set north_pins [concat [ports_matching {s_axil_*}] cfg_rst_n clk_cfg clk_core core_rst_n]
set north_pitch [expr {min(0.96, 0.9 * $north_span / [llength $north_pins])}]
spread_pins $north_pins north $end_layer [expr {$core_x0 + $north_span / 2}] $north_pitch

# Place scan ports south, between the delay line and the south bank row
set south_pins [ports_matching {scan_clk scan_en scan_mode scan_in* scan_out*}]
set south_left [expr {$core_x0 + 2 * $delay_width + 6.0}]
set south_right [expr {$core_x1 - $bank_row_width}]
spread_pins $south_pins south $end_layer [expr {($south_left + $south_right) / 2}] 0.96

# Fail on any port left unplaced
set unplaced {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] > 0 && [[lindex $bpins 0] getPlacementStatus] ne "NONE"} {
    continue
  }
  lappend unplaced [$bterm getName]
}
if {[llength $unplaced] > 0} {
  error "ports without a side: $unplaced"
}
