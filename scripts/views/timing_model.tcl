# Liberty timing model of one corner

proc stop {message} {
  puts "FAIL timing_model: $message"
  exit 1
}
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# Take the settings
set script_dir [file dirname [file normalize [info script]]]
set root_dir [file normalize [file join $script_dir .. ..]]
set db_path [setting ODB ""]
set spef_path [setting SPEF ""]
set corner [setting CORNER ""]
set mode [setting MODE func]
set out_dir [setting VIEWS_DIR ""]
set sdc_path [setting SDC [file join $root_dir constraints rxfe.sdc]]
set platform_dir [setting PLATFORM_DIR [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]]
puts "timing_model: corner $corner, mode $mode, database $db_path, parasitics $spef_path"
if {$corner ni {SS TT FF}} {
  stop "CORNER is '$corner', want SS, TT or FF"
}
if {$mode ne "func"} {
  stop "MODE is '$mode', and the timing models are written for func only"
}
foreach {label path} [list ODB $db_path SPEF $spef_path SDC $sdc_path] {
  if {$path eq "" || ![file readable $path]} {
    stop "$label is unset or not readable: '$path'"
  }
}
if {$out_dir eq ""} {
  stop "VIEWS_DIR is unset"
}

# Find the corner's Liberty
set lib_dir [file join $platform_dir lib NLDM]
set lib_files {}
foreach vt {L R SL} {
  foreach group {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SEQ_%s_220123.lib SIMPLE_%s_211120.lib.gz} {
    lappend lib_files [file join $lib_dir asap7sc7p5t_[string map [list %s ${vt}VT_${corner}_nldm] $group]]
  }
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_32x46} {
  lappend lib_files [file join $lib_dir $macro.lib]
}
foreach path $lib_files {
  if {![file readable $path]} {
    stop "corner $corner lacks [file tail $path]"
  }
}

# Read the design at this corner only
# With a second corner in the session the fast model takes the slow clock-to-output.
suppress_message STA 1212
read_db $db_path
foreach path $lib_files {
  read_liberty $path
}
set unmapped {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {[sta::find_liberty_cell [$master getName]] eq "NULL"} {
    dict set unmapped [$master getName] 1
  }
}
if {[dict size $unmapped]} {
  stop "[dict size $unmapped] masters have no Liberty cell at $corner: [lrange [dict keys $unmapped] 0 4]"
}
read_spef $spef_path
puts "timing_model: read [llength $lib_files] Liberty files and $spef_path"

# Read the func constraints without their driving cells
# write_timing_model moves port delays, loads and derates aside but keeps each input's driving
# cell, which would add the BUFx4 delay to every arc, clock ports included.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
set skipped_drivers 0
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
  incr ::skipped_drivers
}
if {[catch {read_sdc $sdc_path} message]} {
  stop "reading $sdc_path: $message"
}
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
if {$skipped_drivers == 0} {
  stop "$sdc_path sets no driving cell, so the expected constraints were not read"
}
puts "timing_model: $skipped_drivers set_driving_cell left out of $sdc_path"

# Keep the constraints that the model was made from
file mkdir $out_dir
set model_sdc [file join $out_dir rxfe_${corner}_model.sdc]
write_sdc -no_timestamp -digits 4 $model_sdc
set sdc_file [open $model_sdc]
set sdc_text [read $sdc_file]
close $sdc_file
if {[regexp -line {^set_driving_cell} $sdc_text]} {
  stop "$model_sdc still sets a driving cell"
}

# Measure the insertion from each clock port
# The model's arcs already hold these latencies. They are printed so that the chip can balance to them.
puts [format "%-10s %14s %14s %14s %8s" clock "mean (ps)" "earliest (ps)" "latest (ps)" sinks]
set insertion {}
foreach name {clk_core clk_cfg adc_dclk} {
  lassign [::clock_arrival::measure $name] clock_name pins means
  if {![dict size $means]} {
    stop "$name reaches no register with a propagated latency"
  }
  set times {}
  dict for {pin corners} $pins {
    dict for {scene time} $corners {
      lappend times $time
    }
  }
  set mean [expr {[lindex [dict values $means] 0] * 1e12}]
  set earliest [expr {[tcl::mathfunc::min {*}$times] * 1e12}]
  set latest [expr {[tcl::mathfunc::max {*}$times] * 1e12}]
  puts [format "%-10s %14.1f %14.1f %14.1f %8d" $name $mean $earliest $latest [dict size $pins]]
  lappend insertion [list $name $mean $earliest $latest [dict size $pins]]
}
set insertion_path [file join $out_dir rxfe_${corner}_insertion.txt]
set insertion_file [open $insertion_path w]
puts $insertion_file "# clock mean_ps earliest_ps latest_ps sinks, at $corner in $mode, from the clock port"
foreach row $insertion {
  lassign $row name mean earliest latest count
  puts $insertion_file [format "%s %.1f %.1f %.1f %d" $name $mean $earliest $latest $count]
}
close $insertion_file

# Write the model
# Source latency is zero, so each arc counts from the edge at the clock port.
set_clock_latency -source 0 [all_clocks]
set lib_path [file join $out_dir rxfe_${corner}.lib]
write_timing_model -library_name rxfe_${corner} -cell_name rxfe $lib_path
if {![file exists $lib_path] || [file size $lib_path] == 0} {
  stop "write_timing_model wrote nothing to $lib_path"
}

# Check the model's ports and clock arcs
set lib_file [open $lib_path]
set lib_text [read $lib_file]
close $lib_file
set missing {}
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set base [regsub {\[\d+\]$} [$port getName] {}]
  if {![regexp "(pin|bus)\\s*\\(\\s*\"?[string map {[ \\[ ] \\]} $base]\"?\\s*\\)" $lib_text]} {
    lappend missing $base
  }
}
set missing [lsort -unique $missing]
if {[llength $missing]} {
  stop "$lib_path lacks [llength $missing] ports: [lrange $missing 0 4]"
}
set setup_arcs [regexp -all {timing_type\s*:\s*"?setup_rising} $lib_text]
set hold_arcs [regexp -all {timing_type\s*:\s*"?hold_rising} $lib_text]
set edge_arcs [regexp -all {timing_type\s*:\s*"?rising_edge} $lib_text]
puts "timing_model: $lib_path has $setup_arcs setup, $hold_arcs hold and $edge_arcs clock-to-output arcs"
if {$setup_arcs == 0 || $hold_arcs == 0 || $edge_arcs == 0} {
  stop "$lib_path lacks setup, hold or clock-to-output arcs"
}
puts "timing_model: PASS, wrote $lib_path"
