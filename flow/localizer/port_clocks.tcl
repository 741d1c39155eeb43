# ==========================================================================
# port_clocks.tcl : port registers back to the clock's mean arrival
# ==========================================================================

# Sign-off holds every register on a port path within 0.5 ns of its clock's mean
# arrival. In top run 25r2 the first flop of a scan chain beside tile 0 stood 0.522 ns
# after the mean, on one of the tree's late leaves there. A port register more than
# port_clock_window after the mean at the slow corner is moved to a buffer of its own,
# driven from the tree net nearby whose arrival brings it closest to the mean. The
# repair that follows mends the setup and hold that the earlier edge changes.
set port_clock_window  0.40
set port_clock_reach   600.0
set port_clock_buffer_delay 0.12
set port_clock_master  [[ord::get_db] findMaster sg13g2_buf_8]
set dbu [$block getDbUnitsPerMicron]

# ports whose paths sign-off counts: data, not clocks, resets or test controls
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if { ![regexp {^(core_rst_n|fabric_rst_n|scan_en|test_mode)$} [get_full_name $port]] } {
    lappend data_inputs $port
  }
}

set port_registers [dict create]
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if { [get_property $pin is_port] } {
    continue
  }
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
puts "port clocks: [dict size $port_registers] port registers"
if { [dict size $port_registers] == 0 } {
  error "port clocks: no register on a port path"
}

proc pin_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if { $value eq "" || abs($value) > 1e6 } {
    return ""
  }
  return $value
}

# Tree nets of the clock whose driver can take one more load. The macros' and tiles'
# branches and the root chain are left alone, since a load there moves a macro's clock.
proc spare_clock_nets {clock_name} {
  set nets {}
  foreach net [$::block getNets] {
    if { [$net getSigType] ne "CLOCK" || [$net getITermCount] >= 9
         || [regexp {^(macro_clock_|clock_delay_|clock_branch_|sram_branch_|clock_tree_root)} [$net getName]] } {
      continue
    }
    set driver ""
    set macro_load 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [[[$iterm getInst] getMaster] isBlock] } {
        set macro_load 1
      }
    }
    if { $driver eq "" || $macro_load
         || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set output [get_pins [[$driver getInst] getName]/X]
    if { [lsort -unique [get_full_name [get_property $output clocks]]] ne $clock_name } {
      continue
    }
    set arrival [pin_arrival $output]
    if { $arrival eq "" } {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    lappend nets [list $net $arrival [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  }
  return $nets
}

set moved 0
foreach clock_name {core_clk fabric_clk} {
  set total 0.0
  set count 0
  set late {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set arrival [pin_arrival $pin]
    if { $arrival eq "" } {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if { $count == 0 } {
    error "port clocks: no register arrival on $clock_name"
  }
  set mean [expr {$total / $count}]
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if { ![dict exists $port_registers $cell] } {
      continue
    }
    set arrival [pin_arrival $pin]
    if { $arrival ne "" && $arrival - $mean > $port_clock_window } {
      lappend late [list $pin $arrival]
    }
  }
  puts [format "port clocks: %s mean %.3f ns, %d port registers over %.2f ns late" \
    $clock_name $mean [llength $late] $port_clock_window]
  if { [llength $late] == 0 } {
    continue
  }

  set candidates [spare_clock_nets $clock_name]
  foreach entry $late {
    lassign $entry pin arrival
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    lassign [$inst getLocation] rx ry
    set rx [expr {$rx / double($dbu)}]
    set ry [expr {$ry / double($dbu)}]
    set own_net [[$iterm getNet] getName]
    set best ""
    set best_error 1e9
    foreach candidate $candidates {
      lassign $candidate net net_arrival x y
      if { [$net getName] eq $own_net || [$net getITermCount] >= 9 } {
        continue
      }
      if { abs($x - $rx) + abs($y - $ry) > $port_clock_reach } {
        continue
      }
      set error [expr {abs($net_arrival + $port_clock_buffer_delay - $mean)}]
      if { $error < $best_error } {
        set best $net
        set best_error $error
        set best_arrival $net_arrival
      }
    }
    if { $best eq "" || $best_arrival + $port_clock_buffer_delay >= $arrival } {
      puts "port clocks: no earlier tree net within reach of [get_full_name $pin]"
      continue
    }
    set index [next_free eco_port_clock_buffer_ eco_port_clock_net_ $moved]
    set buffer [odb::dbInst_create $block $port_clock_master eco_port_clock_buffer_$index]
    set net [odb::dbNet_create $block eco_port_clock_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $net
    $iterm disconnect
    $iterm connect $net
    $buffer setLocation [expr {int($rx * $dbu)}] [expr {int($ry * $dbu)}]
    $buffer setPlacementStatus PLACED
    puts [format "port clocks: %s at %.3f ns moved to %s (%.3f ns at its driver)" \
      [get_full_name $pin] $arrival [$best getName] $best_arrival]
    incr moved
  }
}
global_connect
puts "port clocks: $moved port registers moved"
