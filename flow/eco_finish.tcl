# ECO stage, step 4 of 5: fill the rows, write the database and report the slack on new wires

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]
load_design 5_4_eco_routed.odb 5_route.sdc
set_propagated_clock [all_clocks]

filler_placement $::env(FILL_CELLS)
eco_name_port_nets [ord::get_db_block]
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
puts "ECO: wrote 5_route.odb"

# The extraction comes after the database is written, since it rewrites wires in memory.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
eco_read_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
eco_report_slack "after"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
