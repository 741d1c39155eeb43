# ==========================================================================
# write_views.tcl : netlists and corner SPEF of a final database
# ==========================================================================

read_db $::env(DESIGN_ODB)
set design [[ord::get_db_block] getName]
set out    $::env(HANDOFF_DIR)

# --------------------------------------------------------------------------
# netlists
# --------------------------------------------------------------------------

# Fill, decap and tap cells stay out of the netlist without supply pins, as
# in the flow's own 6_final.v. Antenna diodes stay in, since their pin
# capacitance is on the nets of the SPEF.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0 || [string match {CORE_[SW]*} [$master getType]] || [string match ENDCAP* [$master getType]]} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_pg.v

# --------------------------------------------------------------------------
# parasitics
# --------------------------------------------------------------------------

# The kit's OpenRCX rules hold one nominal corner. The slow and fast files
# scale every capacitance of that extraction by 1.12 and 0.88, the spread
# that sign-off applies to the same rules, and keep the resistance. Each
# adjust_rc scales the extracted values, not those of the one before.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $out/${design}_typ.spef

adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/${design}_slow.spef

adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $out/${design}_fast.spef
