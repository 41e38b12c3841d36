# Bad databases for the report scripts

set source_path $::env(ODB)
set out_dir $::env(OUT)
file mkdir $out_dir

proc open_copy {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return $db
}
proc hold_buffers {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Leave one hold buffer driving nothing
set db [open_copy $source_path]
set block [[$db getChip] getBlock]
set victim [lindex [hold_buffers $block] 0]
[$victim findITerm Y] disconnect
odb::write_db $db [file join $out_dir hold_unclassified.odb]
puts "make_bad_databases: [$victim getName] drives nothing in hold_unclassified.odb"
odb::dbDatabase_destroy $db

# Close two chained hold buffers into a loop
# Neither buffer is then a chain head, so the ledger's sum falls short of the total.
set db [open_copy $source_path]
set block [[$db getChip] getBlock]
set pair {}
foreach inst [hold_buffers $block] {
  set driver ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match hold* [$driver getName]]} {
    set pair [list $driver $inst]
    break
  }
}
if {![llength $pair]} {
  puts "make_bad_databases: no two chained hold buffers in $source_path"
  exit 1
}
lassign $pair first second
set input [$first findITerm A]
$input disconnect
$input connect [[$second findITerm Y] getNet]
odb::write_db $db [file join $out_dir hold_loop.odb]
puts "make_bad_databases: [$first getName] and [$second getName] form a loop in hold_loop.odb"
odb::dbDatabase_destroy $db

# Move RVT cells to SLVT past the 35% limit
set db [open_copy $source_path]
set block [[$db getChip] getBlock]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_R$} $name _SL twin]} {
    continue
  }
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
  if {$swapped >= 80000} {
    break
  }
}
odb::write_db $db [file join $out_dir slvt_heavy.odb]
puts "make_bad_databases: $swapped RVT cells made SLVT in slvt_heavy.odb"
odb::dbDatabase_destroy $db
