# ==========================================================================
# eco_targets.tcl : targeted repair of named paths on the routed top
# ==========================================================================

# The general repair rounds (eco_timing.tcl) leave a few misses that have a
# known cause and a fix of a few cells: the test-mode reset feed, nets from
# macro outputs that the rounds routed again in long detours, and SRAM clock
# pins that lead their registers by more than the band allows. This round
# makes only those edits, then routes the touched nets again.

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

proc next_free { inst_prefix net_prefix index } {
  while { [$::block findInst ${inst_prefix}$index] ne "NULL"
          || [$::block findNet ${net_prefix}$index] ne "NULL" } {
    incr index
  }
  return $index
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# A point just outside the macro edge nearest to the pin
proc beside_pin { iterm gap_um } {
  set box [$iterm getBBox]
  set edge [[$iterm getInst] getBBox]
  set gap [expr { round($gap_um * $::dbu) }]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set distances [dict create \
    left   [expr { $x - [$edge xMin] }] right [expr { [$edge xMax] - $x }] \
    bottom [expr { $y - [$edge yMin] }] top   [expr { [$edge yMax] - $y }]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  switch $side {
    left   { set x [expr { [$edge xMin] - $gap }] }
    right  { set x [expr { [$edge xMax] + $gap }] }
    bottom { set y [expr { [$edge yMin] - $gap }] }
    top    { set y [expr { [$edge yMax] + $gap }] }
  }
  return [list $x $y]
}

set buffer_8  [[ord::get_db] findMaster sg13g2_buf_8]
set buffer_16 [[ord::get_db] findMaster sg13g2_buf_16]

# --------------------------------------------------------------------------
# Test-mode reset feed
# --------------------------------------------------------------------------

# In test mode core_rst_n reaches every tile register directly, within the
# 6.0 ns bound from the port. Inside the tile the path and the recovery time
# take 4.1 ns to the farthest register (flat timing of top run 26r3), so the
# top must deliver the pin in about 1.9 ns. On run 26r3 it took 2.6 ns to
# tile 0, through an input buffer 880 um below the port and a trunk of buf_4
# and buf_8 cells on 5.4 mm of wire. The input buffer is moved beside the
# port, and every buffer of the trunk up to the tile pins and the reset
# synchronizers becomes a buf_16.
set reset_port [$block findBTerm core_rst_n]
if { $reset_port eq "NULL" } {
  error "eco: no port core_rst_n"
}
# The route stage's antenna repair can hang a diode on the port net.
set loads {}
foreach iterm [[$reset_port getNet] getITerms] {
  if { [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp" } {
    lappend loads $iterm
  }
}
if { [llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
  error "eco: core_rst_n does not drive a single input buffer"
}
set input_buffer [[lindex $loads 0] getInst]
set port_box [[lindex [$reset_port getBPins] 0] getBBox]
set core [$block getCoreArea]
set x [expr { min(max([$port_box xMin], [$core xMin]), [$core xMax] - [$buffer_16 getWidth]) }]
set y [expr { min(max([$port_box yMin], [$core yMin]), [$core yMax] - [$buffer_16 getHeight]) }]
$input_buffer setLocation $x $y

set trunk [list $input_buffer]
set reset_buffers {}
while { [llength $trunk] > 0 } {
  set inst [lindex $trunk 0]
  set trunk [lrange $trunk 1 end]
  lappend reset_buffers $inst
  if { [[$inst getMaster] getName] ne "sg13g2_buf_16" } {
    $inst swapMaster $buffer_16
  }
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    set load [$iterm getInst]
    if { ![$iterm isOutputSignal] && [string match sg13g2_buf_* [[$load getMaster] getName]] } {
      lappend trunk $load
    }
  }
}
puts "eco: reset input buffer [$input_buffer getName] moved beside the port,\
  [llength $reset_buffers] reset trunk buffers at sg13g2_buf_16"

# --------------------------------------------------------------------------
# Macro outputs over the limits
# --------------------------------------------------------------------------

# The nine slew pins of top run 26r3 are on seven nets from tile 2's result
# outputs to wire buffers 140 to 205 um away, which the first repair round
# routed again in detours of 2.1 to 2.9 mm; the tile's output drivers
# (6.3 ns/pF at the slow corner) cannot drive that wire. Raw line 1's
# A_DOUT[44] drives 235 um of wire to its buffer, 65.29 fF against 64 fF.
# The buffer of such a net moves beside the macro pin, at least a buf_8, so
# that the macro drives a few microns and the buffer the rest. A net with
# other loads gets a new buffer there for all of them. Antenna diodes beside
# the pin stay there. Diodes farther away were placed for the old loads, and
# they go to the buffer's output with them: left on the macro's net in the
# second try of this round, one such diode 240 um away took raw line 5's
# A_DOUT[4] to 64.43 fF.
proc limit_nets { report nets } {
  foreach line [split $report "\n"] {
    if { ![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name] } {
      continue
    }
    set inst [$::block findInst $inst_name]
    if { $inst eq "NULL" } {
      set inst [$::block findInst [regsub -all {([][])} $inst_name {\\\1}]]
    }
    if { $inst eq "NULL" } {
      error "eco: no instance $inst_name in the limit report"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if { $net eq "NULL" } {
      error "eco: no net on $inst_name/$pin_name in the limit report"
    }
    dict set nets [$net getName] $net
  }
  return $nets
}
sta::with_output_to_variable limit_report {
  report_check_types -max_slew -max_capacitance -violators
}
set limit_nets [limit_nets $limit_report [dict create]]

# The SRAM data outputs are held to 64 fF by their Liberty. Routing the
# neighbours of the first try of this round again took raw line 2's
# A_DOUT[55] to 64.09 fF, so SRAM outputs within 10% of the limit are taken
# too. The design limit is tightened for that report only and then lifted
# above every Liberty limit.
set sram_output_limit 0.064
set_max_capacitance [expr { 0.90 * $sram_output_limit }] [current_design]
sta::with_output_to_variable margin_report { report_check_types -max_capacitance -violators }
set_max_capacitance 10.0 [current_design]
set sram_report {}
foreach line [split $margin_report "\n"] {
  if { [regexp {^\S+/[AB]_DOUT\[[0-9]+\]\s} $line] } {
    lappend sram_report $line
  }
}
set limit_nets [limit_nets [join $sram_report "\n"] $limit_nets]
puts "eco: [llength $sram_report] SRAM data outputs within 10% of their limit"

set diode_reach [expr { round(20 * $dbu) }]
set moved_buffers 0
set new_buffers 0
set moved_diodes 0
dict for {name net} $limit_nets {
  set driver [driver_of $net]
  if { $driver eq "" || ![[[$driver getInst] getMaster] isBlock] } {
    continue
  }
  set pin_box [$driver getBBox]
  set loads {}
  set far_diodes {}
  foreach iterm [$net getITerms] {
    if { $iterm eq $driver } {
      continue
    }
    if { [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp" } {
      lassign [[$iterm getInst] getLocation] x y
      if { abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter]) > $diode_reach } {
        lappend far_diodes $iterm
      }
      continue
    }
    lappend loads $iterm
  }
  lassign [beside_pin $driver 4] x y
  set only [lindex $loads 0]
  if { [llength $loads] == 1 && [string match sg13g2_buf_* [[[$only getInst] getMaster] getName]] } {
    set buffer [$only getInst]
    if { [[$buffer getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} } {
      $buffer swapMaster $buffer_8
    }
    $buffer setLocation $x $y
    incr moved_buffers
  } else {
    set index [next_free eco_macro_buffer_ eco_macro_net_ $new_buffers]
    set buffer [odb::dbInst_create $block $buffer_8 eco_macro_buffer_$index]
    set buffered [odb::dbNet_create $block eco_macro_net_$index]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr new_buffers
  }
  set buffered [[$buffer findITerm X] getNet]
  foreach iterm $far_diodes {
    $iterm disconnect
    $iterm connect $buffered
    incr moved_diodes
  }
  puts "eco: [[$driver getInst] getName]/[[$driver getMTerm] getName] at or near a limit,\
    buffer [$buffer getName] beside the pin"
}
global_connect
puts "eco: $moved_buffers buffers moved and $new_buffers added beside macro outputs,\
  $moved_diodes antenna diodes moved to the buffers' outputs"

# --------------------------------------------------------------------------
# SRAM inputs near their slew limit
# --------------------------------------------------------------------------

# The SRAM inputs are held to 0.595 ns at the slow corner by their Liberty.
# Routing the neighbours of the third try of this round again took raw line
# 2's A_DIN[31] from 0.512 to 0.601 ns. The driver of an SRAM input within
# 20% of the limit is upsized, or given a buf_8 beside it for all its loads
# where it is not a buffer.
set sram_input_slew_limit 0.595
set stronger_buffer [dict create sg13g2_buf_1 sg13g2_buf_8 sg13g2_buf_2 sg13g2_buf_8 \
  sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]
set sram_drivers [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if { $slew eq "" || $slew <= 0.8 * $sram_input_slew_limit || [string match *_CLK [get_name $pin]] } {
    continue
  }
  set driver [driver_of [[sta::sta_to_db_pin $pin] getNet]]
  if { $driver ne "" } {
    dict set sram_drivers [[$driver getInst] getName] $driver
  }
}
set upsized_drivers 0
set input_buffers 0
dict for {name driver} $sram_drivers {
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if { [dict exists $stronger_buffer $master] } {
    $inst swapMaster [[ord::get_db] findMaster [dict get $stronger_buffer $master]]
    incr upsized_drivers
    continue
  }
  if { $master eq "sg13g2_buf_16" } {
    continue
  }
  set net [$driver getNet]
  set index [next_free eco_input_buffer_ eco_input_net_ $input_buffers]
  set buffer [odb::dbInst_create $block $buffer_8 eco_input_buffer_$index]
  set buffered [odb::dbNet_create $block eco_input_net_$index]
  foreach iterm [$net getITerms] {
    if { $iterm ne $driver } {
      $iterm disconnect
      $iterm connect $buffered
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr input_buffers
}
global_connect
puts "eco: [dict size $sram_drivers] drivers of SRAM inputs near the slew limit,\
  $upsized_drivers upsized and $input_buffers buffered"

# --------------------------------------------------------------------------
# SRAM clock leads
# --------------------------------------------------------------------------

# Each SRAM port is clocked ahead of the registers that drive it and take
# its data, by 0.40 to 0.80 ns at the slow corner, so that its inputs meet
# hold. The taps are chosen on the flow's estimate after the tree, and
# sign-off reads the raw lines' registers 0.15 to 0.2 ns later (raw lines 4
# and 7 at 0.821 and 0.857 ns on top run 26r3). A port that leads by more
# than sram_lead_high gets buf_8 stages beside its clock pin, each about
# sram_stage_delay at the slow corner, to bring it near sram_lead_target.
# With three corners loaded the late arrivals are the slow corner's, and
# they read about 0.04 ns more lead than the midpoint of the early and late
# arrivals. Each stage costs the port's inputs about 0.05 ns of hold at the
# fast corner, which the hold repair below gives back.
set sram_lead_high   0.82
set sram_lead_target 0.72
set sram_stage_delay 0.10

proc late_arrival { pin } {
  set value [get_property $pin arrival_max_rise]
  if { $value eq "" || abs($value) > 1e6 } {
    return ""
  }
  return $value
}

proc sram_leads {} {
  set leads [dict create]
  foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    set instance [get_full_name $sram]
    foreach port {A B} {
      set clock_pin [get_pins -quiet $instance/${port}_CLK]
      if { [llength $clock_pin] == 0 } {
        continue
      }
      set inputs [get_pins -quiet "$instance/${port}_ADDR* $instance/${port}_DIN* $instance/${port}_WEN\
        $instance/${port}_REN $instance/${port}_MEN $instance/${port}_BM*"]
      set outputs [get_pins -quiet $instance/${port}_DOUT*]
      set ends [get_fanin -to $inputs -startpoints_only -flat]
      if { [llength $outputs] > 0 } {
        lappend ends {*}[get_fanout -from $outputs -endpoints_only -flat]
      }
      set total 0.0
      set count 0
      set registers [dict create]
      foreach end $ends {
        if { [catch { get_cells -of_objects $end } cell] || [llength $cell] != 1 } {
          continue
        }
        set name [get_full_name $cell]
        if { [dict exists $registers $name] } {
          continue
        }
        dict set registers $name 1
        set pin [get_pins -quiet $name/CLK]
        if { [llength $pin] == 1 && [set value [late_arrival $pin]] ne "" } {
          set total [expr { $total + $value }]
          incr count
        }
      }
      set own [late_arrival $clock_pin]
      if { $count == 0 || $own eq "" } {
        error "eco: no clocked register found at $instance/${port}_CLK"
      }
      dict set leads $instance/${port}_CLK [expr { $total / $count - $own }]
    }
  }
  return $leads
}

set lead_buffers 0
dict for {pin_name lead} [sram_leads] {
  if { $lead <= $sram_lead_high } {
    continue
  }
  set stages [expr { max(1, round(($lead - $sram_lead_target) / $sram_stage_delay)) }]
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  lassign [beside_pin $iterm 4] x y
  set net [$iterm getNet]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set index [next_free eco_lead_buffer_ eco_lead_net_ $lead_buffers]
    set buffer [odb::dbInst_create $block $buffer_8 eco_lead_buffer_$index]
    set buffered [odb::dbNet_create $block eco_lead_net_$index]
    $buffered setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $buffered
    incr lead_buffers
  }
  $iterm disconnect
  $iterm connect $net
  puts [format "eco: %s leads by %.3f ns at the slow corner, %d stages" $pin_name $lead $stages]
}
global_connect
puts "eco: $lead_buffers buffers on SRAM clock pins"

# A later round adds the edits of its own script (ECO_EXTRA_TCL) here, with
# the procedures and cells above; the fourth and fifth rounds add none.
if { [info exists ::env(ECO_EXTRA_TCL)] } {
  source $::env(ECO_EXTRA_TCL)
}

# --------------------------------------------------------------------------
# Timing after the edits
# --------------------------------------------------------------------------

load_parasitics
dict for {pin_name lead} [sram_leads] {
  puts [format "eco: SRAM clock lead %-60s %.3f ns" $pin_name $lead]
}
foreach tile [get_cells -filter "ref_name == fit_tile" *] {
  set pin [get_pins [get_full_name $tile]/core_rst_n]
  puts [format "eco: core_rst_n at %s %.3f ns" [get_full_name $pin] [late_arrival $pin]]
}
puts "eco: after the edits, estimated on the new nets"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The edits move clock edges and drivers on a few paths. Only a path that
# now misses is repaired, so that the round stays small.
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}
repair_timing -setup -setup_margin 0.05 -max_passes 20 -skip_buffer_removal
unset_dont_use {sg13g2_dlygate*}
repair_timing -hold -hold_margin 0.05

# --------------------------------------------------------------------------
# Legalization
# --------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/common/eco_legalize.tcl
eco::legalize $before_cells $::env(ECO_NEIGHBOUR_RADIUS) $::env(ECO_MAX_DISPLACEMENT)
check_placement -verbose
puts "eco: after legalization, before routing"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# --------------------------------------------------------------------------
# Nets to route again
# --------------------------------------------------------------------------

# Nets routed longer than four times their span plus 500 um, listed by
# scripts/detours.py from the database before this round, are routed again.
# Such nets are detours of an earlier incremental route (in_data[8] of tile
# 2's result slices: 2,896 um for a span of 165 um on top run 26r3).
proc detour_list { odb list } {
  catch { exec openroad -no_init -no_splash -exit -python $::env(PROJECT_ROOT)/scripts/detours.py \
            --odb $odb --list $list } output
  puts $output
  if { ![file exists $list] } {
    error "eco: no list of detoured nets from scripts/detours.py"
  }
  set handle [open $list]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return $names
}
set detour_names [dict create]
foreach name [detour_list $::env(ROUTED_ODB) $::env(REPORTS_DIR)/detours_before.txt] {
  if { $name ne "" } {
    dict set detour_names [regsub -all {\\} $name {}] 1
  }
}

# A round may keep detoured nets as they are (ECO_DETOURS=keep): a detour
# that meets every limit does no harm, and the fifth round's second route
# of 15 detoured nets kept 14 of them.
set reroute_detours [expr { !([info exists ::env(ECO_DETOURS)] && $::env(ECO_DETOURS) eq "keep") }]
set abutting [eco::rerouted_cells $before_cells]
set touched 0
set detoured 0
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
  if { !$changed && $reroute_detours && [dict exists $detour_names [regsub -all {\\} [$net getName] {}]] } {
    puts "eco: [$net getName] detoured, routed again"
    # A pin taken off and put back marks the net for the incremental route.
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
    set changed 1
    incr detoured
  }
  if { $changed } {
    odb::dbWire_destroy $wire
    incr touched
  }
}
puts "eco: $touched nets to route again, $detoured of them for a detour"

global_route -end_incremental -allow_congestion -congestion_iterations 10

# --------------------------------------------------------------------------
# Detailed routing, fill and antennas
# --------------------------------------------------------------------------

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

# Detours left by this round's routing, for the record
detour_list $::env(ECO_ODB) $::env(REPORTS_DIR)/detours_after.txt
