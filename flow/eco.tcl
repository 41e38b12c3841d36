# Timing ECO on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routed wires for both corners
# The platform gives one extraction rule set, so the slow and the fast corner read the same SPEF.
proc extract_routed { name } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  if { [env_var_exists_and_non_empty CORNERS] } {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

proc report_slack { label } {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "ECO %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $setup $tns $hold]
  return [list $setup $hold]
}

extract_routed 5_4_eco_before
lassign [report_slack "before"] setup hold
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Keep the routed database when nothing fails
if { $setup >= 0 && $hold >= 0 } {
  puts "ECO: no violation, the routed database is kept as it is"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  puts "ECO: wrote 5_route.odb"
  exit
}

# Record every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Route the block globally again
# The resizer times a routed block through the global router's incremental mode. Without routes
# in memory it crashed in the router's callback when a cell was sized (signal 11), and the stored
# guides predate the detailed router's antenna diodes (RSZ-0074).
remove_fillers
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Repair setup and hold on global-route parasitics
# Setup is mended by sizing and swapping only, since buffering rebuilt route trees that the
# router could not give (RSZ-0074) and removing buffers crashed. A repair that stops is reported
# and the changes made until then are routed.
global_route -start_incremental
estimate_parasitics -global_routing
foreach {kind arguments} {
  setup {-setup -setup_margin 10 -repair_tns 100 -sequence sizeup,swap,vt_swap -verbose}
  hold {-hold -hold_margin 10 -verbose}
} {
  if { [catch { repair_timing {*}$arguments } message] } {
    puts "ECO: $kind repair stopped: $message"
  }
}

# Legalize only new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name]
       && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
puts "ECO: [llength $changed] new or resized cells"

# Clear the wires of every net that meets a changed cell
set dirty 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr dirty
    }
  }
}
puts "ECO: cleared the wires of $dirty nets"

# Route the changed nets
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
if { ![design_is_routed] } {
  error "ECO: the design has unrouted nets"
}

# Refill the rows and reconnect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Report the slack on the new wires
extract_routed 5_4_eco_after
report_slack "after"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "ECO: wrote 5_route.odb"
