# Netlist without physical cells

set db_path $::env(ODB)
set out_path $::env(NETLIST)
read_db $db_path
set block [ord::get_db_block]

# Leave out every master without a signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_path
puts "write_netlist: wrote $out_path from $db_path"
