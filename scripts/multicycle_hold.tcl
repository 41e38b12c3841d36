# Multicycle path slack

# Print one result and the verdict
set failures 0
proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}
proc finish {} {
  global failures corner mode
  puts "multicycle_hold: [expr {$failures ? "FAIL" : "PASS"}] at $corner in $mode, $failures failed"
  exit [expr {$failures > 0}]
}
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# Take the settings
set script_dir [file dirname [file normalize [info script]]]
set db_path [setting ODB ""]
set spef_path [setting SPEF ""]
set corner [setting CORNER SS]
set mode [setting MODE func]
set out_dir [setting OUT .]
set sdc_path [setting SDC [file join $script_dir .. constraints rxfe.sdc]]
set platform_dir [setting PLATFORM_DIR [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]]
puts "multicycle_hold: database $db_path, constraints $sdc_path, corner $corner, mode $mode"
if {$mode ni {func shift}} {
  result mode 0 "MODE is '$mode', want func or shift"
  finish
}
foreach {label path} [list ODB $db_path SDC $sdc_path] {
  if {$path eq "" || ![file readable $path]} {
    result inputs 0 "$label is unset or not readable: '$path'"
    finish
  }
}
if {$spef_path ne "" && ![file readable $spef_path]} {
  result inputs 0 "SPEF is not readable: '$spef_path'"
  finish
}

# Read each exception's reason from the constraints
# The reason is the comment block nearest above the command. Code lines between the two,
# such as the mode's if and the register list, are passed over, and a blank line ends the
# search.
set file [open $sdc_path]
set lines [split [read $file] "\n"]
close $file
set reasons [dict create]
set signatures [dict create]
proc signature {words} {
  set kind both
  set reference ""
  set multiplier ""
  foreach word $words {
    switch -regexp -- $word {
      {^-(setup|hold)$} { set kind [string range $word 1 end] }
      {^-(start|end)$} { set reference $word }
      {^[0-9]+$} { if {$multiplier eq ""} { set multiplier $word } }
    }
  }
  return "$kind $multiplier $reference"
}
for {set index 0} {$index < [llength $lines]} {incr index} {
  if {![regexp {^\s*set_multicycle_path\M} [lindex $lines $index]]} {
    continue
  }
  set comment {}
  for {set above [expr {$index - 1}]} {$above >= 0} {incr above -1} {
    set text [string trim [lindex $lines $above]]
    if {$text eq ""} {
      break
    }
    if {[string index $text 0] eq "#"} {
      set comment [linsert $comment 0 [string trim [string range $text 1 end]]]
    } elseif {[llength $comment]} {
      break
    }
  }
  dict set reasons [expr {$index + 1}] [join $comment " "]
  set command [lindex $lines $index]
  for {set next [expr {$index + 1}]} {[string index $command end] eq "\\" && $next < [llength $lines]} {incr next} {
    set command "[string range $command 0 end-1] [lindex $lines $next]"
  }
  dict set signatures [expr {$index + 1}] [signature [regexp -all -inline {\S+} $command]]
}
puts "multicycle_hold: [dict size $reasons] set_multicycle_path commands in $sdc_path"
if {[dict size $reasons] == 0} {
  result exceptions 0 "$sdc_path sets no multicycle path, so there is nothing to judge"
  finish
}

# Find the corner's Liberty
set lib_dir [file join $platform_dir lib NLDM]
set lib_files {}
set missing {}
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
    lappend missing [file tail $path]
  }
}
if {[llength $missing]} {
  result liberty 0 "corner $corner lacks [llength $missing] Liberty files: [lrange $missing 0 4]"
  finish
}

# Read the design
read_db $db_path
foreach path $lib_files {
  read_liberty $path
}
puts "multicycle_hold: read [llength $lib_files] Liberty files for $corner"

# Record each multicycle command as the constraints run it
# The command is wrapped for the read only, so that the objects each one names are kept.
# OpenSTA drops an exception whose -from or -to matches nothing with only a warning, and it
# would then be missing here without a trace.
set applied {}
rename ::set_multicycle_path ::multicycle_original
proc ::set_multicycle_path {args} {
  set entry [dict create kind both reference "" multiplier "" from {} to {} through {} named {}]
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -setup - -hold {
        dict set entry kind [string range $word 1 end]
      }
      -start - -end {
        dict set entry reference $word
      }
      -from - -to - -through {
        incr index
        dict set entry [string range $word 1 end] [lindex $args $index]
        dict lappend entry named [string range $word 1 end]
      }
      default {
        if {[string is integer -strict $word]} {
          dict set entry multiplier $word
        }
      }
    }
  }
  lappend ::applied $entry

  # Call the original through eval, because OpenSTA reads each caller's command as a list to
  # find the SDC line, and a {*} in that command breaks the read.
  set command [linsert $args 0 ::multicycle_original]
  eval $command
}
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc_path
rename ::set_multicycle_path {}
rename ::multicycle_original ::set_multicycle_path
puts "multicycle_hold: [llength $applied] multicycle commands applied in $mode"

# Match each applied command to its line
# A command is matched by its kind, multiplier and reference edge, in the order of the file,
# since the mode's if runs a whole block as one command and OpenSTA gives no line inside it.
set taken {}
set matched {}
foreach entry $applied {
  set line 0
  dict for {candidate text} $signatures {
    if {$candidate ni $taken && $text eq "[dict get $entry kind] [dict get $entry multiplier] [dict get $entry reference]"} {
      set line $candidate
      lappend taken $line
      break
    }
  }
  dict set entry line $line
  lappend matched $entry
}
set applied $matched
if {[llength $applied] == 0} {
  puts "multicycle_hold: PASS at $corner in $mode, none of the [dict size $reasons] multicycle commands applies in this mode"
  exit 0
}

# Set the parasitics
if {$spef_path ne ""} {
  read_spef $spef_path
  puts "multicycle_hold: parasitics from $spef_path"
} else {
  set ::env(PLATFORM_DIR) $platform_dir
  source [file join $script_dir .. flow cts_wire_rc.tcl]
  estimate_parasitics -placement
  puts "multicycle_hold: parasitics estimated from placement"
}

# Time the paths under each exception
# A command without -setup or -hold moves the setup check, so it is timed for setup.
file mkdir $out_dir
set report_path [file join $out_dir multicycle_[string tolower $corner]_$mode.txt]
set report [open $report_path w]
puts $report "Multicycle paths at $corner in $mode, $db_path"
puts $report "Parasitics: [expr {$spef_path eq "" ? "estimated from placement" : $spef_path}]"
foreach entry $applied {
  set line [dict get $entry line]
  set kind [dict get $entry kind]
  set label "line $line, -$kind [dict get $entry multiplier] [dict get $entry reference]"
  set reason [expr {[dict exists $reasons $line] ? [dict get $reasons $line] : ""}]
  puts "multicycle_hold: $label"
  puts $report ""
  puts $report "set_multicycle_path at $label"
  puts $report "Reason: [expr {$reason eq "" ? "none written" : $reason}]"
  if {$line == 0} {
    result reason_$line 0 "$label: no line of $sdc_path matches an applied command"
  } else {
    result reason_$line [expr {$reason ne ""}] [expr {$reason eq "" ? "no comment above line $line" : "written above line $line"}]
  }

  set empty {}
  foreach key [dict get $entry named] {
    if {[llength [dict get $entry $key]] == 0} {
      lappend empty -$key
    }
  }
  if {[llength $empty]} {
    puts $report "Paths: none, $empty matches no object"
    result paths_$line 0 "$label: $empty matches no object, so the exception covers no path"
    continue
  }

  set query {}
  foreach key {from through to} {
    if {[llength [dict get $entry $key]]} {
      lappend query -$key [dict get $entry $key]
    }
  }
  set path_delay [expr {$kind eq "hold" ? "min" : "max"}]
  set paths [find_timing_paths {*}$query -path_delay $path_delay -group_path_count 100000 -endpoint_path_count 1 \
    -sort_by_slack]
  if {[llength $paths] == 0} {
    puts $report "Paths: none found"
    result paths_$line 0 "$label matches no timed path"
    continue
  }
  set worst [lindex $paths 0]
  set slack [expr {[get_property $worst slack] + 0.0}]
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  foreach path $paths {
    if {[get_property $path slack] < $slack} {
      set slack [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
    }
  }
  set figure [format "%s slack %.1f ps worst over %d endpoints, %s to %s" \
    [expr {$path_delay eq "min" ? "hold" : "setup"}] $slack [llength $paths] $start $end]
  puts $report "Paths: $figure"
  result slack_$line [expr {$slack >= 0.0}] "$figure; reason: $reason"
}

# Name the commands this mode leaves out
set lines_applied {}
foreach entry $applied {
  lappend lines_applied [dict get $entry line]
}
dict for {line reason} $reasons {
  if {$line ni $lines_applied} {
    puts "multicycle_hold: line $line is not applied in $mode"
    puts $report ""
    puts $report "set_multicycle_path at line $line is not applied in $mode"
  }
}
close $report
puts "multicycle_hold: wrote $report_path"
finish
