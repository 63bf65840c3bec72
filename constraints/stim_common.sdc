# =============================================================================
# stim_common.sdc
# Boundary, derates, port budgets and exceptions of every mode
# =============================================================================

# -----------------------------------------------------------------------------
# Boundary
# -----------------------------------------------------------------------------

# The timing views are written without drivers, since write_timing_model counts
# an input's driving cell into every arc from that input.
if {![info exists input_drivers] || $input_drivers} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# The SRAM Liberty's default transition limit, a third of the ss library's. It also
# holds the SRAM address and mask pins, whose own 40 ps no approved cell meets.
set_max_transition 0.5 [current_design]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_check $sram_cells

# -----------------------------------------------------------------------------
# Core clock interfaces
# -----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set row_inputs [get_ports {row_tdata* row_tvalid row_tlast row_tuser*}]
set_input_delay  {*}$core -max $budget(row)      $row_inputs
set_input_delay  {*}$core -min 0.0               $row_inputs
set_output_delay {*}$core -max $budget(row)      [get_ports row_tready]
set_output_delay {*}$core -min 0.0               [get_ports row_tready]

set pattern_outputs [get_ports {pat_data* pat_valid pat_last pat_strobe}]
set_input_delay  {*}$core -max $budget(pattern)  [get_ports pat_ready]
set_input_delay  {*}$core -min 0.0               [get_ports pat_ready]
set_output_delay {*}$core -max $budget(pattern)  $pattern_outputs
set_output_delay {*}$core -min 0.0               $pattern_outputs

set_input_delay  {*}$core -max $budget(readback) [get_ports rb_in*]
set_input_delay  {*}$core -min 0.0               [get_ports rb_in*]
set_output_delay {*}$core -max $budget(readback) [get_ports rb_out*]
set_output_delay {*}$core -min 0.0               [get_ports rb_out*]

# -----------------------------------------------------------------------------
# APB interface
# -----------------------------------------------------------------------------

set apb [at_mean_arrival pclk]

set apb_inputs  [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb -max $budget(apb) $apb_inputs
set_input_delay  {*}$apb -min 0.0          $apb_inputs
set_output_delay {*}$apb -max $budget(apb) $apb_outputs
set_output_delay {*}$apb -min 0.0          $apb_outputs

# -----------------------------------------------------------------------------
# Test ports
# -----------------------------------------------------------------------------

set scan_controls [get_ports {scan_en scan_mode}]
set control_budget [expr {$scan_share * [get_property [get_clocks clk] period]}]
set_input_delay {*}$core -max $control_budget $scan_controls
set_input_delay {*}$core -min 0.0             $scan_controls

# A chain port is timed on the clock of the register at its end of the chain. Before
# the chains are stitched it reaches no register and stays on clk.
set apb_registers [lmap cell [all_registers -clock pclk -cells] {get_full_name $cell}]
foreach port [get_ports {scan_in* scan_out*}] {
  if {[get_property $port direction] eq "input"} {
    set chain_ends [get_fanout -from $port -endpoints_only -only_cells]
  } else {
    set chain_ends [get_fanin -to $port -startpoints_only -only_cells]
  }
  set chain_clock clk
  set reference $core
  foreach cell $chain_ends {
    if {[get_full_name $cell] in $apb_registers} {
      set chain_clock pclk
      set reference $apb
    }
  }
  set chain_budget [expr {$scan_share * [get_property [get_clocks $chain_clock] period]}]
  if {[get_property $port direction] eq "input"} {
    set_input_delay  {*}$reference -max $chain_budget $port
    set_input_delay  {*}$reference -min 0.0           $port
  } else {
    set_output_delay {*}$reference -max $chain_budget $port
    set_output_delay {*}$reference -min 0.0           $port
  }
}

# -----------------------------------------------------------------------------
# Asynchronous inputs and resets
# -----------------------------------------------------------------------------

# One core period, the specification's bound on every crossing.
set crossing_bound 12.8

# These ports have no budget. A zero input delay on the receiving clock gives each
# bound below a start.
set web_inputs [get_ports {web_enc_a web_enc_b web_splice}]
set_input_delay 0.0 -clock clk  $web_inputs
set_input_delay 0.0 -clock clk  [get_ports rst_n]
set_input_delay 0.0 -clock pclk [get_ports presetn]

# The web inputs change at any time and each passes a two-flop synchronizer into clk.
# Bound the wire to the first stage and drop its hold check, which has no meaning there.
set_max_delay $crossing_bound -ignore_clock_latency -from $web_inputs
set_false_path -hold -from $web_inputs

# Both resets assert at any time and release into a reset synchronizer of their own
# clock, which retimes the release. Bound the ports like the web inputs and drop their
# removal check. Recovery and removal are timed on the synchronized resets.
set reset_inputs [get_ports {rst_n presetn}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# -----------------------------------------------------------------------------
# Crossings from pclk to clk
# -----------------------------------------------------------------------------

# The request toggle passes a three-flop synchronizer. Address, data, strobes and
# direction stay unchanged until the core has seen the toggle, two core cycles or more
# later, so one core period bounds them and their hold check is false.
set request_registers [get_cells {u_apb_bridge.req_*_reg}]
set_max_delay $crossing_bound -ignore_clock_latency -from $request_registers -to [get_clocks clk]
set_false_path -hold -from $request_registers -to [get_clocks clk]

# The table write commit toggle passes a three-flop synchronizer. The write itself was
# captured in clk registers when the core acknowledged it, so only the toggle crosses.
set commit_register [get_cells {u_apb_bridge.commit_toggle_reg}]
set_max_delay $crossing_bound -ignore_clock_latency -from $commit_register -to [get_clocks clk]
set_false_path -hold -from $commit_register -to [get_clocks clk]

# The APB reset level passes a two-flop synchronizer into clk. It changes only with a
# reset, so one core period bounds it and its hold check is false.
set apb_reset_level [get_cells {u_apb_reset.stages*_reg}]
set_max_delay $crossing_bound -ignore_clock_latency -from $apb_reset_level -to [get_clocks clk]
set_false_path -hold -from $apb_reset_level -to [get_clocks clk]

# -----------------------------------------------------------------------------
# Crossings from clk to pclk
# -----------------------------------------------------------------------------

# The acknowledge toggle passes a three-flop synchronizer. Read data and the error bit
# stay unchanged until the APB side has seen it, so one core period bounds them and
# their hold check is false.
set acknowledge_registers [get_cells {u_register_file.ack_*_reg}]
set_max_delay $crossing_bound -ignore_clock_latency -from $acknowledge_registers -to [get_clocks pclk]
set_false_path -hold -from $acknowledge_registers -to [get_clocks pclk]

# The core reset level passes a two-flop synchronizer into pclk. It changes only with a
# reset, so one core period bounds it and its hold check is false.
set core_reset_level [get_cells {u_core_reset.stages*_reg}]
set_max_delay $crossing_bound -ignore_clock_latency -from $core_reset_level -to [get_clocks pclk]
set_false_path -hold -from $core_reset_level -to [get_clocks pclk]
