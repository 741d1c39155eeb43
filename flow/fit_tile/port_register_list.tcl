# ==========================================================================
# port_register_list.tcl : registers and buffers behind the tile's ports
# ==========================================================================

# Each signal pin with the port buffers on its net and the registers reached from the
# pin through at most one buffer, as {x buffers registers}, sorted by pin position.
proc port_register_list { block } {
  set pins {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || [string match scan_* $name] || $name in {core_clk core_rst_n test_mode}} {
      continue
    }
    set net [$bterm getNet]
    set buffers {}
    set registers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend registers $inst
      } elseif {[string match sg13g2_buf_* [$master getName]]} {
        lappend buffers $inst
        foreach other [$inst getITerms] {
          if {[$other getSigType] ne "SIGNAL" || [$other getNet] eq "NULL" || [$other getNet] eq $net} {
            continue
          }
          foreach far [[$other getNet] getITerms] {
            if {[[[$far getInst] getMaster] isSequential]} {
              lappend registers [$far getInst]
            }
          }
        }
      }
    }
    set location [$bterm getFirstPinLocation]
    lappend pins [list [lindex $location 1] $buffers [lsort -unique $registers]]
  }
  return [lsort -integer -index 0 $pins]
}
