# =============================================================================
# post_pdn.tcl
# Supply connectivity of the grid and the SRAMs
# =============================================================================

source $::env(STIM_ROOT)/flow/supply_check.tcl
if { [supply_check] > 0 } {
  utl::error FLW 931 "The power grid leaves a supply pin unconnected."
}
