# ==========================================================================
# buffer_chains.tcl : removal of repair buffer chains
# ==========================================================================

# repair_timing can string dozens of single-fanout rebuffer cells on one net and then give
# up on it. Every rebuffer whose input comes from another single-fanout rebuffer is removed.
# remove_buffers strips every buffer of the design when given no names, so it is only
# called with a non-empty list.
proc remove_buffer_chains {} {
  set chain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match rebuffer* [$inst getName]] } {
      continue
    }
    set input_net ""
    set output_net ""
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL" } {
        continue
      }
      if { [$iterm isOutputSignal] } {
        set output_net [$iterm getNet]
      } elseif { [$iterm isInputSignal] } {
        set input_net [$iterm getNet]
      }
    }
    if { $input_net eq "" || $output_net eq "" } {
      continue
    }
    if { [llength [$input_net getITerms]] != 2 || [llength [$input_net getBTerms]] != 0 } {
      continue
    }
    if { [llength [$output_net getITerms]] != 2 || [llength [$output_net getBTerms]] != 0 } {
      continue
    }
    foreach iterm [$input_net getITerms] {
      if { [$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]] } {
        lappend chain [$inst getName]
      }
    }
  }
  puts "buffer chains: [llength $chain] rebuffer cells removed"
  if { [llength $chain] > 0 } {
    remove_buffers {*}$chain
  }
}
