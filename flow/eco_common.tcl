# Procedures that the ECO steps share

# Read one SPEF into every corner
# The platform gives one extraction rule set, so the slow and the fast corner read the same SPEF.
proc eco_read_spef { spef } {
  if { [env_var_exists_and_non_empty CORNERS] } {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

proc eco_report_slack { label } {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "ECO %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $setup $tns $hold]
  return [list $setup $hold]
}

# A cell's master, place, orientation and the net on each of its pins
# The master is given by its threshold family where ::eco_families holds it (flow/eco_threshold.tcl),
# since a swap between flavours of equal geometry keeps the cell's wires.
proc eco_cell_state { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr { $net == "NULL" ? "" : [$net getName] }]
  }
  set master [[$inst getMaster] getName]
  if { [info exists ::eco_families] && [dict exists $::eco_families $master] } {
    set master [dict get $::eco_families $master]
  }
  return [list $master [$inst getLocation] [$inst getOrient] $pins]
}

proc eco_is_signal { net } {
  return [expr { $net != "NULL" && [$net getSigType] ni {POWER GROUND} }]
}

# Clear a signal net's wires; returns 1 when there were any
proc eco_clear_wire { net } {
  if { [eco_is_signal $net] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}

# Signal nets with two or more pins and no wire
proc eco_unrouted_nets { block } {
  set count 0
  foreach net [$block getNets] {
    if { ![eco_is_signal $net] } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    if { [$net getWire] == "NULL" } {
      incr count
    }
  }
  return $count
}

# Give every port's net the port's name
# The scan port buffers of runs up to r12 moved an output port to a new net and left the port's
# name on the inner net, so the Verilog netlist joined the buffer's input to its output
# (sign-off's structure check: a loop and two drivers on scan_out[3] and scan_out[10]). The inner
# net is renamed and the port's net takes the port's name.
proc eco_name_port_nets { block } {
  set renamed 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if { $net == "NULL" || [$net getName] eq $name } {
      continue
    }
    set other [$block findNet $name]
    if { $other != "NULL" } {
      set inner "${name}_inner"
      regsub -all {[\[\]]} $inner _ inner
      if { [$block findNet $inner] != "NULL" || ![$other rename $inner] } {
        error "ECO: cannot rename the inner net $name to $inner"
      }
    }
    if { ![$net rename $name] } {
      error "ECO: cannot rename net [$net getName] to $name"
    }
    incr renamed
  }
  puts "ECO: gave $renamed port nets their port's name"
  return $renamed
}

# SRAM clock pins of a clock that arrive before the clock's earliest register
# Returns the earliest register arrival and a list of {pin arrival} for those SRAM pins, late
# arrivals as constrained, with scan_mode held at 0 so that scan_clk's arrival at the same pins
# does not count. The tree step hangs each SRAM on the register tree; where the nearest register
# buffer sits high in the tree, the SRAM is clocked ahead of every register (run r23's tree: banks
# 9, 10 and 11 about 36 ps before the earliest register on the estimates at SS).
proc eco_early_sram_clocks { clock } {
  set_case_analysis 0 [get_ports scan_mode]
  set floor ""
  set srams {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set iterm [sta::sta_to_db_pin $pin]
    if { $arrival == "" || $iterm == "NULL" } {
      continue
    }
    if { [[[$iterm getInst] getMaster] getType] == "BLOCK" } {
      lappend srams [list $pin $arrival]
    } elseif { $floor == "" || $arrival < $floor } {
      set floor $arrival
    }
  }
  unset_case_analysis [get_ports scan_mode]
  if { $floor == "" || [llength $srams] == 0 } {
    error "ECO: $clock has no timed register or no timed SRAM clock pin"
  }
  set early {}
  foreach sram $srams {
    if { [lindex $sram 1] < $floor } {
      lappend early $sram
    }
  }
  return [list $floor $early]
}
