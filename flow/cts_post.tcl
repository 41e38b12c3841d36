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
# The pin joins the input net of the leaf buffer nearest to it, one level above the
# registers, so that the SRAM is clocked a little ahead of the flops around it.
foreach entry $::sram_clock_pins {
  lassign $entry name pin driver_name driver_pin
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set root [[[$block findInst $driver_name] findITerm $driver_pin] getNet]
  set box [$inst getBBox]
  set x [$box xMin]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set target $root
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
    }
  }
  $iterm connect $target
  puts "Clocked $name/$pin from [$target getName]"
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

# Repair setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
report_clock_skew
