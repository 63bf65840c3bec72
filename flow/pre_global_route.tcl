# =============================================================================
# pre_global_route.tcl
# Routing resources and repair margins for global route
# =============================================================================

# The lower layers lose tracks to pin access and the rails. These settings
# are made here rather than in the platform's, which placement also reads.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Repair margins
# Sign-off extracts the routed wires with the kit's max rules at ss, which gave
# third-pass-e 4,052 slew misses and setup 0.4 ns worse than the estimates at
# global route, so repair here keeps that much in hand. The same margins from
# placement on added 2,900 buffers and 1,100 hold buffers before the tree, and
# fourth-pass-a's first global route overflowed (400).
set ::env(SETUP_SLACK_MARGIN) 0.2
set ::env(SLEW_MARGIN)        20
set ::env(CAP_MARGIN)         20

# Congestion allowed
# The flow's stage closes with an incremental route of its own, which stops on
# any overflow left by the first route (GRT-0116 in fourth-pass-g). Every
# global route of this stage therefore allows congestion.
rename global_route stim_global_route
proc global_route { args } {
  if { [lsearch -exact $args -allow_congestion] < 0 } {
    lappend args -allow_congestion
  }
  stim_global_route {*}$args
}
