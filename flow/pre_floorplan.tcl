# =============================================================================
# pre_floorplan.tcl
# Approved cells for the floorplan's timing repair
# =============================================================================

set_dont_use $::env(DONT_USE_CELLS)
