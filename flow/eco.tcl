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

# A larger driver has larger inputs, which can put the net before it over the
# limit: on seventh-pass-d's routed database one round sized up 117 of 164
# drivers and took the misses from 1,372 pins to 596, many of them new on the
# nets that feed the sized cells. The timer sees those at once, since only the
# pin capacitances changed, so the rounds repeat here, at most six, until no
# driver can grow. In eighth-pass-a the sixth round still sized four drivers.
set resized 0
set unsized {}
for { set round 1 } { $round <= 6 } { incr round } {
  set drivers [stim_violating_drivers]
  set grown 0
  set unsized {}
  foreach name $drivers {
    if { [stim_upsize [[ord::get_db_block] findInst $name]] } {
      incr grown
    } else {
      lappend unsized $name
    }
  }
  incr resized $grown
  utl::info FLW 961 "Round $round: sized up $grown of [llength $drivers] drivers of slew and capacitance misses."
  if { $grown == 0 } {
    break
  }
}
utl::info FLW 961 "Sized up $resized drivers in all; [llength $unsized] drivers of misses left at their size."

# A driver already at drive 8 keeps its miss: on seventh-pass-d's routed
# database 51 such drivers were left, most of them repair buffers on long nets
# that the route and the antenna diodes loaded. Each of their nets gets a buf_8
# at the centre of the loads beyond the median distance from the driver, which
# takes those loads over.
set buffer_master [lindex [get_lib_cells */sky130_fd_sc_hd__buf_8] 0]
set split 0
foreach name $unsized {
  set inst [[ord::get_db_block] findInst $name]
  if { [[$inst getMaster] getType] == "BLOCK" } {
    continue
  }
  foreach output [$inst getITerms] {
    set net [$output getNet]
    if { ![$output isOutputSignal] || $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getBTerms]] } {
      continue
    }
    lassign [$output getAvgXY] - driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
      if { $iterm == $output } {
        continue
      }
      lassign [$iterm getAvgXY] - x y
      lappend loads [list $iterm [expr { abs($x - $driver_x) + abs($y - $driver_y) }] $x $y]
    }
    if { [llength $loads] < 2 } {
      continue
    }
    set loads [lsort -real -index 1 $loads]
    set far [lrange $loads [expr { [llength $loads] / 2 }] end]
    set x 0.0
    set y 0.0
    set pins {}
    foreach load $far {
      lassign $load iterm - load_x load_y
      set x [expr { $x + $load_x / double([llength $far]) / [[ord::get_db_block] getDbUnitsPerMicron] }]
      set y [expr { $y + $load_y / double([llength $far]) / [[ord::get_db_block] getDbUnitsPerMicron] }]
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    incr split
    insert_buffer -buffer_cell $buffer_master -net [get_nets [$net getName]] -load_pins $pins \
      -location [list $x $y] -buffer_name "eco_split_$split" -net_name "eco_split_${split}_net"
  }
}
utl::info FLW 995 "Split $split nets of drivers at drive 8 with a buf_8 before their far loads."

# A macro output over its capacitance limit drives a flop or buffer a few
# microns away, but its route wandered (u_history dout1[12]: 157.8 fF to a flop
# 23 um from the pin in seventh-pass-d). Such nets lose their wires and are
# routed again.
proc stim_violating_macro_nets { } {
  with_output_to_variable report { report_check_types -max_capacitance -violators }
  set nets {}
  foreach line [split $report "\n"] {
    if { ![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line - name] } {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if { $pin == "" } {
      set pin [get_pins -quiet $name]
    }
    if { $pin == "" } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { [[[$iterm getInst] getMaster] getType] == "BLOCK" && [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      dict set nets [[$iterm getNet] getName] 1
    }
  }
  return [dict keys $nets]
}
set macro_nets [stim_violating_macro_nets]
utl::info FLW 994 "[llength $macro_nets] macro output nets over their capacitance limit to route again: [join $macro_nets {, }]."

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
  if { [dict exists $before $name] && [dict get $before $name] eq [dict get $after $name] && $name ni $macro_nets } {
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

# Antennas on the rerouted nets. On seventh-pass-d's routed database one round
# of diodes left one pin over the ratio, so up to three rounds run.
for { set round 1 } { $round <= 3 } { incr round } {
  if { ![repair_antennas -ratio_margin 30 -allow_congestion] } {
    break
  }
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb

stim_eco_timing $::env(RESULTS_DIR)/5_2_eco.odb after 1 $flow_sdc
foreach mode {func shift} {
  stim_eco_timing $::env(RESULTS_DIR)/5_2_eco.odb after 0 $::env(STIM_ROOT)/constraints/stim_$mode.sdc
}
