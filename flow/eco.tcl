# =============================================================================
# eco.tcl
# Repair on the detailed-routed database: first and second rounds
# =============================================================================

# A stage of its own (make route), between the detailed route and the filler
# cells. Detailed routing sees the electrical and timing misses that placement
# estimates hid, so they are repaired here against extracted wires and only the
# changed nets are routed again. The result, 5_2_eco_second.odb, goes to the
# third round (eco_third.tcl), which runs in a session of its own: once a
# session has run detailed_route, the router keeps its pin access up to date
# through every later change, and the first buffer that the third round
# inserted made it look for access points on cells that stood off their rows
# until legalization (DRT-0073 on two moved antenna diodes, then an abort, in
# release run tenth-pass-a).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(STIM_ROOT)/flow/eco_procs.tcl

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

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

set before [stim_signatures]
set masters {}
set locations {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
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

set ::stim_no_room 0
set ::stim_moved_sizes 0
set ::stim_allow_moves 1
stim_row_map

# A larger driver has larger inputs, which can put the net before it over the
# limit: on seventh-pass-d's routed database one round sized up 117 of 164
# drivers and took the misses from 1,372 pins to 596, many of them new on the
# nets that feed the sized cells. The timer sees those at once, since only the
# pin capacitances changed, so the rounds repeat here, at most ten, until no
# driver can grow. In eighth-pass-a the sixth and then last round still sized
# four drivers.
set resized 0
set unsized {}
for { set round 1 } { $round <= 10 } { incr round } {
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

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set ::stim_splits 0
set ::stim_ways 0
stim_split_far_loads $unsized
set split $::stim_splits
set ways $::stim_ways
utl::info FLW 995 "Split $split nets of drivers at drive 8 with a buf_8 before their far loads, and gave $ways nets\
  that a macro blocked two buf_8 round it."

set macro_nets [stim_violating_macro_nets]
utl::info FLW 994 "[llength $macro_nets] macro output nets over their capacitance limit to route again: [join $macro_nets {, }]."

# Setup against the extracted wires. The flow's constraints leave scan_en and
# scan_mode free, so that one netlist is repaired for both modes, and time the
# test controls' own paths with a budget that no sign-off mode uses (both hold
# them by case analysis): in a trial on eighth-pass-a's routed database the
# repair spent its effort on u_register_file.trim_low_capture[10]_reg/SCE and
# stopped at -0.21 ns. Setup is therefore repaired with both controls held at 0,
# as in operation; shift, whose periods are 50 ns, had 1.7 ns to spare there.
# The margin is 0.1 ns: in a trial with 0.02 ns the repaired endpoint,
# u_catch_scheduler.remainder[14]_reg, read +0.08 ns here and -0.03 ns once its
# changed nets were routed and extracted.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 0.1 -skip_pin_swap
report_worst_slack -max
unset_case_analysis [get_ports {scan_en scan_mode}]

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

# Resized cells that legalization still moved, for the log
set moved 0
set farthest 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] eq [[$inst getMaster] getName] } {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [dict get $locations $name] old_x old_y
  set distance [expr { (abs($x - $old_x) + abs($y - $old_y)) / double($dbu) }]
  if { $distance > 0 } {
    incr moved
    set farthest [expr { max($farthest, $distance) }]
  }
}
utl::info FLW 998 "$::stim_no_room larger sizes had no room; $::stim_moved_sizes drivers of long nets were sized up\
  without it; $moved resized cells moved in legalization, the farthest [format %.1f $farthest] um."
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

set route_args [stim_route_args]
stim_detailed_route {*}$route_args
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_route.odb

# Antennas on the rerouted nets. On seventh-pass-d's routed database one round
# of diodes left one pin over the ratio, so up to three rounds run.
for { set round 1 } { $round <= 3 } { incr round } {
  if { ![repair_antennas -ratio_margin 30 -allow_congestion] } {
    break
  }
  stim_detailed_route {*}$route_args
}

# -----------------------------------------------------------------------------
# Second round, against the first round's own extraction
# -----------------------------------------------------------------------------

# The first round times its repairs with the wires extracted before it, and the
# nets that it changed come back longer: on eighth-pass-a's routed database the
# setup repair there read +0.10 ns on u_catch_scheduler.remainder[14]_reg, and
# the extraction after it -0.03 ns. The diodes of its antenna repair load the
# nets that they protect as well (readback_repeater_3_76_x, a buf_4's 460 um
# wire across the readback channel, met the limit before the round and left
# it at 0.58 ns of slew at ss with 19 diodes, 8 more than before). So the
# repaired layout is extracted again, setup is repaired once more by sizing
# alone (buffering moves need the global route's trees, which a routed net
# changed in the first round no longer matches: RSZ-0074 in a trial), the
# drivers of slew misses are sized up where a larger size fits in place, hold
# is repaired, and only the changed nets are routed again. In a trial of this
# round on the first round's result the functional setup at ss went from
# -0.03 to +0.12 ns.
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_first.odb
stim_eco_timing $::env(RESULTS_DIR)/5_2_eco_first.odb first 1 $flow_sdc
foreach corner {slow typ fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_first_$corner.spef
}
set before [stim_signatures]
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 0.1 -skip_pin_swap -skip_buffering -skip_buffer_removal
report_worst_slack -max
unset_case_analysis [get_ports {scan_en scan_mode}]

set ::stim_allow_moves 0
stim_row_map
set late 0
foreach name [stim_violating_drivers] {
  incr late [stim_upsize [[ord::get_db_block] findInst $name]]
}
repair_timing -hold -hold_margin 0.05 -allow_setup_violations

set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $masters $name]
       && [dict get $masters $name] eq [[$inst getMaster] getName] } {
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
global_route -end_incremental -allow_congestion
utl::info FLW 999 "Second round: sized up $late drivers of slew and capacitance misses in place,\
  [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $masters]}] cells added, $changed nets to route again."
if { $changed } {
  stim_detailed_route {*}$route_args
  for { set round 1 } { $round <= 3 } { incr round } {
    if { ![repair_antennas -ratio_margin 30 -allow_congestion] } {
      break
    }
    stim_detailed_route {*}$route_args
  }
}

orfs_write_db $::env(RESULTS_DIR)/5_2_eco_second.odb
