# Die and core from synthesized area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# Remove dead logic first, as the flow does right after this hook
eliminate_dead_logic

# Price an area from its master
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Sum cell and macro area, and price each flop's scan twin (DFFHQNx1 to SDFHx1 and so on)
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regsub {^DFFHQN} [$master getName] SDFH twin_name]} {
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin ne "NULL"} {
      set scan_area [expr {$scan_area + [master_area $twin] - $area}]
    } else {
      set scan_area [expr {$scan_area + 0.073}]
    }
    incr flop_count
  }
}
set scan_delta [expr {$flop_count > 0 ? $scan_area / $flop_count : 0.0}]

# Find the row site and the M4 track pitch
set site NULL
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set m4_pitch [[$tech findLayer M4] getPitch]

# Keep the core origin on the row, site and M4 track grids
proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set grid [expr {$row_height * $m4_pitch / [gcd $row_height $m4_pitch]}]
set grid [expr {$grid * $site_width / [gcd $grid $site_width]}]
set margin $grid

# Estimate taps at one every 50 um of row plus two endcaps
set utilization 0.54
set aspect 1.6
set tap_area [master_area [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]]
set base_area [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($base_area * $aspect)}]
set core_height [expr {$base_area / $core_width}]
set rows [expr {$core_height * $dbu / $row_height}]
set tap_count [expr {int(ceil($rows * ($core_width / 50.0 + 2)))}]
set tap_total [expr {$tap_count * $tap_area}]
set core_area [expr {($cell_area + $scan_area + $tap_total + $macro_area) / $utilization}]

# Snap the height to an odd multiple of half the grid
# The north bank row then ends 0.12 um below the core edge with its pins on M4 tracks,
# because 42 um is 0.96 um past a multiple of the 2.16 um grid.
set half_grid [expr {$grid / 2}]
set height_dbu [expr {int(round(sqrt($core_area / $aspect) * $dbu / $half_grid)) * $half_grid}]
if {($height_dbu / $half_grid) % 2 == 0} {
  incr height_dbu $half_grid
}
set width_dbu [expr {int(round($core_area * $dbu * $dbu / $height_dbu / $site_width)) * $site_width}]

# Set the outline for initialize_floorplan
set core_x1 [expr {$margin + $width_dbu}]
set core_y1 [expr {$margin + $height_dbu}]
set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {$core_y1 + $margin}]
proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}
set ::env(CORE_AREA) "[um $margin] [um $margin] [um $core_x1] [um $core_y1]"
set ::env(DIE_AREA) "0 0 [um $die_x1] [um $die_y1]"

# Report the derivation
set width_um [expr {double($width_dbu) / $dbu}]
set height_um [expr {double($height_dbu) / $dbu}]
set total [expr {$cell_area + $scan_area + $tap_total + $macro_area}]
puts "Floorplan derivation"
puts [format "  standard cells     %10.1f um2" $cell_area]
puts [format "  scan swap          %10.1f um2  (%d flops x %.4f um2)" $scan_area $flop_count $scan_delta]
puts [format "  taps (estimate)    %10.1f um2  (%d cells)" $tap_total $tap_count]
puts [format "  macros             %10.1f um2" $macro_area]
puts [format "  total              %10.1f um2" $total]
puts [format "  core at %.0f%%       %10.1f um2" [expr {$utilization * 100}] $core_area]
puts [format "  core               %.3f x %.3f um (aspect %.2f, utilization %.1f%%)" \
  $width_um $height_um [expr {$width_um / $height_um}] [expr {100.0 * $total / ($width_um * $height_um)}]]
puts "  CORE_AREA          $::env(CORE_AREA)"
puts "  DIE_AREA           $::env(DIE_AREA)"
