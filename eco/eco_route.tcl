# ECO incremental routing

proc env_or { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set start [clock seconds]
proc step { message } {
  puts [format "ECO route: %s (%d s)" $message [expr { [clock seconds] - $::start }]]
  flush stdout
}

set input $::env(ECO_ROUTE_INPUT)
set net_list $::env(ECO_ROUTE_NETS)
set output $::env(ECO_ROUTE_OUTPUT)
set threads $::env(ECO_ROUTE_THREADS)
set drc_report [env_or ECO_ROUTE_DRC_REPORT [file rootname $output]_drc.rpt]
set antenna_report [env_or ECO_ROUTE_ANTENNA_REPORT [file rootname $output]_antenna.rpt]
set end_iteration [env_or ECO_ROUTE_END_ITERATION 64]
set antenna_rounds [env_or ECO_ROUTE_ANTENNA_ROUNDS 5]
set min_layer [env_or MIN_ROUTING_LAYER M2]
set max_layer [env_or MAX_ROUTING_LAYER M7]
set min_clock_layer [env_or MIN_CLK_ROUTING_LAYER M5]

# Read the patched block
read_db $input
set_thread_count $threads
set block [ord::get_db_block]
set tech [ord::get_db_tech]
step "read $input on $threads threads"

# Read the changed nets
set stream [open $net_list]
set names [lsort -unique [regexp -all -inline {\S+} [read $stream]]]
close $stream
set changed [dict create]
foreach name $names {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "ECO route: net $name of $net_list is not in the block"
  }
  dict set changed [$net getId] $net
}
step "[dict size $changed] changed nets listed"

# Set the flow's routing layers
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
set_routing_layers -clock $min_clock_layer-$max_layer
set_routing_layers -signal $min_layer-$max_layer

# Compute pin access on the patched placement
pin_access
set access [dict create]
foreach point [$block getAccessPoints] {
  set mpin [$point getMPin]
  if { $mpin eq "NULL" } {
    continue
  }
  set mterm [$mpin getMTerm]
  dict set access "[[$mterm getMaster] getName]/[$mterm getName]" [join [$point getPoint] ,] 1
}
step "pin access done, [llength [$block getAccessPoints]] access points"

# Find kept wires that meet a pin away from its access points
# The routed database stores each net's wire as paths, and a path that the last routing pass split
# at a worker's edge ends there. Read back, that end counts as a pin connection wherever it lies on
# a pin shape. Where it lies on an M2 pin bar (SDFHx1 D, SI, SE) beyond the pin's last access point,
# a worker whose box edge is that gcell line holds the pin with no access point inside and stops
# with DRT-1231. Such nets are routed again with the changed ones.
set min_level [[$tech findLayer $min_layer] getRoutingLevel]
set routed_masters [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in {POWER GROUND} } {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if { $layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $min_level } {
            dict set routed_masters "[$master getName]/[$mterm getName]" 1
          }
        }
      }
    }
  }
}

proc wire_points { wire } {
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while { [set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
    if { $op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION
      || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE } {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif { $op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT } {
      set point [lrange [$decoder getPoint] 0 1]
      if { $last ne "" && $point ne $last } {
        lappend points $layer {*}$last $layer {*}$point
      }
      set last $point
    } elseif { $op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA } {
      set via [expr { $op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia] }]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      lappend points $bottom {*}$last $top {*}$last
      set layer [expr { $layer eq $bottom ? $top : $bottom }]
    }
  }
  rename $decoder ""
  return $points
}

set stray [dict create]
set stray_pins {}
foreach net [$block getNets] {
  if { [dict exists $changed [$net getId]] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" } {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if { [dict exists $routed_masters $key] } {
      lappend pins $iterm $key
    }
  }
  if { $pins eq "" } {
    continue
  }
  set points [wire_points [$net getWire]]
  foreach {iterm key} $pins {
    lassign [[$iterm getInst] getLocation] origin_x origin_y
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      set layer_name [$layer getName]
      foreach {point_layer x y} $points {
        if { $point_layer ne $layer_name || $x < [$rect xMin] || $x > [$rect xMax]
          || $y < [$rect yMin] || $y > [$rect yMax] } {
          continue
        }
        if { [dict exists $access $key] && [dict exists [dict get $access $key] [expr { $x - $origin_x }],[expr { $y - $origin_y }]] } {
          continue
        }
        if { ![dict exists $stray [$net getId]] } {
          lappend stray_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($x, $y)"
        }
        dict set stray [$net getId] $net
      }
    }
  }
}
foreach line [lrange $stray_pins 0 9] {
  step "wire meets pin off its access points: $line"
}
step "[dict size $stray] kept nets meet a pin off its access points and are routed again"
set reroute [dict merge $changed $stray]

# Route the nets globally
# The incremental global router reroutes only nets whose pins move between the start and the end
# of the increment, and the patch was placed in an earlier session, so one terminal of each net is
# taken off before the start and put back after the wires are cleared.
set held {}
dict for {id net} $reroute {
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  if { [llength $iterms] + [llength $bterms] < 2 } {
    continue
  }
  set terminal [expr { [llength $iterms] > 0 ? [lindex $iterms 0] : [lindex $bterms 0] }]
  $terminal disconnect
  lappend held $terminal $net
}
global_route -start_incremental
set cleared 0
dict for {id net} $reroute {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
foreach {terminal net} $held {
  $terminal connect $net
}
global_route -end_incremental -verbose
set unguided {}
foreach {terminal net} $held {
  if { [llength [$net getGuides]] == 0 } {
    lappend unguided [$net getName]
  }
}
if { [llength $unguided] > 0 } {
  error "ECO route: [llength $unguided] nets have no global route: [lrange $unguided 0 9]"
}
step "cleared $cleared wires, [expr { [llength $held] / 2 }] nets routed globally"

# Route in detail
set route_args [list -output_drc $drc_report -droute_end_iter $end_iteration -verbose 1]
detailed_route {*}$route_args
set violations [drt::detailed_route_num_drvs]
step "detailed route left $violations violations"

# Repair antennas while needed
set round 0
while { [set antennas [check_antennas -report_file $antenna_report]] > 0 } {
  if { [incr round] > $antenna_rounds } {
    error "ECO route: $antennas antenna violations after $antenna_rounds rounds"
  }
  if { [repair_antennas -iterations 1] == 0 } {
    error "ECO route: $antennas antenna violations and no diode was inserted"
  }
  detailed_route {*}$route_args
  set violations [drt::detailed_route_num_drvs]
  step "antenna round $round: detailed route left $violations violations"
}

# Check the routing
set unrouted 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL" } {
    incr unrouted
  }
}
if { $violations > 0 || $unrouted > 0 } {
  error "ECO route: $violations routing violations and $unrouted unrouted nets"
}

# Fill the rows
set fill_cells [env_or FILL_CELLS ""]
if { $fill_cells eq "" } {
  foreach flavour {L R SL} {
    foreach family {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fill_cells ${family}_ASAP7_75t_$flavour
    }
  }
}
filler_placement $fill_cells
global_connect
check_placement

write_db $output
step "PASS: $violations violations, $antennas antenna violations, $unrouted unrouted nets; wrote $output"
