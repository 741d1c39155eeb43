# ==========================================================================
# eco_final.tcl : last repair round on the routed top, clock tree held
# ==========================================================================

# The targeted round (eco_targets.tcl) routes again every net of a cell that
# abuts a moved one. On top run 27r6 that took two clock nets into detours
# of 2.5 and 2.1 times their length, and hold failed by 0.72 ns. This round
# makes only the edits that sign-off's misses on the fifth round call for,
# keeps every clock cell in place, and routes a clock net again only where
# one of its pins changed or moved.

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

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Reports name instances without the escapes that the database keeps.
proc find_instance { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    set inst [$::block findInst [regsub -all {([][])} $name {\\\1}]]
  }
  if { $inst eq "NULL" } {
    error "eco: no instance $name"
  }
  return $inst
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

set buffer_index 0
proc add_buffer { master net x y } {
  while { [$::block findInst eco_final_buffer_$::buffer_index] ne "NULL"
          || [$::block findNet eco_final_net_$::buffer_index] ne "NULL" } {
    incr ::buffer_index
  }
  set buffer [odb::dbInst_create $::block $master eco_final_buffer_$::buffer_index]
  set buffered [odb::dbNet_create $::block eco_final_net_$::buffer_index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffered
}

set buffer_8  [[ord::get_db] findMaster sg13g2_buf_8]
set buffer_16 [[ord::get_db] findMaster sg13g2_buf_16]

# --------------------------------------------------------------------------
# SRAM clock leads and tile reset arrivals
# --------------------------------------------------------------------------

# Each SRAM port is clocked ahead of the registers that drive it and take
# its data, by 0.40 to 0.80 ns at the slow corner and 0.15 to 0.80 ns at
# the fast corner. A lead is the mean arrival at those registers' clock
# pins less the arrival at the port's own clock pin, late arrivals for the
# slow corner and early ones for the fast corner. Both are read here, while
# every net has its extracted parasitics.
proc arrival { pin edge } {
  set value [get_property $pin arrival_${edge}_rise]
  if { $value eq "" || abs($value) > 1e6 } {
    return ""
  }
  return $value
}

proc sram_leads { edge } {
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
        if { [llength $pin] == 1 && [set value [arrival $pin $edge]] ne "" } {
          set total [expr { $total + $value }]
          incr count
        }
      }
      set own [arrival $clock_pin $edge]
      if { $count == 0 || $own eq "" } {
        error "eco: no clocked register found at $instance/${port}_CLK"
      }
      dict set leads $instance/${port}_CLK [expr { $total / $count - $own }]
    }
  }
  return $leads
}

set leads_slow [sram_leads max]
set leads_fast [sram_leads min]

# A pin reached after reset_pin_target gets a feed of its own below. On run
# 27r7 tile 1's pin read 1.818 ns, where flat timing passes, and a second
# feed would load the input buffer's net that tile 0's feed starts from.
set reset_pin_target 1.85
set late_reset_pins [dict create]
foreach tile [get_cells -filter "ref_name == fit_tile" *] {
  set pin [get_pins [get_full_name $tile]/core_rst_n]
  set value [arrival $pin max]
  if { $value eq "" } {
    error "eco: no arrival at [get_full_name $pin]"
  }
  puts [format "eco: core_rst_n at %s %.3f ns before the edits" [get_full_name $pin] $value]
  if { $value > $reset_pin_target } {
    dict set late_reset_pins [get_full_name $pin] $value
  }
}

# --------------------------------------------------------------------------
# Nets over a sign-off limit
# --------------------------------------------------------------------------

# The flow's 1.0 ns transition limit is lifted for this report, so that it
# lists what sign-off judges: the kit's and the SRAMs' limits. On run 27r6
# the flow's limit also took in a clock net, whose new buffer put a stage
# into the tree. A net behind a standard cell gets a buf_16 beside its
# driver for all its loads, or beside its loads' centre where the driver is
# already a buf_16. A macro input over its slew limit gets a buf_8 beside
# the pin for that pin alone. Clock nets are not edited here.
set_max_transition 10.0 [current_design]
sta::with_output_to_variable limit_report {
  report_check_types -max_slew -max_capacitance -violators
}
source $::env(LEVEL_DIR)/flow_limits.tcl

set limit_nets [dict create]
set macro_outputs [dict create]
set macro_pins {}
foreach line [split $limit_report "\n"] {
  if { ![regexp {\(VIOLATED\)} $line] } {
    continue
  }
  if { ![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name] } {
    if { [regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> port_name]
         && [$block findBTerm $port_name] ne "NULL" } {
      puts "eco: port $port_name over a limit, not edited"
      continue
    }
    error "eco: unparsed line of the limit report: $line"
  }
  set inst [find_instance $inst_name]
  set iterm [$inst findITerm $pin_name]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    error "eco: no net on $inst_name/$pin_name in the limit report"
  }
  set net [$iterm getNet]
  if { [$net getSigType] eq "CLOCK" } {
    puts "eco: clock net [$net getName] over a limit at $inst_name/$pin_name, not edited"
    continue
  }
  set driver [driver_of $net]
  if { $driver eq "" } {
    error "eco: no driver of [$net getName] in the limit report"
  }
  if { [[[$driver getInst] getMaster] isBlock] } {
    dict set macro_outputs [$net getName] $net
    continue
  }
  if { [[$inst getMaster] isBlock] && ![$iterm isOutputSignal] } {
    if { [lsearch -exact $macro_pins $iterm] < 0 } {
      lappend macro_pins $iterm
    }
    continue
  }
  dict set limit_nets [$net getName] $net
}

set diode_reach [expr { round(20 * $dbu) }]
dict for {name net} $limit_nets {
  set driver [driver_of $net]
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if { $iterm eq $driver || [lsearch -exact $macro_pins $iterm] >= 0 } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if { [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"
         && abs($x - $driver_x) + abs($y - $driver_y) <= $diode_reach } {
      continue
    }
    lappend loads $iterm
    incr sum_x $x
    incr sum_y $y
  }
  if { [llength $loads] == 0 } {
    continue
  }
  if { [[[$driver getInst] getMaster] getName] eq "sg13g2_buf_16" } {
    set x [expr { $sum_x / [llength $loads] }]
    set y [expr { $sum_y / [llength $loads] }]
    set where "beside its loads' centre"
  } else {
    set x $driver_x
    set y $driver_y
    set where "beside its driver"
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  set buffered [add_buffer $buffer_16 $net $x $y]
  foreach iterm $loads {
    $iterm connect $buffered
  }
  puts "eco: $name over a limit behind [[$driver getInst] getName], buf_16 $where for [llength $loads] loads"
}

foreach iterm $macro_pins {
  set net [$iterm getNet]
  lassign [beside_pin $iterm 4] x y
  $iterm disconnect
  $iterm connect [add_buffer $buffer_8 $net $x $y]
  puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] over its slew limit, buf_8 beside the pin"
}

# The SRAM data outputs are held to 64 fF. A net that a round routed again
# can come back just over it (raw line 5's A_DOUT[35] at 64.65 fF on run
# 27r7), so outputs within 10% of the limit are taken too. Each gets a
# buf_8 beside the pin for all its loads, and diodes farther than
# diode_reach go to the buffer's output with them.
set sram_output_limit 0.064
set_max_capacitance [expr { 0.90 * $sram_output_limit }] [current_design]
sta::with_output_to_variable margin_report { report_check_types -max_capacitance -violators }
set_max_capacitance 10.0 [current_design]
foreach line [split $margin_report "\n"] {
  if { [regexp {^(\S+)/([AB]_DOUT\[[0-9]+\])\s} $line -> inst_name pin_name] } {
    set net [[[find_instance $inst_name] findITerm $pin_name] getNet]
    dict set macro_outputs [$net getName] $net
  }
}
dict for {name net} $macro_outputs {
  set driver [driver_of $net]
  set pin_box [$driver getBBox]
  set loads {}
  foreach iterm [$net getITerms] {
    if { $iterm eq $driver } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if { [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"
         && abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter]) <= $diode_reach } {
      continue
    }
    lappend loads $iterm
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  lassign [beside_pin $driver 4] x y
  set buffered [add_buffer $buffer_8 $net $x $y]
  foreach iterm $loads {
    $iterm connect $buffered
  }
  puts "eco: [[$driver getInst] getName]/[[$driver getMTerm] getName] at or near its limit,\
    buf_8 beside the pin for [llength $loads] loads"
}
global_connect
puts "eco: [dict size $limit_nets] nets behind a standard cell, [llength $macro_pins] macro inputs\
  and [dict size $macro_outputs] macro outputs buffered"

# --------------------------------------------------------------------------
# SRAM clock pins that lead too little
# --------------------------------------------------------------------------

# On run 27r5 spot SRAM 1's port B led by 0.387 ns at the slow corner and
# 0.101 ns at the fast corner. Its clock pin hangs on a buf_8 of its own,
# whose input comes at the end of 2.1 mm of tree wire with a 0.39 ns
# transition, so that the buffer takes 0.24 ns at the slow corner. Such a
# pin is hung on the buffer's input net and the buffer goes: the pin's
# transition stays under the SRAM's 0.595 ns limit, and the lead grows by
# the buffer's delay.
set lead_low_slow 0.40
set lead_low_fast 0.15
set bypassed 0
dict for {pin_name lead} $leads_slow {
  set lead_fast [dict get $leads_fast $pin_name]
  if { $lead >= $lead_low_slow && $lead_fast >= $lead_low_fast } {
    continue
  }
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set net [$iterm getNet]
  set driver [driver_of $net]
  set others {}
  foreach other [$net getITerms] {
    if { $other ne $driver && $other ne $iterm } {
      lappend others $other
    }
  }
  if { $driver eq "" || [llength $others] > 0
       || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
    puts [format "eco: %s leads by %.3f ns (slow) and %.3f ns (fast), no own buffer to take off" \
      $pin_name $lead $lead_fast]
    continue
  }
  set buffer [$driver getInst]
  set input_net [[$buffer findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $iterm connect $input_net
  incr bypassed
  puts [format "eco: %s leads by %.3f ns (slow) and %.3f ns (fast), hung on %s" \
    $pin_name $lead $lead_fast [$input_net getName]]
}
puts "eco: $bypassed SRAM clock pins hung one level higher"

# --------------------------------------------------------------------------
# Test-mode reset feed of the far tiles
# --------------------------------------------------------------------------

# In test mode core_rst_n reaches every tile register directly, and the top
# must deliver each tile pin within about 1.9 ns of the port. On run 27r5
# tile 0's pin, 4.7 mm from the port, was reached at 2.019 ns. Run 27r6 fed
# it through six buf_16 stages 780 um apart and reached it at 1.895 ns: each
# stage took 0.15 to 0.22 ns in the buffer and 0.03 to 0.12 ns in the wire,
# so the buffers cost more than the wire saved. A pin reached later than
# reset_pin_target gets a feed of its own from the port's input buffer,
# through buf_16 stages about reset_stage_pitch apart, along the port's
# column and then the row beside the pin. Trunk buffers left without a load
# go, and so do their antenna diodes.
set reset_port [$block findBTerm core_rst_n]
set input_buffer ""
foreach iterm [[$reset_port getNet] getITerms] {
  if { [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp" } {
    set input_buffer [$iterm getInst]
  }
}
if { $input_buffer eq "" || ![string match sg13g2_buf_* [[$input_buffer getMaster] getName]] } {
  error "eco: core_rst_n does not drive an input buffer"
}
set feed_net [[$input_buffer findITerm X] getNet]
lassign [$input_buffer getLocation] feed_x feed_y

proc prune_trunk { net } {
  set pruned 0
  while { $net ne "NULL" } {
    set driver [driver_of $net]
    set others {}
    foreach iterm [$net getITerms] {
      if { $iterm ne $driver && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp" } {
        lappend others $iterm
      }
    }
    if { [llength $others] > 0 || $driver eq "" || [$driver getInst] eq $::input_buffer
         || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if { $iterm ne $driver } {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr pruned
    set net $input_net
  }
  return $pruned
}

set reset_stage_pitch 1200
dict for {pin_name value} $late_reset_pins {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set driver [driver_of [$iterm getNet]]
  if { $driver ne "" && [string match eco_final_buffer_* [[$driver getInst] getName]] } {
    puts [format "eco: %s reached at %.3f ns, already on a feed of this round" $pin_name $value]
    continue
  }
  lassign [beside_pin $iterm 4] pin_x pin_y
  set rise [expr { $pin_y - $feed_y }]
  set run [expr { $pin_x - $feed_x }]
  set length [expr { abs($rise) + abs($run) }]
  set stages [expr { max(1, int(ceil(double($length) / ($reset_stage_pitch * $dbu))) - 1) }]
  set old_net [$iterm getNet]
  $iterm disconnect
  set net $feed_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set distance [expr { $length * $stage / ($stages + 1) }]
    if { $distance <= abs($rise) } {
      set x $feed_x
      set y [expr { $feed_y + ($rise < 0 ? -$distance : $distance) }]
    } else {
      set x [expr { $feed_x + ($run < 0 ? -1 : 1) * ($distance - abs($rise)) }]
      set y $pin_y
    }
    set net [add_buffer $buffer_16 $net $x $y]
  }
  $iterm connect $net
  set pruned [prune_trunk $old_net]
  puts [format "eco: %s reached at %.3f ns, own feed of %d stages over %.0f um, %d trunk buffers gone" \
    $pin_name $value $stages [expr { double($length) / $dbu }] $pruned]
}
global_connect

# --------------------------------------------------------------------------
# Antenna diodes beside gates of the strict check and at macro inputs
# --------------------------------------------------------------------------

# The kit's deck credits a diode that only a higher metal joins. The strict
# check (scripts/antenna_strict.py) does not, and finds gates on long Metal3
# to Metal5 runs whose driver or diode joins them only from above.
# scripts/antenna_targets.py traces its report to the list of gate pins read
# here. Each listed gate gets an sg13g2_antennanp beside it: below the pin's
# edge for a macro, in the cell's row for a standard cell, where the router
# joins it on a low metal. The list names pins of the layout that it was
# traced from; a listed instance that a repair round has since removed is
# reported and passed over.
#
# Every SRAM and tile input that a signal net drives has a diode beside its
# pin from the route stage (sram_antennas.tcl, tile_antennas.tcl). A repair
# round that puts a new cell on such a net leaves the diode on one side of
# it, so each such input whose net has no diode within diode_reach of the pin
# gets one here, placed as for a listed macro pin.
set target_path $::env(LEVEL_DIR)/antenna_final_targets.txt
if { ![file exists $target_path] } {
  error "eco: no target list at $target_path"
}
set handle [open $target_path]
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

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set site [expr { round(0.48 * $dbu) }]
# The diode's pin spans x = 0.38 to 1.05 um in the cell.
set pin_offset [expr { round(0.72 * $dbu) }]
set diode_index 0
set diodes 0

# a diode on the pin's net within diode_reach of the pin, or ""
proc diode_near { iterm } {
  set pin_box [$iterm getBBox]
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if { [[$inst getMaster] getName] ne "sg13g2_antennanp" } {
      continue
    }
    set box [$inst getBBox]
    set gap_x [expr { max([$box xMin] - [$pin_box xMax], [$pin_box xMin] - [$box xMax], 0) }]
    set gap_y [expr { max([$box yMin] - [$pin_box yMax], [$pin_box yMin] - [$box yMax], 0) }]
    if { $gap_x + $gap_y <= $::diode_reach } {
      return [$inst getName]
    }
  }
  return ""
}

proc place_diode { iterm reason } {
  global block diode_master site pin_offset diode_index diodes
  set inst [$iterm getInst]
  set pin_box [$iterm getBBox]
  set x [expr { ([$pin_box xCenter] - $pin_offset) / $site * $site }]
  if { [[$inst getMaster] isBlock] } {
    lassign [beside_pin $iterm 4] -> y
    if { $y < [[$inst getBBox] yMin] } {
      set y [expr { $y - [$diode_master getHeight] }]
    }
  } else {
    lassign [$inst getLocation] -> y
  }
  while { [$block findInst eco_final_diode_$diode_index] ne "NULL" } {
    incr diode_index
  }
  set diode [odb::dbInst_create $block $diode_master eco_final_diode_$diode_index]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$iterm getNet]
  puts [format "eco: eco_final_diode_%d beside %s/%s on %s (%s)" \
    $diode_index [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName] $reason]
  incr diodes
}

set absent 0
foreach target $targets {
  lassign $target inst_name pin_name layer
  if { [catch { find_instance $inst_name } inst] } {
    puts "eco: listed $inst_name/$pin_name is not in this layout, passed over"
    incr absent
    continue
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    error "eco: no connected pin $inst_name/$pin_name"
  }
  set placed [diode_near $iterm]
  if { $placed ne "" } {
    puts "eco: $inst_name/$pin_name already has $placed"
    continue
  }
  place_diode $iterm "listed, ratio over from $layer"
}

set macro_inputs 0
set macro_diodes 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set driver [driver_of $net]
    if { $driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    incr macro_inputs
    if { [diode_near $iterm] eq "" } {
      place_diode $iterm "macro input without a diode"
      incr macro_diodes
    }
  }
}

# A diode near the pin still leaves the gate open where the router joins it
# only from a higher metal, after a long run at the pin. scripts/antenna_joins.py
# follows each macro input's wiring in the input database's DEF, one metal
# step at a time, and lists each input whose diode joins too late. Each such
# SRAM input gets a second diode beside its pin, and its net is routed
# again with it. A tile input that it lists keeps the diodes that the tile
# holds beside its gates (flow/fit_tile/input_diodes.tcl).
set joins_dir [file dirname $::env(ROUTED_ODB)]
catch { exec openroad -no_init -exit -python $::env(PROJECT_ROOT)/scripts/antenna_joins.py \
          --results $joins_dir --all-macro-inputs 2>@1 } joins_output
if { ![regexp {ANTENNA JOINS (PASS|FAIL: [0-9]+ of [0-9]+ inputs)} $joins_output -> joins_verdict] } {
  error "eco: the joins check on $joins_dir gave no verdict:\n$joins_output"
}
puts "eco: joins check on $joins_dir: $joins_verdict"
set late_sram 0
set late_tile 0
foreach line [split $joins_output "\n"] {
  if { ![regexp {^FAIL  (\S+)/(\S+)  net (\S+)} $line -> inst_name pin_name net_name] } {
    continue
  }
  set inst [find_instance $inst_name]
  if { [[$inst getMaster] getName] eq "fit_tile" } {
    incr late_tile
    continue
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    error "eco: no connected pin $inst_name/$pin_name"
  }
  set fresh 0
  foreach other [[$iterm getNet] getITerms] {
    set name [[$other getInst] getName]
    if { [string match eco_final_diode_* $name] && ![dict exists $before_cells $name] } {
      set fresh 1
    }
  }
  if { !$fresh } {
    place_diode $iterm "diode joined late"
    incr late_sram
  }
}
global_connect
puts "eco: $diodes antenna diodes placed, $macro_diodes of them at $macro_inputs macro inputs and\
  $late_sram at SRAM inputs whose diode joins late ($late_tile tile inputs left to the tile's diodes);\
  $absent listed pins not in this layout"

# --------------------------------------------------------------------------
# Timing after the edits
# --------------------------------------------------------------------------

load_parasitics
set after_slow [sram_leads max]
set after_fast [sram_leads min]
dict for {pin_name lead} $after_slow {
  puts [format "eco: SRAM clock lead %-60s %.3f ns slow %.3f ns fast" $pin_name $lead \
    [dict get $after_fast $pin_name]]
}
foreach tile [get_cells -filter "ref_name == fit_tile" *] {
  set pin [get_pins [get_full_name $tile]/core_rst_n]
  puts [format "eco: core_rst_n at %s %.3f ns" [get_full_name $pin] [arrival $pin max]]
}
puts "eco: after the edits, estimated on the new nets"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}
repair_timing -setup -setup_margin 0.05 -max_passes 20 -skip_buffer_removal
unset_dont_use {sg13g2_dlygate*}
repair_timing -hold -hold_margin 0.05

# --------------------------------------------------------------------------
# Legalization
# --------------------------------------------------------------------------

# Every unchanged cell on a clock net, flip-flops included, stays where it is.
set clock_cells [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    foreach iterm [$net getITerms] {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}
source $::env(PROJECT_ROOT)/flow/common/eco_legalize.tcl
eco::legalize $before_cells $::env(ECO_NEIGHBOUR_RADIUS) $::env(ECO_MAX_DISPLACEMENT) $clock_cells
check_placement -verbose
puts "eco: after legalization, before routing"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# --------------------------------------------------------------------------
# Nets to route again
# --------------------------------------------------------------------------

# A signal net is routed again when its pins changed or one of its cells
# moved or abuts a moved one. A clock net only when its pins changed or one
# of its cells moved.
# A net that the incremental route left alone (one routed again only because
# it abuts a moved cell) keeps the guides stored with the database and has no
# line in the global route's report.
proc route_lengths { nets mode path } {
  file delete $path
  grt::create_wl_report_file $path 0
  foreach net $nets {
    grt::report_net_wire_length $net [expr { $mode eq "grt" }] [expr { $mode eq "drt" }] 0 $path
  }
  set handle [open $path]
  set lines [lrange [split [string trim [read $handle]] "\n"] 1 end]
  close $handle
  set lengths [dict create]
  foreach line $lines {
    if { ![regexp {^(\w+): (\S+) ([0-9.]+) [0-9]+$} $line -> tool name length] || $tool ne $mode } {
      error "eco: unparsed line of $path: $line"
    }
    dict set lengths $name $length
  }
  set missing {}
  foreach net $nets {
    if { ![dict exists $lengths [$net getName]] } {
      lappend missing [$net getName]
    }
  }
  if { [llength $missing] > 0 && $mode eq "drt" } {
    error "eco: no $mode length for [llength $missing] nets in $path: [lrange $missing 0 19]"
  }
  return $lengths
}

set abutting [eco::rerouted_cells $before_cells]
set rerouted_nets {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if { $type ni {SIGNAL CLOCK} || [$net getWire] eq "NULL" } {
    continue
  }
  set name [$net getName]
  set changed [expr { ![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net] }]
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getName]
    if { $changed
         || ($type eq "CLOCK" && ![eco::unchanged [$iterm getInst] $before_cells])
         || ($type eq "SIGNAL" && [dict exists $abutting $cell]) } {
      set changed 1
      break
    }
  }
  if { $changed } {
    lappend rerouted_nets $net
  }
}
set rerouted [route_lengths $rerouted_nets drt $::env(REPORTS_DIR)/eco_final_before.txt]
set clock_nets 0
foreach net $rerouted_nets {
  if { [$net getSigType] eq "CLOCK" } {
    incr clock_nets
    puts [format "eco: clock net %s routed again (%.0f um)" [$net getName] [dict get $rerouted [$net getName]]]
  }
  # A pin taken off and put back marks the net for the incremental route.
  set iterm [lindex [$net getITerms] 0]
  if { $iterm ne "" } {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbWire_destroy [$net getWire]
}
puts "eco: [llength $rerouted_nets] nets to route again, $clock_nets of them clock nets"

global_route -end_incremental -allow_congestion -congestion_iterations 10

# --------------------------------------------------------------------------
# Detours of the global route
# --------------------------------------------------------------------------

# A net routed again may not come back much longer than it was: a clock net
# by more than a fifth plus 50 um, another net by more than twice plus
# 300 um. A new net may not take more than four times its span plus 500 um.
# Such a detour stops the round before detailed routing.
proc span { net } {
  set xs {}
  set ys {}
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  foreach box $boxes {
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr { double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $::dbu }]
}

set checked {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  if { [dict exists $rerouted [$net getName]] || ![dict exists $before_pins [$net getName]] } {
    lappend checked $net
  }
}
set routed [route_lengths $checked grt $::env(REPORTS_DIR)/eco_final_global.txt]
set detours 0
set stored_guides 0
foreach net $checked {
  set name [$net getName]
  if { ![dict exists $routed $name] } {
    incr stored_guides
    continue
  }
  set length [dict get $routed $name]
  if { [dict exists $rerouted $name] } {
    set old [dict get $rerouted $name]
    if { [$net getSigType] eq "CLOCK" } {
      set bound [expr { 1.2 * $old + 50 }]
    } else {
      set bound [expr { 2.0 * $old + 300 }]
    }
    set was [format "%.0f um before" $old]
  } else {
    set bound [expr { 4.0 * [span $net] + 500 }]
    set was [format "a span of %.0f um" [span $net]]
  }
  if { $length > $bound } {
    puts [format "eco: detour of %s, %.0f um against %s (bound %.0f um)" $name $length $was $bound]
    incr detours
  }
}
puts "eco: [llength $checked] nets checked for detours, $detours over their bound,\
  $stored_guides on their stored guides"
if { $detours > 0 && !([info exists ::env(ECO_DETOURS)] && $::env(ECO_DETOURS) eq "keep") } {
  error "eco: $detours nets detoured in the global route"
}
if { [info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "global_route" } {
  puts "eco: stopped after the global route"
  exit
}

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

# The detailed route is held to the same bounds, on the nets that existed
# before the round. A clock net over its bound stops the round.
set kept {}
dict for {name length} $rerouted {
  set net [$block findNet $name]
  if { $net ne "NULL" } {
    lappend kept $net
  }
}
set after [route_lengths $kept drt $::env(REPORTS_DIR)/eco_final_after.txt]
set clock_detours 0
foreach net $kept {
  set name [$net getName]
  set old [dict get $rerouted $name]
  set length [dict get $after $name]
  set clock [expr { [$net getSigType] eq "CLOCK" }]
  set bound [expr { $clock ? 1.2 * $old + 50 : 2.0 * $old + 300 }]
  if { $clock } {
    puts [format "eco: clock net %s routed in %.0f um, %.0f um before" $name $length $old]
  }
  if { $length > $bound } {
    puts [format "eco: detour of %s in the detailed route, %.0f um against %.0f um before" $name $length $old]
    incr clock_detours $clock
  }
}
if { $clock_detours > 0 } {
  error "eco: $clock_detours clock nets detoured in the detailed route"
}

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
