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

# Repair commands estimate every net again from its placement: on third-pass-e
# they found 1,633 slew misses where the extracted wires had a few hundred, and
# buffered 851 nets that needed nothing, whose reroute broke the layout. Here
# only the drivers of the misses that the extracted wires show are sized up in
# place, and hold is repaired, so that tens of nets are routed again.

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

# Drivers of slew and capacitance misses
proc stim_violating_drivers { } {
  with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
  set drivers {}
  set unmatched 0
  foreach line [split $report "\n"] {
    if { ![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line - name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if { $pin == "" } {
      incr unmatched
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        dict set drivers [[$iterm getInst] getName] 1
      }
    }
  }
  if { $unmatched } {
    utl::warn FLW 964 "$unmatched pins of the slew and capacitance report not found."
  }
  return [dict keys $drivers]
}

# The strongest approved cell of the same function, up to drive 8
proc stim_upsize { inst } {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" || ![regexp {^(sky130_fd_sc_hd__\w+?)_([0-9]+)$} [$master getName] - base drive] } {
    return 0
  }
  set best ""
  set best_drive $drive
  foreach cell [get_lib_cells -quiet ${base}_*] {
    set name [get_name $cell]
    if { ![regexp "^${base}_(\[0-9\]+)\$" $name - size] || $size <= $best_drive || $size > 8 } {
      continue
    }
    set banned 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $name] } {
        set banned 1
      }
    }
    if { !$banned } {
      set best $name
      set best_drive $size
    }
  }
  if { $best == "" } {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  return 1
}

set drivers [stim_violating_drivers]
set resized 0
foreach name $drivers {
  incr resized [stim_upsize [[ord::get_db_block] findInst $name]]
}
utl::info FLW 961 "Sized up $resized of [llength $drivers] drivers of slew and capacitance misses."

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
