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

# The SRAM clock leads and the tile reset arrivals are read before any edit
# of this script, while every net still has its extracted parasitics: a net
# that an edit adds has none until the parasitics are loaded again, and its
# stage then reads too fast.
set closing_leads [sram_leads]
set reset_pin_target 1.80
set late_reset_pins [dict create]
foreach tile [get_cells -filter "ref_name == fit_tile" *] {
  set pin [get_pins [get_full_name $tile]/core_rst_n]
  set arrival [late_arrival $pin]
  if { $arrival eq "" } {
    error "eco: no arrival at [get_full_name $pin]"
  }
  puts [format "eco: core_rst_n at %s %.3f ns before the edits" [get_full_name $pin] $arrival]
  if { $arrival > $reset_pin_target } {
    dict set late_reset_pins [get_full_name $pin] $arrival
  }
}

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
dict for {pin_name lead} $closing_leads {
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

# --------------------------------------------------------------------------
# Test-mode reset feed of the far tiles
# --------------------------------------------------------------------------

# In test mode core_rst_n must reach each tile pin within about 1.9 ns (see
# the reset feed above). On run 27r5 tile 0's pin, 4.7 mm from the port, was
# reached at 2.201 ns by this round's estimate, and flat timing read
# -0.067 ns in mode shift at the slow corner: its trunk shared the input
# buffer with tile 3's branch and both reset synchronizers, and its stages
# stood 0.6 to 1.6 mm apart. A tile pin reached later than reset_pin_target
# gets a feed of its own: buf_16 stages from the input buffer, evenly along
# the port's column and then the row beside the pin, at most
# reset_stage_pitch apart. Trunk buffers left without a load go, and so do
# their antenna diodes.
set reset_stage_pitch 900
set feed_net [[$input_buffer findITerm X] getNet]
lassign [$input_buffer getLocation] feed_x feed_y
set reset_feeds 0
set pruned_buffers 0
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
    if { [llength $others] > 0 || $driver eq "" || [[$driver getInst] getName] eq [$::input_buffer getName]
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
dict for {pin_name arrival} $late_reset_pins {
  set pin [get_pins $pin_name]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [beside_pin $iterm 4] pin_x pin_y
  set rise [expr { $pin_y - $feed_y }]
  set run [expr { $pin_x - $feed_x }]
  set length [expr { abs($rise) + abs($run) }]
  set stages [expr { max(1, int(ceil(double($length) / ($reset_stage_pitch * $dbu)))) }]
  set old_net [$iterm getNet]
  $iterm disconnect
  set net $feed_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set distance [expr { $length * $stage / $stages }]
    if { $distance <= abs($rise) } {
      set x $feed_x
      set y [expr { $feed_y + ($rise < 0 ? -$distance : $distance) }]
    } else {
      set x [expr { $feed_x + ($run < 0 ? -1 : 1) * ($distance - abs($rise)) }]
      set y $pin_y
    }
    set net [closing_buffer $buffer_16 $net $x $y]
  }
  $iterm connect $net
  set pruned [prune_trunk $old_net]
  incr pruned_buffers $pruned
  incr reset_feeds
  puts [format "eco: %s reached at %.3f ns, own feed of %d stages over %.0f um, %d trunk buffers gone" \
    $pin_name $arrival $stages [expr { double($length) / $dbu }] $pruned]
}
global_connect
puts "eco: $reset_feeds tile reset pins fed on their own, $pruned_buffers trunk buffers gone"
