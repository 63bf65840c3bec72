# =============================================================================
# post_global_place_skip_io.tcl
# Scan chains stitched by location
# =============================================================================

# The pins are fixed by the floorplan, so the flow skipped this placement. A
# rough one gives the flops the locations that the chains follow.
set_dont_use $::env(DONT_USE_CELLS)
log_cmd global_placement -skip_io -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# The chains follow the flops where the middle-band units will stand.
source $::env(STIM_ROOT)/flow/bands.tcl
stim_middle_band_strays

source $::env(STIM_ROOT)/scripts/scan_insert.tcl
scan_stitch $::env(SCAN_CHAINS) $::env(SCAN_CHAIN_FILE)

# Scan enable and the resets reach thousands of flops. Trees built here by
# location keep timing repair from turning them into chains.
scan_fanout_trees 64 24

source $::env(WORK_HOME)/floorplan/blockages.tcl
