source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# GENERIC SYNTHESIS
synth -flatten -top $::env(DESIGN_NAME) {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print
opt -purge

# Registers take the name of the signal they hold, so that equivalence and crossing reports read like the RTL.
yosys rename -wire t:*DFF*

# CLOCK GATES
# A synchronous reset with an enable joins the enable and the data, so that those registers get gated too.
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFFE_PP_} 01 -cell {$_SDFF_PP?_} 01 -cell {$_SDFFCE_PP?P_} 01
techmap -map $::env(PROJECT_DIR)/flow/enable_map.v
techmap
opt -fast -nodffe -nosdff
clockgate -pos {*}$::env(CLOCK_GATE_CELL) -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# FLIP-FLOPS
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# LOGIC MAPPING
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

# TIES AND BUFFERS
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
