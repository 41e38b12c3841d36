# Wire parasitics

# Take the platform's layer values
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5
# The platform assumes 51 ohm/um for clock wires, where M5 has 19, which makes the tree
# builder and the estimates see far more insertion delay than the routed tree has.
set_wire_rc -clock -layer M5

# Give M8 and M9 a resistance
# The platform leaves both at zero, which stops the power grid analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
