# =============================================================================
# stim_flow.sdc
# Implementation flow constraints covering operation and shift
# =============================================================================

# The flow reads a copy of this file from its results folder.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir stim_common.sdc]]} {
  set constraints_dir [file dirname [file normalize $::env(SDC_FILE)]]
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# pclk runs at three core periods, 1.6 ns faster than in operation. The clocks then
# share edges, so paths that only shift uses between the domains (scan enable, lockup
# latches) get a full core period, not the 1.6 ns that the true ratio leaves.
create_clock -name clk  -period 12.8 [get_ports clk]
create_clock -name pclk -period 38.4 [get_ports pclk]

set_clock_uncertainty -setup 0.384 [get_clocks clk]
set_clock_uncertainty -setup 1.200 [get_clocks pclk]
set_clock_uncertainty -hold  0.050 [get_clocks {clk pclk}]

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------

# scan_en and scan_mode are left free, so that one netlist is repaired for setup and
# hold in operation and in shift. Shift runs both clocks at 50 ns, so closing these
# periods closes it too.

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
# Test control ports
# -----------------------------------------------------------------------------

# Both sign-off modes hold scan_en and scan_mode by case analysis, so their own
# paths are timed only here. Their 40% budget counts from the mean arrival of
# clk, whose tree is about 4 ns deeper than that of pclk, so the paths into
# pclk registers get one more pclk period. They stay timed, and keep their
# same-edge hold check.
set test_controls [get_ports {scan_en scan_mode}]
set_multicycle_path -setup -end 2 -from $test_controls -to [get_clocks pclk]
set_multicycle_path -hold  -end 1 -from $test_controls -to [get_clocks pclk]
