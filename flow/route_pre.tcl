# Global route hook: a wider slew margin for the repair after global routing
#
# The flow repairs slew to 10% inside the Liberty limit of 320 ps (SLEW_MARGIN in flow/config.mk),
# and run r14 still read 72 pins over the limit at SS after routing (worst 388.1 ps), the loads
# of one placement buffer (a BUFx5 driving 94 gate inputs inside 18 x 13 um). A scratch probe on
# r14's routed block read the same pin at 294 ps on placement estimates and 388 ps on the
# extracted wires, and 1,162 load pins over 224 ps extracted against 224 estimated: the routed
# wires of heavily loaded nets carry about a third more capacitance than the estimates. The
# repair that follows global routing, on the global router's parasitics, therefore works to
# GRT_SLEW_MARGIN percent inside the limit (30 unless set), so that about a third of growth
# after routing stays within it. The placement stage keeps the margin of flow/config.mk.
set ::env(SLEW_MARGIN) [expr { [env_var_exists_and_non_empty GRT_SLEW_MARGIN] ? \
  $::env(GRT_SLEW_MARGIN) : 30 }]
puts "Global route: repair slew to $::env(SLEW_MARGIN)% inside the Liberty limit"

# Keep the nets into kept cells
# The repair cannot put a buffer ahead of a kept cell's pin, and with the wider margin it stopped
# on the select net of the clk_cfg root mux (RSZ-3006 at u_cfg_clock_mux/u_mux/B2, trial of r15).
# Every signal net that drives an input of a kept cell (the root muxes and the scan_clk delay
# buffers) is therefore kept too, so the repair leaves it as the tree step built it.
set kept_nets 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![$inst isDoNotTouch] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] } {
      continue
    }
    $net setDoNotTouch 1
    incr kept_nets
  }
}
puts "Global route: kept $kept_nets signal nets into kept cells"
