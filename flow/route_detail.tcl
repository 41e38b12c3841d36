# Detailed routing hook: the routing stage's detailed_route runs in steps
#
# The flow's routing script calls detailed_route once, and again after each antenna repair.
# Each call is routed by route_in_steps (flow/route_steps.tcl), which caps the size of the
# passes that route every region, so that the router's memory stays within the machine's.
source [file join [file dirname [info script]] route_steps.tcl]
if { [info commands ::route_steps_detailed_route] eq "" } {
  rename ::detailed_route ::route_steps_detailed_route
  proc ::detailed_route { args } {
    route_in_steps {*}$args
  }
}
