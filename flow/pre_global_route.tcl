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

# Slew and capacitance margins
# The route and the antenna diodes inserted after this repair load the nets
# further: seventh-pass-a's sign-off found 1,394 pins over the 0.5 ns slew
# limit at ss, median 0.517 ns and nine in ten within 23% of the limit. Its
# repair_design here took 201 s without them. With them (STIM_GRT_MARGINS=1)
# it went through 3,000 of its 46,710 nets in three minutes in seventh-pass-c
# and then made no progress for 24 minutes, so they are off by default.
if { [info exists ::env(STIM_GRT_MARGINS)] && $::env(STIM_GRT_MARGINS) } {
  set ::env(SLEW_MARGIN) 30
  set ::env(CAP_MARGIN) 20
}

# Setup margin
# Sign-off extracts the routed wires with the kit's max rules at ss, which gave
# third-pass-e setup 0.4 ns worse than the estimates at global route, so
# repair here keeps 0.2 ns in hand.
set ::env(SETUP_SLACK_MARGIN) 0.2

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

# Repair at global route
# Setup repair is bounded: in fifth-pass-c it stood at -4.21 ns after 1,140
# iterations, behind a chain of repair buffers that it could not take out, and
# in sixth-pass-b it stood at -1.915 ns from its 970th iteration to its
# 1,500th. Its buffer move is left out here, since the chains come from that
# move and cannot be taken out at this stage: removing buffers after the
# global route crashed the router (sixth-pass-b, signal 11 in
# grt::GlobalRouter::removeNet from remove_buffers). Repair_design has
# buffered the long nets by then. The chain check only reports.
source $::env(STIM_ROOT)/flow/buffer_chains.tcl
rename repair_timing_helper stim_repair_timing_helper
proc repair_timing_helper { args } {
  if { [llength $args] } {
    stim_repair_timing_helper {*}$args
    return
  }
  # Operation first, with the scan controls held at 0 as both sign-off modes
  # hold them, then the test controls' own paths (post_cts.tcl)
  set ::env(SETUP_MOVE_SEQUENCE) sizeup,swap,clone,split
  if { $::env(STIM_OPERATION_FIRST) } {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    stim_repair_timing_helper -setup -max_iterations 800
    unset_case_analysis [get_ports {scan_en scan_mode}]
    stim_repair_timing_helper -setup -max_iterations 400
  } else {
    stim_repair_timing_helper -setup -max_iterations 800
  }
  unset ::env(SETUP_MOVE_SEQUENCE)
  set links [llength [stim_buffer_chain_links]]
  if { $links > 0 } {
    utl::warn FLW 982 "$links repair buffers are chained after the setup repair at global route."
  } else {
    utl::info FLW 981 "No chains of repair buffers after the setup repair at global route."
  }
  stim_repair_timing_helper -hold
}
