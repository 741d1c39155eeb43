# ==========================================================================
# port_buffers.tcl : buffers on the scan ports
# ==========================================================================

# The flow buffers ports before the chains exist, when scan_in is unread and scan_out is
# a tie, so the chain ends meet the ports directly. Each gets a buffer at its pin.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster sg13g2_buf_4]
foreach {port direction} {scan_in[0] input scan_in[1] input scan_out[0] output scan_out[1] output} {
  set bterm [$block findBTerm $port]
  set chain_net [$bterm getNet]
  regsub -all {[][]} $port {} suffix
  set buffer [odb::dbInst_create $block $port_buffer ${suffix}_buffer]

  # The netlist names a port's net after the port, so the chain side gives up the name.
  if { [$chain_net getName] eq $port } {
    $chain_net rename ${suffix}_chain
  }
  set port_net [odb::dbNet_create $block $port]
  $bterm disconnect
  $bterm connect $port_net
  if { $direction eq "input" } {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $chain_net
  } else {
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm X] connect $port_net
  }
  set location [$bterm getFirstPinLocation]
  $buffer setLocation [lindex $location 1] [lindex $location 2]
  $buffer setPlacementStatus PLACED
}
global_connect
