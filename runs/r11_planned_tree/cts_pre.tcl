# Clock tree preparation

# Tree plan
# Insertion at SS with the clock wire RC, on the path to the latest clk_core sinks:
#   port to root mux      BUFx12 SLVT at each functional port               about 50 ps
#   mux to the gates      tree builder's macro tree, BUFx12 SLVT, 3 levels  about 150 ps
#   clock gate            ICGx4 SLVT                                        about 20 ps
#   below the gate        root, H-tree region and leaf buffers, BUFx12 SLVT,
#                         leaves of at most 30 sinks within 50 um           about 160 ps
# The tree builder pads the smaller gated trees and the ungated register tree to the
# matched filter's tree (3,920 sinks), which sets the insertion. After the tree, leaves
# that stand away from their sinks are split or moved, the builder's delay buffers above a
# late subtree are taken out, SRAM clock pins are hung about 40 ps ahead of the registers'
# mean, late leaves are fed one level higher and early ones delayed up to the floor,
# clk_cfg is padded to clk_core's mean and scan_clk is delayed ahead of the adc_dclk mux.
set ::tree_plan {
  sram_lead 40
  window_low 250
  skew_limit 80
  leaf_span 45
  sram_group_pins 4
  tree_buffer BUFx12_ASAP7_75t_SL
  delay_buffer BUFx12_ASAP7_75t_L
  clock_gate ICGx4_ASAP7_75t_SL
  root_mux AO22x2_ASAP7_75t_SL
}
set db [ord::get_db]
set block [ord::get_db_block]

# Take the SRAM clock pins off their nets
# The tree builder would put every macro on a macro tree of its own and clock it far
# ahead of its registers. Each pin is hung on the register tree once it is built, found
# again from the cell that drives its clock (the root mux or a clock gate).
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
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
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] && [string match "*u_mux" [$inst getName]] } {
    $inst setDoNotTouch 0
    lappend ::clock_root_muxes [$inst getName]
  }
}
puts "Freed [llength $::clock_root_muxes] clock root muxes for the tree builder"

# Move the root muxes to SLVT and size up the clock gates
# Both sit in every clock path ahead of the tree. An ICGx1 took 20 to 30 ps into the
# first wire of its gated tree, and the gate with the deepest tree sets every insertion.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match "*u_mux" [$inst getName]] } {
    set faster [dict get $::tree_plan root_mux]
  } elseif { [string match "ICG*" $master] } {
    set faster [dict get $::tree_plan clock_gate]
  } else {
    continue
  }
  $inst swapMaster [$db findMaster $faster]
  incr swapped
}
puts "Moved $swapped root muxes and clock gates to SLVT"

# Buffer each functional clock port
# The tree builder moves a freed root mux to the middle of its sinks, which left about
# 110 um of port wire on the input's BUFx4 driver (52 ps, 100 ps slew at the mux). A
# BUFx12 at the port drives that wire instead.
set ::clock_port_buffers {}
foreach port {clk_core clk_cfg adc_dclk} {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) }]
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  insert_buffer -buffer_cell [dict get $::tree_plan tree_buffer] -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_port_$port -net_name clknet_port_$port
  lappend ::clock_port_buffers clkbuf_port_$port
}
puts "Buffered [llength $::clock_port_buffers] clock ports at the die edge"
