# Bad database for the view scripts

proc stop {message} {
  puts "make_bad_database: FAIL, $message"
  exit 1
}
if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  stop "ODB is unset or not readable"
}
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "."}]
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Remove the VDD port and its M9 straps
# The abstract takes its supply pins from the supply nets' wiring, so the straps go as well.
set vdd [$block findBTerm VDD]
if {$vdd eq "NULL"} {
  stop "the database has no VDD port"
}
odb::dbBTerm_destroy $vdd
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "make_bad_database: removed the VDD port and $removed VDD shapes on M9"

# Move a signal pin to M6
set port [$block findBTerm m_axis_tlast]
set pin [lindex [$port getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBPin_destroy $pin
set moved [odb::dbBPin_create $port]
odb::dbBox_create $moved [$tech findLayer M6] {*}$corners
$moved setPlacementStatus PLACED
puts "make_bad_database: moved the pin of m_axis_tlast to M6"

# Lay a signal stripe on M9
set net [[$block findBTerm scan_mode] getNet]
$net setSpecial
set wire [odb::dbSWire_create $net ROUTED]
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbSBox_create $wire [$tech findLayer M9] $x [$die yMin] [expr {$x + 400}] [expr {[$die yMin] + 4000}] STRIPE
puts "make_bad_database: laid a special wire of [$net getName] on M9"

write_db [file join $out bad_views.odb]
puts "make_bad_database: wrote [file join $out bad_views.odb]"
