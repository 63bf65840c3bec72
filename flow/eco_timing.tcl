# =============================================================================
# eco_timing.tcl
# Extraction and timing of a routed database
# =============================================================================

# Run in a session of its own, since extraction reorders the wires and
# detailed routing then stops on them (DRT-1010).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STIM_ECO_ODB)

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

# The kit's via resistances and its max, nominal and min rule decks, for the
# slow, typical and fast corners
set spef_stem $::env(STIM_ECO_SPEF)
if { $::env(STIM_ECO_EXTRACT) } {
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  foreach {corner rules} {slow max typ nom fast min} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef ${spef_stem}_$corner.spef
  }
}
foreach corner {slow typ fast} {
  read_spef -corner $corner ${spef_stem}_$corner.spef
}

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

# The port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(STIM_ECO_SDC)
set_propagated_clock [all_clocks]

puts "=== $::env(STIM_ECO_TITLE)"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
