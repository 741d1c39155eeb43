# ==========================================================================
# fit_tile.toml : sign-off configuration of the fitting tile
# ==========================================================================

include = "signoff/fit_tile.limits.toml"
design  = "designs/fit_tile.json"

# The flow variants of the synthesized netlist and of the layout; -D judges another build.
# The layout is the routed database after its timing repair, which the flow finishes as
# a variant of its own.
[vars]
synth_variant = "base"
variant       = "base_eco2"

# --------------------------------------------------------------------------
# files
# --------------------------------------------------------------------------

[files]
synth = "build/fit_tile/results/ihp-sg13g2/fit_tile/$synth_variant/1_2_yosys.v"
odb   = "build/fit_tile/results/ihp-sg13g2/fit_tile/$variant/6_final.odb"
gds   = "build/fit_tile/results/ihp-sg13g2/fit_tile/$variant/6_final.gds"

# --------------------------------------------------------------------------
# modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fit_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fit_tile.shift.sdc"]

# --------------------------------------------------------------------------
# port budgets
# --------------------------------------------------------------------------

# The top's register slices, job queue and packer take 3.0 ns outside the tile.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# --------------------------------------------------------------------------
# scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and the two chains stitched after global placement"

# --------------------------------------------------------------------------
# crossings
# --------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so the reset pin drives the registers directly and is held inactive while the chains shift"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "asynchronous assert, released through the two-stage reset synchronizer u_reset_sync"

# --------------------------------------------------------------------------
# structure
# --------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["result_x[13]", "result_x[14]", "result_x[15]",
          "result_y[13]", "result_y[14]", "result_y[15]",
          "result_width[13]", "result_width[14]", "result_width[15]"]
reason = "x and y are clamped to 0 to 6 pixels and the width to 0.5 to 4 pixels in Q8.8, so the top three bits never rise; the ports keep the interface's 16-bit fields"

[[allow]]
what   = "unread_input"
names  = ["region_last"]
reason = "the tile counts the 49 pixels of a pass itself, so the region interface's last flag is not needed inside"

# --------------------------------------------------------------------------
# merged and constant registers
# --------------------------------------------------------------------------

[[retimed]]
registers = ["u_frontend.stage[17]"]
reason    = "stage[17] and term_phase[0] both take stage[16] one cycle later and clear on the same reset, so synthesis keeps one flip-flop for the two, named term_phase[0]"

[[retimed]]
registers = ["u_solver.diagonal_length[1]", "u_solver.exponent[1]", "u_solver.reciprocal_seed[16]"]
reason    = "these registers have no reset and only ever load one value (the background's diagonal length 6, its exponent -4 and the top bit of every reciprocal seed, which is 1), so synthesis replaces each flip-flop by its constant"

# --------------------------------------------------------------------------
# coverage
# --------------------------------------------------------------------------

[[coverage.exclude]]
module = "fit_frontend"
text   = ["residual_full > 23'sd131071"]
reason = "a pixel is at most 65,535 and the background and the model value are never negative, so the residual never exceeds 65,535 and only its negative limit can be reached"

# --------------------------------------------------------------------------
# planted faults
# --------------------------------------------------------------------------

[[fault]]
name  = "dr3_rejected_copy"
patch = "tests/cases/faults/dr3_rejected_copy.patch"
fails = "bench:run/test=review*"

[[fault]]
name  = "dr4_pivot_floor"
patch = "tests/cases/faults/dr4_pivot_floor.patch"
fails = "bench:run/test=review*"

[[fault]]
name  = "dr4_position_clamp"
patch = "tests/cases/faults/dr4_position_clamp.patch"
fails = "bench:run/test=review*"

# Caught by the request lead after a width change over its limit.
[[fault]]
name  = "dr7_fetch_after_solve"
patch = "tests/cases/faults/dr7_fetch_after_solve.patch"
fails = "bench:run/test=workload*"

# Caught by r1_width_step, whose width still moves after the other four
# parameters have converged.
[[fault]]
name  = "r1_stop_without_width"
patch = "tests/cases/faults/r1_stop_without_width.patch"
fails = "bench:run/test=review*"

[[fault]]
name  = "r1_stop_on_position"
patch = "tests/cases/faults/r1_stop_on_position.patch"
fails = "bench:run/test=review*"

[[fault]]
name  = "r4_failed_pivot_pass"
patch = "tests/cases/faults/r4_failed_pivot_pass.patch"
fails = "bench:run/test=review*"
