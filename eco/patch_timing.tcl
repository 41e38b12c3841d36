# Timing of the placed patch

proc stop {message} {
  puts "patch_timing: $message"
  puts "patch_timing: FAIL"
  exit 1
}
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is unset"
  }
  return $::env($name)
}

# Take the settings
set db_path [setting ODB]
set spef_path [setting SPEF]
set nets_path [setting NETS]
set sdc_path [setting SDC]
set platform_dir [setting PLATFORM_DIR]
set prefix [setting PREFIX]
set corner SS
set mode func
foreach path [list $db_path $spef_path $nets_path $sdc_path] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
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
    stop "cannot read $path"
  }
}

# Read the design
puts "patch_timing: reading $db_path at $corner in $mode"
read_db $db_path
foreach path $lib_files {
  read_liberty $path
}
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc_path

# Read the patch's nets
set new_nets {}
set changed_nets {}
set stream [open $nets_path]
while {[gets $stream line] >= 0} {
  lassign $line name kind
  switch -- $kind {
    new { lappend new_nets $name }
    changed { lappend changed_nets $name }
    default { stop "$nets_path: unparsed line: $line" }
  }
}
close $stream
puts "patch_timing: [llength $new_nets] new and [llength $changed_nets] changed nets"

# Set the parasitics
# Every net is first estimated from placement, and the routed SPEF is then read over it. That
# SPEF has had the new, changed and removed nets taken out, so that only the patch's own nets
# keep their estimates. A changed net's routed parasitics would miss its new pins.
set ::env(PLATFORM_DIR) $platform_dir
source [file join [file dirname [info script]] .. flow cts_wire_rc.tcl]
estimate_parasitics -placement
read_spef $spef_path
puts "patch_timing: parasitics from $spef_path, the patch's nets estimated from placement"
report_parasitic_annotation

# Report the worst paths
proc worst {delay through} {
  set paths [find_timing_paths -path_delay $delay -through $through -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}
set patch_nets [get_nets $new_nets]
set touched_nets [get_nets $changed_nets]
if {[llength $patch_nets] != [llength $new_nets] || [llength $touched_nets] != [llength $changed_nets]} {
  stop "found [llength $patch_nets] of [llength $new_nets] new and [llength $touched_nets] of\
    [llength $changed_nets] changed nets"
}
puts "patch_timing: worst setup through the new cells"
report_checks -path_delay max -through $patch_nets -fields {slew cap fanout} -digits 1
puts "patch_timing: worst hold through the new cells"
report_checks -path_delay min -through $patch_nets -fields {slew cap fanout} -digits 1
puts "patch_timing: worst setup through the changed nets"
report_checks -path_delay max -through $touched_nets -digits 1
puts "patch_timing: worst hold through the changed nets"
report_checks -path_delay min -through $touched_nets -digits 1
puts "patch_timing: worst setup overall"
report_checks -path_delay max -digits 1
puts "patch_timing: worst hold overall"
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -violators

# Sum up each counter
# The changed registers are the flops whose D pins sit on a new net.
set counters [dict create]
foreach pin [get_pins -of_objects $patch_nets -filter "direction == input"] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $pin lib_pin_name] ne "D" || ![string match SDF* [get_property $cell ref_name]]} {
    continue
  }
  regsub {(\[[0-9]+\])?_reg$} [get_full_name $cell] {} counter
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![dict exists $counters $counter]} {
    dict set counters $counter [list 0 $setup $hold]
  }
  lassign [dict get $counters $counter] count worst_setup worst_hold
  dict set counters $counter [list [incr count] [expr {min($setup, $worst_setup)}] [expr {min($hold, $worst_hold)}]]
}
dict for {counter worst} $counters {
  puts [format "patch_timing: %s, %d bits, worst setup %.1f ps, worst hold %.1f ps" $counter {*}$worst]
}

# Give the verdict
set results [list \
  "setup through the new cells" [worst max $patch_nets] \
  "hold through the new cells" [worst min $patch_nets] \
  "setup through the changed nets" [worst max $touched_nets] \
  "hold through the changed nets" [worst min $touched_nets] \
  "setup overall" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  "hold overall" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set failed 0
foreach {label slack} $results {
  if {$slack eq ""} {
    puts "patch_timing: $label: no path"
    incr failed
    continue
  }
  puts [format "patch_timing: %s %.1f ps" $label $slack]
  if {$slack < 0} {
    incr failed
  }
}
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "patch_timing: $limits pins over a slew or capacitance limit"
if {$failed || $limits} {
  puts "patch_timing: FAIL, $failed slacks below zero or missing, $limits limit violations"
  exit 1
}
puts "patch_timing: PASS at $corner in $mode on estimates"
