# Saturating counter patch

proc stop {message} {
  puts "cone_patch: $message"
  puts "cone_patch: FAIL"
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
set sdc_path [setting FLOW_SDC]
set cones_path [setting CONES]
set out_dir [setting OUT_DIR]
set prefix [setting PREFIX]
set platform_dir [setting PLATFORM_DIR]
set slew_margin [setting SLEW_MARGIN]
foreach path [list $db_path $sdc_path $cones_path] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}
file mkdir $out_dir

# Read the database
puts "cone_patch: reading $db_path"
read_db $db_path
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Record every cell's place and master
# The database escapes the hierarchy separator and brackets of flattened names, so cells are
# also found by their plain names.
set instances [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
  if {[string match "${prefix}*" [$inst getName]]} {
    stop "the database already holds [$inst getName]"
  }
  dict set instances [string map {\\ {}} [$inst getName]] $inst
  dict set start_places $inst [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
    [[$inst getMaster] getName]]
}
foreach net [$block getNets] {
  if {[string match "${prefix}*" [$net getName]]} {
    stop "the database already holds net [$net getName]"
  }
}

# Read the cones
set registers {}
set new_cells {}
set masters [dict create]
set outputs {}
set inputs {}
set drives {}
set stream [open $cones_path]
set line_number 0
while {[gets $stream line] >= 0} {
  incr line_number
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch -- [lindex $line 0] {
    register { lappend registers [lindex $line 1] }
    cell {
      lappend new_cells [lindex $line 1]
      dict set masters [lindex $line 1] [lindex $line 2]
    }
    output { lappend outputs [lrange $line 1 end] }
    input { lappend inputs [lrange $line 1 end] }
    drive { lappend drives [lrange $line 1 end] }
    default { stop "$cones_path:$line_number: unparsed line: $line" }
  }
}
close $stream
puts "cone_patch: [llength $registers] registers, [llength $new_cells] cells in the new cones"
if {[llength $registers] == 0 || [llength $drives] != [llength $registers]} {
  stop "$cones_path gives [llength $registers] registers and [llength $drives] drives"
}

# Check the names
foreach register $registers {
  if {![dict exists $instances $register]} {
    stop "register $register is not in the database"
  }
  set master [[dict get $instances $register] getMaster]
  if {![string match SDF* [$master getName]]} {
    stop "$register is a [$master getName], not a scan flop"
  }
}
dict for {cell master} $masters {
  if {[$db findMaster $master] eq "NULL"} {
    stop "no master $master for $cell"
  }
}
foreach drive $drives {
  if {[lindex $drive 1] ne "net"} {
    stop "[lindex $drive 0] takes its D pin straight from [lrange $drive 1 end]"
  }
}

# Record the registers, macros and clock cells
# Their pins must keep their nets, the changed registers' D pins aside.
proc pin_nets {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}
set guarded [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set keep [expr {[$master isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ICG)} [$master getName]]}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set keep 1
    }
  }
  if {$keep} {
    dict set guarded $inst [pin_nets $inst]
  }
}
puts "cone_patch: [dict size $guarded] registers, macros and clock cells are guarded"

proc is_buffer {inst} {
  return [regexp {^(BUFx|HB[0-9])} [[$inst getMaster] getName]]
}

# A cell whose outputs end a cone, such as a register, clock gate, tie cell or macro
proc is_leaf {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ICG|TIE)} [$master getName]]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

# The driver of a net, as {port NAME}, {pin INST PIN} or {}
proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [list pin [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return {}
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq $direction && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend found $iterm
    }
  }
  return $found
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Trace the old cones
# Every cell from a changed register's D pin back to registers, ports, macros and tie cells
# belongs to the old cone, buffers of repair and hold included.
set cone [dict create]
foreach register $registers {
  set stack [list [[[dict get $instances $register] findITerm D] getNet]]
  set seen [dict create]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[$net getSigType] eq "CLOCK"} {
      stop "the cone of $register reaches clock net [$net getName]"
    }
    set source [driver $net]
    if {$source eq ""} {
      stop "net [$net getName] in the cone of $register has no driver"
    }
    if {[lindex $source 0] eq "port" || [is_leaf [lindex $source 1]]} {
      continue
    }
    set inst [lindex $source 1]
    dict set cone $inst 1
    foreach iterm [signal_iterms $inst INPUT] {
      if {[$iterm getNet] ne "NULL"} {
        lappend stack [$iterm getNet]
      }
    }
  }
}
puts "cone_patch: the old cones hold [dict size $cone] cells"

# Find the old cells left without loads
set changed_d [dict create]
foreach register $registers {
  dict set changed_d [[dict get $instances $register] findITerm D] 1
}
set dead [dict create]
set growing 1
while {$growing} {
  set growing 0
  foreach inst [dict keys $cone] {
    if {[dict exists $dead $inst]} {
      continue
    }
    set alive 0
    foreach output [signal_iterms $inst OUTPUT] {
      set net [$output getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]]} {
        set alive 1
      }
      foreach iterm [$net getITerms] {
        if {$iterm ne $output && ![dict exists $changed_d $iterm] && ![dict exists $dead [$iterm getInst]]} {
          set alive 1
        }
      }
    }
    if {!$alive} {
      dict set dead $inst 1
      set growing 1
    }
  }
}
set dead_buffers 0
foreach inst [dict keys $dead] {
  incr dead_buffers [is_buffer $inst]
}
puts "cone_patch: [dict size $dead] old cone cells lose every load ($dead_buffers of them buffers)"

# Trace a net back through buffers to its source
# The key is {pin INST PIN} for the first driver that is not a buffer, or {port NAME}.
set source_roots [dict create]
proc source_key {net} {
  global source_roots
  while {1} {
    set source [driver $net]
    if {$source eq ""} {
      stop "net [$net getName] has no driver"
    }
    if {[lindex $source 0] eq "port"} {
      dict set source_roots $source $net
      return $source
    }
    set inst [lindex $source 1]
    if {![is_buffer $inst] || [is_leaf $inst]} {
      set key [list pin [plain [$inst getName]] [lindex $source 2]]
      dict set source_roots $key $net
      return $key
    }
    set net [[lindex [signal_iterms $inst INPUT] 0] getNet]
  }
}

# Collect the branches that fed the old cones
# Level 1 fed a swept cell from a kept driver, level 2 fed kept logic of the old cones and
# level 3 a kept buffer of them. Each branch keeps the place of the load that it fed.
set branches [dict create]
foreach inst [dict keys $cone] {
  set inst_dead [dict exists $dead $inst]
  foreach iterm [signal_iterms $inst INPUT] {
    set net [$iterm getNet]
    set source [driver $net]
    if {[lindex $source 0] eq "pin" && [dict exists $dead [lindex $source 1]]} {
      continue
    }
    set level [expr {$inst_dead ? 1 : ([is_buffer $inst] ? 3 : 2)}]
    dict lappend branches [source_key $net] [list $level $net [center $inst]]
  }
}
puts "cone_patch: [dict size $branches] sources feed the old cones"

# Number each net by the structure of its logic
# Buffers pass on their input's number, sizes and threshold flavours are dropped, and the
# inputs of symmetric gates are sorted. A net of a new cone and an existing net that compute
# the same logic of the same registers and ports then get the same number.
set interned [dict create]
proc intern {text} {
  global interned
  if {![dict exists $interned $text]} {
    dict set interned $text [dict size $interned]
  }
  return [dict get $interned $text]
}
proc cell_signature {master output_pin inputs} {
  regsub {x[0-9]+(p[0-9]+)?f?_ASAP7_75t_(SL|L|R)$} $master {} base
  set groups [dict create]
  foreach {pin signature} $inputs {
    if {[regexp {^(AND|OR|NAND|NOR|XOR|XNOR)[0-9]$|^MAJI?$} $base]} {
      set group all
    } else {
      regsub {[0-9]+$} $pin {} group
    }
    dict lappend groups $group $signature
  }
  set text "$base|$output_pin"
  foreach group [lsort [dict keys $groups]] {
    append text "|$group:[join [lsort -integer [dict get $groups $group]] ,]"
  }
  return [intern $text]
}
set db_signatures [dict create]
proc db_signature {net} {
  global db_signatures
  set stack [list $net]
  while {[llength $stack]} {
    set current [lindex $stack end]
    if {[dict exists $db_signatures $current]} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    set source [driver $current]
    if {[lindex $source 0] eq "port"} {
      dict set db_signatures $current [intern "port|[lindex $source 1]"]
      continue
    }
    set inst [lindex $source 1]
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE(HI|LO)} $master -> level]} {
      dict set db_signatures $current [intern "const|[expr {$level eq "HI"}]"]
      continue
    }
    if {[is_leaf $inst]} {
      dict set db_signatures $current [intern "pin|[plain [$inst getName]]|[lindex $source 2]"]
      continue
    }
    set inputs {}
    set missing {}
    foreach iterm [signal_iterms $inst INPUT] {
      set input_net [$iterm getNet]
      if {$input_net eq "NULL"} {
        stop "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
      if {[dict exists $db_signatures $input_net]} {
        lappend inputs [[$iterm getMTerm] getName] [dict get $db_signatures $input_net]
      } else {
        lappend missing $input_net
      }
    }
    if {[llength $missing]} {
      lappend stack {*}$missing
    } elseif {[is_buffer $inst]} {
      dict set db_signatures $current [lindex $inputs 1]
    } else {
      dict set db_signatures $current [cell_signature $master [lindex $source 2] $inputs]
    }
  }
  return [dict get $db_signatures $net]
}
foreach output $outputs {
  lassign $output cell pin net_name
  dict set net_driver $net_name [list $cell $pin]
}
foreach input $inputs {
  dict lappend cell_inputs [lindex $input 0] [lrange $input 1 end]
}
proc reference_signature {reference} {
  switch -- [lindex $reference 0] {
    net { return [new_signature [lindex $reference 1]] }
    const { return [intern "const|[lindex $reference 1]"] }
    port { return [intern "port|[lindex $reference 1]"] }
    pin { return [intern "pin|[lindex $reference 1]|[lindex $reference 2]"] }
  }
  stop "unknown reference $reference"
}
set new_signatures [dict create]
proc new_signature {net_name} {
  global new_signatures net_driver cell_inputs masters
  if {[dict exists $new_signatures $net_name]} {
    return [dict get $new_signatures $net_name]
  }
  lassign [dict get $net_driver $net_name] cell pin
  set inputs {}
  foreach input [dict get $cell_inputs $cell] {
    lappend inputs [lindex $input 0] [reference_signature [lrange $input 1 end]]
  }
  set master [dict get $masters $cell]
  if {[regexp {^(BUFx|HB[0-9])} $master]} {
    set signature [lindex $inputs 1]
  } else {
    set signature [cell_signature $master $pin $inputs]
  }
  dict set new_signatures $net_name $signature
  return $signature
}

# Reuse the logic that the old cones read
# A new net whose number equals that of a kept source of the old cones is not copied. Its
# loads take that source's branches, as a cone input would. The inverter after the core
# reset synchroniser, which roots the reset's buffer tree, is such a source.
set source_of_signature [dict create]
foreach key [dict keys $branches] {
  dict lappend source_of_signature [db_signature [dict get $source_roots $key]] $key
}
set reused [dict create]
set needed [dict create]
set d_nets [dict create]
set stack {}
foreach drive $drives {
  dict set d_nets [lindex $drive 2] 1
  lappend stack [lindex $drive 2]
}
set visited [dict create]
while {[llength $stack]} {
  set net_name [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[dict exists $visited $net_name]} {
    continue
  }
  dict set visited $net_name 1
  set signature [new_signature $net_name]
  if {![dict exists $d_nets $net_name] && [dict exists $source_of_signature $signature]} {
    dict set reused $net_name [dict get $source_of_signature $signature]
    continue
  }
  set cell [lindex [dict get $net_driver $net_name] 0]
  dict set needed $cell 1
  foreach input [dict get $cell_inputs $cell] {
    if {[lindex $input 1] eq "net"} {
      lappend stack [lindex $input 2]
    }
  }
}
puts "cone_patch: [dict size $reused] nets of the new cones are found among the old cones' sources,\
  so [expr {[llength $new_cells] - [dict size $needed]}] of [llength $new_cells] cells need no copy"
dict for {net_name keys} $reused {
  puts "cone_patch: [lindex $keys 0 1]/[lindex $keys 0 2] stands for $net_name"
}
set new_cells [lmap cell $new_cells {expr {[dict exists $needed $cell] ? $cell : [continue]}}]
set outputs [lmap output $outputs {expr {[dict exists $needed [lindex $output 0]] ? $output : [continue]}}]
set inputs [lmap input $inputs {expr {[dict exists $needed [lindex $input 0]] ? $input : [continue]}}]

# Anchor each new cell at the registers that it feeds
set fed [dict create]
foreach drive $drives {
  set register [lindex $drive 0]
  set stack [list [lindex $drive 2]]
  while {[llength $stack]} {
    set net_name [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $reused $net_name]} {
      continue
    }
    set cell [lindex [dict get $net_driver $net_name] 0]
    if {[dict exists $fed $cell] && $register in [dict get $fed $cell]} {
      continue
    }
    dict lappend fed $cell $register
    foreach input [dict get $cell_inputs $cell] {
      if {[lindex $input 1] eq "net"} {
        lappend stack [lindex $input 2]
      }
    }
  }
}
set anchor [dict create]
foreach cell $new_cells {
  set x 0.0
  set y 0.0
  foreach register [dict get $fed $cell] {
    lassign [center [dict get $instances $register]] register_x register_y
    set x [expr {$x + $register_x}]
    set y [expr {$y + $register_y}]
  }
  set count [llength [dict get $fed $cell]]
  dict set anchor $cell [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Choose a branch for each cone input
# A new cell takes the branch of the same source whose old load lay nearest its anchor, from
# the lowest level found. Only a source that the old cones never read falls back to the net
# on the source pin itself.
proc source_net {key} {
  global block instances
  if {[lindex $key 0] eq "port"} {
    set bterm [$block findBTerm [lindex $key 1]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      stop "port [lindex $key 1] has no net"
    }
    return [$bterm getNet]
  }
  lassign $key kind inst_name pin
  if {![dict exists $instances $inst_name]} {
    stop "source cell $inst_name is not in the database"
  }
  set iterm [[dict get $instances $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    stop "source pin $inst_name/$pin has no net"
  }
  return [$iterm getNet]
}
set level_counts [dict create 1 0 2 0 3 0 own 0 unread 0]
set connections {}
proc choose_branch {cell keys} {
  global branches anchor level_counts connections
  lassign [dict get $anchor $cell] anchor_x anchor_y
  set best ""
  set best_level 4
  set best_distance 1e30
  foreach key $keys {
    if {![dict exists $branches $key]} {
      continue
    }
    foreach branch [dict get $branches $key] {
      lassign $branch level net place
      set distance [expr {abs([lindex $place 0] - $anchor_x) + abs([lindex $place 1] - $anchor_y)}]
      if {$level < $best_level || ($level == $best_level && $distance < $best_distance)} {
        set best $net
        set best_key $key
        set best_level $level
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    set best_key [lindex $keys 0]
    set best [source_net $best_key]
    dict incr level_counts unread
    set kind "unread source"
  } else {
    dict incr level_counts $best_level
    set kind [expr {$best eq [source_net $best_key] ? "source net" : "branch"}]
    if {$kind eq "source net"} {
      dict incr level_counts own
    }
    set kind "level $best_level $kind"
  }
  lappend connections [list $cell [join [lrange $best_key 1 end] /] [$best getName] $kind]
  return $best
}

# Create the new cells and nets
set new_nets [dict create]
set created [dict create]
foreach cell $new_cells {
  set inst [odb::dbInst_create $block [$db findMaster [dict get $masters $cell]] $cell]
  if {$inst eq "NULL"} {
    stop "cannot create $cell"
  }
  dict set created $cell $inst
}
foreach output $outputs {
  lassign $output cell pin net_name
  set net [odb::dbNet_create $block $net_name]
  if {$net eq "NULL"} {
    stop "cannot create net $net_name"
  }
  dict set new_nets $net_name $net
  [[dict get $created $cell] findITerm $pin] connect $net
}

# Tie constants near their load
# Each constant input gets a tie cell of its own, as the flow's tie repair gives them, so that
# no tie net crosses the block.
set ties {}
proc tie_net {cell value} {
  global block db prefix ties new_nets
  set name "${prefix}tie[expr {[llength $ties] + 1}]"
  set master [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
  dict set new_nets "${name}_net" $net
  lappend ties [list $inst $cell]
  return $net
}

# Connect the cone inputs
set gained [dict create]
foreach input $inputs {
  set reference [lrange $input 2 end]
  set kind [lindex $reference 0]
  set name [lindex $reference 1]
  if {$kind eq "net" && ![dict exists $reused $name]} {
    set net [dict get $new_nets $name]
  } elseif {$kind eq "const"} {
    set net [tie_net [lindex $input 0] $name]
  } else {
    if {$kind eq "net"} {
      set keys [dict get $reused $name]
    } else {
      set signature [reference_signature $reference]
      set keys [expr {[dict exists $source_of_signature $signature] ? \
        [dict get $source_of_signature $signature] : [list $reference]}]
    }
    set net [choose_branch [lindex $input 0] $keys]
    dict set gained $net 1
  }
  [[dict get $created [lindex $input 0]] findITerm [lindex $input 1]] connect $net
}
set branch_inputs [expr {[dict get $level_counts 1] + [dict get $level_counts 2] + [dict get $level_counts 3]}]
puts "cone_patch: $branch_inputs cone inputs take a net that fed the old cones (level 1\
  [dict get $level_counts 1], level 2 [dict get $level_counts 2], level 3 [dict get $level_counts 3]),\
  [expr {$branch_inputs - [dict get $level_counts own]}] of them a buffered branch and\
  [dict get $level_counts own] the net on the source pin"
puts "cone_patch: [dict get $level_counts unread] cone inputs fall back to a source that the old cones never read"
foreach connection $connections {
  if {[string match "unread*" [lindex $connection 3]]} {
    puts "cone_patch: fallback to the source net: [join $connection {, }]"
  }
}

# Move the D pins to the new cones
set lost [dict create]
foreach drive $drives {
  set iterm [[dict get $instances [lindex $drive 0]] findITerm D]
  dict set lost [$iterm getNet] 1
  $iterm disconnect
  $iterm connect [dict get $new_nets [lindex $drive 2]]
}

# Sweep the old cells without loads
set swept {}
foreach inst [dict keys $dead] {
  lappend swept [plain [$inst getName]]
  foreach iterm [concat [signal_iterms $inst INPUT] [signal_iterms $inst OUTPUT]] {
    if {[$iterm getNet] ne "NULL"} {
      dict set lost [$iterm getNet] 1
    }
  }
  dict unset start_places $inst
  odb::dbInst_destroy $inst
}
set destroyed {}
set changed {}
foreach net [dict keys $lost] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    lappend destroyed [$net getName]
    odb::dbNet_destroy $net
  } else {
    lappend changed [$net getName]
  }
}
foreach net [dict keys $gained] {
  lappend changed [$net getName]
}
set changed [lsort -unique $changed]

# Check the patched connections
foreach name $changed {
  set net [$block findNet $name]
  if {[driver $net] eq ""} {
    stop "net $name has lost its driver"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    puts "cone_patch: note: net $name keeps its driver and no load"
  }
}
foreach cell $new_cells {
  foreach iterm [signal_iterms [dict get $created $cell] INPUT] {
    if {[$iterm getNet] eq "NULL"} {
      stop "$cell/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
puts "cone_patch: [llength $new_cells] cells copied and [llength $ties] tie cells added,\
  [dict size $dead] cone cells removed, [dict size $new_nets] nets added,\
  [llength $changed] existing nets changed, [llength $destroyed] nets removed"

# Aim each new cell at its connections
# A pin on an existing net pulls toward that net's pin nearest the cell's anchor, and new
# cells pull toward each other. A few rounds of averaging settle the aims.
set fixed_points [dict create]
set neighbours [dict create]
set new_insts [dict create]
foreach cell $new_cells {
  dict set new_insts [dict get $created $cell] $cell
}
foreach cell $new_cells {
  lassign [dict get $anchor $cell] anchor_x anchor_y
  set points {}
  foreach iterm [concat [signal_iterms [dict get $created $cell] INPUT] [signal_iterms [dict get $created $cell] OUTPUT]] {
    set nearest ""
    set nearest_distance 1e30
    foreach other [[$iterm getNet] getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq [dict get $created $cell] || [string match "${prefix}tie*" [$other_inst getName]]} {
        continue
      }
      if {[dict exists $new_insts $other_inst]} {
        dict lappend neighbours $cell [dict get $new_insts $other_inst]
        continue
      }
      lassign [center $other_inst] other_x other_y
      set distance [expr {abs($other_x - $anchor_x) + abs($other_y - $anchor_y)}]
      if {$distance < $nearest_distance} {
        set nearest [list $other_x $other_y]
        set nearest_distance $distance
      }
    }
    if {$nearest ne ""} {
      lappend points $nearest
    }
  }
  if {![llength $points]} {
    lappend points [list $anchor_x $anchor_y]
  }
  dict set fixed_points $cell $points
  dict set target $cell [list $anchor_x $anchor_y]
}
for {set round 0} {$round < 30} {incr round} {
  foreach cell $new_cells {
    set points [dict get $fixed_points $cell]
    if {[dict exists $neighbours $cell]} {
      foreach other [dict get $neighbours $cell] {
        lappend points [dict get $target $other]
      }
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set target $cell [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

# Read the slow corner and the flow's constraints
set lib_dir [file join $platform_dir lib NLDM]
foreach vt {L R SL} {
  foreach group {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SEQ_%s_220123.lib SIMPLE_%s_211120.lib.gz} {
    read_liberty [file join $lib_dir asap7sc7p5t_[string map [list %s ${vt}VT_SS_nldm] $group]]
  }
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_32x46} {
  read_liberty [file join $lib_dir $macro.lib]
}
read_sdc $sdc_path
set ::env(PLATFORM_DIR) $platform_dir
source [file join [file dirname [info script]] .. flow cts_wire_rc.tcl]

# Set the new cells at their aims
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 0 $rows]
set row_ys [lmap row $rows {lindex $row 0}]
set row_height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
foreach cell $new_cells {
  lassign [dict get $target $cell] target_x target_y
  set index [expr {max([lsearch -integer -bisect $row_ys [expr {int($target_y)}]], 0)}]
  set inst [dict get $created $cell]
  $inst setOrient [lindex $rows $index 4]
  $inst setLocation [expr {int($target_x)}] [lindex $rows $index 0]
  $inst setPlacementStatus PLACED
}
foreach tie $ties {
  lassign $tie inst cell
  $inst setLocation {*}[[dict get $created $cell] getLocation]
  $inst setPlacementStatus PLACED
}

# Repair slew and load on the new nets
# The copied cells have synthesis sizes and no buffers, and some of their nets cross the block.
# Every other net is held by dont_touch while the resizer runs on placement estimates, and
# released after. Start cells are not held, because the resizer stops (RSZ-3006) at a net with
# a dont_touch load. It resizes only the drivers of the nets that it repairs, which are new.
set held_nets {}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets $net 1
  if {![string match "${prefix}*" [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
repair_design -slew_margin $slew_margin

# Tap the branches that still miss a limit
# A held branch whose new loads lie far from its old pins can miss slew or capacitance. The
# new loads then move behind a buffer at the branch's old pin nearest to them, so that the
# branch gains one close load and the resizer can repair the buffer's net.
proc limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match "*VIOLATED*" $line]} {
      stop "unparsed line of report_check_types: $line"
    }
  }
  return [lsort -unique $pins]
}
set changed_set [dict create]
foreach name $changed {
  dict set changed_set $name 1
}
set tapped [dict create]
foreach pin [limit_violators] {
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {$net eq ""} {
    stop "no net found for the violating pin $pin"
  }
  set db_net [sta::sta_to_db_net $net]
  if {[dict exists $changed_set [$db_net getName]]} {
    dict set tapped $db_net 1
  }
}
set tap_count 0
foreach db_net [dict keys $tapped] {
  set new_loads {}
  set x 0.0
  set y 0.0
  foreach iterm [$db_net getITerms] {
    if {[string match "${prefix}*" [[$iterm getInst] getName]] && [$iterm getIoType] eq "INPUT"} {
      lappend new_loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lassign [center [$iterm getInst]] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
  }
  set x [expr {$x / [llength $new_loads]}]
  set y [expr {$y / [llength $new_loads]}]
  set nearest ""
  set nearest_distance 1e30
  foreach iterm [$db_net getITerms] {
    set inst [$iterm getInst]
    if {[string match "${prefix}*" [$inst getName]]} {
      continue
    }
    lassign [center $inst] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest [list [expr {$other_x / $dbu}] [expr {$other_y / $dbu}]]
      set nearest_distance $distance
    }
  }
  set sta_net [get_nets -quiet [$db_net getName]]
  if {$sta_net eq ""} {
    stop "the timer does not find net [$db_net getName]"
  }
  set name "${prefix}tap[incr tap_count]"
  $db_net setDoNotTouch 0
  insert_buffer -net $sta_net -load_pins $new_loads -buffer_cell BUFx2_ASAP7_75t_SL \
    -location $nearest -buffer_name $name -net_name "${name}_net"
  $db_net setDoNotTouch 1
  puts [format "cone_patch: tapped %s for %d new loads at (%.1f, %.1f) um" [$db_net getName] \
    [llength $new_loads] {*}$nearest]
}
# The buffer command may add a number to the names given, so the taps are found by prefix.
set taps {}
foreach inst [$block getInsts] {
  if {[string match "${prefix}tap*" [$inst getName]]} {
    lappend taps $inst
  }
}
if {[llength $taps] != $tap_count} {
  stop "found [llength $taps] of $tap_count taps"
}
if {$tap_count} {
  estimate_parasitics -placement
  repair_design -slew_margin $slew_margin
}
set left [limit_violators]
puts "cone_patch: [llength $left] pins miss a slew or capacitance limit after repair on estimates"
foreach pin $left {
  puts "cone_patch: still over a limit: $pin"
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Name the repair's buffers and nets
set repair_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places $inst] || [string match "${prefix}*" [$inst getName]]} {
    continue
  }
  if {![$inst rename "${prefix}repair[expr {[llength $repair_insts] + 1}]"]} {
    stop "cannot rename [$inst getName]"
  }
  lappend repair_insts $inst
}
set repair_nets 0
foreach net [$block getNets] {
  if {[dict exists $start_nets $net]} {
    continue
  }
  if {![string match "${prefix}*" [$net getName]]} {
    incr repair_nets
    if {![$net rename "${prefix}repair${repair_nets}_net"]} {
      stop "cannot rename net [$net getName]"
    }
  }
  dict set new_nets [$net getName] $net
}
set resized 0
foreach cell $new_cells {
  if {[[[dict get $created $cell] getMaster] getName] ne [dict get $masters $cell]} {
    incr resized
  }
}
puts "cone_patch: repair added [llength $repair_insts] buffers and [llength $taps] taps,\
  and resized $resized new cells"

# Index the rows
# Each row keeps its blocking cells (all but fill) as merged intervals, and its fill cells,
# so that a gap can be found near any point.
proc merge_intervals {list} {
  set merged {}
  foreach interval [lsort -integer -index 0 $list] {
    lassign $interval low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}
set blockers [dict create]
set fills [dict create]
foreach inst [dict keys $start_places] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set is_fill [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
  for {set index [expr {max([lsearch -integer -bisect $row_ys [$box yMin]], 0)}]} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] row_low row_high
    if {$row_low >= [$box yMax]} {
      break
    }
    if {$row_high <= [$box yMin]} {
      continue
    }
    if {$is_fill} {
      dict lappend fills $index [list [$box xMin] [$box xMax] $inst]
    } else {
      dict lappend blockers $index [list [$box xMin] [$box xMax]]
    }
  }
}
dict for {index list} $blockers {
  dict set blockers $index [merge_intervals $list]
}
proc occupied_row {index} {
  global blockers fills
  set list [expr {[dict exists $blockers $index] ? [dict get $blockers $index] : {}}]
  if {[dict exists $fills $index]} {
    foreach fill [dict get $fills $index] {
      lappend list [lrange $fill 0 1]
    }
  }
  return [merge_intervals $list]
}
set occupied [dict create]
foreach index [lsort -unique [concat [dict keys $blockers] [dict keys $fills]]] {
  dict set occupied $index [occupied_row $index]
}

# Find the nearest gap of a width in one row
# Returns {cost x} or {}. The scan runs outward from the aim and stops once the gaps lie
# further away than the best found.
proc row_gap {index width aim_x aim_y best_cost intervals} {
  global rows
  lassign [lindex $rows $index] row_low row_high row_left row_right orient site
  set dy [expr {abs(($row_low + $row_high) / 2.0 - $aim_y)}]
  if {$dy >= $best_cost} {
    return {}
  }
  set edges [list [list $row_left $row_left]]
  if {[dict exists $intervals $index]} {
    lappend edges {*}[dict get $intervals $index]
  }
  lappend edges [list $row_right $row_right]
  set starts [lmap edge $edges {lindex $edge 0}]
  set middle [expr {max([lsearch -integer -bisect $starts [expr {int($aim_x)}]], 0)}]
  set best {}
  for {set step 0} {1} {incr step} {
    set left [expr {$middle - $step}]
    set right [expr {$middle + $step}]
    if {$left < 0 && $right >= [llength $edges] - 1} {
      break
    }
    set progressed 0
    foreach gap [lsort -unique [list $left $right]] {
      if {$gap < 0 || $gap >= [llength $edges] - 1} {
        continue
      }
      set low [expr {max([lindex $edges $gap 1], $row_left)}]
      set high [expr {min([lindex $edges [expr {$gap + 1}] 0], $row_right)}]
      set edge_distance [expr {$aim_x < $low ? $low - $aim_x : ($aim_x > $high ? $aim_x - $high : 0)}]
      if {$edge_distance + $dy < $best_cost} {
        set progressed 1
      }
      set low [expr {$row_left + int(ceil(double($low - $row_left) / $site)) * $site}]
      if {$high - $low < $width} {
        continue
      }
      set x [expr {$row_left + int(round(($aim_x - $width / 2.0 - $row_left) / double($site))) * $site}]
      set x [expr {min(max($x, $low), $low + (($high - $low - $width) / $site) * $site)}]
      set cost [expr {abs($x + $width / 2.0 - $aim_x) + $dy}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $cost $x]
      }
    }
    if {!$progressed && $step > 0} {
      break
    }
  }
  return $best
}

proc find_gap {width aim_x aim_y limit intervals} {
  global rows row_ys row_height
  set center_row [expr {max([lsearch -integer -bisect $row_ys [expr {int($aim_y)}]], 0)}]
  set best {}
  set best_cost $limit
  for {set reach 0} {$reach < [llength $rows] && $reach * $row_height <= $best_cost} {incr reach} {
    foreach index [lsort -unique [list [expr {$center_row - $reach}] [expr {$center_row + $reach}]]] {
      if {$index < 0 || $index >= [llength $rows]} {
        continue
      }
      set gap [row_gap $index $width $aim_x $aim_y $best_cost $intervals]
      if {$gap ne ""} {
        set best_cost [lindex $gap 0]
        set best [list $index [lindex $gap 1] $best_cost]
      }
    }
  }
  return $best
}

# Put a cell into the nearest gap
# The space of the swept cells and other gaps without fill are taken when they lie within
# free_reach of the aim. Otherwise the fill under the chosen spot is marked for removal.
set free_reach [expr {5 * $dbu}]
set removed_fills [dict create]
proc place_cell {inst aim_x aim_y} {
  global rows blockers fills occupied removed_fills free_reach
  set width [[$inst getMaster] getWidth]
  set best [find_gap $width $aim_x $aim_y $free_reach $occupied]
  if {$best eq ""} {
    set best [find_gap $width $aim_x $aim_y 1e30 $blockers]
  }
  if {$best eq ""} {
    stop "no gap for [$inst getName]"
  }
  lassign $best index x cost
  lassign [lindex $rows $index] row_low row_high row_left row_right orient
  $inst setOrient $orient
  $inst setLocation $x $row_low
  $inst setPlacementStatus PLACED
  set list [expr {[dict exists $blockers $index] ? [dict get $blockers $index] : {}}]
  lappend list [list $x [expr {$x + $width}]]
  dict set blockers $index [merge_intervals $list]
  if {[dict exists $fills $index]} {
    set kept {}
    foreach fill [dict get $fills $index] {
      lassign $fill fill_left fill_right fill_inst
      if {$fill_right > $x && $fill_left < $x + $width} {
        dict set removed_fills $fill_inst 1
      } else {
        lappend kept $fill
      }
    }
    dict set fills $index $kept
  }
  dict set occupied $index [occupied_row $index]
  return $cost
}

# Place the new cells
set displacement 0.0
set worst_displacement 0.0
foreach cell $new_cells {
  set cost [place_cell [dict get $created $cell] {*}[dict get $target $cell]]
  set displacement [expr {$displacement + $cost}]
  set worst_displacement [expr {max($worst_displacement, $cost)}]
}
foreach tie $ties {
  lassign $tie inst cell
  place_cell $inst {*}[center [dict get $created $cell]]
}
foreach inst [concat $repair_insts $taps] {
  lassign [$inst getLocation] x y
  place_cell $inst [expr {$x + [[$inst getMaster] getWidth] / 2.0}] $y
}
puts [format "cone_patch: copied cells lie %.2f um from their aims on average, %.2f um at most" \
  [expr {$displacement / [llength $new_cells] / $dbu}] [expr {$worst_displacement / $dbu}]]

# Remove the fill under the new cells
set removed_filler 0
set removed_decap 0
foreach inst [dict keys $removed_fills] {
  if {[string match DECAP* [[$inst getMaster] getName]]} {
    incr removed_decap
  } else {
    incr removed_filler
  }
  dict unset start_places $inst
  odb::dbInst_destroy $inst
}
puts "cone_patch: removed $removed_filler filler and $removed_decap decap cells under the new cells"

# Legalise the new cells alone
# Every other placed cell is locked for detailed placement and given its own status back after.
foreach inst [dict keys $start_places] {
  if {[$inst isPlaced] && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst place} $start_places {
  $inst setPlacementStatus [lindex $place 2]
}
if {[catch {check_placement -verbose} message]} {
  stop "check_placement: $message"
}

# Check that the start stayed put
set moved 0
dict for {inst place} $start_places {
  if {[$inst getLocation] ne [lindex $place 0] || [$inst getOrient] ne [lindex $place 1] \
    || [[$inst getMaster] getName] ne [lindex $place 3]} {
    puts "cone_patch: [$inst getName] moved or changed from [lindex $place 0] to [$inst getLocation]"
    incr moved
  }
}
if {$moved} {
  stop "$moved cells of the start moved or changed master"
}
set register_d [dict create]
foreach register $registers {
  dict set register_d [dict get $instances $register] 1
}
set rewired 0
dict for {inst pins} $guarded {
  set now [pin_nets $inst]
  if {[dict exists $register_d $inst]} {
    dict unset pins D
    dict unset now D
  }
  if {$now ne $pins} {
    puts "cone_patch: [$inst getName] changed its pins from $pins to $now"
    incr rewired
  }
}
if {$rewired} {
  stop "$rewired registers, macros or clock cells changed their pins"
}
puts "cone_patch: no start cell moved, and every register, macro and clock cell keeps its pins"

# Connect the supplies of the new cells
global_connect
set added_insts [concat [dict values $created] [lmap tie $ties {lindex $tie 0}] $repair_insts $taps]
foreach inst $added_insts {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      stop "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

# Write the patched database and the lists for routing
write_db [file join $out_dir eco_placed.odb]
file copy -force $sdc_path [file join $out_dir eco_placed.sdc]
set stream [open [file join $out_dir eco_nets.txt] w]
foreach net [lsort [dict keys $new_nets]] {
  puts $stream "$net new"
}
foreach net $changed {
  if {[$block findNet $net] ne "NULL"} {
    puts $stream "$net changed"
  }
}
close $stream
set stream [open [file join $out_dir eco_removed_nets.txt] w]
puts $stream [join [lsort $destroyed] \n]
close $stream
set stream [open [file join $out_dir eco_removed_cells.txt] w]
puts $stream [join [lsort $swept] \n]
close $stream
set stream [open [file join $out_dir eco_inputs.txt] w]
foreach connection $connections {
  puts $stream [join $connection "  "]
}
close $stream
puts "cone_patch: wrote eco_placed.odb, eco_placed.sdc, eco_nets.txt, eco_removed_nets.txt, eco_removed_cells.txt\
  and eco_inputs.txt in $out_dir"

puts "cone_patch: cells added [llength $added_insts] ([llength $new_cells] copied, [llength $ties] ties,\
  [llength $repair_insts] repair buffers, [llength $taps] taps)"
puts "cone_patch: cells removed [expr {[dict size $dead] + $removed_filler + $removed_decap}]\
  ([dict size $dead] cone cells, $removed_filler filler, $removed_decap decap)"
puts "cone_patch: nets with changed pins [expr {[dict size $new_nets] + [llength $changed]}]\
  ([dict size $new_nets] new, [llength $changed] existing), nets removed [llength $destroyed]"
puts "cone_patch: PASS"
