# ==========================================================================
# eco_timing.tcl : timing and electrical repair on the routed top level
# ==========================================================================

# Global-route parasitics underestimate the top's long nets: top run 17
# signed off at -2.205 ns setup behind an o21ai_1 driving 255 fF of routed
# wire, with 146 pins over the slew limit and the line SRAMs' read
# registers at 389 fF. The routed database is repaired once more with
# sign-off's own extracted parasitics at all three corners, and only the
# touched nets are routed again.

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

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(LAYER_PARASITICS_FILE)

# Global-route capacity and layers as the route stage had them. The
# SRAM keep-outs, the TopMetal1 tracks and the tile antenna diodes are
# already in the routed database.
source $::env(LEVEL_DIR)/fastroute.tcl
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal5 0.05

set_dont_use [concat sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2]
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
  if { [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL" } {
    dict set before_pins [$net getName] [net_pins $net]
  }
}

# The incremental global route starts before the first edit, so that the
# nets added below get guides: started after them, it left the delay-cell
# and clock-buffer nets of top run 19 unrouted.
global_route -start_incremental -allow_congestion

# New cells and nets are numbered past those of an earlier round: the second
# round on top run 25 stopped when a name of the first round's was taken.
proc next_free {inst_prefix net_prefix index} {
  while { [$::block findInst ${inst_prefix}$index] ne "NULL"
          || [$::block findNet ${net_prefix}$index] ne "NULL" } {
    incr index
  }
  return $index
}

# tile scan inputs
# The tile's timing view takes its hold checks in functional mode, where the
# scan inputs have none. Flat timing of top run 17 read -0.336 ns of hold
# at the slow corner and -0.249 ns at the fast one from the last register of
# a top scan segment into each tile's first chain flop, so every tile scan
# input gets two delay cells (about 0.6 ns at the fast corner).
# A second round finds the first round's delay cells, in top run 25's second
# round behind the buffers that the first round's electrical repair had put
# on the way to the pin, so the driver is followed back through buffers, and
# new cells are numbered after the existing ones.
proc scan_input_delayed {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return 0
    }
    if { [string match eco_scan_delay* [$driver getName]] } {
      return 1
    }
    if { ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set delays 0
foreach inst [$block getInsts] {
  if { [string match eco_scan_delay_*_0 [$inst getName]] } {
    incr delays
  }
}
set first_delay $delays
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fit_tile" } {
    continue
  }
  foreach pin_name {scan_in[0] scan_in[1]} {
    set pin [$inst findITerm $pin_name]
    set net [$pin getNet]
    if { [scan_input_delayed $net] } {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      error "eco: no driver on [$net getName] into [$inst getName]/$pin_name"
    }
    lassign [[$driver getInst] getLocation] x y
    set input $net
    foreach stage {0 1} {
      set name eco_scan_delay_${delays}_$stage
      set cell [odb::dbInst_create $block $delay_cell $name]
      set output [odb::dbNet_create $block ${name}_net]
      [$cell findITerm A] connect $input
      [$cell findITerm X] connect $output
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      set input $output
    }
    $pin disconnect
    $pin connect $input
    incr delays
  }
}
global_connect
puts "eco: delay cells on [expr {$delays - $first_delay}] tile scan inputs"

# Parasitics: placement estimates first, so that every net the repair
# changes or adds is estimated again, then sign-off's extraction over them
# for every routed net. With the extraction alone, nets added by the
# repair had no parasitics, and top run 17e's new buffers were sized for
# no wire (a buf_1 into 272 fF). Global-route estimates stopped the repair
# with RSZ-0074 on a net that the congested route left partly unrouted.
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
puts "eco: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Clock pins over the slew target
# Sign-off holds clock-pin slew to 150 ps at the typical corner. In top run
# 17e ten line SRAM read registers read 316 ps, driven from a level-8 tree
# net (clknet_8_228_0) that ran across the SRAM column to them. The sinks of
# a clock net over 0.18 ns at the slow corner get a buffer of their own,
# placed half-way from the net's driver to their centre, which splits the
# long wire in two; the repair below then mends the timing that the later
# edge costs or gives.
set clock_slew_limit 0.18
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set slow_clock_pins [dict create]
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
  if { [get_property $pin slew_max_rise] > $clock_slew_limit
       || [get_property $pin slew_max_fall] > $clock_slew_limit } {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      error "eco: no net on [get_full_name $pin] in the database"
    }
    # Macro clock pins stay on the tree: in top run 19e a buffer on the
    # net of the tiles' and a spot SRAM's clock pins raised the SRAM's
    # clock slew and hold time (-0.279 ns at its read address) and
    # delayed the tiles' clock (-0.095 ns of hold across the boundary).
    if { [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    dict lappend slow_clock_pins [[$iterm getNet] getName] $iterm
  }
}
set clock_buffers 0
dict for {name iterms} $slow_clock_pins {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" } {
    error "eco: no driver on clock net $name"
  }
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  set count [llength $iterms]
  set index [next_free eco_clock_buffer_ eco_clock_net_ $clock_buffers]
  set buffer [odb::dbInst_create $block $clock_buffer eco_clock_buffer_$index]
  set buffered [odb::dbNet_create $block eco_clock_net_$index]
  $buffered setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  lassign [[$driver getInst] getLocation] dx dy
  $buffer setLocation [expr { ($dx + $x / $count) / 2 }] [expr { ($dy + $y / $count) / 2 }]
  $buffer setPlacementStatus PLACED
  puts "eco: clock buffer $clock_buffers on $name for $count pins over the slew target"
  incr clock_buffers
}
global_connect
puts "eco: $clock_buffers clock buffers"

# The parasitics are loaded again for the split nets, or the repair stops
# with EST-0104 (top run 19). The extraction of a split net keeps its wire
# and drops the pins that the buffer took (STA-1651); the new net is
# estimated from placement.
if { $clock_buffers > 0 } {
  load_parasitics
}

# port registers off the clock's mean
source $::env(LEVEL_DIR)/port_clocks.tcl
if { $moved > 0 } {
  load_parasitics
}

# The repair uses no buffer below buf_4, which drives a mis-estimated wire within
# its limits. Delay cells serve only the hold repair: top run 19's repair_design took
# sg13g2_dlygate4sd3_1 as a fanout buffer (2.48 ns into 361 fF on its worst setup
# path, -1.529 ns at sign-off). No wire length limit is given: the routed wires carry
# sign-off's extraction, so slew and capacitance are read, not estimated. With a
# limit of 800 um, top run 23's round found 1,078 long wires, inserted 1,362 buffers
# in 1,437 nets, and so left 12,530 nets to route again, which its incremental
# global route did not finish.
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}
repair_design -slew_margin 20 -cap_margin 20

# A net that only constants reach has no timing paths, and repair_design
# leaves it alone, while sign-off holds its slew to the limit. Each such
# net gets one buffer for all its loads, as at the tile.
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
    set iterm [$inst findITerm $pin_name]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      error "eco: no net on $inst_name/$pin_name in the slew report"
    }
    lappend slow_nets [[$iterm getNet] getName]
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
  if { $driver eq "" || [llength $loads] < 2 || [[[$driver getInst] getMaster] isBlock] } {
    continue
  }
  set index [next_free eco_slew_buffer_ eco_slew_net_ $count]
  set buffer [odb::dbInst_create $block $slew_buffer eco_slew_buffer_$index]
  set buffered [odb::dbNet_create $block eco_slew_net_$index]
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

# Drivers that repair_design left over the limits
# The second repair_design of top run 19f found 34 slew and 106 capacitance violations
# and inserted 10 buffers, without resizing a driver. A placement buf_1 driving 493 fF
# (3.11 ns of slew) signed off among those it left. Every buffer or inverter that still
# drives a net over the slew or capacitance limit is upsized here.
sta::with_output_to_variable limit_report { report_check_types -max_slew -max_capacitance -violators }
set stronger [dict create sg13g2_buf_1 sg13g2_buf_8 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_8 \
  sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_1 sg13g2_inv_8 sg13g2_inv_2 sg13g2_inv_8 sg13g2_inv_4 sg13g2_inv_8]
set upsized {}
foreach line [split $limit_report "\n"] {
  if { ![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name] } {
    continue
  }
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [regsub -all {([][])} $inst_name {\\\1}]]
  }
  if { $inst eq "NULL" } {
    error "eco: no instance $inst_name in the limit report"
  }
  set net [[$inst findITerm $pin_name] getNet]
  if { $net eq "NULL" } {
    error "eco: no net on $inst_name/$pin_name in the limit report"
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if { [$iterm isOutputSignal] && [dict exists $stronger [[$driver getMaster] getName]]
         && $driver ni $upsized } {
      $driver swapMaster [[ord::get_db] findMaster [dict get $stronger [[$driver getMaster] getName]]]
      lappend upsized $driver
    }
  }
}
puts "eco: [llength $upsized] drivers upsized on nets over the limits"

# No buffer removal on routed nets: it stops the incremental router
# (GRT-0703 at the tile). The setup margin covers the cost of routing the
# repaired nets again (0.08 ns at the tile).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_passes 50 \
  -skip_buffer_removal
# The second pass can stop with RSZ-0074 on a net whose global route the
# round before left short of its pins (tile run 11, second round, after the
# setup repair had reached +0.080 ns). The repair already made is kept.
if { [catch { repair_design -slew_margin 20 -cap_margin 20 } message] } {
  if { ![string match "*RSZ-0074*" $message] } {
    error $message
  }
  puts "eco: second electrical repair stopped ($message), repair so far kept"
}
unset_dont_use {sg13g2_dlygate*}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
# legalization
source $::env(PROJECT_ROOT)/flow/common/eco_legalize.tcl
eco::legalize $before_cells $::env(ECO_NEIGHBOUR_RADIUS) $::env(ECO_MAX_DISPLACEMENT)
check_placement -verbose
puts "eco: after repair, before routing"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Nets whose pins were added, removed, moved or resized lose their wires,
# so that the detailed router routes them again from the incremental guides.
# Clock nets count too, since the clock buffers above split some of them, and so
# do the nets of every cell that abuts one of those.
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

# Nets that the route stage left in a marker are routed again too. Top run 20's route
# ended with 7 Metal4 spacing and short markers between neighbouring pin wires at the
# tile pins of T0 and T1, unchanged over its last 40 iterations.
if { ![file exists $::env(ROUTE_DRC)] } {
  error "eco: no routing report of the route stage at $::env(ROUTE_DRC)"
}
set handle [open $::env(ROUTE_DRC)]
set marker_nets {}
foreach line [split [read $handle] "\n"] {
  if { [string match "*srcs:*" $line] } {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      lappend marker_nets $name
    }
  }
}
close $handle
set rerouted 0
foreach name [lsort -unique $marker_nets] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [$block findNet [regsub -all {\\} $name {}]]
  }
  if { $net eq "NULL" } {
    error "eco: no net $name from the route stage's report"
  }
  # A pin taken off and put back marks the net for the incremental global route, which
  # gives it new guides.
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets of the route stage's markers to route again"
# The raw pairs' channel ends are over capacity before any edit (overflow 63 at the
# route stage), and the incremental router's default of 50 congestion iterations
# kept ripping up the 12,530 dirty nets there for over 115 minutes on one thread in
# top run 23. The route stage itself stops after 10 (config.mk), and the detailed
# router clears those gcells, so the incremental route gets the same bound.
global_route -end_incremental -allow_congestion -congestion_iterations 10


# Antennas are repaired after detailed routing, in the rounds below, each
# of which keeps the database of the round before if the router refuses
# it (DRT-0352, 127 nets in the first try of top run 18). Diodes inserted
# on the global route, before detailed routing, stopped the tile's route
# three times in run 11 with DRT-1231 at scan flops' SCD pins beside them.

# route
# A route that leaves markers stops the stage, since a second detailed
# route in the same session did not converge (3,718 markers in tile run 11
# after a DRT-1231 stop).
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
