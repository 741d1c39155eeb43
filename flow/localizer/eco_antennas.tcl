# ==========================================================================
# eco_antennas.tcl : diodes beside macro inputs on the routed top
# ==========================================================================

# The strict antenna check of top run 26r5 (scripts/antenna_strict.py) found
# eleven gates over the kit's ratio of 200 in the merged GDS: eight inside
# SRAM layouts and two inside the tile's, each behind a long top-level run
# on Metal3 or Metal4 to a macro input, and one buffer on such a net. None of
# these nets has a diode that a metal up to the failing step joins: the SRAM
# nets have none, the diode of u_tile0's scan_in[0] stayed on the net ahead
# of the scan delay cells that the first repair round put at the chain's
# driver, 714 um away, and the diode of u_tile0's job_amplitude[19] joins
# the net only on Metal5, over a jog from its Metal2-to-Metal4 stack to the
# pin's Metal4 track. The tile's own wiring from that pin to its gate already
# reaches a ratio of 195, so 2.5 um of top-level Metal4 breaks the rule.
#
# This round places an sg13g2_antennanp beside each input that
# antenna_targets.txt lists, on the pin's side of the macro and with its
# pin under the macro pin, so that the router joins it on the pin's own
# layer or below, and routes the touched nets again. It makes no other edit;
# timing is repaired only where the round leaves a miss.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
define_corners slow typ fast
foreach corner {slow typ fast} {
  set variable LIBS_[string toupper $corner]
  if { ![info exists ::env($variable)] || [llength $::env($variable)] == 0 } {
    error "eco: no Liberty files given in $variable"
  }
  foreach lib $::env($variable) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ROUTED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(LAYER_PARASITICS_FILE)

source $::env(LEVEL_DIR)/fastroute.tcl
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal5 0.05

set_dont_use [concat sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2]
remove_fillers

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set before_pins [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL" } {
    dict set before_pins [$net getName] [net_pins $net]
  }
}

global_route -start_incremental -allow_congestion

proc load_parasitics {} {
  estimate_parasitics -placement
  foreach corner {slow typ fast} {
    set variable SPEF_[string toupper $corner]
    if { ![file exists $::env($variable)] } {
      error "eco: no parasitics at $::env($variable)"
    }
    read_spef -corner $corner $::env($variable)
  }
}
load_parasitics
puts "eco: before the edits"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# --------------------------------------------------------------------------
# Diodes beside the listed inputs
# --------------------------------------------------------------------------

proc find_instance { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    set inst [$::block findInst [regsub -all {([][])} $name {\\\1}]]
  }
  return $inst
}

proc read_targets { path } {
  if { ![file exists $path] } {
    error "eco: no target list at $path"
  }
  set handle [open $path]
  set targets {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {#.*$} $line ""]]
    if { $line eq "" } {
      continue
    }
    if { [llength $line] != 3 } {
      error "eco: unparsed target line '$line'"
    }
    lappend targets $line
  }
  close $handle
  if { [llength $targets] == 0 } {
    error "eco: no targets in $path"
  }
  return $targets
}

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set site [expr { round(0.48 * $dbu) }]
set gap [expr { round(4 * $dbu) }]
# The diode's pin spans x = 0.38 to 1.05 um in the cell, so the cell starts
# 0.72 um left of the macro pin's centre, rounded to the site grid.
set pin_offset [expr { round(0.72 * $dbu) }]
set diodes 0
foreach target [read_targets $::env(ANTENNA_TARGETS)] {
  lassign $target inst_name pin_name layer
  set inst [find_instance $inst_name]
  if { $inst eq "NULL" } {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    error "eco: no connected pin $inst_name/$pin_name"
  }
  set net [$iterm getNet]
  set pin_box [$iterm getBBox]
  set edge [$inst getBBox]
  set x [expr { ([$pin_box xCenter] - $pin_offset) / $site * $site }]
  set y [$pin_box yCenter]
  set to_row [expr { min($y - [$edge yMin], [$edge yMax] - $y) }]
  set to_side [expr { min([$pin_box xCenter] - [$edge xMin], [$edge xMax] - [$pin_box xCenter]) }]
  if { $to_side < $to_row } {
    error "eco: $inst_name/$pin_name is on a left or right edge, which this round does not serve"
  }
  if { $y - [$edge yMin] < [$edge yMax] - $y } {
    set y [expr { [$edge yMin] - $gap - [$diode_master getHeight] }]
  } else {
    set y [expr { [$edge yMax] + $gap }]
  }
  set name eco_antenna_$diodes
  while { [$block findInst $name] ne "NULL" } {
    incr diodes
    set name eco_antenna_$diodes
  }
  set diode [odb::dbInst_create $block $diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
  puts [format "eco: %s beside %s/%s on %s (ratio exceeded from %s), at %.2f %.2f um" \
    $name $inst_name $pin_name [$net getName] $layer [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}
global_connect
puts "eco: $diodes diodes placed"

load_parasitics
puts "eco: after the edits, estimated on the touched nets"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
if { [sta::worst_slack -max] < 0 } {
  repair_timing -setup -skip_buffer_removal
}
if { [sta::worst_slack -min] < 0 } {
  repair_timing -hold
}

# --------------------------------------------------------------------------
# Legalization and routing of the touched nets
# --------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/common/eco_legalize.tcl
eco::legalize $before_cells $::env(ECO_NEIGHBOUR_RADIUS) $::env(ECO_MAX_DISPLACEMENT)
check_placement -verbose
foreach inst [$block getInsts] {
  if { [string match eco_antenna_* [$inst getName]] } {
    lassign [$inst getLocation] x y
    puts [format "eco: %s legalized at %.2f %.2f um" [$inst getName] \
      [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  }
}

set abutting [eco::rerouted_cells $before_cells]
set touched 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net getSigType] ni {SIGNAL CLOCK} || $wire eq "NULL" } {
    continue
  }
  set changed [expr { ![dict exists $before_pins [$net getName]]
                      || [dict get $before_pins [$net getName]] ne [net_pins $net] }]
  foreach iterm [$net getITerms] {
    if { $changed || [dict exists $abutting [[$iterm getInst] getName]] } {
      set changed 1
      break
    }
  }
  if { $changed } {
    odb::dbWire_destroy $wire
    incr touched
  }
}
puts "eco: $touched nets to route again"

global_route -end_incremental -allow_congestion -congestion_iterations 10

proc eco_route {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
  set report $::env(REPORTS_DIR)/eco_route_drc.rpt
  if { ![file exists $report] } {
    error "eco: no routing report at $report"
  }
  set handle [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  if { $markers > 0 } {
    error "eco: detailed routing left $markers markers ($report)"
  }
  puts "eco: detailed routing left no marker"
}
eco_route
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement
if { [check_antennas] } {
  puts "eco: the flow's antenna check finds nets over the rule after the round"
}
write_db $::env(ECO_ODB)
write_sdc $::env(ECO_SDC)
