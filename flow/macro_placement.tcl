# Macro placement from the data flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# Pin channel and keep-out sizes
set channel [expr {round(6.0 * $dbu)}]
set keepout_x [expr {$channel / 2}]
set keepout_y [expr {round(2.0 * $dbu)}]
set mouth_depth [expr {round(4.0 * $dbu)}]

# Find macros by master, ordered by their index in the instance name
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set name [$inst getName]
      if {![regexp {.*\[(\d+)} $name -> index] && ![regexp {(\d+)\D*$} $name -> index]} {
        set index 0
      }
      lappend found [list $index $name $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}
set fifo [macros_of fakeregfile_32x46]
set delay [macros_of fakeram_256x64]
set banks [macros_of fakeram7_256x32]
if {[llength $fifo] != 1 || [llength $delay] != 2 || [llength $banks] != 16} {
  error "expected 1 FIFO, 2 delay-line and 16 bank macros, found [llength $fifo], [llength $delay], [llength $banks]"
}

# Snap x to the site grid and y to the row and M4 track grids
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set m4_pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set y_grid [expr {$row_height * $m4_pitch / [gcd $row_height $m4_pitch]}]
proc snap_down {value origin step} {
  return [expr {$origin + (($value - $origin) / $step) * $step}]
}
proc snap_up {value origin step} {
  return [expr {$origin + (($value - $origin + $step - 1) / $step) * $step}]
}

# Place one macro and fix it
proc put_macro {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  $inst setPlacementStatus FIRM
}

set bank_width [[[lindex $banks 0] getMaster] getWidth]
set bank_height [[[lindex $banks 0] getMaster] getHeight]
set delay_width [[[lindex $delay 0] getMaster] getWidth]
set delay_height [[[lindex $delay 0] getMaster] getHeight]
set fifo_width [[[lindex $fifo 0] getMaster] getWidth]
set fifo_height [[[lindex $fifo 0] getMaster] getHeight]

# Place the FIFO on the west edge, centred, pins facing east
set fifo_y [snap_down [expr {($core_y0 + $core_y1 - $fifo_height) / 2}] $core_y0 $y_grid]
put_macro [lindex $fifo 0] $core_x0 $fifo_y MY

# Place the delay-line pair in the south-west corner, pins facing their shared channel
set delay_east_x [snap_up [expr {$core_x0 + $delay_width + $channel}] $core_x0 $site_width]
put_macro [lindex $delay 0] $core_x0 $core_y0 MY
put_macro [lindex $delay 1] $delay_east_x $core_y0 R0
set channels [list [list [expr {$core_x0 + $delay_width}] $delay_east_x $core_y0 [expr {$core_y0 + $delay_height}] north]]

# Find the shift that puts a mirrored bank's pins back on the M4 tracks
# The banks' address, enable and clock pins lie at the top of their edge (35 to 41.4 um). The
# north row is mirrored about x so that they face the strip between the rows, where their drivers
# sit, instead of the core's top edge, where repair buffers on those nets find no row.
proc track_shift {master pin_name row_y} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count step
  set box [[$master findMTerm $pin_name] getBBox]
  set centre [expr {$row_y + [$master getHeight] - ([$box yMin] + [$box yMax]) / 2}]
  return [expr {($centre - $origin) % $step}]
}

# Place the bank rows flush east, as back-to-back pairs with a pin channel each
# Both rows stand three grid steps (6.48 um) inside the core's north and south edges. Repair puts
# buffers on nets that run over a row, and without rows beyond it the nearest legal site lay more
# than 100 rows away (DPL-0036 on a buffer at the core's top edge over bank 12).
set bank_inset [expr {3 * $y_grid}]
set south_y [expr {$core_y0 + $bank_inset}]
set north_y [snap_down [expr {$core_y1 - $bank_inset - $bank_height}] $core_y0 $y_grid]
set north_y [expr {$north_y - [track_shift [[lindex $banks 8] getMaster] clk $north_y]}]
foreach {row_y first mouth orientations} [list $south_y 0 north {MY R0} $north_y 8 south {R180 MX}] {
  set edge $core_x1
  set places {}
  for {set pair 0} {$pair < 4} {incr pair} {
    set east_x [snap_down [expr {$edge - $bank_width}] $core_x0 $site_width]
    set west_x [snap_down [expr {$east_x - $channel - $bank_width}] $core_x0 $site_width]
    set places [linsert $places 0 $west_x $east_x]
    lappend channels [list [expr {$west_x + $bank_width}] $east_x $row_y [expr {$row_y + $bank_height}] $mouth]
    set edge $west_x
  }
  foreach x $places inst [lrange $banks $first [expr {$first + 7}]] orientation [concat {*}[lrepeat 4 $orientations]] {
    put_macro $inst $x $row_y $orientation
  }
}

# Cut rows around every macro so channels and keep-outs hold no cells
cut_rows -halo_width_x [expr {double($keepout_x) / $dbu}] -halo_width_y [expr {double($keepout_y) / $dbu}]

# Block the channel mouths for global placement
# Soft blockages still take repair buffers, so drivers can be placed at the mouth.
proc soft_blockage {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  create_blockage -soft -region [list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}
foreach channel_box $channels {
  lassign $channel_box x0 x1 y0 y1 mouth
  set left [expr {$x0 - $keepout_x}]
  set right [expr {$x1 + $keepout_x}]
  if {$mouth eq "north"} {
    soft_blockage $left [expr {$y1 + $keepout_y}] $right [expr {$y1 + $keepout_y + $mouth_depth}]
  } else {
    soft_blockage $left [expr {$y0 - $keepout_y - $mouth_depth}] $right [expr {$y0 - $keepout_y}]
  }
}
set fifo_x1 [expr {$core_x0 + $fifo_width}]
soft_blockage [expr {$fifo_x1 + $keepout_x}] $fifo_y [expr {$fifo_x1 + $keepout_x + $mouth_depth}] \
  [expr {$fifo_y + $fifo_height}]

# Report the macro placement
puts "Macro placement"
foreach inst [concat $fifo $delay $banks] {
  set box [$inst getBBox]
  puts [format "  %-16s %-4s %8.3f %8.3f %8.3f %8.3f  %s" [[$inst getMaster] getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [$inst getName]]
}
