# ==========================================================================
# eco_timing.tcl : timing repair on the routed tile
# ==========================================================================

# Placement parasitics hide some long single-fanout wires that extraction
# finds (118 fF behind an a221oi_1 in tile run 8), so the routed database is
# repaired once more with sign-off's own parasitics and rerouted in place.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_db $::env(ROUTED_ODB)

# port net names, as eco.tcl gives them
set block [ord::get_db_block]
foreach port {scan_in[0] scan_in[1] scan_out[0] scan_out[1]} {
  regsub -all {[][]} $port {} suffix
  set port_net [[$block findBTerm $port] getNet]
  if { [$port_net getName] ne $port } {
    set named [$block findNet $port]
    if { $named ne "NULL" } {
      $named rename ${suffix}_chain
    }
    $port_net rename $port
  }
}

set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(LAYER_PARASITICS_FILE)

# repair
set_dont_use [concat sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2]

# Port registers and their buffers are left as they are. They fill a strip under the
# pins, where the first repair of tile run 13r found no room within 90 um for 8 resized
# registers, and the ones it moved out of the strip broke the port skew limit.
source $::env(TILE_FLOW)/port_register_list.tcl
set port_cells {}
set port_names [dict create]
foreach pin [port_register_list $block] {
  foreach inst [concat [lindex $pin 1] [lindex $pin 2]] {
    lappend port_cells [get_cells [$inst getName]]
    dict set port_names [$inst getName] 1
  }
}
set_dont_touch $port_cells
puts "eco: [llength $port_cells] port registers and buffers left untouched"
remove_fillers

# placement and connections before the repair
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

# Placement estimates first, so that every net the repair changes is
# estimated again, then sign-off's extraction over them. With the
# extraction alone, a resized cell's nets had no parasitics: tile run 9g
# read +0.150 ns before routing and -0.002 ns at sign-off. Estimates made
# once the incremental route had started stopped the second round of tile
# run 10 with RSZ-0074.
estimate_parasitics -placement
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -violators
global_route -start_incremental
# repair_design stops with RSZ-3006 where it would put a buffer ahead of a
# net's loads and one of them is a port cell, which is held (a scan flop's
# output net into output5360 in the second round of tile run 15). Such a
# net is held as well, reported, and the repair is run again; sign-off's
# electrical checks judge what it keeps.
set held_nets 0
while { 1 } {
  utl::teeStringBegin
  set failed [catch { repair_design -slew_margin 10 -cap_margin 10 } message]
  set log [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  if { ![regexp {RSZ-3006} $message] || $held_nets >= 10 } {
    error $message
  }
  if { ![regexp {RSZ-3006\] Failed to insert buffer before loads for net (\S+)} $log -> held] } {
    error "eco: RSZ-3006 without a net name in the log"
  }
  set_dont_touch [get_nets $held]
  incr held_nets
  puts "eco: repair_design could not buffer ahead of a port cell on $held, net held and repair run again"
}

# A net that only constants reach has no timing paths, and repair_design
# leaves it alone, but sign-off holds its slew to the limit (a nand3_1 into
# 40 loads in tile run 9). Each such net gets one buffer for all its loads.
sta::with_output_to_variable slew_report { report_check_types -max_slew -violators }
set slow_nets {}
foreach line [split $slew_report "\n"] {
  if { [regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name] } {
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
      set inst [$block findInst [regsub -all {([][])} $inst_name {\\\1}]]
    }
    if { $inst eq "NULL" } {
      error "eco: no instance $inst_name in the slew report"
    }
    lappend slow_nets [[[$inst findITerm $pin_name] getNet] getName]
  }
}
set slew_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set count 0
foreach name [lsort -unique $slow_nets] {
  set net [$block findNet $name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if { $driver eq "" || [llength $loads] < 2 } {
    continue
  }
  set buffer [odb::dbInst_create $block $slew_buffer slew_buffer_$count]
  set buffered [odb::dbNet_create $block slew_net_$count]
  incr count
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
global_connect
puts "eco: $count buffers on nets over the slew limit"

# Buffer removal is off, because it undid the fanout repair above and left a
# nand3_1 driving 41 loads in the first repair of tile run 8.
# The flow's rebuffer chains stay, because removing buffers from routed nets
# stops the incremental router (GRT-0703 in tile run 9). Rerouting the
# repaired nets cost 0.08 ns in run 9 (+0.051 ns before, -0.031 ns at
# sign-off), so the setup margin covers it.
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_passes 50 -skip_buffer_removal

# Chains of rebuffer cells that this round made are removed: their nets are new, so no
# routed net loses a buffer. Left in, tile run 13's first round strung 41 buf_1 cells on
# one side path of the Jacobian multiplier, all at one point, which legalization spread
# and sign-off read at -5.391 ns.
proc remove_new_buffer_chains { before } {
  set chain {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![string match rebuffer* $name] || [dict exists $before $name] } {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if { $input eq "NULL" || $output eq "NULL" || [llength [$output getITerms]] != 2 } {
      continue
    }
    foreach iterm [$input getITerms] {
      if { [$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]
           && ![dict exists $before [[$iterm getInst] getName]] } {
        lappend chain $name
      }
    }
  }
  puts "eco: [llength $chain] new rebuffer cells in chains removed"
  if { [llength $chain] > 0 } {
    remove_buffers {*}$chain
  }
}
remove_new_buffer_chains $before_cells
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_passes 20 -skip_buffer_removal \
  -sequence "sizeup,swap"
# The second pass can stop with RSZ-0074 on a net whose global route the
# round before left short of its pins (tile run 11, second round, after the
# setup repair had reached +0.080 ns). The repair already made is kept.
if { [catch { repair_design -slew_margin 10 -cap_margin 10 } message] } {
  if { ![string match "*RSZ-0074*" $message] } {
    error $message
  }
  puts "eco: second electrical repair stopped ($message), repair so far kept"
}
repair_timing -hold -hold_margin 0.10
# antenna diodes beside the gates on the tile's inputs
source $::env(TILE_FLOW)/input_diodes.tcl
# legalization
source flow/common/eco_legalize.tcl
# Port cells stay in place as neighbours too: freed, two port registers found no room
# within 30 um and a port buffer moved 73 um in tile run 14's first round.
eco::legalize $before_cells $::env(ECO_NEIGHBOUR_RADIUS) $::env(ECO_MAX_DISPLACEMENT) $port_names
check_placement -verbose
puts "eco: after repair, before routing"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Nets whose pins were added, removed, moved or resized lose their wires, so
# that the detailed router routes them again from the incremental guides.
# So do the nets of every cell that abuts one of those.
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
    set inst [$iterm getInst]
    set name [$inst getName]
    if { $changed || [dict exists $abutting $name] } {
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
# A few gcells over capacity are left to the detailed router: the incremental route
# of 2,141 nets stopped with GRT-0232 in a trial on tile run 13.
global_route -end_incremental -allow_congestion


# Antennas are repaired after detailed routing, in the rounds below. Diodes
# inserted on the global route, before it, stopped the tile's detailed
# route twice in run 11 with DRT-1231 at scan flops' SCD pins beside them.
# The global-route estimate is not read here, because after the incremental
# route it stopped the top's repair with EST-0005.

# route
# A route that leaves markers stops the stage, since a second detailed
# route in the same session did not converge (3,718 markers in tile run 11
# after a DRT-1231 stop).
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

# Antennas that detailed routing left get further rounds. A round that the
# router refuses leaves the database of the round before it.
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
