# ==========================================================================
# synth.tcl : Yosys synthesis of the fitting tile
# ==========================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# arrays to registers
# Each array is mapped to one register per element before synth. Its memory passes join
# the element writes into wide words and drop constant bits, and the sums and the solver's
# shifts then lose their element names and bit indices. A read past the end of a five-entry
# array is left undriven by the mapping and is set to X, as in the RTL.
memory_collect
memory_map
setundef -undriven -undef

# clock gates
# The gates are kit cells behind clock_gate. They are kept so that no pass folds a
# gated clock back into enable logic, and counted again after mapping.
set gate_cell sg13g2_slgcp_1
setattr -set keep 1 t:$gate_cell
design -save elaborated
flatten
set gates_before [llength [tee -q -s result.string select -list t:$gate_cell]]
design -load elaborated

# synthesis by module
# Every module is mapped on its own and the netlist flattened after ABC. Mapped flat, the
# tile came out 1.6 times larger and its 40-bit sum loop took 11.9 ns against 4.1 ns.
set modules [tee -q -s result.string select -list-mod *]
setattr -mod -set keep_hierarchy 1 {*}[lsearch -all -inline -not $modules $::env(DESIGN_NAME)]

# Carry chains map onto Kogge-Stone lookahead.
set adders [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $::env(DESIGN_NAME) -run :fine {*}$adders
synth -top $::env(DESIGN_NAME) -run fine: {*}$adders

chformal -remove
delete t:\$print

# Flops keep their RTL register names, which the loop slack report and equivalence use.
renames -wire
opt -purge

# latches and flops
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# logic
# The sums, the solver with its step rounding unit and the lane multipliers hold the long
# paths, and are mapped by the flow's delay-first script. The front end, the table, the
# control, the lane selects and the normaliser's rounding unit are mapped by ABC's
# area-first mapper and then buffered and sized, which takes about a fifth fewer cells.
set sized_script $::env(OBJECTS_DIR)/abc_sized.script
set script_file [open $sized_script w]
puts $script_file "strash
&get -n
&fraig -x
&put
scorr
dc2
dretime
strash
&get -n
&dch -f
&nf
&put
buffer -c
topo
stime -c
upsize -c
dnsize -c"
close $script_file

set delay_modules {accumulator* fit_solver* fit_round*u_round fit_multiplier*u_lanes*}
log_cmd abc {*}$abc_args {*}$delay_modules
log_cmd abc {*}[lreplace $abc_args 1 1 $sized_script] * {*}$delay_modules %u %u %u %d
tee -q -o $::env(REPORTS_DIR)/synth_stat_modules.txt stat {*}$lib_args
setattr -mod -unset keep_hierarchy *
flatten
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# checks
set gates_after [llength [tee -q -s result.string select -list t:$gate_cell]]
if { $gates_after != $gates_before } {
  error "clock gates: $gates_before after elaboration, $gates_after after mapping"
}
puts "clock gates kept: $gates_after"

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
