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
# register names
# --------------------------------------------------------------------------

# The twenty 40-bit sums are one array in the RTL. Synthesis merges its
# write ports into five 160-bit words, so the netlist's sum_reg[w][b] holds
# another sum's bit than the RTL's register of the same name.
[[retimed]]
registers = ["u_accumulator.sum_reg*"]
reason    = "synthesis stores the twenty 40-bit sums as five 160-bit words, so no netlist register keeps the name of its RTL register"

# --------------------------------------------------------------------------
# coverage
# --------------------------------------------------------------------------

[[coverage.exclude]]
module = "fit_frontend"
text   = ["residual_full > 23'sd131071"]
reason = "a pixel is at most 65,535 and the background and the model value are never negative, so the residual never exceeds 65,535 and only its negative limit can be reached"
