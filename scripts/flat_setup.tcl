# ==========================================================================
# flat_setup.tcl : top and tile netlists linked flat in sta
# ==========================================================================

proc flat_fail {message} {
  puts "FAIL flat: $message"
  exit 1
}

foreach name {FLAT_CORNER FLAT_MODE FLAT_TOP_NETLIST FLAT_TILE_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    flat_fail "$name is not set"
  }
}
set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
set root   [file normalize [file dirname [info script]]/..]

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# one corner a session, so that no view mixes the corners' delays
set cell_suffix  [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_suffix  [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set cell_library $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_suffix.lib
set sram_folder  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [list $cell_library]
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  lappend libraries $sram_folder/${sram}_$sram_suffix.lib
}
foreach library $libraries {
  if {![file readable $library]} {
    flat_fail "cannot read $library"
  }
  read_liberty $library
}

# --------------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------------

# The tile is read as its netlist, never as its Liberty view, so that the
# paths inside every copy are timed with the top's clock tree.
foreach netlist [list $::env(FLAT_TILE_NETLIST) $::env(FLAT_TOP_NETLIST)] {
  if {![file readable $netlist]} {
    flat_fail "cannot read $netlist"
  }
  read_verilog $netlist
}
if {![link_design localizer]} {
  flat_fail "localizer does not link"
}

set tiles {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "fit_tile"} {
    lappend tiles [get_full_name $cell]
  }
}
if {[llength $tiles] != 4} {
  flat_fail "expected four fit_tile instances, found [llength $tiles]"
}
if {[llength [get_cells -hierarchical -filter "ref_name == fit_tile"]] != 4} {
  flat_fail "fit_tile did not link as a netlist"
}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

set parasitics none
if {[info exists ::env(FLAT_TOP_SPEF)] && $::env(FLAT_TOP_SPEF) ne ""} {
  foreach spef [list $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE_SPEF)] {
    if {![file readable $spef]} {
      flat_fail "cannot read $spef"
    }
  }
  read_spef $::env(FLAT_TOP_SPEF)
  foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
  }
  set parasitics spef
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# The mean-arrival references in the SDC need the tree flag before it is read.
set ::clock_tree_built [expr {[info exists ::env(FLAT_PROPAGATED)] && $::env(FLAT_PROPAGATED) eq "1"}]
cd $root
read_sdc $root/constraints/localizer.$mode.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
puts "flat: $mode at $corner, [llength $tiles] tiles, parasitics $parasitics,\
  clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
