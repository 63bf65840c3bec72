# =============================================================================
# synth.tcl
# Yosys synthesis of stim on the approved cells
# =============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# Mapping uses the slow corner, the one that sets the clock.
set liberty_args {}
foreach lib $::env(SLOW_LIB_FILES) {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}
set slow_cell_lib [lindex $::env(SLOW_LIB_FILES) 0]

# -----------------------------------------------------------------------------
# Coarse synthesis, one module at a time
# -----------------------------------------------------------------------------

# Every module keeps its hierarchy until mapping is done. Flat synthesis would
# merge equal registers of the eight lanes into one flop serving all of them.
synth -run :fine
setattr -mod -set keep_hierarchy 1 A:top %n
# Kogge-Stone carry lookahead for adders, and no generic ABC pass, which turns
# adders into ripple chains on this library.
set synth_args [list -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
opt -purge

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

# Flops are named after the register bit they hold, for equivalence.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Enables become muxes, since enable flops have only a slow scan twin.
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_N_} 01 \
  -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01 -cell {$_DFF_NN0_} 01 -cell {$_DFF_NN1_} 01 \
  -cell {$_DFFSR_PNN_} 01 -cell {$_DLATCH_P_} 01 -cell {$_DLATCH_N_} 01
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap -liberty $slow_cell_lib {*}$dont_use_args
opt

# -----------------------------------------------------------------------------
# Logic mapping
# -----------------------------------------------------------------------------

setundef -zero
abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)
splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# -----------------------------------------------------------------------------
# Flatten
# -----------------------------------------------------------------------------

# The hierarchical netlist is kept for the per-unit cell counts. Read back, its
# cells have public names, so that each flat name starts with its unit.
set hier_netlist $::env(RESULTS_DIR)/1_2_yosys_hier.v
write_verilog -noexpr -nohex -nodec -noattr $hier_netlist
design -reset
read_liberty -lib {*}$::env(SLOW_LIB_FILES)
read_verilog $hier_netlist
hierarchy -check -top $::env(DESIGN_NAME)
flatten
opt_clean -purge

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

write_verilog -noexpr -nohex -nodec -noattr $::env(RESULTS_DIR)/1_2_yosys.v
