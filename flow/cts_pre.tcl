# Clock tree preparation

# Take the SRAM clock pins off their nets
# The tree builder would put every macro on a macro tree of its own and clock it far
# ahead of its registers. Each pin is hung on the register tree once it is built, found
# again from the cell that drives its clock (the root mux or a clock gate).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![regexp {^[rw]?clk$} $pin] || [$iterm getNet] == "NULL" } {
      continue
    }
    set driver ""
    foreach net_iterm [[$iterm getNet] getITerms] {
      if { [$net_iterm isOutputSignal] } {
        set driver [list [[$net_iterm getInst] getName] [[$net_iterm getMTerm] getName]]
      }
    }
    if { $driver == "" } {
      error "SRAM clock [$inst getName]/$pin has no driving cell"
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin {*}$driver]
    $iterm disconnect
  }
}
puts "Took [llength $::sram_clock_pins] SRAM clock pins off the clock nets"

# Free the clock root muxes for the tree builder
# scan_clk reaches the muxes' B1 pins, and buffering that net means reconnecting a pin of a
# dont_touch cell (ODB-0370). The muxes are kept again before timing repair.
set ::clock_root_muxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] && [string match "*u_mux" [$inst getName]] } {
    $inst setDoNotTouch 0
    lappend ::clock_root_muxes [$inst getName]
  }
}
puts "Freed [llength $::clock_root_muxes] clock root muxes for the tree builder"

# Move the root muxes and clock gates to SLVT
# Both sit in every clock path ahead of the tree, where the netlist's LVT mux and RVT gates
# took 22 ps more than the SLVT cells of the same footprint.
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match "*u_mux" [$inst getName]] || [string match "ICG*" $master] } {
    regsub {_ASAP7_75t_[A-Z]+$} $master {_ASAP7_75t_SL} faster
    $inst swapMaster [$db findMaster $faster]
    incr swapped
  }
}
puts "Moved $swapped root muxes and clock gates to SLVT"
