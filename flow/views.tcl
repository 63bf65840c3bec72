# =============================================================================
# views.tcl
# Abstract, timing model or constraints of the routed block
# =============================================================================

read_db $::env(STIM_VIEW_ODB)
set kind $::env(STIM_VIEW_KIND)
set view $::env(STIM_VIEW_OUT)

if { $kind == "lef" } {
  write_abstract_lef -bloat_occupied_layers $view
  exit
}

# -----------------------------------------------------------------------------
# Timing of one corner
# -----------------------------------------------------------------------------

foreach lib $::env(STIM_VIEW_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(STIM_VIEW_SDC)
set_propagated_clock [all_clocks]

set parasitics $::env(STIM_VIEW_PARASITICS)
if { $parasitics == "placement" } {
  source $::env(STIM_VIEW_RC)
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}

if { $kind == "sdc" } {
  write_sdc -no_timestamp $view
  exit
}

# A driving cell on the clock port would enter every clock-to-output arc of the
# model. Without one, the port has no slew.
set clock_slew [get_property [get_ports clk] slew_max]
if { $clock_slew > 0 } {
  puts "Error: clk has a slew of $clock_slew ns, so its driving cell is still set"
  exit 1
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(STIM_VIEW_NAME) -cell_name stim $view
