# =============================================================================
# wrong_config.mk
# Flow settings that break the floorplan and scan targets
# =============================================================================

export PLATFORM              = sky130hd
export DESIGN_NAME           = stim
export CORNERS               = slow
export CORE_UTILIZATION      = 60
export MACRO_PLACE_HALO      = 5 5
export MIN_ROUTING_LAYER     = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER     = met5
export SCAN_CHAINS           = 4
