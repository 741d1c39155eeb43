# ==========================================================================
# eco_closing.tcl : edits of the sixth repair round on the routed top
# ==========================================================================

# Sourced by eco_targets.tcl after its own edits, with its procedures
# (driver_of, beside_pin, next_free, sram_leads), its cells (buffer_8,
# buffer_16) and the parasitics of the database before the round. The fifth
# round left three kinds of miss that its edits do not reach: nets behind a
# standard cell over the slew or capacitance limit, an SRAM input over its
# slew limit at the typical and fast corners only, and an SRAM clock pin
# that leads its registers by less than the band.

# --------------------------------------------------------------------------
# Nets over a limit behind a standard cell
# --------------------------------------------------------------------------

# On top run 27r5 one register output, raw line 5's read_data[26], drove
# 2,304 um of detoured wire to 11 loads 320 um apart: 529.4 fF against
# 300 fF, and 3.412 ns of slew at its loads against 2.507 ns. Such a net gets
# a buf_16 beside its driver for all its loads, or beside its loads' centre
# where the driver is already a buf_16. An SRAM or tile input over its slew
# limit (raw line 2's A_DIN[28] on run 27r5: 0.5166 ns against 0.476 ns at
# the typical corner) gets a buf_8 beside the pin for that pin alone, so
# that the wire to the macro is a few microns long.
sta::with_output_to_variable closing_report {
  report_check_types -max_slew -max_capacitance -violators
}
set closing_nets [dict create]
set closing_macro_pins {}
set closing_unparsed 0
foreach line [split $closing_report "\n"] {
  if { ![regexp {\(VIOLATED\)} $line] } {
    continue
  }
  if { ![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name] } {
    # A port over a limit is not a net of this section; anything else stops the round.
    if { [regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> port_name]
         && [$block findBTerm $port_name] ne "NULL" } {
      puts "eco: port $port_name over a limit, not edited"
      continue
    }
    error "eco: unparsed line of the limit report: $line"
  }
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [regsub -all {([][])} $inst_name {\\\1}]]
  }
  if { $inst eq "NULL" } {
    error "eco: no instance $inst_name in the limit report"
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    error "eco: no net on $inst_name/$pin_name in the limit report"
  }
  set net [$iterm getNet]
  set driver [driver_of $net]
  if { $driver eq "" } {
    error "eco: no driver of [$net getName] in the limit report"
  }
  if { [[[$driver getInst] getMaster] isBlock] } {
    # a macro output: the targeted section above has moved or added its buffer
    continue
  }
  if { [[$inst getMaster] isBlock] && ![$iterm isOutputSignal] } {
    if { [string match *CLK* $pin_name] } {
      puts "eco: clock pin $inst_name/$pin_name over a limit, not edited"
      continue
    }
    if { [lsearch -exact $closing_macro_pins $iterm] < 0 } {
      lappend closing_macro_pins $iterm
    }
    continue
  }
  dict set closing_nets [$net getName] $net
}

set closing_index 0
proc closing_buffer { master net x y } {
  set index [next_free eco_closing_buffer_ eco_closing_net_ $::closing_index]
  set ::closing_index [expr { $index + 1 }]
  set buffer [odb::dbInst_create $::block $master eco_closing_buffer_$index]
  set buffered [odb::dbNet_create $::block eco_closing_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffered
}

set closing_driver_buffers 0
set closing_reach [expr { round(20 * $dbu) }]
dict for {name net} $closing_nets {
  # an SRAM pin of this net is served by its own buffer below
  set driver [driver_of $net]
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if { $iterm eq $driver || [lsearch -exact $closing_macro_pins $iterm] >= 0 } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if { [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"
         && abs($x - $driver_x) + abs($y - $driver_y) <= $closing_reach } {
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
  set buffered [closing_buffer $buffer_16 $net $x $y]
  foreach iterm $loads {
    $iterm connect $buffered
  }
  incr closing_driver_buffers
  puts "eco: $name over a limit behind [[$driver getInst] getName], buf_16 $where for [llength $loads] loads"
}

set closing_pin_buffers 0
foreach iterm $closing_macro_pins {
  set net [$iterm getNet]
  lassign [beside_pin $iterm 4] x y
  $iterm disconnect
  set buffered [closing_buffer $buffer_8 $net $x $y]
  $iterm connect $buffered
  incr closing_pin_buffers
  puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] over its slew limit, buf_8 beside the pin"
}
global_connect
puts "eco: $closing_driver_buffers nets over a limit behind a standard cell buffered,\
  $closing_pin_buffers macro inputs over their slew limit buffered"

# --------------------------------------------------------------------------
# SRAM clock pins that lead too little
# --------------------------------------------------------------------------

# The fourth round put buf_8 stages on SRAM clock pins that led by 0.85 to
# 1.19 ns, chosen on its own estimate. On run 27r5 spot SRAM 1's port B then
# led by 0.387 ns at the slow corner and 0.101 ns at the fast corner in flat
# timing, against 0.40 and 0.15 ns, where this estimate read 0.401 ns. A
# port that leads by less than sram_lead_low loses the last stages of that
# chain, each about sram_stage_delay at the slow corner and half that at the
# fast corner, to bring it near sram_lead_floor_target.
set sram_lead_low 0.45
set sram_lead_floor_target 0.55
set removed_stages 0
dict for {pin_name lead} [sram_leads] {
  if { $lead >= $sram_lead_low } {
    continue
  }
  set stages [expr { int(ceil(($sram_lead_floor_target - $lead) / $sram_stage_delay)) }]
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set removed 0
  while { $removed < $stages } {
    set net [$iterm getNet]
    set driver [driver_of $net]
    if { $driver eq "" || ![string match eco_lead_buffer_* [[$driver getInst] getName]] } {
      break
    }
    set stage [$driver getInst]
    set input_net [[$stage findITerm A] getNet]
    foreach other [$net getITerms] {
      if { $other ne $driver } {
        $other disconnect
        $other connect $input_net
      }
    }
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $net
    incr removed
  }
  incr removed_stages $removed
  puts [format "eco: %s leads by %.3f ns at the slow corner, %d of %d stages taken off" \
    $pin_name $lead $removed $stages]
  if { $removed == 0 } {
    puts "eco: no stage of an earlier round on $pin_name"
  }
}
global_connect
puts "eco: $removed_stages stages taken off SRAM clock pins"
