# ==========================================================================
# eco.tcl : routed-database fixes after the final stage
# ==========================================================================

# port net names
# Databases built before port_buffers.tcl renamed the nets carry each scan input's
# chain net under the port's name, which the netlist writer merges with the port.
# Only names change, so the wires and the GDS stay as they are.
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set renamed 0
foreach port {scan_in[0] scan_in[1] scan_out[0] scan_out[1]} {
  regsub -all {[][]} $port {} suffix
  set port_net [[$block findBTerm $port] getNet]
  if { [$port_net getName] eq $port } {
    continue
  }
  set named [$block findNet $port]
  if { $named ne "NULL" } {
    $named rename ${suffix}_chain
  }
  $port_net rename $port
  incr renamed
}
puts "eco: $renamed port nets renamed"
write_db $::env(DESIGN_ODB)
write_verilog $::env(DESIGN_NETLIST)
