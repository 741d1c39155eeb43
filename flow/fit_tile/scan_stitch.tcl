# ==========================================================================
# scan_stitch.tcl : scan chains after global placement
# ==========================================================================

source $::env(TILE_FLOW)/port_registers.tcl

# Chains are stitched by location onto the RTL's scan_in, scan_out and scan_en ports.
set_dft_config -max_chains 2 -clock_mixing clock_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern "scan_in\[{}\]" \
  -scan_out_name_pattern "scan_out\[{}\]"
execute_dft_plan
report_dft_plan

# RTL tie cells on scan_out
# execute_dft_plan moves each scan_out port onto its chain's last flop but leaves the
# RTL's tie cell on a dangling net of the port's name. The netlist writer would then
# short that tie onto the chain output, so dangling ties are removed.
set dangling {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match sg13g2_tie* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm getSigType] ne "SIGNAL" || $net eq "NULL" } {
      continue
    }
    if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      lappend dangling $inst $net
    }
  }
}
foreach {inst net} $dangling {
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "scan stitch: [expr {[llength $dangling] / 2}] dangling tie cells removed"

source $::env(TILE_FLOW)/port_buffers.tcl
