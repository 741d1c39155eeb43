# ==========================================================================
# fit_tile.func.sdc : functional mode constraints of the fitting tile
# ==========================================================================

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# core_clk
# --------------------------------------------------------------------------

create_clock -name core_clk -period 7.52 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# --------------------------------------------------------------------------
# test inputs
# --------------------------------------------------------------------------

# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# --------------------------------------------------------------------------
# port electrical environment
# --------------------------------------------------------------------------

set data_inputs [get_ports -filter "direction == input" {job_* fetch_* region_* result_* scan_in*}]
set data_outputs [all_outputs]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_rst_n scan_en test_mode}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.010 $data_outputs

# Timing views are written without the clock pin's driver, which write_timing_model would
# count into every arc of the view.
if { ![info exists ::env(TIMING_VIEW)] } {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports core_clk]
}

# --------------------------------------------------------------------------
# job, fetch, region and result interfaces
# --------------------------------------------------------------------------

# The top's register slices and packer registers take 3.0 ns of each cycle outside the tile.
set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 3.0 $data_inputs
set_input_delay  {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 3.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# --------------------------------------------------------------------------
# reset
# --------------------------------------------------------------------------

# core_rst_n asserts asynchronously and is released through the reset synchronizer, so it has
# no input delay. Its wire to the synchronizer is bounded at 6.0 ns instead, and it has no hold
# requirement because its release is taken again by the synchronizer.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
