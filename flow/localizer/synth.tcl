# ==========================================================================
# synth.tcl : Yosys synthesis of the localizer top level
# ==========================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

# fit_tile and the SRAMs arrive as Liberty cells, so they stay black boxes
hierarchy -check -top $::env(DESIGN_NAME)

# --------------------------------------------------------------------------
# Arrays
# --------------------------------------------------------------------------

memory_collect
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# Each array becomes one register per element here, ahead of synth. Its memory
# passes drop the constant bits of the FIFO words and number the rest afresh,
# which left the record's bit 64 in storage[0][60]. A read past the end of an
# array is left undriven by the mapping and is set to X, as in the RTL.
memory_map
setundef -undriven -undef

# --------------------------------------------------------------------------
# Generic synthesis
# --------------------------------------------------------------------------

synth -top $::env(DESIGN_NAME) -flatten -run :fine \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $::env(DESIGN_NAME) -run fine:
chformal -remove
delete t:\$print
opt -purge

# --------------------------------------------------------------------------
# Register names
# --------------------------------------------------------------------------

# Flip-flops take the names of the signals they hold, so the constraints,
# the crossing list and the equivalence check can name them. Aliases are
# purged first, or the next purge can leave a merged flip-flop on the other
# register's net.
splitnets
opt_clean -purge
yosys rename -wire t:\$_*DFF*

# --------------------------------------------------------------------------
# Mapping
# --------------------------------------------------------------------------

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# Scan flip-flops go in here rather than in the flow, because replacing
# instances there drops the constraints that name them.
techmap -map $::env(LEVEL_DIR)/scan_flops.v
select -assert-none t:sg13g2_df*
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# --------------------------------------------------------------------------
# Reports and netlist
# --------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
