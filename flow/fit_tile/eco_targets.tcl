# ==========================================================================
# eco_targets.tcl : reset tree of the routed tile
# ==========================================================================

# In test mode core_rst_n reaches every register with a reset through the
# reset multiplexer, within 6.0 ns of the top's pin. Tile run 14 takes 3.43 ns
# from its own pin through a buf_1 input buffer, an mux2_1 and a tree of
# 79 placement buffers, most of them buf_1, so the top has 1.7 ns left to
# cross 4.7 mm of die. The input buffer, the multiplexer and every buf_1 and
# buf_2 of the tree are upsized here, and only their nets are routed again.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_db $::env(ROUTED_ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(LAYER_PARASITICS_FILE)

set_dont_use [concat sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2]

source $::env(TILE_FLOW)/port_register_list.tcl
set port_names [dict create]
foreach pin [port_register_list $block] {
  foreach inst [concat [lindex $pin 1] [lindex $pin 2]] {
    dict set port_names [$inst getName] 1
  }
}
remove_fillers

# --------------------------------------------------------------------------
# Database before the edits
# --------------------------------------------------------------------------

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
  if { [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
    dict set before_pins [$net getName] [net_pins $net]
  }
}

estimate_parasitics -placement
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
puts "eco: before the edits"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -from [get_ports core_rst_n] -format end -group_path_count 3
global_route -start_incremental

# --------------------------------------------------------------------------
# Reset tree
# --------------------------------------------------------------------------

# The tree is followed from the port through buffers and the multiplexer
# that selects the pin in test mode, and ends at the registers.
set reset_port [$block findBTerm core_rst_n]
if { $reset_port eq "NULL" } {
  error "eco: no port core_rst_n"
}
set stronger [dict create sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_mux2_1 sg13g2_mux2_2]
set resized 0
set buffers 0
set frontier [list [$reset_port getNet]]
set seen [dict create]
while { [llength $frontier] > 0 } {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [dict exists $seen [$inst getName]] } {
        continue
      }
      if { [string match sg13g2_buf_* $master] } {
        incr buffers
      } elseif { ![string match sg13g2_mux2_* $master] } {
        continue
      }
      dict set seen [$inst getName] 1
      if { [dict exists $stronger $master] && ![dict exists $port_names [$inst getName]] } {
        $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
        incr resized
      }
      lappend next [[$inst findITerm X] getNet]
    }
  }
  set frontier $next
}
if { $buffers == 0 } {
  error "eco: no buffer found on the reset tree"
}
puts "eco: $buffers buffers and [expr { [dict size $seen] - $buffers }] multiplexers on the reset tree, $resized upsized"

estimate_parasitics -placement
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
puts "eco: after the edits, estimated on the resized cells' nets"
report_checks -from [get_ports core_rst_n] -format end -group_path_count 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# --------------------------------------------------------------------------
# Legalization and routing
# --------------------------------------------------------------------------

source flow/common/eco_legalize.tcl
eco::legalize $before_cells $::env(ECO_NEIGHBOUR_RADIUS) $::env(ECO_MAX_DISPLACEMENT) $port_names
check_placement -verbose

set abutting [eco::rerouted_cells $before_cells]
set touched 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net getSigType] ne "SIGNAL" || $wire eq "NULL" } {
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
global_route -end_incremental -allow_congestion

proc eco_route {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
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
write_db $::env(ECO_ODB)
write_sdc $::env(ECO_SDC)

set round 0
while { [check_antennas] && $round < 2 } {
  incr round
  remove_fillers
  if { [catch {
    repair_antennas
    eco_route
  } message] } {
    puts "eco: antenna round $round stopped, database of the round before kept: $message"
    break
  }
  filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
  global_connect
  check_placement
  write_db $::env(ECO_ODB)
  write_sdc $::env(ECO_SDC)
}
