# Global route preparation

# Widen the legalization window of the global-route step
# Its slew repair puts buffers on nets that run along the core's top edge over the SRAM banks,
# where the nearest free row is more than the stock window of 100 rows away (DPL-0036 on 8
# buffers in run r08). Every detailed placement of the step then searches up to 100 um.
if { [info commands detailed_placement_stock] == "" } {
  rename detailed_placement detailed_placement_stock
  proc detailed_placement { args } {
    detailed_placement_stock -max_displacement {100 100} {*}$args
  }
}
