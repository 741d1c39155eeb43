# ==========================================================================
# export_netlist.tcl : netlist and estimated parasitics from a database
# ==========================================================================

# Inputs come from the environment, so the same script serves every stage.
foreach name {EXPORT_DATABASE EXPORT_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL export: $name is not set"
    exit 1
  }
}
if {![file readable $::env(EXPORT_DATABASE)]} {
  puts "FAIL export: cannot read $::env(EXPORT_DATABASE)"
  exit 1
}

read_db $::env(EXPORT_DATABASE)
set block [ord::get_db_block]
puts "export: [$block getName] with [llength [$block getInsts]] instances from $::env(EXPORT_DATABASE)"

file mkdir [file dirname $::env(EXPORT_NETLIST)]
write_verilog $::env(EXPORT_NETLIST)

# --------------------------------------------------------------------------
# Estimated parasitics
# --------------------------------------------------------------------------

# Placement-based estimates stand in for extraction until the level is
# routed. Liberty is needed only for the pin capacitances.
if {[info exists ::env(EXPORT_SPEF)] && $::env(EXPORT_SPEF) ne ""} {
  foreach library $::env(EXPORT_LIBERTY) {
    read_liberty $library
  }
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(EXPORT_SPEF)
  puts "export: estimated parasitics in $::env(EXPORT_SPEF)"
}
exit 0
