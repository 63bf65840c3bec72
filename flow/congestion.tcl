# =============================================================================
# congestion.tcl
# Global route of the placed design and its congestion map
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
# The clock nets have no tree yet and are left out.
global_route -congestion_report_file $::env(REPORTS_DIR)/3_congestion.rpt -allow_congestion -verbose \
  -skip_large_fanout_nets 1000
write_guides $::env(RESULTS_DIR)/3_congestion.guide
write_db $::env(RESULTS_DIR)/3_congestion.odb

# Map of the congestion, in a session started with -gui
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $area -width 2400 $::env(WORK_HOME)/3_congestion.png
