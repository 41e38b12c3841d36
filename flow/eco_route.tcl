# ECO stage, step 3 of 4: route the cleared nets
#
# Only the database is read: the detailed router needs no timing views, and this keeps the
# session's memory to the router's own.
#
# On r12's routed block the router stopped 20% into its first pass with DRT-1231 on a pin of an
# untouched net (a scan enable of a delay-line register) whose cell and neighbours had not moved.
# Clearing the wires of every net with a pin that lacks a preferred access point before routing
# (1,276 nets) did not prevent it, so that step was removed; the scan enable nets are cleared
# instead (below). When the router stops on such a pin,
# the pin's net is cleared, the database is written back for the next attempt and the step says
# so; the Makefile runs the step again, at most three times. The router prints names as the
# database holds them, with escaped hierarchy characters, so they are looked up unchanged.

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] eco_common.tcl]
set repaired $::env(RESULTS_DIR)/5_4_eco_repaired.odb
read_db $repaired
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# A repair that changed no wire, as threshold swaps alone do, leaves nothing to route, and the
# block is written as it is.
if { [eco_unrouted_nets $block] == 0 && [design_is_routed] } {
  puts "ECO: no net to route; the repaired block keeps its wires"
  write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
  puts "ECO: wrote 5_4_eco_routed.odb"
  exit 0
}

# Clear the scan enable nets
# All five of r12's stops in the ECO's routing, on two pins, were on the SE pin of a
# scan flop whose net and cell no edit had touched, about 25 um from the nearest changed cell,
# and each net once cleared routed without a stop on the next attempt, so the scan enable
# tree's nets are routed afresh in every ECO. This did not prevent the stops in r13, which came
# on D and SI pins; it is kept only because a cleared net has not stopped the router again.
# ECO_KEEP_SCAN_ENABLE = 1 keeps their wires.
if { ![env_var_equals ECO_KEEP_SCAN_ENABLE 1] } {
  set scan_enable_nets 0
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if { $iterm != "NULL" && [string match "SDF*" [[$inst getMaster] getName]] } {
      incr scan_enable_nets [eco_clear_wire [$iterm getNet]]
    }
  }
  puts "ECO: cleared the wires of $scan_enable_nets scan enable nets"
}

# Clear the nets that meet a pin away from its present access points
# The router stops with DRT-1231 when one of its workers finds a net's wire on a pin but none
# of the pin's access points inside its own box (the router's net set-up, FlexDRWorker). Pin
# access is computed afresh on the edited placement, and an untouched cell can get other
# access points than the routed block had, so a kept wire can meet its pin where the router
# no longer looks. Pin access runs here first; every pin whose net keeps its wires has its
# preferred access points compared with those that the routed block stored, and the net of
# each pin whose points changed is cleared and routed afresh. ECO_KEEP_MOVED_ACCESS = 1 skips
# this. In r14 it cleared 5 nets (6 pins), yet the router still stopped after its second pass on
# two pins whose access points had not moved, so it does not remove the cause; it costs one pin
# access (about 10 minutes) and is a candidate for removal.
proc eco_preferred_access { block } {
  set points [dict create]
  foreach net [$block getNets] {
    if { ![eco_is_signal $net] || [$net getWire] == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set list {}
      foreach ap [$iterm getPrefAccessPoints] {
        lappend list [list [[$ap getLayer] getName] {*}[$ap getPoint]]
      }
      dict set points [$iterm getId] [lsort $list]
    }
  }
  return $points
}
if { ![env_var_equals ECO_KEEP_MOVED_ACCESS 1] } {
  set stored [eco_preferred_access $block]
  pin_access
  set present [eco_preferred_access $block]
  set moved_pins 0
  set moved {}
  set listing [open $::env(REPORTS_DIR)/5_4_eco_moved_access.txt w]
  dict for {id list} $stored {
    if { [dict exists $present $id] && [dict get $present $id] eq $list } {
      continue
    }
    incr moved_pins
    set iterm [odb::dbITerm_getITerm $block $id]
    puts $listing "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getNet] getName]\
      stored {$list} present {[expr { [dict exists $present $id] ? [dict get $present $id] : {} }]}"
    dict set moved [[$iterm getNet] getId] [$iterm getNet]
  }
  close $listing
  # A change that moves the access of a large part of the block would reroute most of it; then
  # the wires are kept and the retry below handles each stop.
  set limit [expr { [env_var_exists_and_non_empty ECO_MOVED_ACCESS_LIMIT] ? $::env(ECO_MOVED_ACCESS_LIMIT) : 8000 }]
  set moved_nets 0
  if { [dict size $moved] <= $limit } {
    dict for {id net} $moved {
      incr moved_nets [eco_clear_wire $net]
    }
  }
  puts "ECO: [dict size $stored] routed pins, $moved_pins with moved access points on\
    [dict size $moved] nets (limit $limit); cleared $moved_nets nets"
}
puts "ECO: [eco_unrouted_nets $block] nets to route"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
if { [catch { detailed_route {*}$route_args } message] } {
  set log_dir [expr { [info exists ::env(LOG_DIR)] ? $::env(LOG_DIR) : [string map {/results/ /logs/} $::env(RESULTS_DIR)] }]
  set log $log_dir/5_4_eco_route.log
  set pins {}
  if { [file readable $log] } {
    set stream [open $log]
    foreach line [split [read $stream] \n] {
      if { [regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin] } {
        lappend pins $pin
      }
    }
    close $stream
  }
  if { [llength $pins] == 0 } {
    error "ECO: the router stopped: $message"
  }
  # Read the repaired database again, clear the named pins' nets and write it back
  set retry_db [odb::dbDatabase_create]
  odb::read_db $retry_db $repaired
  set retry_block [[$retry_db getChip] getBlock]
  set count 0
  foreach pin [lsort -unique $pins] {
    set iterm NULL
    if { [regexp {^(.*[^\\])/([^/]+)$} $pin -> inst_name mterm_name] } {
      set inst [$retry_block findInst $inst_name]
      if { $inst != "NULL" } {
        set iterm [$inst findITerm $mterm_name]
      }
    }
    if { $iterm == "NULL" } {
      error "ECO: the router stopped on $pin, which the database does not hold"
    }
    incr count [eco_clear_wire [$iterm getNet]]
  }
  if { $count == 0 } {
    error "ECO: the router stopped on pins whose nets have no wires left to clear: [lsort -unique $pins]"
  }
  odb::write_db $retry_db $repaired
  puts "ECO: retry, the router stopped on [llength $pins] pins without an access point; cleared $count nets"
  exit 1
}
if { ![design_is_routed] } {
  error "ECO: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
puts "ECO: wrote 5_4_eco_routed.odb"
