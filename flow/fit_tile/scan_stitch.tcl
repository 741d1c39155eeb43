# ==========================================================================
# scan_stitch.tcl : scan chains after global placement
# ==========================================================================

# Chains are stitched by location onto the RTL's scan_in, scan_out and scan_en ports.
set_dft_config -max_chains 2 -clock_mixing clock_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern "scan_in\[{}\]" \
  -scan_out_name_pattern "scan_out\[{}\]"
execute_dft_plan
report_dft_plan
