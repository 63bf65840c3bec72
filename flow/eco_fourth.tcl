# =============================================================================
# eco_fourth.tcl
# Fourth round of the routed-layout repair, against the third round's extraction
# =============================================================================

# A stage of its own (make route), in a session of its own, on the third
# round's result; it writes 5_2_eco.odb, which the filler cells stage
# (fill.tcl) takes. What the third round left in its trial on ninth-pass-b's
# second round (trial c), by its own extraction at ss: 80 pins over the 0.5 ns
# slew limit, on three kinds of net.
# - Small drivers with no room to grow (u_encoder_interpolator._4082_, an
#   a211oi_1, at 1.33 ns) whose far loads the first round gave a buf_8 halfway
#   to them: the weak cell still drives 30 to 45 um of wire and the buf_8's
#   input. Such a driver gets a new buffer at its output (a buf_2, or a buf_4
#   where a load stands over 100 um away) that takes every load and diode of
#   the net, so that the driver sees only that buffer's input. A small buffer
#   finds a free site near the driver where moving the existing buf_8 there
#   did not (tenth-pass trial d).
# - Repair buffers at drive 8 whose loads all stand 300 um or more away
#   (load_slew2362: 604 um of box, 865 um of route). A driver at drive 4 or
#   more with loads over 150 um away gets a buf_8 halfway to them that takes
#   them over, with the antenna diodes that stand over 150 um from the driver.
# - Input ports whose single load, a hold buffer, stands 65 um from the pin
#   and whose route came back long with up to 12 antenna diodes (rb_in[66]:
#   676 um of route, 13 pins over the limit). The buffer, and its diodes,
#   move to the pin.
# Antenna diodes that stand over 10 um outside the box of their net's other
# pins, left behind where an earlier route ran (load_slew2364's net ran 450 um
# beyond its loads to two of them), move beside the net's nearest gate pin:
# on every net that the round changes, and on the nets within 2% under the
# slew limit that have at most four diodes, which otherwise keep their cells.
# Then hold is repaired, the new and moved cells are legalized and only the
# changed nets are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco_third.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(STIM_ROOT)/flow/eco_procs.tcl
set flow_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
set route_args [stim_route_args]

stim_eco_timing $::env(RESULTS_DIR)/5_2_eco_third.odb third 1 $flow_sdc
foreach corner {slow typ fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_third_$corner.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before [stim_signatures]
set masters {}
set locations {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# Nets with a pin over its slew or capacitance limit. Limits under 0.1 ns are
# the SRAM address and mask pins, which sign-off holds to the SDC's limit.
# With a scale under 1, the design's slew limit (the flow SDC's
# set_max_transition) is scaled for the report and restored after it.
proc stim_violating_nets { { scale 1.0 } } {
  set limit ""
  if { $scale != 1.0 } {
    set sdc [open $::env(RESULTS_DIR)/5_1_grt.sdc]
    regexp -line {^set_max_transition\s+([0-9.]+)\s+\[current_design\]} [read $sdc] - limit
    close $sdc
    if { $limit == "" } {
      utl::error FLW 974 "No design slew limit in 5_1_grt.sdc."
    }
    set_max_transition [expr { $scale * $limit }] [current_design]
  }
  with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
  if { $limit != "" } {
    set_max_transition $limit [current_design]
  }
  set nets {}
  set unmatched 0
  foreach line [split $report "\n"] {
    if { ![regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line - name limit] } {
      continue
    }
    if { $limit < 0.1 } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if { $pin == "" } {
      set port [get_ports -quiet $name]
      if { $port == "" } {
        incr unmatched
        continue
      }
      set net [[sta::sta_to_db_port $port] getNet]
    } else {
      set net [[sta::sta_to_db_pin $pin] getNet]
    }
    if { $net != "NULL" } {
      dict set nets [$net getName] 1
    }
  }
  if { $unmatched } {
    utl::warn FLW 976 "$unmatched pins of the slew and capacitance report not found."
  }
  return [dict keys $nets]
}

proc stim_is_diode { iterm } {
  expr { [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2" }
}

# Manhattan distance from an instance's origin to a point, in database units
proc stim_distance { inst x y } {
  lassign [$inst getLocation] ix iy
  expr { abs($ix - $x) + abs($iy - $y) }
}

# A buffer of the given master at (x, y), in database units, that takes the
# given loads (dbITerms) and antenna diodes (dbInsts) off the net. The
# database appends a number to the buffer's and the net's names.
proc stim_insert_buffer { net master loads x y name diodes } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pins [lmap load $loads { get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]" }]
  insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins $pins \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -buffer_name $name -net_name "${name}_net"
  set output [[lindex $loads 0] getNet]
  if { $output == "NULL" || [$output getName] eq [$net getName] } {
    utl::error FLW 991 "insert_buffer left [[[lindex $loads 0] getInst] getName] on [$net getName]."
  }
  foreach diode $diodes {
    set iterm [$diode findITerm DIODE]
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

# Antenna diodes that stand over 10 um outside the box of a net's other pins
# lengthen its route for nothing: each moves beside the net's nearest gate
# pin, whose gate it guards, for legalization to settle. Returns how many.
proc stim_gather_diodes { net } {
  set pins {}
  set diodes {}
  foreach iterm [$net getITerms] {
    if { [stim_is_diode $iterm] } {
      lappend diodes [$iterm getInst]
    } else {
      lappend pins $iterm
    }
  }
  if { [llength $diodes] == 0 || [llength $pins] == 0 } {
    return 0
  }
  set points [lmap iterm $pins { lrange [$iterm getAvgXY] 1 2 }]
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [$box xMin] [$box yMin]]
  }
  set x_min [tcl::mathfunc::min {*}[lmap p $points { lindex $p 0 }]]
  set x_max [tcl::mathfunc::max {*}[lmap p $points { lindex $p 0 }]]
  set y_min [tcl::mathfunc::min {*}[lmap p $points { lindex $p 1 }]]
  set y_max [tcl::mathfunc::max {*}[lmap p $points { lindex $p 1 }]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set moved 0
  foreach diode $diodes {
    lassign [[$diode findITerm DIODE] getAvgXY] - x y
    if { max($x_min - $x, $x - $x_max, $y_min - $y, $y - $y_max) <= 10 * $dbu } {
      continue
    }
    set nearest ""
    foreach iterm $pins {
      if { [$iterm isOutputSignal] } {
        continue
      }
      lassign [$iterm getAvgXY] - px py
      set d [expr { abs($px - $x) + abs($py - $y) }]
      if { $nearest == "" || $d < $distance } {
        set nearest $iterm
        set distance $d
      }
    }
    if { $nearest == "" } {
      continue
    }
    set box [[$nearest getInst] getBBox]
    $diode setLocation [$box xMax] [$box yMin]
    incr moved
  }
  return $moved
}

set buffer_master [lindex [get_lib_cells */sky130_fd_sc_hd__buf_8] 0]
set core [$block getCoreArea]
set beside 0
set repeaters 0
set at_ports 0
set left 0
set gathered 0
set violating [stim_violating_nets]
set near [stim_violating_nets 0.98]
foreach name $violating {
  set net [$block findNet $name]
  if { [$net getSigType] != "SIGNAL" } {
    incr left
    continue
  }
  set driver ""
  set loads {}
  set diodes {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [stim_is_diode $iterm] } {
      lappend diodes [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  set ports [$net getBTerms]

  # An input port with a single buffer as its load: the buffer to the pin
  if { $driver == "" && [llength $ports] == 1 && [llength $loads] == 1
       && [regexp {^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$} [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    set box [[lindex $ports 0] getBBox]
    set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) }]
    set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) }]
    set buffer [[lindex $loads 0] getInst]
    set width [[$buffer getMaster] getWidth]
    $buffer setLocation [expr { $x - $width / 2 }] $y
    foreach diode $diodes {
      $diode setLocation [expr { $x + $width / 2 }] $y
    }
    incr at_ports
    utl::info FLW 979 "$name: its load [$buffer getName] and [llength $diodes] diodes moved to the pin."
    continue
  }
  if { $driver == "" || [llength $loads] == 0 } {
    incr left
    continue
  }
  lassign [$driver getAvgXY] - driver_x driver_y
  set master [[$driver getInst] getMaster]

  # A driver at drive 4 or more with loads over 150 um away: a buf_8
  # repeater halfway to them takes them, with the antenna diodes that stand
  # over 150 um from the driver, since those guard the far loads' gates
  set drive [expr { [regexp {_([0-9]+)$} [$master getName] - d] ? $d : 1 }]
  set far {}
  set x 0.0
  set y 0.0
  set span 0
  foreach load $loads {
    lassign [stim_pin_point $load] load_x load_y
    set d [expr { abs($load_x - $driver_x) + abs($load_y - $driver_y) }]
    set span [expr { max($span, $d) }]
    if { $d > 150 * $dbu } {
      lappend far $load
      set x [expr { $x + $load_x }]
      set y [expr { $y + $load_y }]
    }
  }
  if { $drive >= 4 && [llength $far] } {
    set x [expr { ($x / [llength $far] + $driver_x) / 2 }]
    set y [expr { ($y / [llength $far] + $driver_y) / 2 }]
    set far_diodes {}
    foreach diode $diodes {
      if { [stim_distance $diode $driver_x $driver_y] > 150 * $dbu } {
        lappend far_diodes $diode
      }
    }
    set output [stim_insert_buffer $net $buffer_master $far $x $y "eco_repeater_[incr repeaters]" $far_diodes]
    incr gathered [stim_gather_diodes $net]
    incr gathered [stim_gather_diodes $output]
    continue
  }
  if { $drive >= 8 } {
    incr left
    continue
  }

  # Any other driver under drive 8: a buffer at its output takes every load
  # and diode, so that the driver sees only the buffer's input; a buf_4
  # where a load stands over 100 um away, a buf_2 elsewhere
  set master_name [expr { $span > 100 * $dbu ? "sky130_fd_sc_hd__buf_4" : "sky130_fd_sc_hd__buf_2" }]
  set output [stim_insert_buffer $net [lindex [get_lib_cells */$master_name] 0] $loads $driver_x $driver_y \
    "eco_driver_[incr beside]" $diodes]
  incr gathered [stim_gather_diodes $output]
}
# Nets within 2% under the slew limit keep their cells; only their stray
# diodes move, on nets with at most four. A net with more is a long wire that
# needs its diodes along its length: moved to its gate, they left the wire's
# lower segments unguarded, antenna repair added six more, and the net went
# over the limit (readback_repeater_3_7_x, 0.49 to 0.54 ns, tenth-pass trial h).
foreach name $near {
  set net [$block findNet $name]
  if { [lsearch -exact $violating $name] >= 0 } {
    continue
  }
  set count 0
  foreach iterm [$net getITerms] {
    incr count [stim_is_diode $iterm]
  }
  if { $count <= 4 } {
    incr gathered [stim_gather_diodes $net]
  }
}
utl::info FLW 978 "Nets over a limit: $beside buffers at small drivers' outputs, $repeaters repeaters\
  on strong drivers' far loads, $at_ports port loads moved to their pins, $left left as they were;\
  $gathered antenna diodes moved from outside their nets' boxes to a gate pin."

repair_timing -hold -hold_margin 0.05 -allow_setup_violations

# -----------------------------------------------------------------------------
# Placement and routing
# -----------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $masters $name]
       && [dict get $masters $name] eq [[$inst getMaster] getName]
       && [dict get $locations $name] eq [list {*}[$inst getLocation] [$inst getOrient]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 962 "Placement violations [check_placement -verbose]."
global_connect

set after [stim_signatures]
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [dict exists $before $name] && [dict exists $after $name] && [dict get $before $name] eq [dict get $after $name] } {
    continue
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
global_route -end_incremental -allow_congestion
utl::info FLW 977 "Fourth round: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added,\
  $changed nets to route again."
if { $changed } {
  stim_detailed_route {*}$route_args
  for { set round 1 } { $round <= 3 } { incr round } {
    if { ![repair_antennas -ratio_margin 30 -allow_congestion] } {
      break
    }
    stim_detailed_route {*}$route_args
  }
}

check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb

stim_eco_timing $::env(RESULTS_DIR)/5_2_eco.odb after 1 $flow_sdc
foreach mode {func shift} {
  stim_eco_timing $::env(RESULTS_DIR)/5_2_eco.odb after 0 $::env(STIM_ROOT)/constraints/stim_$mode.sdc
}
