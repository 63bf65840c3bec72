# =============================================================================
# fill.tcl
# Filler cells on the repaired routed database
# =============================================================================

# A stage of its own (make route), after the routed-layout repair; it does what
# the flow's own filler step does, on 5_2_eco_fifth.odb instead of 5_2_route.odb
# (or on 5_2_route.odb with STIM_ROUTED_REPAIR=0), and writes 5_3_fillcell.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STIM_FILL_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]
filler_placement $::env(FILL_CELLS)
check_placement
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
