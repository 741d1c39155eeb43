# ==========================================================================
# supply_check.tcl : supply connections of every cell
# ==========================================================================

global_connect

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      utl::warn FLW 911 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net."
      incr unconnected
    }
  }
}
if { $unconnected > 0 } {
  utl::error FLW 912 "$unconnected supply pins are unconnected."
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}
