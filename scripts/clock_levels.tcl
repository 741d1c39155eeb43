# ==========================================================================
# clock_levels.tcl : insertion delay and skew across the hierarchy
# ==========================================================================

source [file dirname [info script]]/flat_setup.tcl

if {!$::clock_tree_built} {
  flat_fail "the clocks are ideal, so no insertion delay can be measured"
}

# Latency is the midpoint of the early and late arrival of the rising edge,
# so the derates do not count as skew.
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc summary {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]]
}

# --------------------------------------------------------------------------
# Registers by level
# --------------------------------------------------------------------------

set groups [dict create]
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  set value [latency $pin]
  if {[llength $clocks] != 1 || $value eq ""} {
    incr unclocked
    continue
  }
  set name [get_full_name $pin]
  set level top
  foreach tile $tiles {
    if {[string match $tile/* $name]} {
      set level $tile
    }
  }
  dict lappend groups [list [get_name $clocks] $level] $value
}
if {$unclocked > 0} {
  puts "clock_levels: $unclocked register clock pins have no single clock or no arrival"
}
if {[dict size $groups] == 0} {
  flat_fail "no register clock pin has an arrival"
}

puts [format "%-11s %-9s %7s %8s %8s %8s" clock level pins min_ns mean_ns max_ns]
set means [dict create]
foreach clock {core_clk fabric_clk} {
  set every {}
  foreach level [list top {*}$tiles] {
    if {![dict exists $groups [list $clock $level]]} {
      continue
    }
    set values [dict get $groups [list $clock $level]]
    lappend every {*}$values
    lassign [summary $values] low mean high
    dict set means $clock $level $mean
    puts [format "%-11s %-9s %7d %8.3f %8.3f %8.3f" $clock $level [llength $values] $low $mean $high]
    puts "FIGURE clock_latency_ns_${clock}_${level}_$corner [format %.3f $mean]"
  }
  if {[llength $every] == 0} {
    flat_fail "no register is clocked by $clock"
  }
  lassign [summary $every] low mean high
  puts "FIGURE clock_skew_ns_${clock}_$corner [format %.3f [expr {$high - $low}]]"
}

# tile registers against the top's own
foreach tile $tiles {
  if {![dict exists $means core_clk $tile] || ![dict exists $means core_clk top]} {
    flat_fail "no core_clk register measured in $tile or in the top"
  }
  set offset [expr {[dict get $means core_clk $tile] - [dict get $means core_clk top]}]
  puts "FIGURE clock_level_offset_ns_${tile}_$corner [format %.3f $offset]"
}

# --------------------------------------------------------------------------
# SRAM clock pins
# --------------------------------------------------------------------------

# Each SRAM port is compared with the registers that drive its inputs and
# take its read data. The port should lead them by about 0.6 ns.
set leads {}
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
if {[llength $srams] == 0} {
  flat_fail "no SRAM instance found"
}
puts [format "%-40s %8s %9s %8s %8s" port clock_ns registers mean_ns lead_ns]
foreach sram $srams {
  set instance [get_full_name $sram]
  foreach port {A B} {
    set clock_pin [get_pins -quiet $instance/${port}_CLK]
    if {[llength $clock_pin] == 0} {
      continue
    }
    set inputs  [get_pins -quiet "$instance/${port}_ADDR* $instance/${port}_DIN* $instance/${port}_WEN\
      $instance/${port}_REN $instance/${port}_MEN $instance/${port}_BM*"]
    set outputs [get_pins -quiet $instance/${port}_DOUT*]
    set registers [dict create]
    set ends [get_fanin -to $inputs -startpoints_only -flat]
    if {[llength $outputs] > 0} {
      lappend ends {*}[get_fanout -from $outputs -endpoints_only -flat]
    }
    foreach end $ends {
      # ports among the ends have no cell
      if {![catch {get_cells -of_objects $end} cell] && [llength $cell] == 1} {
        dict set registers [get_full_name $cell] 1
      }
    }
    set values {}
    foreach register [dict keys $registers] {
      set pin [get_pins -quiet $register/CLK]
      if {[llength $pin] == 1 && [set value [latency $pin]] ne ""} {
        lappend values $value
      }
    }
    set own [latency $clock_pin]
    if {[llength $values] == 0 || $own eq ""} {
      flat_fail "no clocked register found at $instance/${port}_CLK"
    }
    lassign [summary $values] low mean high
    set lead [expr {$mean - $own}]
    lappend leads $lead
    puts [format "%-40s %8.3f %9d %8.3f %8.3f" $instance/${port}_CLK $own [llength $values] $mean $lead]
  }
}
lassign [summary $leads] low mean high
puts "FIGURE sram_clock_lead_min_ns_$corner [format %.3f $low]"
puts "FIGURE sram_clock_lead_max_ns_$corner [format %.3f $high]"
puts "flat: done"
