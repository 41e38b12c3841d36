# Synthesized database settings

# Keep the clock root muxes
# Each tree starts at its mux, and resizing or buffering it would move the root.
set root_muxes [get_cells -quiet */u_mux]
foreach mux $root_muxes {
  set_dont_touch $mux
}
puts "Kept [llength $root_muxes] clock root muxes"
