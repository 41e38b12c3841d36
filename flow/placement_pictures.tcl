# Placed density map and pictures

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bin_size [expr {10 * $dbu}]
set columns [expr {([$core xMax] - [$core xMin] + $bin_size - 1) / $bin_size}]
set rows_of_bins [expr {([$core yMax] - [$core yMin] + $bin_size - 1) / $bin_size}]

# Sum free row area in each bin
array set free {}
array set used {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows_of_bins} {incr j} {
    set free($i,$j) 0.0
    set used($i,$j) 0.0
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set j [expr {([$box yMin] - [$core yMin]) / $bin_size}]
  for {set i 0} {$i < $columns} {incr i} {
    set x0 [expr {max([$box xMin], [$core xMin] + $i * $bin_size)}]
    set x1 [expr {min([$box xMax], [$core xMin] + ($i + 1) * $bin_size)}]
    if {$x1 > $x0} {
      set free($i,$j) [expr {$free($i,$j) + double($x1 - $x0) * [$box dy]}]
    }
  }
}

# Add each standard cell to the bin of its centre, and to its unit
array set unit_area {}
array set unit_x {}
array set unit_y {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set i [expr {min($columns - 1, ($x - [$core xMin]) / $bin_size)}]
  set j [expr {min($rows_of_bins - 1, ($y - [$core yMin]) / $bin_size)}]
  set used($i,$j) [expr {$used($i,$j) + $area}]
  set parts [split [string map {\\ ""} [$inst getName]] "/."]
  set unit [expr {[llength $parts] > 1 ? [lindex $parts 0] : "(top)"}]
  if {![info exists unit_area($unit)]} {
    set unit_area($unit) 0.0
    set unit_x($unit) 0.0
    set unit_y($unit) 0.0
  }
  set unit_area($unit) [expr {$unit_area($unit) + $area}]
  set unit_x($unit) [expr {$unit_x($unit) + $area * $x}]
  set unit_y($unit) [expr {$unit_y($unit) + $area * $y}]
}

# Write the bin table and sum the statistics
set table_path $::env(REPORTS_DIR)/placement_density.txt
set table [open $table_path w]
puts $table "# x0 y0 x1 y1 density free_um2"
set total_free 0.0
set total_used 0.0
set densities {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows_of_bins} {incr j} {
    set x0 [expr {double([$core xMin] + $i * $bin_size) / $dbu}]
    set y0 [expr {double([$core yMin] + $j * $bin_size) / $dbu}]
    set x1 [expr {min(double([$core xMax]) / $dbu, $x0 + double($bin_size) / $dbu)}]
    set y1 [expr {min(double([$core yMax]) / $dbu, $y0 + double($bin_size) / $dbu)}]
    set density 0.0
    if {$free($i,$j) > 0} {
      set density [expr {$used($i,$j) / $free($i,$j)}]
    }
    set free_um2 [expr {$free($i,$j) / $dbu / $dbu}]
    puts $table [format "%.3f %.3f %.3f %.3f %.4f %.2f" $x0 $y0 $x1 $y1 $density $free_um2]
    set total_free [expr {$total_free + $free($i,$j)}]
    set total_used [expr {$total_used + $used($i,$j)}]
    if {$free_um2 >= 25.0} {
      lappend densities $density
    }
  }
}
close $table

# Report density against the average
set densities [lsort -real $densities]
set average [expr {$total_used / $total_free}]
set p95 [lindex $densities [expr {int(0.95 * ([llength $densities] - 1))}]]
puts "Placed density, 10 um bins with at least 25 um2 of rows"
puts [format "  average %.3f  median %.3f  95th percentile %.3f  maximum %.3f  (%d bins)" $average \
  [lindex $densities [expr {[llength $densities] / 2}]] $p95 [lindex $densities end] [llength $densities]]
puts "  unit                         area um2    centre x, y um"
foreach unit [lsort [array names unit_area]] {
  puts [format "  %-26s %10.1f    %6.1f, %6.1f" $unit [expr {$unit_area($unit) / $dbu / $dbu}] \
    [expr {$unit_x($unit) / $unit_area($unit) / $dbu}] [expr {$unit_y($unit) / $unit_area($unit) / $dbu}]]
}

# Draw the layout and the density map with KLayout
set def_path $::env(RESULTS_DIR)/3_place_picture.def
write_def $def_path
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]]
set project [file dirname [file dirname [file normalize [info script]]]]
exec klayout -zz -r $project/scripts/layout_picture.py \
  -rd def_file=$def_path -rd lefs=$lefs -rd layers=$::env(PLATFORM_DIR)/KLayout/asap7.lyp \
  -rd out=$::env(REPORTS_DIR)/placement_layout.png \
  -rd density=$table_path -rd density_out=$::env(REPORTS_DIR)/placement_density.png >@ stdout 2>@ stderr
