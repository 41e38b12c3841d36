# ECO stage, step 3 of 5: route the cleared nets
#
# Only the database is read: the detailed router needs no timing views, and this keeps the
# session's memory to the router's own. The nets to route are the signal nets that the repair
# step left without wires.
#
# Runs r12 to r14 stopped the ECO's detailed route with DRT-1231 (a pin without an access
# point) on nets that no edit had touched. The cause: the routed database stores each net's wire
# as paths, and a path that the last routing pass split at a worker's edge ends there. Read back,
# that end counts as a pin connection wherever it lies on a pin shape. Where it lies on an M2 pin
# bar (SDFHx1 D, SI, SE) beyond the pin's last access point, a worker whose box edge is that
# gcell line holds the pin with no access point inside and stops. Such kept wires are found here
# after pin access and routed again with the changed nets (the loss-counter ECO of release 1.2
# routed so without a stop, runs r19 and r20).

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] route_steps.tcl]
set repaired $::env(RESULTS_DIR)/5_4_eco_repaired.odb
read_db $repaired
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# A repair that changed no wire, as threshold swaps alone do, leaves nothing to route, and the
# block is written as it is.
if { [eco_unrouted_nets $block] == 0 && [design_is_routed] } {
  puts "ECO: no net to route; the repaired block keeps its wires"
  write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
  puts "ECO: wrote 5_4_eco_routed.odb"
  exit 0
}

# The nets that the repair cleared
set changed [dict create]
foreach net [$block getNets] {
  if { [eco_is_signal $net] && [$net getWire] == "NULL" \
         && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 } {
    dict set changed [$net getId] $net
  }
}
puts "ECO: [dict size $changed] cleared nets to route"

# The flow's routing layers and adjustments
source $::env(FASTROUTE_TCL)

# Pin access on the repaired placement, and each master pin's access points
pin_access
set access [dict create]
foreach point [$block getAccessPoints] {
  set mpin [$point getMPin]
  if { $mpin == "NULL" } {
    continue
  }
  set mterm [$mpin getMTerm]
  dict set access "[[$mterm getMaster] getName]/[$mterm getName]" [join [$point getPoint] ,] 1
}
puts "ECO: pin access done, [llength [$block getAccessPoints]] access points"

# Master pins with a shape on a routing layer, where a kept wire can end
set min_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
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
          if { $layer != "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $min_level } {
            dict set routed_masters "[$master getName]/[$mterm getName]" 1
          }
        }
      }
    }
  }
}

# The end points of a wire's segments and vias, as a flat list of layer x y
proc eco_wire_points { wire } {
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

# Kept wires that meet a pin away from its access points
set stray [dict create]
set stray_pins {}
foreach net [$block getNets] {
  if { [dict exists $changed [$net getId]] || ![eco_is_signal $net] || [$net getWire] == "NULL" } {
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
  set points [eco_wire_points [$net getWire]]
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
        if { [dict exists $access $key] \
               && [dict exists [dict get $access $key] [expr { $x - $origin_x }],[expr { $y - $origin_y }]] } {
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
  puts "ECO: kept wire meets a pin off its access points: $line"
}
puts "ECO: [dict size $stray] kept nets meet a pin off its access points and are routed again"
set reroute [dict merge $changed $stray]

# Route the nets globally
# The incremental global router reroutes only the nets whose pins change between the start and
# the end of the increment, and the repair placed its cells in an earlier session, so one terminal
# of each net is taken off before the start and put back after the wires are cleared.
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
  incr cleared [eco_clear_wire $net]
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
  error "ECO: [llength $unguided] nets have no global route: [lrange $unguided 0 9]"
}
puts "ECO: cleared $cleared kept wires; [expr { [llength $held] / 2 }] nets routed globally"

# Route in detail, then repair antennas as the flow's routing stage does, each route in steps
# as in the routing stage (flow/route_steps.tcl): the block holds its wires, so the router's
# first passes are incremental but still visit every region of the die
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
route_in_steps {*}$route_args
set rounds [expr { [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] ? \
  $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) : 5 }]
set round 0
while { [check_antennas] > 0 } {
  if { [incr round] > $rounds } {
    error "ECO: antenna violations left after $rounds repair rounds"
  }
  if { [repair_antennas] == 0 } {
    error "ECO: antenna violations left and no diode inserted"
  }
  route_in_steps {*}$route_args
}
set violations [drt::detailed_route_num_drvs]
if { $violations > 0 } {
  error "ECO: the detailed route left $violations violations"
}
if { ![design_is_routed] } {
  error "ECO: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
puts "ECO: wrote 5_4_eco_routed.odb ($round antenna rounds)"
