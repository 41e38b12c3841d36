# Reroute part of a routed block, as the ECO stage does (tests/route/route_steps.sh)
#
# Reads the routed database ROUTED_ODB, clears the wires of every fifth signal net with two or
# more pins, routes those nets globally by the incremental global router and then in detail,
# with the router's own loop (MODE=stock) or in steps (MODE=steps, flow/route_steps.tcl), and
# writes the block as DEF to DEF. The block keeps its other wires, so the router's first passes
# are incremental.

read_db $::env(ROUTED_ODB)
set_thread_count $::env(NUM_CORES)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

set nets {}
set count 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  if { [incr count] % 5 == 0 } {
    lappend nets $net
  }
}
if { [llength $nets] == 0 } {
  error "Reroute: no routed signal net to clear"
}

# The incremental global router reroutes the nets whose pins change between its start and end,
# so one terminal of each net is taken off before the start and put back after its wire is gone
set held {}
foreach net $nets {
  set iterms [$net getITerms]
  set terminal [expr { [llength $iterms] > 0 ? [lindex $iterms 0] : [lindex [$net getBTerms] 0] }]
  $terminal disconnect
  lappend held $terminal $net
}
global_route -start_incremental
foreach net $nets {
  odb::dbWire_destroy [$net getWire]
}
foreach {terminal net} $held {
  $terminal connect $net
}
global_route -end_incremental
puts "Reroute: cleared [llength $nets] nets"

set route_args [list -verbose 1 -droute_end_iter 64]
if { $::env(MODE) eq "steps" } {
  source [file join [file dirname [info script]] .. .. flow route_steps.tcl]
  route_in_steps {*}$route_args
} elseif { $::env(MODE) eq "stock" } {
  detailed_route {*}$route_args
} else {
  error "Reroute: MODE must be stock or steps"
}
set violations [detailed_route_num_drvs]
set unrouted 0
foreach net $nets {
  if { [$net getWire] eq "NULL" } {
    incr unrouted
  }
}
puts "Reroute: $violations violations, $unrouted cleared nets without a wire"
write_def $::env(DEF)
