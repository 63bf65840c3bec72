# =============================================================================
# stim_func.sdc
# Functional mode constraints of the stim block
# =============================================================================

# The flow reads a copy of this file from its results folder.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir stim_common.sdc]]} {
  set constraints_dir [file dirname [file normalize $::env(SDC_FILE)]]
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk  -period 12.8 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.384 [get_clocks clk]
set_clock_uncertainty -setup 1.200 [get_clocks pclk]
set_clock_uncertainty -hold  0.050 [get_clocks {clk pclk}]

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------

# Scan is off in operation. Scan flops take their functional data, clock gates follow
# their own enables and the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

array set budget {
  row       6.4
  pattern   4.5
  readback  5.8
  apb      16.0
}
set scan_share 0.40

source [file join $constraints_dir stim_common.sdc]

# -----------------------------------------------------------------------------
# Scan lockup latch
# -----------------------------------------------------------------------------

# The lockup latch is clocked by pclk and feeds the scan input of a clk flop,
# which in operation never captures it since scan_en is held low. In this mode
# the two clocks are unrelated, so the path is bounded like the other crossings
# and its hold check is false.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches] > 0} {
  set_max_delay $crossing_bound -ignore_clock_latency -from $lockup_latches -to [get_clocks clk]
  set_false_path -hold -from $lockup_latches -to [get_clocks clk]
}
