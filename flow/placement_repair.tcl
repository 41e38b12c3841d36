# Setup repair after placement

# Repair setup before legalization
# The stock flow repairs setup only after the clock tree. Repairing on the placed
# netlist as well lets the trial placement be judged against the period, and gives
# the tree stage fewer paths to mend.
repair_timing -setup -setup_margin 0 -repair_tns 100 \
  -sequence unbuffer,sizeup,swap,vt_swap,buffer

# Report what remains
report_worst_slack -max
report_tns

# Buffer the scan ports
# Stitching joins scan_in and scan_out to the chains after the stock port buffering, so a chain's
# first SI and last QN would meet the pins bare. Each such port gets a buffer of its own at the pin.
set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffered 0
foreach bterm [$block getBTerms] {
  if { ![string match {scan_in*} [$bterm getName]] && ![string match {scan_out*} [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 1 && [llength [$net getBTerms]] == 1
       && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]] } {
    continue
  }
  set buffer [odb::dbInst_create $block $port_master "scan_port_buffer_$buffered"]
  set pin_box [$bterm getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  # The port keeps its net and name; its cells move to a new inner net behind the buffer
  set inner_net [odb::dbNet_create $block "scan_port_net_$buffered"]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner_net
  }
  if { [$bterm getIoType] == "INPUT" } {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $net
  }
  incr buffered
}
global_connect
puts "Buffered $buffered scan ports"
