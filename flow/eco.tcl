# =============================================================================
# eco.tcl
# Repair on the detailed-routed database
# =============================================================================

# Sourced before the filler cells are placed. Detailed routing sees the
# electrical and timing misses that placement estimates hid, so they are
# repaired here against extracted wires and only the changed nets are routed
# again.

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

# Extraction and reports run in sessions of their own (eco_timing.tcl).
proc stim_eco_timing { odb tag extract sdc } {
  set ::env(STIM_ECO_ODB)     $odb
  set ::env(STIM_ECO_SPEF)    $::env(RESULTS_DIR)/5_eco_$tag
  set ::env(STIM_ECO_EXTRACT) $extract
  set ::env(STIM_ECO_SDC)     $sdc
  set ::env(STIM_ECO_TITLE)   "$tag [file tail $sdc]"
  set log $::env(LOG_DIR)/5_eco_${tag}_[file rootname [file tail $sdc]].log
  exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) $::env(STIM_ROOT)/flow/eco_timing.tcl > $log 2>@1
  puts [exec sed -n {/^=== /,/^max slew/p} $log]
}

set flow_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
stim_eco_timing $::env(RESULTS_DIR)/5_2_route.odb before 1 $flow_sdc
foreach corner {slow typ fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_before_$corner.spef
}

# Nets that repair changes get placement estimates, the others keep their
# extracted wires. Without a source the resizer took new nets as bare pins.
est::set_parasitics_src placement

# -----------------------------------------------------------------------------
# Net signatures
# -----------------------------------------------------------------------------

# A net keeps its wires only if every cell on it stays where it was, with the
# same master.
proc stim_signatures { } {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                       [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $terms]
  }
  return $signatures
}

set before [stim_signatures]
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# The incremental route after antenna repair stopped with GRT-0183 (heap
# underflow) once the router had dropped a clock net's rule for congestion.
# The clock nets keep their routed wires and lose only the rule.
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule "NULL"
  }
}

global_route -start_incremental

repair_design -slew_margin 10 -cap_margin 10
# Buffers on routed nets stay, since a merged net would follow neither
# route nor estimate.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -allow_setup_violations

# Only new and resized cells move.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { [dict exists $masters $name] && [dict get $masters $name] eq $master } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 962 "Placement violations [check_placement -verbose]."
global_connect

# -----------------------------------------------------------------------------
# Rerouting
# -----------------------------------------------------------------------------

set after [stim_signatures]
set changed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [dict get $after $name] } {
    continue
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
utl::info FLW 963 "[expr {[llength [[ord::get_db_block] getInsts]] - [dict size $masters]}] cells added, $changed nets to route again."

global_route -end_incremental -allow_congestion

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
                  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_route.odb

# Antennas on the rerouted nets
if { [repair_antennas -ratio_margin 30 -allow_congestion] } {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb

stim_eco_timing $::env(RESULTS_DIR)/5_2_eco.odb after 1 $flow_sdc
foreach mode {func shift} {
  stim_eco_timing $::env(RESULTS_DIR)/5_2_eco.odb after 0 $::env(STIM_ROOT)/constraints/stim_$mode.sdc
}
