# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground

# Free the kept root muxes while the supplies are connected
# global_connect leaves the pins of a dont_touch cell unconnected without an error.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
puts "Connected the supplies, [llength $kept] kept cells included"
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap sizes
# Static drop is budgeted at 3% of 0.70 V, 21 mV a rail. The densest load is a bank row,
# 2.0 mW over 8.36 x 42 um, or 8.1 uA/um2. Current comes down from M9 at the M8 straps,
# 10.8 um apart for each net, and spreads along M5 (0.12 um, 3.9 ohm/um) with M6 across.
# An M5 stripe carrying a 5.4 um band between two M8 straps drops
# 8.1e-6 x 5.4 x 3.9 x 10.8^2 / 8, about 2.5 mV. The M1 and M2 rails between M5 stripes
# drop under 0.2 mV and each via stack under 1 mV, so the grid stays near 0.5% of the supply.

# Grid over the core, pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Keep M8 straps between the M6 stripe pairs
# The M6 pair spans 0.37 to 1.04 um of each 5.4 um, and the M8 pair 1.34 to 5.04 um, so the M5
# to M8 stacks land on M6 clear of the other net.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.5 -pitch 10.8 -offset 2.14
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.5 -pitch 21.6 -offset 4.0

# Vias of the core grid
# At the default cut pitch the V6 and V8 arrays break the deck's cut spacing (V6 needs 0.045 um,
# V8 fails the wire check), so the M5 to M8 stacks use 0.078 um and M8 to M9 uses 0.114 um.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids, supplies on M4
define_pdn_grid -name macros -macro -cells {fakeram7_256x32 fakeram_256x64 fakeregfile_32x46} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

