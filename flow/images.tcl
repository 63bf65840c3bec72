# =============================================================================
# images.tcl
# Picture of a placed or routed design
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(STIM_IMAGE_STAGE)
load_design $stage.odb $stage.sdc
set block [ord::get_db_block]
set die [$block getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width 2400 $::env(WORK_HOME)/$stage.png
