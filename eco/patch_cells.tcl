# Patch cell places

foreach name {ODB PREFIX REMOVED START OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "patch_cells: $name is unset"
    puts "patch_cells: FAIL"
    exit 1
  }
}

# List the new cells of the patched database
set db [ord::get_db]
read_db $::env(ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set stream [open $::env(OUT) w]
set added 0
foreach inst [$block getInsts] {
  if { [string match "$::env(PREFIX)*" [$inst getName]] } {
    set box [$inst getBBox]
    puts $stream [format "added %s %.3f %.3f %.3f %.3f" [$inst getName] [expr { [$box xMin] / double($units) }] \
      [expr { [$box yMin] / double($units) }] [expr { [$box xMax] / double($units) }] [expr { [$box yMax] / double($units) }]]
    incr added
  }
}

# List the swept cells at their places in the start database
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START)
set start_block [[$start_db getChip] getBlock]
set removed 0
set missing {}
set names [open $::env(REMOVED)]
foreach name [split [string trim [read $names]] \n] {
  set inst [$start_block findInst $name]
  if { $inst eq "NULL" } {
    lappend missing $name
    continue
  }
  set box [$inst getBBox]
  puts $stream [format "removed %s %.3f %.3f %.3f %.3f" $name [expr { [$box xMin] / double($units) }] \
    [expr { [$box yMin] / double($units) }] [expr { [$box xMax] / double($units) }] [expr { [$box yMax] / double($units) }]]
  incr removed
}
close $names
close $stream

if { $added == 0 || [llength $missing] > 0 } {
  puts "patch_cells: $added new cells, swept cells missing from the start: [lrange $missing 0 4]"
  puts "patch_cells: FAIL"
  exit 1
}
puts "patch_cells: PASS, $added new and $removed swept cells in $::env(OUT)"
