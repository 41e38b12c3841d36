# ECO stage, step 5 of 5: threshold swaps on the routed, filled block
#
# The repair times the nets that it changes on placement estimates, so what it leaves can move
# once they are routed: in run r23 the hold repair held 10 ps on the estimates and the routed,
# extracted block read -0.5 ps at two write-data pins of a delayed SRAM. This step reads the
# block that the finishing step wrote and its extraction. When setup or hold is missed there, it
# swaps threshold flavours, which keeps every wire and access point (flow/eco_threshold.tcl), reads
# the extraction again and writes the block back. It runs in a session of its own, since the
# extraction of the finishing step rewrites wires in memory.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] eco_threshold.tcl]
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

eco_read_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
lassign [eco_report_slack "routed, before the last swaps"] setup hold
if { $setup >= 0 && $hold >= 0 } {
  puts "ECO: the routed block meets setup and hold; no swap"
  puts "ECO: swap step done"
  exit 0
}

set ::eco_families [eco_threshold_families [ord::get_db]]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [eco_cell_state $inst]]
}
set setup_margin [expr { [env_var_exists_and_non_empty ECO_THRESHOLD_SETUP_MARGIN] ? \
  $::env(ECO_THRESHOLD_SETUP_MARGIN) : 5 }]
set hold_margin [expr { [env_var_exists_and_non_empty ECO_THRESHOLD_HOLD_MARGIN] ? \
  $::env(ECO_THRESHOLD_HOLD_MARGIN) : 5 }]
set setup_swaps [eco_threshold_setup $::eco_families $setup_margin $hold_margin]
set hold_swaps [eco_threshold_hold $::eco_families $setup_margin $hold_margin]
set swapped 0
foreach inst [$block getInsts] {
  lassign [dict get $masters [$inst getName]] master state
  if { $state ne [eco_cell_state $inst] } {
    error "ECO: the threshold swaps changed more than a flavour on [$inst getName]"
  }
  if { $master ne [[$inst getMaster] getName] } {
    incr swapped
  }
}
eco_read_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
lassign [eco_report_slack "routed, after the last swaps, the extracted wires read again"] setup hold
set limits [eco_limit_count]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
if { $setup < 0 || $hold < 0 || $limits > 0 } {
  error [format "ECO: the last swaps leave setup %.1f ps, hold %.1f ps and %d pins over a limit" \
    $setup $hold $limits]
}
write_db $::env(RESULTS_DIR)/5_route.odb
puts "ECO: $swapped cells changed flavour ($setup_swaps swaps for setup, $hold_swaps for hold); wrote 5_route.odb"
puts "ECO: swap step done"
