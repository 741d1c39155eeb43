# ==========================================================================
# pdn.tcl : power grid of the fitting tile
# ==========================================================================

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# grid
# Metal5 straps are the tile's supply pins. The top's TopMetal1 straps cross the tile and
# drop onto them, so nothing of the grid reaches above Metal5.
define_pdn_grid -name tile -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid tile -layer Metal1 -width 0.44  -followpins
add_pdn_stripe -grid tile -layer Metal4 -width 1.60  -pitch 40.32 -offset 10.08 -spacing 3.84
add_pdn_stripe -grid tile -layer Metal5 -width 1.60  -pitch 40.32 -offset 10.08 -spacing 3.84
add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}
