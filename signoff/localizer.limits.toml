# localizer: the specification's limits for the top level

kind = "block"
kit = "ihp-sg13g2"
cells = 30000                    # twice the planned 15,000 of the top's own

[limits]
ir_drop_pct = 1.9                # the top's share of the 3% rail limit

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.0               # result FIFO pointers and reset synchronizers

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.52
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.30]

[[timing.port]]
name = "pix_*"                   # the neighbour abuts the notch
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "res_*"                   # the DMA sits across the die
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"                       # scan shift at 20 MHz
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_max_iteration_cycles"
max = 400

[[goal]]
figure = "bench_input_stall_cycles"
max = 0

[[goal]]
figure = "die_area_um2"          # outline frozen at RTL freeze: 52% top utilization, tiles at their 58% maximum
max = 13720000
