# =============================================================================
# stim_shift.sdc
# Scan shift mode constraints of the stim block
# =============================================================================

# The flow reads a copy of this file from its results folder.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir stim_common.sdc]]} {
  set constraints_dir [file dirname [file normalize $::env(SDC_FILE)]]
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# Both clocks shift at 20 MHz in step, so paths between them are timed.
create_clock -name clk  -period 50.0 [get_ports clk]
create_clock -name pclk -period 50.0 [get_ports pclk]

set_clock_uncertainty -setup 1.500 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  0.050 [get_clocks {clk pclk}]

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------

# Scan flops shift, every clock gate is open and the reset ports drive the resets of
# all registers directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both resets inactive while the chains shift.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# 40% of the shift period on every port.
array set budget {
  row      20.0
  pattern  20.0
  readback 20.0
  apb      20.0
}
set scan_share 0.40

source [file join $constraints_dir stim_common.sdc]
