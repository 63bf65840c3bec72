# =============================================================================
# pre_detail_place.tcl
# Spacing rules for detailed placement
# =============================================================================

# conb_1 beside some cells breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
