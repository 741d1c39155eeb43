# ==========================================================================
# localizer.shift.sdc : scan shift mode constraints of the localizer
# ==========================================================================

source /opt/signoff/sdc.tcl

# ==========================================================================
# Clocks
# ==========================================================================

create_clock -name core_clk   -period 50.0 [get_ports core_clk]
create_clock -name fabric_clk -period 50.0 [get_ports fabric_clk]

set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks fabric_clk]
set_clock_uncertainty -hold  0.05 [get_clocks fabric_clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ==========================================================================
# Test controls
# ==========================================================================

# shift mode, every scan flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# shift mode, reset synchronizers bypassed so the reset pins act directly
set_case_analysis 1 [get_ports test_mode]

# ==========================================================================
# Drivers and loads
# ==========================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports res_*]

# ==========================================================================
# core_clk interfaces
# ==========================================================================

set core_outside [at_mean_arrival core_clk]

set core_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tlast pix_tuser pix_tid
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {pix_tready spots_dropped[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside -max 20.0 $core_inputs
set_input_delay  {*}$core_outside -min 0.0  $core_inputs
set_output_delay {*}$core_outside -max 20.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0  $core_outputs

# ==========================================================================
# fabric_clk interfaces
# ==========================================================================

set fabric_outside [at_mean_arrival fabric_clk]

set fabric_inputs  [get_ports {res_tready scan_in[8]}]
set fabric_outputs [get_ports {res_tdata[*] res_tvalid res_tlast scan_out[8]}]
set_input_delay  {*}$fabric_outside -max 20.0 $fabric_inputs
set_input_delay  {*}$fabric_outside -min 0.0  $fabric_inputs
set_output_delay {*}$fabric_outside -max 20.0 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0.0  $fabric_outputs

# ==========================================================================
# Resets
# ==========================================================================

# In test mode the reset pins drive every register directly, and the
# tester holds them still during shift, so only a bound applies. This bound
# also covers the reset indications between the domains, which the pins
# drive in test mode.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# asynchronous reset inputs have no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# ==========================================================================
# Result FIFO crossings
# ==========================================================================

# Gray write pointer into the fabric synchronizer: one bit changes per
# write, so only the skew between bits matters.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] \
  -to [get_pins u_result_fifo.u_write_pointer_sync.stage*/D]
# the synchronizer resolves the sampling edge, hold has no meaning here
set_false_path -hold -from [get_clocks core_clk] \
  -to [get_pins u_result_fifo.u_write_pointer_sync.stage*/D]

# Gray read pointer into the core synchronizer, for the same reason.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks fabric_clk] \
  -to [get_pins u_result_fifo.u_read_pointer_sync.stage*/D]
# the synchronizer resolves the sampling edge, hold has no meaning here
set_false_path -hold -from [get_clocks fabric_clk] \
  -to [get_pins u_result_fifo.u_read_pointer_sync.stage*/D]

# An entry is written at least three fabric cycles before its pointer
# leaves the synchronizer, so a read of 6.0 ns at most is always stable.
set_max_delay 6.0 -ignore_clock_latency -from [get_cells u_result_fifo.storage*] \
  -to [get_clocks fabric_clk]
# the entry holds still while the fabric side reads it
set_false_path -hold -from [get_cells u_result_fifo.storage*] \
  -to [get_clocks fabric_clk]
