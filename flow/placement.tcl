# Global placement settings

# Place for timing
set ::env(GPL_TIMING_DRIVEN) 1

# Pad every cell by one site on each side
# Repair, the clock tree and hold buffers add 10 to 20% of cell area after this step. One site
# a side is about 20% of an average cell, so that area is reserved where the logic sits.
set padding 1
set ::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) $padding

# Set the target density a little above the average
# The placer fills bins up to the target, so a target near the average spreads each module over
# an area in proportion to its own synthesized area and keeps local density near the average.
if {[info exists ::env(PLACE_DENSITY_LB_ADDON)]} {
  unset ::env(PLACE_DENSITY_LB_ADDON)
}
set average [gpl::get_global_placement_uniform_density -pad_left $padding -pad_right $padding]
set density [format %.3f [expr {min(0.95, $average + 0.08)}]]
set ::env(PLACE_DENSITY) $density
puts [format "Global placement: padded average density %.3f, target density %s" $average $density]
