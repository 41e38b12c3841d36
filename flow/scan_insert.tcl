# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port == "NULL" } {
  error "scan_en port not found"
}
set scan_enable [$scan_enable_port getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# Swap every flop for its scan twin
# SDFH has more pins than DFFHQN, so swapMaster refuses it. Each flop is rebuilt under its
# own name instead. SI takes the flop's D net until the chains are stitched, which keeps the
# function whatever scan_en does and adds no net of thousands of pins for the placer to pull.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt] } {
    if { [string match "DFF*" $master_name] } {
      incr kept
      puts "Flop without a scan twin: [$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
  if { $scan_master == "NULL" } {
    error "No scan twin for [$inst getName] ($master_name)"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  if { [dict get $nets D] != "NULL" } {
    [$scan_flop findITerm SI] connect [dict get $nets D]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setDoNotTouch $dont_touch
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

if { $kept > 0 } {
  error "$kept flops have no scan twin"
}

# Read the constraints again
# An exception that named a swapped flop lost it with the old instance and would be
# written with an empty -from, so the timing state is cleared and the SDC read anew.
sta::clear_sta
read_sdc $::env(FLOW_SDC_FILE)
