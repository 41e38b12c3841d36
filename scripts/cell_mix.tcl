# Threshold-voltage mix

# Print one result and the verdict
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
proc finish {} {
  global failures
  puts "cell_mix: [expr {$failures ? "FAIL" : "PASS"}], $failures failed"
  exit [expr {$failures > 0}]
}

# Read the database
set db_path [expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]
set out_dir [expr {[info exists ::env(OUT)] ? $::env(OUT) : "."}]
if {$db_path eq "" || ![file readable $db_path]} {
  result database 0 "ODB is unset or not readable: '$db_path'"
  finish
}
puts "cell_mix: reading $db_path"
read_db $db_path
set block [ord::get_db_block]
if {$block eq "NULL"} {
  result database 0 "$db_path holds no block"
  finish
}
set dbu [$block getDbUnitsPerMicron]

# Count cells by threshold voltage
# Taps, fillers and decaps carry no logic, and macros have no threshold voltage, so all
# of them stay out of the count. Any other master that has none of the three suffixes
# stops the check, because its share could not be counted.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
array set count {SLVT 0 LVT 0 RVT 0}
array set area {SLVT 0.0 LVT 0.0 RVT 0.0}
set unknown {}
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in $physical_types || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr skipped
    continue
  }
  switch -regexp -- $name {
    {_SL$} { set flavour SLVT }
    {_L$}  { set flavour LVT }
    {_R$}  { set flavour RVT }
    default {
      dict incr unknown $name
      continue
    }
  }
  incr count($flavour)
  set area($flavour) [expr {$area($flavour) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set total_count [expr {$count(SLVT) + $count(LVT) + $count(RVT)}]
set total_area [expr {$area(SLVT) + $area(LVT) + $area(RVT)}]
puts "cell_mix: $total_count logic cells counted, $skipped macros and physical cells left out"
result masters [expr {[dict size $unknown] == 0}] \
  "[dict size $unknown] masters without an _SL, _L or _R suffix [lrange $unknown 0 9]"
if {$total_count == 0} {
  result cells 0 "no standard cells found in $db_path"
  finish
}

# Write the table
file mkdir $out_dir
set report_path [file join $out_dir cell_mix.txt]
set report [open $report_path w]
puts $report "Threshold-voltage mix of $db_path"
puts $report ""
puts $report [format "%-6s %9s %8s %12s %8s" flavour cells share "area (um2)" share]
foreach flavour {SLVT LVT RVT} {
  set line [format "%-6s %9d %7.2f%% %12.1f %7.2f%%" $flavour $count($flavour) \
    [expr {100.0 * $count($flavour) / $total_count}] $area($flavour) [expr {100.0 * $area($flavour) / $total_area}]]
  puts $report $line
  puts "cell_mix: $line"
}
puts $report [format "%-6s %9d %8s %12.1f" total $total_count "" $total_area]
close $report
puts "cell_mix: wrote $report_path"

# Judge the SLVT share
set slvt_share [expr {100.0 * $count(SLVT) / $total_count}]
result slvt_share [expr {$slvt_share <= 35.0}] \
  [format "SLVT is %.2f%% of cells (%d of %d) and %.2f%% of area, limit 35%% of cells" $slvt_share \
    $count(SLVT) $total_count [expr {100.0 * $area(SLVT) / $total_area}]]
finish
