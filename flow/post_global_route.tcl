# =============================================================================
# post_global_route.tcl
# Antenna repair with margin
# =============================================================================

set_dont_use $::env(DONT_USE_CELLS)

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

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
