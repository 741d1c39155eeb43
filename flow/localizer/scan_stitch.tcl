# ==========================================================================
# scan_stitch.tcl : scan chains ordered by placement
# ==========================================================================

namespace eval scan {
  variable band 60.0
}

proc scan::domain {inst} {
  set clock [[$inst findITerm CLK] getNet]
  foreach port {core_clk fabric_clk} {
    if {$clock eq [[[ord::get_db_block] findBTerm $port] getNet]} {
      return $port
    }
  }
  utl::error FLW 911 "scan: [$inst getName] is on no top clock"
}

# The single flip-flop that a flip-flop's output feeds, or empty
proc scan::successor {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || [$next findITerm SCD] eq "NULL"} {
    return ""
  }
  return $next
}

proc scan::position {inst} {
  variable band
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set row [expr {int($y / ($band * $dbu))}]
  set along [expr {$row % 2 ? -$x : $x}]
  return [list $row $along]
}

proc scan::compare {a b} {
  lassign $a row_a along_a
  lassign $b row_b along_b
  if {$row_a != $row_b} {
    return [expr {$row_a < $row_b ? -1 : 1}]
  }
  return [expr {$along_a < $along_b ? -1 : ($along_a > $along_b ? 1 : 0)}]
}

# --------------------------------------------------------------------------
# Strands: flip-flops whose output feeds only the next one stay together,
# so a synchronizer stage is never followed by a foreign flip-flop.
# --------------------------------------------------------------------------

proc scan::strands {flops} {
  set members [dict create]
  foreach inst $flops {
    dict set members $inst 1
  }
  set next [dict create]
  set has_previous [dict create]
  foreach inst $flops {
    set following [successor $inst]
    if {$following ne "" && [dict exists $members $following]
        && [domain $following] eq [domain $inst]
        && ![dict exists $has_previous $following]} {
      dict set next $inst $following
      dict set has_previous $following 1
    }
  }
  set strands {}
  set used [dict create]
  foreach inst $flops {
    if {[dict exists $has_previous $inst]} {
      continue
    }
    set strand {}
    while {$inst ne "" && ![dict exists $used $inst]} {
      lappend strand $inst
      dict set used $inst 1
      set inst [expr {[dict exists $next $inst] ? [dict get $next $inst] : ""}]
    }
    lappend strands $strand
  }
  # a closed ring of single-fanout flip-flops has no head; open it anywhere
  foreach inst $flops {
    if {![dict exists $used $inst]} {
      set strand {}
      while {$inst ne "" && ![dict exists $used $inst]} {
        lappend strand $inst
        dict set used $inst 1
        set inst [expr {[dict exists $next $inst] ? [dict get $next $inst] : ""}]
      }
      lappend strands $strand
    }
  }
  set keyed {}
  foreach strand $strands {
    lappend keyed [list [position [lindex $strand 0]] $strand]
  }
  return [lmap item [lsort -command scan::compare -index 0 $keyed] {lindex $item 1}]
}

# Strands cut into a number of segments of about equal length
proc scan::segments {strands count} {
  set total 0
  foreach strand $strands {
    incr total [llength $strand]
  }
  set target [expr {double($total) / $count}]
  set segments {}
  set current {}
  foreach strand $strands {
    lappend current {*}$strand
    if {[llength $current] >= $target && [llength $segments] < $count - 1} {
      lappend segments $current
      set current {}
    }
  }
  lappend segments $current
  return $segments
}

# The flow buffers the ports before global placement, so a chain starts behind the
# port's input buffer where there is one. Linked to the port's own net, the first
# flop of four chains met the port beside its buffer, and sign-off's port_buffers
# failed on scan_in[1], [5], [6] and [7] in top runs 24 and 25.
proc scan::net_of_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
    return $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      set output [[$buffer findITerm X] getNet]
      if {$output ne "NULL"} {
        return $output
      }
    }
  }
  return $net
}

# Links a segment behind a source net and returns the net of its last output
proc scan::link {source segment} {
  foreach inst $segment {
    [$inst findITerm SCD] connect $source
    set source [[$inst findITerm Q] getNet]
  }
  return $source
}

# --------------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------------

set block [ord::get_db_block]
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {[scan::domain $inst] eq "core_clk"} {
    lappend core_flops $inst
  } else {
    lappend fabric_flops $inst
  }
}

# Core chains 0 to 7: the top's segment, then the tile chain behind it
set report {}
set segments [scan::segments [scan::strands $core_flops] 8]
for {set chain 0} {$chain < 8} {incr chain} {
  set tile [$block findInst u_tile[expr {$chain / 2}]]
  set tile_input [$tile findITerm "scan_in\[[expr {$chain % 2}]\]"]
  $tile_input disconnect
  set last [scan::link [scan::net_of_port "scan_in\[$chain\]"] [lindex $segments $chain]]
  $tile_input connect $last
  lappend report [list $chain core_clk [llength [lindex $segments $chain]] [$tile getName]]
}

# Fabric chain 8 ends on its own port, replacing the RTL's constant
set last [scan::link [scan::net_of_port "scan_in\[8\]"] [lindex [scan::segments [scan::strands $fabric_flops] 1] 0]]
set scan_output [$block findBTerm "scan_out\[8\]"]
set constant [$scan_output getNet]
$scan_output disconnect
$scan_output connect $last
if {$constant ne "NULL" && [llength [$constant getBTerms]] == 0 && [llength [$constant getITerms]] == 1} {
  set tie [[lindex [$constant getITerms] 0] getInst]
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $constant
}
lappend report [list 8 fabric_clk [llength $fabric_flops] -]

file mkdir $::env(LEVEL_REPORTS)
set handle [open $::env(LEVEL_REPORTS)/scan_chains.txt w]
puts $handle [format "%-6s %-11s %8s  %s" chain clock top_flops tile]
foreach row $report {
  puts $handle [format "%-6s %-11s %8d  %s" {*}$row]
}
close $handle
