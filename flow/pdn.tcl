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
# Static drop is budgeted at 3% of 0.70 V, 21 mV a rail, with the M9 pins as sources.
# Sign-off adds the specified macro power to Liberty's own, which came to 2.8 mW a bank and
# 2.3 mW a delay-line macro in run r06. A bank then draws 4.8 mW (6.9 mA over 8.36 x 42 um,
# 19.6 uA/um2) and a delay-line macro 5.3 mW (7.6 mA over 16.72 x 42 um, 10.8 uA/um2).
# The core's M5 stripes stop at every macro halo, so each macro gets its own path up: M4 pins,
# macro M5 at 2.4 um, then M6, M7 and M8 at 5.4 um and M9 at 10.8 um, all passing over it.
# With 0.463 ohm a square on M5, 0.380 on M6 and 0.401 on M7 to M9, and 11.8 ohm a V4 or V5
# cut, 8.2 a V6 or V7 cut and 6.3 a V8 cut, a bank drops
#   M8, 1.6 um, 5.4 um band, 10.8 um between M9       19.6e-6 x 5.4 x 0.25 x 10.8^2 / 8    0.4 mV
#   M7, 0.544 um, 5.4 um band, 5.4 um between M8      19.6e-6 x 5.4 x 0.74 x 5.4^2 / 8     0.3 mV
#   M6, 0.288 um, 5.4 um band, 5.4 um between M7      19.6e-6 x 5.4 x 1.32 x 5.4^2 / 8     0.5 mV
#   macro M5, 0.12 um, 2.4 um band, 5.4 um between M6 19.6e-6 x 2.4 x 3.86 x 5.4^2 / 8     0.7 mV
#   M5 to M6 vias, 2 cuts, 254 uA each                254e-6 x 5.9                         1.5 mV
#   M4 to M5 and M6 to M9 vias                                                             0.5 mV
# or 3.8 mV (0.5%) in all. The delay-line pair, at 0.55 times the density, drops 2.1 mV. The
# FIFO draws 9.6 mA over 6.08 x 16.8 um (94 uA/um2), so its M5 stripes are 1.2 um apart to
# double the M4 and M6 vias. Without a path over the banks, three banks' current ran 35 um
# along M6 to the first core M5 stripe at the east end of each row.

# Grid over the core, pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0

# Vias of the core grid
# Every via above M5 joins two straps of their own, since a stack from M5 to M8 leaves M6
# and M7 patches that break M6.W.2 and V7.M7.EN.1. At the default cut pitch the V6 and V8
# arrays break the deck's cut spacing, so they are given explicitly.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids, supplies on M4
define_pdn_grid -name rams -macro -cells {fakeram7_256x32 fakeram_256x64} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 0.5
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

define_pdn_grid -name fifo -macro -cells {fakeregfile_32x46} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid fifo -layer M5 -width 0.12 -spacing 0.072 -pitch 1.2 -offset 0.3
add_pdn_connect -grid fifo -layers {M4 M5}
add_pdn_connect -grid fifo -layers {M5 M6}
