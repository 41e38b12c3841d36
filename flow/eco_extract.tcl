# ECO stage, step 1 of 5: extract the routed block and decide whether it needs repair
#
# It needs repair when setup, hold or a slew or capacitance limit is missed, or when an SRAM
# clock pin of clk_core is clocked before the earliest register (flow/eco_common.tcl).
#
# The extraction runs in a session of its own. On a routed database the extractor rewrites the
# nets' wires in memory, and a detailed router started in the same session then found nets open
# that no edit had touched (DRT-0206, seen on the platform's small test design). The later steps
# therefore read the database from its file and this step's SPEF.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
eco_read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef

lassign [eco_report_slack "before"] setup hold
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Slew and capacitance count as well: run r22's routed block met setup and hold after the
# threshold swaps but kept 14 pins over the 320 ps slew limit.
source [file join [file dirname [info script]] eco_threshold.tcl]
set limits [eco_limit_count]
puts "ECO: $limits pins over a slew or capacitance limit before repair"
lassign [eco_early_sram_clocks clk_core] floor early
puts [format "ECO: %d clk_core SRAM clock pins before the earliest register (%.1f ps)" [llength $early] $floor]
set verdict [expr { $setup >= 0 && $hold >= 0 && $limits == 0 && [llength $early] == 0 \
  && ![env_var_equals ECO_FORCE 1] ? "clean" : "repair" }]
set stream [open $::env(RESULTS_DIR)/5_4_eco_verdict.txt w]
puts $stream $verdict
close $stream
puts "ECO: the routed block needs: $verdict"
