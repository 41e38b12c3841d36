# LEF abstract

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
proc stop {message} {
  puts "FAIL abstract: $message"
  exit 1
}
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# Read the database
set db_path [setting ODB ""]
set out_dir [setting VIEWS_DIR ""]
if {$db_path eq "" || ![file readable $db_path]} {
  stop "ODB is unset or not readable: '$db_path'"
}
if {$out_dir eq ""} {
  stop "VIEWS_DIR is unset"
}
puts "abstract: reading $db_path"
read_db $db_path
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$db_path holds no block"
}

# Check that M9 carries the supplies alone
# The abstract leaves M9 open outside the supply pins, which is safe only while nothing else
# of the block lies on it.
set m9_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "M9"} {
        dict set m9_nets [$net getName] [$net getSigType]
      }
    }
  }
}
set foreign {}
dict for {name type} $m9_nets {
  if {$type ni {POWER GROUND}} {
    lappend foreign $name
  }
}
result m9_supplies [expr {[llength $foreign] == 0 && [dict size $m9_nets] > 0}] \
  "nets with special wiring on M9: [lsort [dict keys $m9_nets]]"

# Write the abstract
# Every occupied layer is obstructed whole. M9 is then taken out of the obstructions, so that
# the chip can join the supply pins there.
file mkdir $out_dir
set raw_path [file join $out_dir rxfe_bloated.lef]
write_abstract_lef -bloat_occupied_layers $raw_path
set raw [open $raw_path]
set lines [split [read $raw] \n]
close $raw
file delete $raw_path

# Drop M9 from the obstructions
set kept {}
set section ""
set skipping 0
foreach line $lines {
  if {[regexp {^  OBS$} $line]} {
    set section obs
  } elseif {$section eq "obs" && [regexp {^  END$} $line]} {
    set section ""
    set skipping 0
  } elseif {$section eq "obs" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    set skipping [expr {$layer eq "M9"}]
  }
  if {!$skipping} {
    lappend kept $line
  }
}
set lef_path [file join $out_dir rxfe.lef]
set lef [open $lef_path w]
puts -nonewline $lef [join $kept \n]
close $lef
puts "abstract: wrote $lef_path"

# Read the pins and obstructions back
set pin_layers {}
set pin_uses {}
set pin_shapes {}
set obstructed {}
set pin ""
set section ""
set width ""
set height ""
foreach line $kept {
  if {[regexp {^  SIZE (\S+) BY (\S+) ;} $line -> width height]} {
    continue
  }
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    set section pin
    dict set pin_layers $pin {}
    dict set pin_uses $pin SIGNAL
    continue
  }
  if {[regexp {^  OBS$} $line]} {
    set section obs
    continue
  }
  if {[regexp {^  END} $line]} {
    set section ""
    continue
  }
  if {$section eq "pin" && [regexp {USE (\S+) ;} $line -> use]} {
    dict set pin_uses $pin $use
  }
  if {[regexp {LAYER (\S+) ;} $line -> layer]} {
    if {$section eq "pin"} {
      dict lappend pin_layers $pin $layer
      set current_layer $layer
    } elseif {$section eq "obs"} {
      lappend obstructed $layer
    }
  }
  if {$section eq "pin" && [regexp {^\s+RECT } $line]} {
    dict incr pin_shapes "$pin $current_layer"
  }
}

# Check the signal pins
set missing {}
set wrong_layer {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![dict exists $pin_layers $name]} {
    lappend missing $name
    continue
  }
  if {[$port getSigType] ni {POWER GROUND}} {
    foreach layer [lsort -unique [dict get $pin_layers $name]] {
      if {$layer ni {M4 M5}} {
        lappend wrong_layer "$name on $layer"
      }
    }
  }
}
result pins [expr {[llength $missing] == 0}] "[llength $missing] ports of the block have no PIN in the abstract [lrange $missing 0 4]"
result signal_layers [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] signal pins outside M4 and M5 [lrange $wrong_layer 0 4]"

# Check the supply pins
foreach {net use} {VDD POWER VSS GROUND} {
  set found [dict exists $pin_uses $net]
  set found_use [expr {$found ? [dict get $pin_uses $net] : "none"}]
  set shapes [expr {[dict exists $pin_shapes "$net M9"] ? [dict get $pin_shapes "$net M9"] : 0}]
  result supply_$net [expr {$found && $found_use eq $use && $shapes > 0}] "$net pin USE $found_use with $shapes shapes on M9"
}

# Check the obstructions
puts "abstract: obstructions on [join $obstructed {, }]"
set open_layers {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  if {$layer ni $obstructed} {
    lappend open_layers $layer
  }
}
result obstructions [expr {[llength $open_layers] == 0 && "M9" ni $obstructed}] \
  "unobstructed below M9: {$open_layers}, M9 [expr {"M9" in $obstructed ? "obstructed" : "open"}]"
# List the signal pins by edge
# Each port or bus gets its edge, its span along the edge from bit 0 to the top bit, and its layer.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set groups {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  if {$box eq ""} {
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
    set along $y
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
    set along $y
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
    set along $x
  } else {
    set edge north
    set along $x
  }
  set bit 0
  set base [$port getName]
  regexp {^(.*)\[(\d+)\]$} [$port getName] -> base bit
  dict lappend groups [list $edge $base] [list $bit $along [[$box getTechLayer] getName]]
}
set pins_path [file join $out_dir rxfe_pins.txt]
set pins_file [open $pins_path w]
set header [format "%-6s %-16s %5s %10s %10s %6s" edge port bits "bit 0 (um)" "top (um)" layer]
puts $pins_file "# Signal pins of [file tail $db_path], positions along the edge from the die's lower left corner"
puts $pins_file $header
puts "abstract: $header"
foreach key [lsort -index 0 [lsort -index 1 [dict keys $groups]]] {
  set bits [lsort -integer -index 0 [dict get $groups $key]]
  set line [format "%-6s %-16s %5d %10.3f %10.3f %6s" {*}$key [llength $bits] [lindex $bits 0 1] [lindex $bits end 1] \
    [join [lsort -unique [lmap entry $bits {lindex $entry 2}]] ,]]
  puts $pins_file $line
  puts "abstract: $line"
}
close $pins_file
puts "abstract: rxfe is $width x $height um with [dict size $pin_layers] pins, pin list in $pins_path"
puts "abstract: [expr {$failures ? "FAIL" : "PASS"}], $failures failed, wrote $lef_path"
exit [expr {$failures > 0}]
