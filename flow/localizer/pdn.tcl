# ==========================================================================
# pdn.tcl : power grid of the localizer top level
# ==========================================================================

source $::env(LEVEL_DIR)/geometry.tcl

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Standard cell grid, TopMetal1 straps as the supply pins
# --------------------------------------------------------------------------

lassign $floorplan::metal4_strap    metal4_width    metal4_pitch    metal4_offset
lassign $floorplan::metal5_strap    metal5_width    metal5_pitch    metal5_offset
lassign $floorplan::topmetal1_strap topmetal1_width topmetal1_pitch topmetal1_offset

define_pdn_grid -name top -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid top -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid top -layer Metal4    -width $metal4_width    -pitch $metal4_pitch    -offset $metal4_offset
add_pdn_stripe -grid top -layer Metal5    -width $metal5_width    -pitch $metal5_pitch    -offset $metal5_offset
add_pdn_stripe -grid top -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $topmetal1_offset
add_pdn_connect -grid top -layers {Metal1 Metal4}
add_pdn_connect -grid top -layers {Metal4 Metal5}
add_pdn_connect -grid top -layers {Metal5 TopMetal1}

# --------------------------------------------------------------------------
# SRAMs: Metal5 across their Metal4 supply pins
# --------------------------------------------------------------------------

lassign $floorplan::sram_strap sram_width sram_pitch sram_offset

define_pdn_grid -macro -name sram -voltage_domains CORE -grid_over_boundary \
  -cells [list $floorplan::line_master $floorplan::spot_master]
add_pdn_stripe -grid sram -layer Metal5 -width $sram_width -pitch $sram_pitch -offset $sram_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# --------------------------------------------------------------------------
# Tiles: TopMetal1 straps land on their Metal5 supply pins
# --------------------------------------------------------------------------

# The core grid keeps a halo from the tiles' north and south edges. Its Metal4 straps
# ended 0.76 um short of the south edge of T0 and T1, under five of their pins, whose
# wires could then reach the pin only by a jog across the next pin's track (five Metal4
# shorts in top run 21). The west and east edges get none: with a halo there the 20 um
# channel between two tiles kept too little room for a Metal5 strap (PDN-0179).
define_pdn_grid -macro -name tile -voltage_domains CORE -grid_over_boundary \
  -cells $floorplan::tile_master -halo $floorplan::tile_grid_halo
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}
