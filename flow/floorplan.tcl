# Frozen outline and its utilization

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# Set the frozen outline
# The outline was derived at RTL freeze from the synthesized area with scan flops and taps at
# 54% and about 1.6:1, with the core origin and height on the row, site and M4 track grids, so
# that the north bank row ends 0.12 um below the core edge with its pins on M4 tracks.
set core_box {2.160 2.160 291.762 182.520}
set die_box {0 0 293.922 184.680}
set ::env(CORE_AREA) [join $core_box]
set ::env(DIE_AREA) [join $die_box]

# Estimate taps at one every 50 um of row plus two endcaps
lassign $core_box core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set site NULL
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set rows [expr {int($core_height * $dbu / [$site getHeight])}]
set tap_area [master_area [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]]
set tap_count [expr {int(ceil($rows * ($core_width / 50.0 + 2)))}]
set tap_total [expr {$tap_count * $tap_area}]

# Report the utilization that the netlist gives inside the outline
set total [expr {$cell_area + $scan_area + $tap_total + $macro_area}]
set utilization [expr {100.0 * $total / ($core_width * $core_height)}]
puts "Floorplan utilization in the frozen outline"
puts [format "  standard cells     %10.1f um2" $cell_area]
puts [format "  scan swap          %10.1f um2  (%d flops x %.4f um2)" $scan_area $flop_count $scan_delta]
puts [format "  taps (estimate)    %10.1f um2  (%d cells)" $tap_total $tap_count]
puts [format "  macros             %10.1f um2" $macro_area]
puts [format "  total              %10.1f um2" $total]
puts [format "  core               %.3f x %.3f um (aspect %.2f)" $core_width $core_height [expr {$core_width / $core_height}]]
puts [format "  utilization        %10.1f %%  (52 to 56%%)" $utilization]
puts "  CORE_AREA          $::env(CORE_AREA)"
puts "  DIE_AREA           $::env(DIE_AREA)"

# Stop on a netlist that does not fit the outline
if {$utilization > 56.0 || $utilization < 52.0} {
  puts [format "FAIL floorplan utilization %.1f%% outside 52 to 56%%" $utilization]
  error "the netlist gives [format %.1f $utilization]% in the frozen outline, outside 52 to 56%"
}
puts [format "PASS floorplan utilization %.1f%%" $utilization]
