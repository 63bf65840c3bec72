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
#   input. Such a buffer belongs beside the driver, where the weak cell drives
#   only its input and the buf_8 drives the wire.
# - Repair buffers at drive 8 whose loads all stand 300 um or more away
#   (load_slew2362: 604 um of box, 865 um of route). Such a net gets a buf_8
#   halfway that takes every load over 150 um away.
# - Input ports whose single load, a hold buffer, stands 65 um from the pin
#   and whose route came back long with up to 12 antenna diodes (rb_in[66]:
#   676 um of route, 13 pins over the limit). The buffer, and its diodes,
#   move to the pin.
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
proc stim_violating_nets { } {
  with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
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

set buffer_master [lindex [get_lib_cells */sky130_fd_sc_hd__buf_8] 0]
set core [$block getCoreArea]
set beside 0
set repeaters 0
set at_ports 0
set left 0
foreach name [stim_violating_nets] {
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

  # A driver at drive 8 whose loads all stand far: a repeater halfway
  if { [regexp {_8$} [$master getName]] } {
    set far {}
    set x 0.0
    set y 0.0
    foreach load $loads {
      lassign [stim_pin_point $load] load_x load_y
      if { abs($load_x - $driver_x) + abs($load_y - $driver_y) > 150 * $dbu } {
        lappend far $load
        set x [expr { $x + $load_x }]
        set y [expr { $y + $load_y }]
      }
    }
    if { [llength $far] == 0 } {
      incr left
      continue
    }
    set x [expr { ($x / [llength $far] + $driver_x) / 2 }]
    set y [expr { ($y / [llength $far] + $driver_y) / 2 }]
    set pins [lmap load $far { get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]" }]
    set buffer_name "eco_repeater_[incr repeaters]"
    insert_buffer -buffer_cell $buffer_master -net [get_nets [$net getName]] -load_pins $pins \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name $buffer_name -net_name "${buffer_name}_net"
    continue
  }

  # A smaller driver: its farthest buffer load, if more than 10 um away, to
  # its side
  set farthest ""
  set distance [expr { 10 * $dbu }]
  foreach load $loads {
    if { ![regexp {^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$} [[[$load getInst] getMaster] getName]] } {
      continue
    }
    lassign [stim_pin_point $load] load_x load_y
    set d [expr { abs($load_x - $driver_x) + abs($load_y - $driver_y) }]
    if { $d > $distance } {
      set distance $d
      set farthest $load
    }
  }
  if { $farthest == "" } {
    incr left
    continue
  }
  set buffer [$farthest getInst]
  set width [[$buffer getMaster] getWidth]
  $buffer setLocation [expr { round($driver_x - $width / 2) }] [[[$driver getInst] getBBox] yMin]
  incr beside
}
utl::info FLW 978 "Nets over a limit: $beside buffers moved beside their small drivers, $repeaters repeaters\
  on drive-8 nets, $at_ports port loads moved to their pins, $left left as they were."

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
  detailed_route {*}$route_args
  for { set round 1 } { $round <= 3 } { incr round } {
    if { ![repair_antennas -ratio_margin 30 -allow_congestion] } {
      break
    }
    detailed_route {*}$route_args
  }
}

check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb

stim_eco_timing $::env(RESULTS_DIR)/5_2_eco.odb after 1 $flow_sdc
foreach mode {func shift} {
  stim_eco_timing $::env(RESULTS_DIR)/5_2_eco.odb after 0 $::env(STIM_ROOT)/constraints/stim_$mode.sdc
}
