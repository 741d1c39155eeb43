# fit_tile: the specification's limits for one fitting tile

kind = "block"
kit = "ihp-sg13g2"
cells = 36000                    # twice the planned 18,000

[limits]
ir_drop_pct = 1.0                # the tile's share of the 3% rail limit

[routing]
top_layer = "Metal5"
top_supply_layer = "Metal5"

[timing]
max_delay_ns = 6.0               # reset synchronizer input

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.52
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

[[goal]]
figure = "bench_max_iteration_cycles"
max = 400

[[goal]]
figure = "die_area_um2"          # outline frozen at RTL freeze: 58% over the routed cell area
max = 1730000
