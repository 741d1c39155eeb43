# ==========================================================================
# localizer.toml : sign-off configuration of the localizer top level
# ==========================================================================

include = ["signoff/localizer.limits.toml", "signoff/localizer.power.toml"]
design  = "design.json"

# The top is 15.6 mm2 with four tile layouts inside, so its tools get four
# times the default time-outs.
patience = 4

# The tile's sign-off views (make -C flow/fit_tile signoff-views): Liberty from
# each corner's own parasitics, with setup and hold tables over the input pin's
# transition and the earliest and latest clock-to-output arcs, all derated as in
# the tile's constraints. -D tile_views=build/fit_tile/views judges against the
# flow's views, and -D tile_views=build/localizer/provisional points an early run
# at the stand-in views before the tile's own exist.
[vars]
tile_views = "build/fit_tile/views_signoff"

# The layout is the routed database after its repair rounds with extracted
# parasitics, which the flow finishes as a variant of its own: the first five
# rounds, then the last round on the fifth (base_eco7) and once more on its own
# result. -D variant=base judges the routed database before them, and base_eco
# to base_eco5 and base_eco7 the database after those rounds.
variant = "base_eco8"

# --------------------------------------------------------------------------
# files
# --------------------------------------------------------------------------

[files]
synth = "build/localizer/results/ihp-sg13g2/localizer/base/1_2_yosys.v"
odb   = "build/localizer/results/ihp-sg13g2/localizer/$variant/6_final.odb"
gds   = "build/localizer/results/ihp-sg13g2/localizer/$variant/6_final.gds"

# --------------------------------------------------------------------------
# modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/localizer.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/localizer.shift.sdc"]

# --------------------------------------------------------------------------
# macros
# --------------------------------------------------------------------------

[[macro]]
name = "fit_tile"
lef  = "$tile_views/fit_tile.lef"
gds  = "build/fit_tile/views/fit_tile.gds"
lib  = { slow = "$tile_views/fit_tile_slow.lib", typical = "$tile_views/fit_tile_typ.lib", fast = "$tile_views/fit_tile_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# --------------------------------------------------------------------------
# power
# --------------------------------------------------------------------------

# Activity is taken over the frames at the rated load only, after the
# filling frame and before the drain, while every tile fits back to back.
[power]
workload = "test=workload,verilator+rand+reset+2,verilator+seed+2"
from_ns  = "rated_start_ns"
to_ns    = "rated_end_ns"

# --------------------------------------------------------------------------
# crossings
# --------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_result_fifo.u_write_pointer_sync.async_in*"]
stages = 4
reason = "Gray write pointer into the fabric domain, four stages"

# Synthesis shares one bit of the Gray pointer with the binary count, and
# which bit it keeps varies between runs.
[[crossing]]
scheme = "synchroniser"
from   = ["u_result_fifo.read_gray*", "u_result_fifo.read_binary*"]
stages = 4
reason = "Gray read pointer into the core domain, four stages"

[[crossing]]
scheme = "qualified"
from   = ["u_result_fifo.storage*"]
reason = "FIFO entries, read through a select that follows the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fabric_reset.stage2*"]
reason = "fabric reset indication into the core domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_result_reset.stage2*"]
reason = "core reset indication of the FIFO's write side into the fabric domain"

[[crossing]]
scheme = "other"
from   = ["u_tile*.result_x[13]", "u_tile*.result_x[14]", "u_tile*.result_x[15]",
          "u_tile*.result_y[13]", "u_tile*.result_y[14]", "u_tile*.result_y[15]",
          "u_tile*.result_width[13]", "u_tile*.result_width[14]", "u_tile*.result_width[15]"]
reason = "the top bits of the tiles' position and width results are tied low inside the tile, so its timing view gives them no clock"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_tile*.core_rst_n"]
reason = "each tile synchronizes its own reset, which the tile's sign-off checks"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "fabric_rst_n"]
reason = "asynchronous assert, released through each domain's two-stage synchronizer"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "fabric_rst_n"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets during shift"

# --------------------------------------------------------------------------
# scan
# --------------------------------------------------------------------------

# The stitch moves each tile's scan inputs from the top's ports to the end of a top
# segment. With scan_en low the tile ignores them, which the tile's own comparison
# shows, so both designs hold them low.
[[inserted]]
hold   = { scan_en = 0, "u_tile*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after floorplan and stitched with the tile chains after global placement"

# --------------------------------------------------------------------------
# merged registers
# --------------------------------------------------------------------------

[[retimed]]
registers = ["spot_write_tile", "spot_write_addr[5]", "spot_write_addr[6]", "spot_write_addr[7]"]
reason    = "the extractor loads these from region_tile and region_slot in the same cycle as job_post_tile and job_post_slot, so synthesis keeps one flip-flop for each pair, named after the job post"

[[retimed]]
registers = ["u_result_fifo.read_gray[1]", "u_result_fifo.write_binary[1]"]
reason    = "the top bit of a two-bit Gray pointer equals the top bit of its binary count, so synthesis keeps one flip-flop for each of the two pairs"

# --------------------------------------------------------------------------
# planted faults
# --------------------------------------------------------------------------

[[fault]]
name  = "dr1_output_reset"
patch = "tests/cases/faults/dr1_output_reset.patch"
fails = "bench:run/test=resets,verilator+rand+reset+2,verilator+seed+9"

[[fault]]
name  = "dr2_storage_unbounded"
patch = "tests/cases/faults/dr2_storage_unbounded.patch"
needs = ["build/localizer/results/ihp-sg13g2/localizer/$variant/6_final.odb"]
fails = "constrained:crossings/func"

# Caught by the packet in the first line of the fifth frame, which reaches the
# detector before its switch to that frame when it is applied at once.
[[fault]]
name  = "dr5_settings_at_input"
patch = "tests/cases/faults/dr5_settings_at_input.patch"
fails = "bench:run/test=config,verilator+rand+reset+2,verilator+seed+4"

[[fault]]
name  = "dr5_queue_live_settings"
patch = "tests/cases/faults/dr5_queue_live_settings.patch"
fails = "bench:run/test=config,verilator+rand+reset+2,verilator+seed+4"

[[fault]]
name  = "dr6_tie_rule"
patch = "tests/cases/faults/dr6_tie_rule.patch"
fails = "bench:run/test=detector,verilator+rand+reset+2,verilator+seed+6"

[[fault]]
name  = "r2_threshold_at_input"
patch = "tests/cases/faults/r2_threshold_at_input.patch"
fails = "bench:run/test=config,verilator+rand+reset+2,verilator+seed+4"

# No bench run can show this fault, because in a zero-delay simulation the
# cleared pointer still arrives with the reset indication, and the margin lost
# is only for skew between the bits and the settling of the first stage. The
# crossing entry states four stages, so the build synthesizes the patched RTL
# and puts its netlist where the crossings check reads the final one.
[[fault]]
name  = "r3_write_pointer_stages"
patch = "tests/cases/faults/r3_write_pointer_stages.patch"
build = "make -C flow/localizer synth && cp build/localizer/results/ihp-sg13g2/localizer/base/1_synth.odb build/localizer/results/ihp-sg13g2/localizer/$variant/6_final.odb"
fails = "crossings:synchroniser/u_result_fifo.u_write_pointer_sync.async_in*"

[[fault]]
name  = "r3_pointer_ahead"
patch = "tests/cases/faults/r3_pointer_ahead.patch"
fails = "bench:run/test=reset_sweep,verilator+rand+reset+2,verilator+seed+11"
