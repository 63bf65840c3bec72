# =============================================================================
# post_floorplan.tcl
# Scan flops in place of plain flops
# =============================================================================

source $::env(STIM_ROOT)/scripts/scan_insert.tcl
scan_swap_flops

# The swap replaced the flop objects that the timing exceptions name, which
# would leave those exceptions empty. This stage's constraints are therefore
# written from the synthesized copy, whose names still hold.
proc orfs_write_sdc { output_file } {
  file copy -force $::env(RESULTS_DIR)/1_synth.sdc $output_file
}
