# ECO stage, step 3 of 4: route the cleared nets
#
# Only the database is read: the detailed router needs no timing views, and this keeps the
# session's memory to the router's own.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
set_thread_count $::env(NUM_CORES)

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
if { ![design_is_routed] } {
  error "ECO: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
puts "ECO: wrote 5_4_eco_routed.odb"
