# =============================================================================
# post_global_route.tcl
# Repair and antenna repair at global route
# =============================================================================

set_dont_use $::env(DONT_USE_CELLS)

# Repair
# The route keeps a few overflowed edges at the SRAM faces (fourth-pass-g: 89
# after layer assignment, 6 in the plane), and an incremental route without
# -allow_congestion stops on them (GRT-0232). The flow's own repair at this
# stage is skipped, and the same steps run here with congestion allowed.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Antennas
# The SRAM inputs carry antenna gate area only in the run-time LEF copies, and
# the margin covers what detailed routing adds to each net. Four rounds took
# third-pass-d from 1,546 faults to 71 with 8,050 diodes; the fifth round's
# reroute stopped on congestion (GRT-0232), so detailed routing and the
# routed-layout repair take the rest. The SRAM address and mask nets were kept
# from repair at placement, but they need diodes like any other.
unset_dont_touch [get_nets sram_drive_*_x]
repair_antennas -iterations 4 -ratio_margin 30 -allow_congestion
utl::info FLW 951 "Placement violations [check_placement -verbose]."
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Electrical repair again
# The diodes load nets that repair has already sized, and the antenna reroutes
# lengthen others, so slew and capacitance are repaired once more here.
set_dont_touch [get_nets sram_drive_*_x]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antenna_repair.rpt
utl::info FLW 979 "Placement violations [check_placement -verbose]."
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
