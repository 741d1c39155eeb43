# ==========================================================================
# localizer.func.sdc : functional mode constraints of the localizer
# ==========================================================================

source /opt/signoff/sdc.tcl

# ==========================================================================
# Clocks
# ==========================================================================

create_clock -name core_clk   -period 7.52 [get_ports core_clk]
create_clock -name fabric_clk -period 10.0 [get_ports fabric_clk]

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

# functional mode, scan shift off
set_case_analysis 0 [get_ports scan_en]
# functional mode, reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]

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

# pixel stream from the neighbour across the notch
set pixel_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tlast pix_tuser pix_tid}]
set_input_delay  {*}$core_outside -max 3.0 $pixel_inputs
set_input_delay  {*}$core_outside -min 0.0 $pixel_inputs
set_output_delay {*}$core_outside -max 3.0 [get_ports pix_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports pix_tready]

# drop count
set_output_delay {*}$core_outside -max 3.0 [get_ports {spots_dropped[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {spots_dropped[*]}]

# core scan chains
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside -max 3.0 $core_scan_in
set_input_delay  {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 3.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

# test controls reach both domains
set test_controls [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_outside -max 3.0 $test_controls
set_input_delay  {*}$core_outside -min 0.0 $test_controls

# ==========================================================================
# fabric_clk interfaces
# ==========================================================================

set fabric_outside [at_mean_arrival fabric_clk]

# result stream to the DMA across the die
set_input_delay  {*}$fabric_outside -max 5.0 [get_ports res_tready]
set_input_delay  {*}$fabric_outside -min 0.0 [get_ports res_tready]
set result_outputs [get_ports {res_tdata[*] res_tvalid res_tlast}]
set_output_delay {*}$fabric_outside -max 5.0 $result_outputs
set_output_delay {*}$fabric_outside -min 0.0 $result_outputs

# fabric scan chain
set_input_delay  {*}$fabric_outside -max 3.0 [get_ports {scan_in[8]}]
set_input_delay  {*}$fabric_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric_outside -max 3.0 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[8]}]

set_input_delay  {*}$fabric_outside -max 3.0 -add_delay $test_controls
set_input_delay  {*}$fabric_outside -min 0.0 -add_delay $test_controls

# ==========================================================================
# Resets
# ==========================================================================

# Both resets assert asynchronously and are released through a two-stage
# synchronizer in each domain and in each tile, so only a bound applies.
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

# ==========================================================================
# Reset indications between the domains
# ==========================================================================

# Each side's synchronized reset is a level that the other side samples
# through its own two-stage synchronizer.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks fabric_clk] \
  -to [get_pins u_result_fifo.u_fabric_up_sync.stage*/D]
# a level into a synchronizer, so no hold relation
set_false_path -hold -from [get_clocks fabric_clk] \
  -to [get_pins u_result_fifo.u_fabric_up_sync.stage*/D]

# the core side's reset level into the fabric synchronizer, likewise
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] \
  -to [get_pins u_result_fifo.u_core_up_sync.stage*/D]
# a level into a synchronizer, so no hold relation
set_false_path -hold -from [get_clocks core_clk] \
  -to [get_pins u_result_fifo.u_core_up_sync.stage*/D]
