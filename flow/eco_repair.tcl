# ECO stage, step 2 of 5: repair timing on the extracted wires and clear the changed nets
#
# The database is read again from its file (see step 1). Every net keeps its extracted
# parasitics; a net that the resizer changes is estimated again from placement. The global
# router is set up first but routes nothing, since every net has its wires: without it the
# resizer crashed in the router's callback when it swapped pins (signal 11 in
# GlobalRouter::addDirtyNet). The detailed router routes a net without a guide from its pins.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] eco_clock.tcl]
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set ::eco_clock_table $::env(RESULTS_DIR)/5_4_eco_clock/clock_ss_func.csv
if { ![env_var_exists_and_non_empty ECO_CLOCK_CEILING] } {
  error "ECO: ECO_CLOCK_CEILING is not set"
}

eco_read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
eco_report_slack "before, on the extracted wires"

# Threshold swaps first
# A swap between threshold flavours keeps every wire (flow/eco_threshold.tcl), so the nets keep
# their extracted parasitics and the slack read after it is that of the routed block. They run
# before the placement estimates are set up, so that no net's parasitics can be estimated again.
# The SPEF is read again after the swaps and the slack reported once more, to show that it is
# unchanged. Setup is mended by faster flavours on the failing paths, hold by slower flavours on
# cells of the hold paths whose setup paths keep the setup margin, and slew and capacitance by a
# faster driver.
# When that meets setup, hold and the limits, the block is written with its wires and fill as
# they are, and the repairs below, which need new wires, are not run. Otherwise they start from
# the swapped block. ECO_SKIP_THRESHOLD = 1 leaves the swaps out.
source [file join [file dirname [info script]] eco_threshold.tcl]
set ::eco_families [eco_threshold_families [ord::get_db]]
set before [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [eco_cell_state $inst]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set threshold_setup_margin [expr { [env_var_exists_and_non_empty ECO_THRESHOLD_SETUP_MARGIN] ? \
  $::env(ECO_THRESHOLD_SETUP_MARGIN) : 5 }]
set threshold_hold_margin [expr { [env_var_exists_and_non_empty ECO_THRESHOLD_HOLD_MARGIN] ? \
  $::env(ECO_THRESHOLD_HOLD_MARGIN) : 5 }]
if { ![env_var_equals ECO_SKIP_THRESHOLD 1] } {
  set limit_swaps [eco_threshold_limits $::eco_families]
  set setup_swaps [eco_threshold_setup $::eco_families $threshold_setup_margin $threshold_hold_margin]
  set hold_swaps [eco_threshold_hold $::eco_families $threshold_setup_margin $threshold_hold_margin]
  set limit_swaps [expr { $limit_swaps + [eco_threshold_limits $::eco_families] }]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict get $before $name] ne [eco_cell_state $inst] } {
      error "ECO: the threshold swaps changed more than a flavour on $name"
    }
    if { [dict get $masters $name] ne [[$inst getMaster] getName] } {
      incr swapped
    }
  }
  eco_report_slack "after threshold swaps"
  eco_read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
  lassign [eco_report_slack "after threshold swaps, the extracted wires read again"] setup hold
  set limits [llength [eco_limit_violators]]
  puts "ECO: $swapped cells changed flavour ($setup_swaps swaps for setup, $hold_swaps for hold,\
    $limit_swaps for slew and capacitance); $limits pins over a slew or capacitance limit"
  set early_srams [llength [lindex [eco_early_sram_clocks clk_core] 1]]
  set late_pins [llength [eco_late_sinks $::eco_clock_table $::env(ECO_CLOCK_CEILING)]]
  if { $setup >= 0 && $hold >= 0 && $limits == 0 && $early_srams == 0 && $late_pins == 0 } {
    write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
    puts "ECO: threshold swaps alone meet setup, hold, the limits and the clock checks; the wires are kept"
    puts "ECO: wrote 5_4_eco_repaired.odb"
    exit 0
  }

  # Repair what the swaps leave with new wires, unless ECO_ROUTE_REPAIR = 0
  # The routing step (flow/eco_route.tcl) routes the changed nets and every kept wire that meets
  # a pin away from its access points, which is what stopped the ECO routes of runs r12 to r14
  # with DRT-1231. With ECO_ROUTE_REPAIR = 0, what the swaps leave is reported and stays a miss.
  if { [env_var_equals ECO_ROUTE_REPAIR 0] } {
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
    report_check_types -max_slew -max_capacitance -violators
    write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
    puts [format "ECO: threshold swaps leave setup %.1f ps, hold %.1f ps, %d pins over a limit,\
      %d SRAM clock pins before the earliest register and %d clk_core clock pins over the ceiling;\
      the wires are kept (ECO_ROUTE_REPAIR = 0)" $setup $hold $limits $early_srams $late_pins]
    puts "ECO: wrote 5_4_eco_repaired.odb"
    exit 0
  }
}

# The repairs below time a changed net on placement estimates and every other on its extracted
# parasitics.
estimate_parasitics -placement
eco_read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
remove_fillers
global_route {*}$::env(GLOBAL_ROUTE_ARGS)

# Delay the SRAM clock pins that arrive before the earliest clk_core register
# Each pass puts one ECO_SRAM_CLOCK_DELAY_CELL (BUFx2_ASAP7_75t_R unless set) ahead of the buffer
# that drives each such pin, up to four passes, so that the SRAMs sit inside the registers' range
# of insertion. The tree step gives every SRAM clock pin a buffer of its own at the pin, so only
# that pin moves. Setup and hold of the SRAMs' paths are repaired below with the rest.
set sram_delay_cell [expr { [env_var_exists_and_non_empty ECO_SRAM_CLOCK_DELAY_CELL] ? \
  $::env(ECO_SRAM_CLOCK_DELAY_CELL) : "BUFx2_ASAP7_75t_R" }]
set sram_delays 0
for { set pass 0 } { $pass < 5 } { incr pass } {
  lassign [eco_early_sram_clocks clk_core] floor early
  puts [format "ECO: SRAM clock pass %d: %d clk_core SRAM clock pins before the earliest register at %.1f ps%s" \
    $pass [llength $early] $floor [join [lmap entry $early { format ", %s %.1f ps" [get_full_name [lindex $entry 0]] [lindex $entry 1] }] ""]]
  if { [llength $early] == 0 || $pass == 4 } {
    break
  }
  foreach entry $early {
    set iterm [sta::sta_to_db_pin [lindex $entry 0]]
    set driver NULL
    set loads 0
    foreach net_iterm [[$iterm getNet] getITerms] {
      if { [$net_iterm isOutputSignal] } {
        set driver [$net_iterm getInst]
      } elseif { [$net_iterm isInputSignal] } {
        incr loads
      }
    }
    if { $driver == "NULL" || ![string match "BUF*" [[$driver getMaster] getName]] || $loads != 1 } {
      error "ECO: SRAM clock [get_full_name [lindex $entry 0]] is not driven by a buffer of its own"
    }
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell $sram_delay_cell -load_pins [list [sta::find_pin "[$driver getName]/A"]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_sram_clock_delay_$sram_delays -net_name eco_sram_clock_net_$sram_delays
    incr sram_delays
  }
  estimate_parasitics -placement
  eco_read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
}
puts "ECO: put $sram_delays delay buffers ahead of SRAM clock pins"

# Move the registers over the clk_core ceiling to earlier leaves (flow/eco_clock.tcl)
# The leaf nets that they leave lose a pin, so their wires are cleared with the changed cells'.
set late_leaves [eco_move_late_sinks $block $::eco_clock_table]
if { [llength $late_leaves] > 0 } {
  estimate_parasitics -placement
  eco_read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
}

# Repair slew and capacitance on the extracted wires
# r12's routed block read 0.396 ns of data slew at SS on 81 pins (limit 0.32 ns), most of them
# the 94 loads of one placement buffer that met its limit on estimates. Each net that this
# buffers gets new wires; its old ones are cleared below.
set design_args {}
foreach {variable flag} {SLEW_MARGIN -slew_margin CAP_MARGIN -cap_margin} {
  if { [env_var_exists_and_non_empty $variable] } {
    lappend design_args $flag $::env($variable)
  }
}
if { [catch { repair_design {*}$design_args -verbose } message] } {
  puts "ECO: design repair stopped: $message"
}
eco_report_slack "after design repair"

# Repair setup, then hold
# Setup is mended by sizing, pin swapping and threshold swapping only, so that no net gets a
# new topology that its old route no longer fits. A repair that stops is reported, and the
# changes made until then are kept.
set setup_margin [expr { [env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 10 }]
set hold_margin [expr { [env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 10 }]
foreach {kind arguments} [list \
  setup [list -setup -setup_margin $setup_margin -repair_tns 100 -sequence sizeup,swap,vt_swap -verbose] \
  hold [list -hold -hold_margin $hold_margin -verbose]] {
  if { [catch { repair_timing {*}$arguments } message] } {
    puts "ECO: $kind repair stopped: $message"
  }
}
eco_report_slack "after repair, on estimates for the changed nets"

# Legalize
# Only new and resized cells move: every other placed cell is locked while the placer runs and
# placed again after it, so that routed neighbours keep their wires and their pin access. Every
# cell whose master, place or pins changed is counted below and the wires of its nets are cleared.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $before $name] \
    && [lrange [dict get $before $name] 0 2] eq [lrange [eco_cell_state $inst] 0 2] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "ECO: [llength $locked] unchanged cells were locked during legalization"
check_placement -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [dict get $before $name] ne [eco_cell_state $inst] } {
    lappend changed $inst
  }
}

# Clear the wires of every net that meets a changed cell
# The resizer has already cleared the wires of the nets that it rebuilt.
set cleared 0
foreach name $late_leaves {
  incr cleared [eco_clear_wire [$block findNet $name]]
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    incr cleared [eco_clear_wire [$iterm getNet]]
  }
}
set unrouted [eco_unrouted_nets $block]
puts "ECO: [llength $changed] new, resized, moved or reconnected cells; cleared the wires of\
  $cleared more nets; $unrouted nets to route"
if { [llength $changed] > 0 && $unrouted == 0 } {
  error "ECO: cells changed but no net is left to route"
}
write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
puts "ECO: wrote 5_4_eco_repaired.odb"
