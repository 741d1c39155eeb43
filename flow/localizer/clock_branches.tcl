# ==========================================================================
# clock_branches.tcl : tile and SRAM clock branches after the tree
# ==========================================================================

# Targets of the specification, section 5: each tile's registers at the top's mean
# arrival, so each tile pin is driven early by the tile's insertion delay, and each SRAM
# clock pin about 0.6 ns ahead of the top's registers. Arrivals are the slow corner's
# late ones, as the tile's view gives its insertion.
source $::env(LEVEL_DIR)/geometry.tcl

# The flow sources this hook inside a procedure, so what the procedures below share is
# global.
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set ::branch_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set ::branch_step 250.0
set ::branch_count 0
set block $::block
set dbu $::dbu
set sram_lead 0.60
set clock_bterm [$block findBTerm core_clk]
set port_net [$clock_bterm getNet]
lassign [$clock_bterm getFirstPinLocation] status port_x port_y
set port_x [expr {$port_x / double($dbu)}]
set port_y [expr {$port_y / double($dbu)}]

proc late_arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {$value eq "" || abs($value) > 1e6} {
    utl::error FLW 951 "clock: no arrival at $pin_name"
  }
  return $value
}

# mean late arrival at the top's own register clock pins
proc register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![string match */CLK [get_full_name $pin]]} {
      continue
    }
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || abs($value) > 1e6} {
      continue
    }
    set total [expr {$total + $value}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 952 "clock: no top register has a core_clk arrival"
  }
  return [expr {$total / $count}]
}

# Buffers along a path of points (um), one every branch_step, the first at the first
# point. The first takes its input from source_net and the last drives sink_net.
proc clock_chain {source_net sink_net points} {
  global branch_step
  set positions {}
  set carried 0.0
  foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
    lassign $start x0 y0
    lassign $end x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set at [expr {-$carried}]
    while {$at < $length} {
      if {$at >= 0.0} {
        set share [expr {$length > 0 ? $at / $length : 0.0}]
        lappend positions [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
      }
      set at [expr {$at + $branch_step}]
    }
    set carried [expr {$length - ($at - $branch_step)}]
  }
  if {$positions eq {}} {
    lappend positions [lindex $points 0]
  }
  return [chain_at $source_net $sink_net $positions]
}

# One buffer at each position, in order, from source_net to sink_net
proc chain_at {source_net sink_net positions} {
  global block dbu branch_buffer branch_count
  set input $source_net
  set buffers {}
  set last [expr {[llength $positions] - 1}]
  foreach position $positions {
    lassign $position x y
    set name clock_branch_$branch_count
    incr branch_count
    set buffer [odb::dbInst_create $block $branch_buffer $name]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    if {[llength $buffers] == $last} {
      set output $sink_net
    } else {
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
    }
    [$buffer findITerm X] connect $output
    set input $output
    lappend buffers $buffer
  }
  return $buffers
}

# Puts count more buffers in front of a macro clock pin, near it, or takes the nearest
# ones off again. Only buffers put there by delay_pin are taken off.
set ::delay_buffers [dict create]
proc delay_pin {iterm count} {
  global block branch_count
  set net [$iterm getNet]
  set inner [odb::dbNet_create $block clock_delay_$branch_count]
  $inner setSigType CLOCK
  $iterm disconnect
  $iterm connect $inner
  lassign [pin_centre $iterm] px py
  set positions {}
  for {set index 0} {$index < $count} {incr index} {
    lappend positions [list $px $py]
  }
  foreach buffer [chain_at $net $inner $positions] {
    dict set ::delay_buffers [$buffer getName] 1
  }
}

proc undelay_pin {iterm} {
  set net [$iterm getNet]
  set buffer ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set buffer [$other getInst]
    }
  }
  if {$buffer eq "" || ![dict exists $::delay_buffers [$buffer getName]]} {
    return 0
  }
  # A delay buffer that drives other pins as well stays: removing it left the other
  # clock pin of a two-port SRAM on a destroyed net (top run 22, FLW-0951).
  if {[llength [$net getITerms]] != 2} {
    return 0
  }
  set source [[$buffer findITerm A] getNet]
  $iterm disconnect
  [$buffer findITerm A] disconnect
  [$buffer findITerm X] disconnect
  dict unset ::delay_buffers [$buffer getName]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $iterm connect $source
  return 1
}

# Buffers at each pin until its late arrival is within about half a buffer of its
# target. The delay of a buffer there is taken from the change that each round makes.
proc match_arrivals {pins targets} {
  set stages [dict create]
  for {set round 0} {$round < 6} {incr round} {
    set changes [dict create]
    dict for {name iterm} $pins {
      set arrival [late_arrival $name]
      set error [expr {$arrival - [dict get $targets $name]}]
      set stage [expr {[dict exists $stages $name] ? [dict get $stages $name] : 0.15}]
      set count [expr {int(round(-$error / $stage))}]
      if {abs($error) <= 0.6 * $stage || $count == 0} {
        continue
      }
      if {$count > 0} {
        delay_pin $iterm $count
      } else {
        set removed 0
        while {$removed < -$count && [undelay_pin $iterm]} {
          incr removed
        }
        if {$removed == 0} {
          continue
        }
        set count [expr {-$removed}]
      }
      dict set changes $name [list $arrival $count]
    }
    if {[dict size $changes] == 0} {
      break
    }
    puts "clock: round $round changes [dict size $changes] pins"
    global_connect
    estimate_parasitics -placement
    dict for {name change} $changes {
      lassign $change before count
      set observed [expr {([late_arrival $name] - $before) / $count}]
      if {$observed > 0.02} {
        dict set stages $name $observed
      }
    }
  }
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc microns_box {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
               [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

# Paths of clock wires around the macros. An SRAM blocks the upright routing layers
# (Metal2 and Metal4) over it, and a tile every layer that the top routes across it, so
# a straight branch across them is routed round the macro's end. In top run 23, raw line
# 4's branch ran upright from above raw line 2 across raw lines 2 and 5: the placement
# estimate took that stage as 360 um of wire, sign-off's extraction as 0.36 pF (about
# 1,900 um), and the pin arrived 0.88 ns later than estimated (4.479 against 3.599 ns
# with Metal4's wire RC). Each upright segment across a macro, and each level one across
# a tile, is replaced by a jog round the macro's nearer end, and a tap whose wire would
# have to go round a macro is not taken, since the estimate would see it straight.
proc macro_boxes {} {
  if {![info exists ::macro_boxes]} {
    set ::macro_boxes {}
    foreach inst [$::block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set tile [expr {[[$inst getMaster] getName] eq $floorplan::tile_master}]
        lappend ::macro_boxes [concat [microns_box $inst] $tile]
      }
    }
  }
  return $::macro_boxes
}

proc crossing {xa ya xb yb} {
  foreach box [macro_boxes] {
    lassign $box x0 y0 x1 y1 tile
    if {$xa == $xb} {
      if {$xa > $x0 && $xa < $x1 && min($ya, $yb) < $y0 && max($ya, $yb) > $y1} {
        return $box
      }
    } elseif {$tile && $ya > $y0 && $ya < $y1 && min($xa, $xb) < $x0 && max($xa, $xb) > $x1} {
      return $box
    }
  }
  return ""
}

proc detour {points} {
  for {set round 0} {$round < 8} {incr round} {
    set result [list [lindex $points 0]]
    set changed 0
    foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
      lassign $start xa ya
      lassign $end xb yb
      set box [crossing $xa $ya $xb $yb]
      if {$box eq ""} {
        lappend result $end
        continue
      }
      lassign $box x0 y0 x1 y1
      if {$xa == $xb} {
        set side [expr {$xa - $x0 < $x1 - $xa ? $x0 - 10.0 : $x1 + 10.0}]
        lappend result [list $side $ya] [list $side $yb] $end
      } else {
        set side [expr {$ya - $y0 < $y1 - $ya ? $y0 - 10.0 : $y1 + 10.0}]
        lappend result [list $xa $side] [list $xb $side] $end
      }
      set changed 1
    }
    set points $result
    if {!$changed} {
      break
    }
  }
  return $points
}

proc path_length {points} {
  set length 0.0
  foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
    lassign $start xa ya
    lassign $end xb yb
    set length [expr {$length + abs($xb - $xa) + abs($yb - $ya)}]
  }
  return $length
}

# wire length between two points, the shorter of the two L-shaped routes round the macros
proc route_length {xa ya xb yb} {
  return [expr {min([path_length [detour [list [list $xa $ya] [list $xa $yb] [list $xb $yb]]]],
                    [path_length [detour [list [list $xa $ya] [list $xb $ya] [list $xb $yb]]]])}]
}

# tile insertion delay: midpoint of the view's clock tree paths at the slow corner
proc tile_insertion {} {
  set lib ""
  foreach variable {ADDITIONAL_SLOW_LIBS SLOW_LIB_FILES LIB_FILES} {
    if {![info exists ::env($variable)]} {
      continue
    }
    foreach file $::env($variable) {
      if {[string match *fit_tile_slow.lib $file]} {
        set lib $file
      }
    }
  }
  if {$lib eq ""} {
    utl::error FLW 953 "clock: no slow view of fit_tile among the flow's Liberty files"
  }
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $kind;\\s*cell_rise\\(scalar\\) .\\s*values\\(.(\[0-9.\]+)"
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 954 "clock: no $kind in $lib"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# --------------------------------------------------------------------------
# Macro clock pins
# --------------------------------------------------------------------------

set tile_pins [dict create]
set sram_pins {}
foreach net [$block getNets] {
  if {![string match macro_clock_* [$net getName]]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    utl::error FLW 955 "clock: [$net getName] holds [llength $iterms] pins"
  }
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $floorplan::tile_master} {
    dict set tile_pins [$inst getName] $iterm
  } else {
    lappend sram_pins $iterm
  }
}
if {[dict size $tile_pins] != 4 || [llength $sram_pins] != 18} {
  utl::error FLW 956 "clock: found [dict size $tile_pins] tile and [llength $sram_pins] SRAM clock pins off the tree"
}
set insertion [tile_insertion]

# --------------------------------------------------------------------------
# Tile branches
# --------------------------------------------------------------------------

# From the clock pin on the notch edge, the upper tiles' branch climbs west of spot1 into
# the strip between the spot SRAMs and T0 and T1, and the lower tiles' branch climbs
# between the notch and T2 into the strip between T2 and T3 and their spot SRAMs.
set roles [dict create]
foreach inst [$block getInsts] {
  set role [floorplan::role $inst]
  if {$role ne ""} {
    dict set roles $role $inst
  }
}
lassign [microns_box [dict get $roles spot1]] spot1_x0 spot1_y0 spot1_x1 spot1_y1
lassign [microns_box [$block findInst u_tile1]] tile1_x0 tile1_y0
lassign [microns_box [$block findInst u_tile2]] tile2_x0 tile2_y0 tile2_x1 tile2_y1
lassign [microns_box [dict get $roles spot2]] spot2_x0 spot2_y0
lassign [floorplan::notch] notch_x notch_y
set upper_y [expr {($spot1_y1 + $tile1_y0) / 2.0}]
set lower_y [expr {($tile2_y1 + $spot2_y0) / 2.0}]
set climb_up_x [expr {$spot1_x0 - 50.0}]
set climb_low_x [expr {($notch_x + $tile2_x0) / 2.0}]
set start_y [expr {$notch_y + 20.0}]

dict for {name iterm} $tile_pins {
  lassign [pin_centre $iterm] pin_x pin_y
  if {$pin_y > $notch_y + 200.0} {
    set points [list [list $port_x $start_y] [list $climb_up_x $start_y] [list $climb_up_x $upper_y] \
                     [list $pin_x $upper_y] [list $pin_x [expr {$pin_y - 10.0}]]]
  } else {
    set points [list [list $port_x $start_y] [list $climb_low_x $start_y] [list $climb_low_x $lower_y] \
                     [list $pin_x $lower_y] [list $pin_x [expr {$pin_y + 10.0}]]]
  }
  set buffers [clock_chain $port_net [$iterm getNet] $points]
  utl::info FLW 957 "clock: $name branch of [llength $buffers] buffers"
}
global_connect
estimate_parasitics -placement

set register_late [register_mean]
set latest 0.0
dict for {name iterm} $tile_pins {
  set arrival [late_arrival $name/core_clk]
  set latest [expr {max($latest, $arrival + $insertion)}]
  puts [format "clock: %s pin %.3f ns, registers about %.3f ns, top registers %.3f ns" \
    $name $arrival [expr {$arrival + $insertion}] $register_late]
}

# --------------------------------------------------------------------------
# Register tree delayed to the tiles
# --------------------------------------------------------------------------

# The tiles' registers cannot be clocked earlier than their branches allow, so the top's
# tree root is moved behind a chain of buffers at the clock pin until the top's
# registers arrive with the latest tile.
set root_loads {}
foreach iterm [$port_net getITerms] {
  if {![string match clock_branch_* [[$iterm getInst] getName]]} {
    lappend root_loads $iterm
  }
}
set root_net [odb::dbNet_create $block clock_tree_root]
$root_net setSigType CLOCK
foreach iterm $root_loads {
  $iterm disconnect
  $iterm connect $root_net
}
set root_buffers [chain_at $port_net $root_net [list [list $port_x $start_y]]]
global_connect
estimate_parasitics -placement
set stage_delay [expr {max([register_mean] - $register_late, 0.05)}]
set stages 1
proc root_stages {count} {
  upvar root_buffers root_buffers port_net port_net port_x port_x start_y start_y stages stages
  for {set index 0} {$index < $count} {incr index} {
    set first [lindex $root_buffers 0]
    set inner [odb::dbNet_create $::block clock_tree_root_$stages]
    $inner setSigType CLOCK
    set input [$first findITerm A]
    $input disconnect
    $input connect $inner
    set root_buffers [concat [chain_at $port_net $inner [list [list $port_x $start_y]]] $root_buffers]
    incr stages
  }
  global_connect
  estimate_parasitics -placement
}
set missing [expr {$latest - [register_mean]}]
if {$missing > 0} {
  root_stages [expr {int(ceil($missing / $stage_delay))}]
}
while {[register_mean] < $latest && $stages < 60} {
  root_stages 1
}
set register_late [register_mean]
utl::info FLW 958 "clock: register tree behind $stages root buffers, top registers at [format %.3f $register_late] ns"

# Tiles whose registers now arrive early get buffers at their pin.
set ::register_late $register_late
set pins [dict create]
set targets [dict create]
dict for {name iterm} $tile_pins {
  dict set pins $name/core_clk $iterm
  dict set targets $name/core_clk [expr {$register_late - $insertion}]
}
match_arrivals $pins $targets

# --------------------------------------------------------------------------
# SRAM taps
# --------------------------------------------------------------------------

# Each SRAM clock pin gets a buffer beside it, fed from the tree net nearest in arrival to
# the target, among the nets whose driver stands within reach. The tile branches count
# as tree nets: in the band they are the only early ones near spot0 and spot1. The target is the lead on
# the registers that drive the SRAM's inputs and take its read data. The buffer's own
# delay is measured on the first tap and the taps are chosen again from it.
proc sram_registers_mean {iterm} {
  set instance [[$iterm getInst] getName]
  set port [string index [[$iterm getMTerm] getName] 0]
  set inputs [get_pins -quiet "$instance/${port}_ADDR* $instance/${port}_DIN* $instance/${port}_WEN\
    $instance/${port}_REN $instance/${port}_MEN $instance/${port}_BM*"]
  set outputs [get_pins -quiet $instance/${port}_DOUT*]
  set ends [get_fanin -to $inputs -startpoints_only -flat]
  if {[llength $outputs] > 0} {
    lappend ends {*}[get_fanout -from $outputs -endpoints_only -flat]
  }
  set total 0.0
  set count 0
  foreach end $ends {
    set name [get_full_name $end]
    set clock_pin [get_pins -quiet [file dirname $name]/CLK]
    if {[llength $clock_pin] != 1} {
      continue
    }
    set value [get_property $clock_pin arrival_max_rise]
    if {$value ne "" && abs($value) < 1e6} {
      set total [expr {$total + $value}]
      incr count
    }
  }
  if {$count == 0} {
    return $::register_late
  }
  return [expr {$total / $count}]
}

set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match macro_clock_* [$net getName]]
      || [string match clock_delay_* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      set driver [$iterm getInst]
      # only core_clk's tree: the first try of run 23 tapped raw lines 6 and 7 from
      # fabric_clk's tree, the nearest early nets
      set domains [lsort -unique [get_full_name [get_property [get_pins [$driver getName]/X] clocks]]]
      if {$domains ne "core_clk"} {
        continue
      }
      set arrival [get_property [get_pins [$driver getName]/X] arrival_max_rise]
      if {$arrival ne "" && abs($arrival) < 1e6} {
        lassign [$driver getLocation] x y
        lappend taps [list $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $arrival]
      }
    }
  }
}

proc nearest_tap {pin_x pin_y target} {
  set best ""
  foreach reach {400.0 800.0 1600.0} {
    foreach tap $::taps {
      lassign $tap net x y arrival
      if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} {
        continue
      }
      set distance [route_length $x $y $pin_x $pin_y]
      if {$distance > $reach || $distance > abs($x - $pin_x) + abs($y - $pin_y) + 20.0} {
        continue
      }
      # a tap later than the target cannot be mended by buffers at the pin
      set error [expr {$arrival > $target ? 10.0 + $arrival - $target : $target - $arrival}]
      if {$best eq "" || $error < [lindex $best 1]} {
        set best [list $net $error $arrival $distance]
      }
    }
    if {$best ne "" && [lindex $best 1] < 0.05} {
      break
    }
  }
  return $best
}

# A point inside a macro (with its halo) is moved out across the nearer of its lower and
# upper edges, so that a branch buffer starts on a free row.
proc free_point {x y} {
  for {set round 0} {$round < 8} {incr round} {
    set inside ""
    foreach inst [$::block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      lassign [microns_box $inst] x0 y0 x1 y1
      if {$x > $x0 - 2.0 && $x < $x1 + 2.0 && $y > $y0 - 2.0 && $y < $y1 + 2.0} {
        set inside [list $y0 $y1]
        break
      }
    }
    if {$inside eq ""} {
      return [list $x $y]
    }
    lassign $inside y0 y1
    set y [expr {$y - $y0 < $y1 - $y ? $y0 - 4.0 : $y1 + 4.0}]
  }
  return [list $x $y]
}

# Where no tree net within reach arrives early enough, or the pin turns out late once
# its tap is built, the pin gets a branch of its own: a chain of buffers, one every
# branch_step, from a net that still arrives in time after the branch's own delay, the
# clock port's net included. Of those, the one that needs the fewest buffers in all,
# the branch's and those that match the pin to its target afterwards, is taken. In top
# runs 20 to 22 raw lines 4, 5 and 7, spot0 and spot2 fell short of the 0.40 ns floor,
# and in the first try of run 23 raw line 7 was tapped 0.2 ns early from a net so far
# away that its single buffer's wire made it 0.61 ns late. A branch stage is reckoned at
# branch_stage_ns, the slope of the tile branches of that try (0.158 ns a buffer), on
# the early side, since buffers at the pin can add delay but nothing can take it away.
set ::branch_stage_ns 0.16
proc branch_source {pin_x pin_y channel_y target} {
  set best ""
  foreach tap [concat $::taps [list [list $::port_net $::port_x $::port_y 0.0]]] {
    lassign $tap net x y arrival
    set length [path_length [branch_path $x $y $pin_x $channel_y]]
    set arrives [expr {$arrival + $::branch_stage_ns * (ceil($length / $::branch_step) + 1)}]
    set late [expr {max($arrives - $target, 0.0)}]
    # in time first, then the fewest buffers: the branch's and the delay buffers at the
    # pin (about 0.15 ns each)
    set buffers [expr {ceil($length / $::branch_step) + ($target - $arrives) / 0.15}]
    set score [list [expr {$late > 0.0 ? 1 : 0}] [expr {$late > 0.0 ? $late : $buffers}]]
    if {$best eq "" || [lindex $score 0] < [lindex $best 0 0]
        || ([lindex $score 0] == [lindex $best 0 0] && [lindex $score 1] < [lindex $best 0 1])} {
      set best [list $score $net $x $y $arrives]
    }
  }
  return [lrange $best 1 end]
}

# The branch runs upright from the source, then along the channel that the pin faces.
proc channel_y {iterm} {
  lassign [pin_centre $iterm] pin_x pin_y
  lassign [microns_box [$iterm getInst]] x0 y0 x1 y1
  return [expr {$pin_y - $y0 < $y1 - $pin_y ? $y0 - 6.0 : $y1 + 6.0}]
}

proc branch_path {source_x source_y pin_x channel_y} {
  return [detour [list [list $source_x $source_y] [list $source_x $channel_y] [list $pin_x $channel_y]]]
}

proc sram_branch {iterm source_net source_x source_y} {
  global block
  lassign [pin_centre $iterm] pin_x pin_y
  set path [branch_path $source_x $source_y $pin_x [channel_y $iterm]]
  set branch_net [odb::dbNet_create $block sram_branch_$::branch_count]
  $branch_net setSigType CLOCK
  set positions {}
  foreach point [chain_points $path] {
    lappend positions [free_point {*}$point]
  }
  chain_at $source_net $branch_net $positions
  return $branch_net
}

# positions of clock_chain's buffers along a path, without building them
proc chain_points {points} {
  global branch_step
  set positions {}
  set carried 0.0
  foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
    lassign $start x0 y0
    lassign $end x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set at [expr {-$carried}]
    while {$at < $length} {
      if {$at >= 0.0} {
        set share [expr {$length > 0 ? $at / $length : 0.0}]
        lappend positions [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
      }
      set at [expr {$at + $branch_step}]
    }
    set carried [expr {$length - ($at - $branch_step)}]
  }
  if {$positions eq {}} {
    lappend positions [lindex $points 0]
  }
  return $positions
}

set ::taps $taps
set ::port_net $port_net
set ::port_x $port_x
set ::port_y $port_y
set pins [dict create]
set targets [dict create]
set tap_buffers [dict create]
set branched {}
foreach iterm $sram_pins {
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set target [expr {[sram_registers_mean $iterm] - $sram_lead}]
  dict set pins $pin $iterm
  dict set targets $pin $target
  lassign [pin_centre $iterm] pin_x pin_y
  set best [nearest_tap $pin_x $pin_y [expr {$target - 0.2}]]
  if {$best eq ""} {
    utl::error FLW 959 "clock: no tree net within reach of $pin"
  }
  set source [lindex $best 0]
  set source_arrival [lindex $best 2]
  if {[lindex $best 1] >= 10.0} {
    lassign [branch_source $pin_x $pin_y [channel_y $iterm] [expr {$target - 0.2}]] net x y arrives
    set source [sram_branch $iterm $net $x $y]
    set source_arrival $arrives
    lappend branched $pin
    utl::info FLW 961 [format "clock: %s tapped by a branch from %s (%.0f, %.0f um), about %.3f ns against %.3f" \
      $pin [$net getName] $x $y $arrives $target]
  }
  set buffer [lindex [chain_at $source [$iterm getNet] [list [list $pin_x $pin_y]]] 0]
  dict set tap_buffers $pin [list $buffer $source_arrival]
}
global_connect
estimate_parasitics -placement

# A tap that turned out late is moved to an earlier net by the delay that its buffer and
# wire were measured to add.
set moved 0
dict for {pin iterm} $pins {
  if {$pin in $branched} {
    continue
  }
  lassign [dict get $tap_buffers $pin] buffer tap_arrival
  set added [expr {[late_arrival $pin] - $tap_arrival}]
  if {[late_arrival $pin] <= [dict get $targets $pin]} {
    continue
  }
  lassign [pin_centre $iterm] pin_x pin_y
  set best [nearest_tap $pin_x $pin_y [expr {[dict get $targets $pin] - $added}]]
  if {$best ne "" && [lindex $best 2] < $tap_arrival} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex $best 0]
    incr moved
  }
}
if {$moved > 0} {
  estimate_parasitics -placement
}

# A branch left without loads when its pin is fed anew is taken out, buffer by buffer
# back to the net that still has other loads.
proc remove_unloaded_branch {net} {
  while {$net ne "NULL" && ([string match sram_branch_* [$net getName]] || [string match clock_branch_*_net [$net getName]])} {
    set driver ""
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![string match clock_branch_* [$driver getName]]} {
      return
    }
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# A pin that is still late gets a branch, from a source early by what it is late. The
# tiles are then matched again, since the taps on their branches loaded them a little;
# that can make an SRAM pin that was tapped from a tile branch late again (in the first
# try of run 24, spot0's A_CLK led by 0.347 ns), so the pass is made twice, the second
# time for pins more than 0.1 ns late.
set sram_pin_dict $pins
set sram_targets $targets
set tile_pin_dict [dict create]
set tile_targets [dict create]
dict for {name iterm} $tile_pins {
  dict set tile_pin_dict $name/core_clk $iterm
  dict set tile_targets $name/core_clk [expr {$register_late - $insertion}]
}
foreach tolerance {0.0 0.1} {
  set late_branches 0
  dict for {pin iterm} $sram_pin_dict {
    set excess [expr {[late_arrival $pin] - [dict get $sram_targets $pin]}]
    if {$excess <= $tolerance} {
      continue
    }
    lassign [dict get $tap_buffers $pin] buffer tap_arrival
    lassign [pin_centre $iterm] pin_x pin_y
    lassign [branch_source $pin_x $pin_y [channel_y $iterm] [expr {[dict get $sram_targets $pin] - 0.2 - $excess}]] net x y arrives
    set input [$buffer findITerm A]
    set old_net [$input getNet]
    $input disconnect
    $input connect [sram_branch $iterm $net $x $y]
    remove_unloaded_branch $old_net
    lappend branched $pin
    incr late_branches
    utl::info FLW 962 [format "clock: %s %.3f ns late, tapped by a branch from %s (%.0f, %.0f um)" \
      $pin $excess [$net getName] $x $y]
  }
  if {$tolerance > 0.0 && $late_branches == 0} {
    break
  }
  if {$late_branches > 0} {
    global_connect
    estimate_parasitics -placement
  }
  match_arrivals $sram_pin_dict $sram_targets
  match_arrivals $tile_pin_dict $tile_targets
}

# summary
set register_late [register_mean]
dict for {name iterm} $tile_pins {
  puts [format "clock: %s registers about %+.3f ns from the top's mean" \
    $name [expr {[late_arrival $name/core_clk] + $insertion - $register_late}]]
}
dict for {pin target} $sram_targets {
  puts [format "clock: %s leads its registers by %.3f ns" $pin [expr {$target + $sram_lead - [late_arrival $pin]}]]
}
