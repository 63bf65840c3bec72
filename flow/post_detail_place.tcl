# =============================================================================
# post_detail_place.tcl
# Setup repair of the legal placement
# =============================================================================

# Timing-driven global placement stalled in its first virtual repair on this
# block, so setup is repaired here once the placement is legal. Hold waits for
# the clock tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
log_cmd repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) \
  -match_cell_footprint
detailed_placement
optimize_mirroring
utl::info FLW 923 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_tns
global_connect
