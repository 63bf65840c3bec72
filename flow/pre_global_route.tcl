# =============================================================================
# pre_global_route.tcl
# Routing resources and spacing rules for global route
# =============================================================================

# The lower layers lose tracks to pin access and the rails. These settings
# are made here rather than in the platform's, which placement also reads.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
