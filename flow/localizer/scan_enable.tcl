# ==========================================================================
# scan_enable.tcl : scan enable of every scan flip-flop joined to scan_en
# ==========================================================================

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set joined 0
set ties {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL"} {
    continue
  }
  set constant [$enable getNet]
  if {$constant ne "NULL" && $constant ne $scan_enable} {
    dict set ties [$constant getName] $constant
  }
  $enable connect $scan_enable
  incr joined
}

# tie cells left without a load
foreach net [dict values $ties] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $drivers {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}
puts "Scan flip-flops joined to scan_en: $joined"
