# Final netlists

set failures 0
proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}
proc stop {message} {
  puts "FAIL netlist: $message"
  exit 1
}
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# Read the database
set db_path [setting ODB ""]
set out_dir [setting VIEWS_DIR ""]
if {$db_path eq "" || ![file readable $db_path]} {
  stop "ODB is unset or not readable: '$db_path'"
}
if {$out_dir eq ""} {
  stop "VIEWS_DIR is unset"
}
puts "netlist: reading $db_path"
read_db $db_path
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$db_path holds no block"
}

# Sort the masters
# Taps, fillers and other cells without a signal pin are left out of the plain netlist only.
set physical {}
set logic_count 0
set all_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr all_count
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
    dict set physical [$master getName] 1
  } else {
    incr logic_count
  }
}
puts "netlist: $all_count instances, $logic_count with logic, physical-only masters [lsort [dict keys $physical]]"

# Write both netlists
file mkdir $out_dir
set plain_path [file join $out_dir rxfe.v]
set supply_path [file join $out_dir rxfe_pg.v]
write_verilog -remove_cells [dict keys $physical] $plain_path
write_verilog -include_pwr_gnd $supply_path

# Count what each netlist holds
proc netlist_counts {path} {
  set file [open $path]
  set instances 0
  set supply_ports 0
  while {[gets $file line] >= 0} {
    if {[regexp {^ [A-Za-z]\w* (\\\S+ |\w+) \(} $line]} {
      incr instances
    } elseif {[regexp {^ (inout|input) (VDD|VSS);} $line]} {
      incr supply_ports
    }
  }
  close $file
  return [list $instances $supply_ports]
}
lassign [netlist_counts $plain_path] plain_instances plain_supplies
lassign [netlist_counts $supply_path] supply_instances supply_supplies
puts [format "%-12s %10s %10s %14s" netlist instances expected "supply ports"]
puts [format "%-12s %10d %10d %14d" rxfe.v $plain_instances $logic_count $plain_supplies]
puts [format "%-12s %10d %10d %14d" rxfe_pg.v $supply_instances $all_count $supply_supplies]
result plain_instances [expr {$plain_instances == $logic_count}] "rxfe.v holds $plain_instances instances, want $logic_count"
result supply_instances [expr {$supply_instances == $all_count}] "rxfe_pg.v holds $supply_instances instances, want $all_count"
result plain_supplies [expr {$plain_supplies == 0}] "rxfe.v declares $plain_supplies supply ports, want none"
result supply_ports [expr {$supply_supplies == 2}] "rxfe_pg.v declares $supply_supplies of the ports VDD and VSS"
puts "netlist: [expr {$failures ? "FAIL" : "PASS"}], $failures failed, wrote $plain_path and $supply_path"
exit [expr {$failures > 0}]
