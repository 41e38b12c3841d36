# Mode constraints as signed off

proc stop {message} {
  puts "FAIL mode_sdc: $message"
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
set corner [setting CORNER SS]
set mode [setting MODE ""]
set out_dir [setting VIEWS_DIR ""]
set sdc_path [setting SDC [file join $root_dir constraints rxfe.sdc]]
set platform_dir [setting PLATFORM_DIR [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]]
puts "mode_sdc: mode $mode at $corner, database $db_path, parasitics $spef_path"
if {$mode ni {func shift}} {
  stop "MODE is '$mode', want func or shift"
}
if {$corner ni {SS TT FF}} {
  stop "CORNER is '$corner', want SS, TT or FF"
}
foreach {label path} [list ODB $db_path SPEF $spef_path SDC $sdc_path] {
  if {$path eq "" || ![file readable $path]} {
    stop "$label is unset or not readable: '$path'"
  }
}
if {$out_dir eq ""} {
  stop "VIEWS_DIR is unset"
}

# Read the design at one corner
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
suppress_message STA 1212
read_db $db_path
foreach path $lib_files {
  read_liberty $path
}
read_spef $spef_path

# Read the constraints the way sign-off does
# The mode comes from SIGNOFF_MODE, the tree counts as built, and every clock is propagated.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_path} message]} {
  stop "reading $sdc_path: $message"
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# Write the mode's constraints
file mkdir $out_dir
set mode_path [file join $out_dir rxfe_$mode.sdc]
write_sdc -no_timestamp -digits 4 $mode_path
set mode_file [open $mode_path]
set mode_text [read $mode_file]
close $mode_file

# Check what the mode holds
set want [dict get {func {scan_mode 0 scan_en 0} shift {scan_mode 1 scan_en 1}} $mode]
dict for {port value} $want {
  if {![regexp -line "^set_case_analysis $value \\\[get_ports \\{?$port\\}?\\\]" $mode_text]} {
    stop "$mode_path does not hold $port at $value"
  }
}
set clocks [lsort [regexp -all -inline -line {^create_clock -name \S+} $mode_text]]
set clocks [lmap entry $clocks {lindex $entry 2}]
set want_clocks [dict get {func {adc_dclk clk_cfg clk_core scan_clk} shift scan_clk} $mode]
if {$clocks ne $want_clocks} {
  stop "$mode_path creates the clocks {$clocks}, want {$want_clocks}"
}
set references [llength [regexp -all -inline -line {^set_(input|output)_delay .*-reference_pin} $mode_text]]
set counts {}
foreach command {set_input_delay set_output_delay set_case_analysis set_max_delay set_false_path set_multicycle_path set_driving_cell set_load} {
  lappend counts "$command [regexp -all -line "^${command}\\M" $mode_text]"
}
puts "mode_sdc: clocks $clocks, [join $counts {, }], $references port delays against a reference pin"
puts "mode_sdc: PASS, wrote $mode_path"
