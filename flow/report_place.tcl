# =============================================================================
# report_place.tcl
# Timing of a placed database at both corners
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STIM_CHECK_ODB) 3_place.sdc
estimate_parasitics -placement

puts "=== summary $::env(STIM_CHECK_ODB)"
foreach clock {clk pclk} {
  set path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1 -corner slow]
  set slack [expr { [llength $path] ? [get_property [lindex $path 0] slack] : "none" }]
  set total 0.0
  foreach end_path [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max 0 -corner slow] {
    set total [expr { $total + [get_property $end_path slack] }]
  }
  puts [format "setup slow %-5s wns %8.3f tns %10.3f" $clock $slack $total]
}
report_worst_slack -min
report_tns
report_wns

puts "=== worst paths"
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 1 -digits 3
