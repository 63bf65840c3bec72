# =============================================================================
# eco_fifth.tcl
# Fifth round of the routed-layout repair: setup, and the clock window of the
# port registers, against the fourth round's extraction
# =============================================================================

# A stage of its own (make route), in a session of its own, on the fourth
# round's result, 5_2_eco.odb, with that round's extraction; it writes
# 5_2_eco_fifth.odb, which the filler cells stage (fill.tcl) takes. What the
# fourth round left on eleventh-pass-c, by sign-off's extraction at ss in the
# func mode:
# - setup at -0.408 ns on four u_encoder_interpolator.product_low endpoints.
#   The first two rounds had repaired setup with 0.1 ns to spare; then the
#   third round's repair_design, which sees slew and capacitance and not
#   timing, put four clkbuf_1 in series (wire9120 to wire9123, 0.82 ns) after
#   u_encoder_interpolator._3604_, an a222oi_1 on the multiplier's path.
# - one port register, u_encoder_interpolator.reverse_count[2]_reg, with its
#   clock 0.556 ns after the mean of the port registers' (the window is
#   0.5 ns): its leaf buffer hangs behind clock_way_3 and clock_way_4, the two
#   buf_8 that take a branch of the tree round a macro (macro_detours.tcl),
#   and arrives 0.64 ns after the mean by this flow's extraction.
# So a port register whose clock arrives more than 80% of its window from the
# mean takes its clock from the leaf buffer of the same clock and gate, within
# 150 um, whose output arrives nearest the mean; on the paths within 0.2 ns of
# missing, weak repeaters of long nets are sized up and short buffers in
# series whose drivers are at least as strong are removed; setup is repaired by sizing
# with the scan controls held at 0, as in the first two rounds; hold is
# repaired; the changed cells are legalized and the changed nets and every
# port's net are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(STIM_ROOT)/flow/eco_procs.tcl
source $::env(STIM_ROOT)/flow/eco_route.tcl
set flow_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

foreach corner {slow typ fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_after_$corner.spef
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
set_case_analysis 0 [get_ports {scan_en scan_mode}]
report_worst_slack -max
report_tns

# -----------------------------------------------------------------------------
# The port registers' clock window
# -----------------------------------------------------------------------------

# The window of each clock: 3% of its period or 0.5 ns, whichever is larger,
# as the specification's timing limits set it for a block with macros.
proc stim_port_window { clock } {
  expr { max(0.03 * [get_property [get_clocks $clock] period], 0.5) }
}

# The cell at the start of a clock net's buffer chain: the gate or the port
# (as "port:NAME") that the net's buffers and inverters lead back to.
proc stim_clock_origin { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      set ports [$net getBTerms]
      if { [llength $ports] } {
        return "port:[[lindex $ports 0] getName]"
      }
      return "none:[$net getName]"
    }
    if { ![regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_[0-9]+$} [[$driver getMaster] getName]] } {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      return [$driver getName]
    }
    set net [$input getNet]
  }
  utl::error FLW 907 "The clock net [$net getName] leads through more than 64 buffers."
}

# Registers that a path from a data input port ends at, or that a path to an
# output port starts from, in operation (the scan controls held at 0)
set inputs {}
foreach port [get_ports -quiet * -filter "direction==input"] {
  set name [get_full_name $port]
  if { $name ni {clk pclk scan_en scan_mode} } {
    lappend inputs $port
  }
}
set port_registers {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if { ![get_property $pin is_port] } {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1000] {
  set pin [get_property $path startpoint]
  if { ![get_property $pin is_port] } {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
if { [dict size $port_registers] == 0 } {
  utl::error FLW 908 "No port registers found."
}

set rehung 0
set unmoved {}
foreach clock {clk pclk} {
  set window [stim_port_window $clock]
  # The clock pins of the clock's registers, their arrivals at the slow corner
  # (the latest of the corners), and the leaf nets that reach them
  set arrivals {}
  set instances {}
  set leaves {}
  foreach register [all_registers -edge_triggered -clock $clock] {
    set name [get_full_name $register]
    set inst [sta::sta_to_db_inst $register]
    set iterm [$inst findITerm CLK]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      continue
    }
    if { [dict exists $port_registers $name] } {
      set pin [get_pins [string map {[ \\[ ] \\]} $name]/CLK]
      dict set arrivals $name [get_property $pin arrival_max_rise]
      dict set instances $name $inst
    }
    dict set leaves [[$iterm getNet] getName] 1
  }
  if { [dict size $arrivals] == 0 } {
    utl::error FLW 909 "No port registers of $clock."
  }
  set mean [expr { [tcl::mathop::+ {*}[dict values $arrivals]] / double([dict size $arrivals]) }]
  # Each leaf net: its driver's place, its output's arrival and its origin
  set leaf_data {}
  foreach name [dict keys $leaves] {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      continue
    }
    # Database names keep the netlist's escapes, which the timer's patterns read.
    set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    lassign [$driver getAvgXY] - x y
    dict set leaf_data $name [list $x $y [get_property $pin arrival_max_rise] [stim_clock_origin $net]]
  }
  set over 0
  dict for {name arrival} $arrivals {
    if { abs($arrival - $mean) <= 0.8 * $window } {
      continue
    }
    incr over
    set inst [dict get $instances $name]
    set iterm [$inst findITerm CLK]
    set old_net [$iterm getNet]
    set origin [stim_clock_origin $old_net]
    lassign [$iterm getAvgXY] - px py
    # The leaf output's arrival stands for the pin's: the new wire is at most
    # 150 um long and adds a few picoseconds.
    set best ""
    set best_error [expr { abs($arrival - $mean) }]
    dict for {leaf data} $leaf_data {
      lassign $data x y leaf_arrival leaf_origin
      if { $leaf eq [$old_net getName] || $leaf_origin ne $origin
           || abs($x - $px) + abs($y - $py) > 150 * $dbu } {
        continue
      }
      set error [expr { abs($leaf_arrival - $mean) }]
      if { $error < $best_error - 0.1 } {
        set best $leaf
        set best_error $error
      }
    }
    if { $best == "" } {
      lappend unmoved $name
      utl::info FLW 924 "$name: clock at [format %.3f $arrival] ns, mean [format %.3f $mean];\
        no leaf of its origin $origin within 150 um nearer the mean."
      continue
    }
    $iterm disconnect
    $iterm connect [$block findNet $best]
    incr rehung
    utl::info FLW 924 "$name: clock at [format %.3f $arrival] ns, mean [format %.3f $mean];\
      moved from [$old_net getName] to $best, whose output arrives at\
      [format %.3f [lindex [dict get $leaf_data $best] 2]] ns."
  }
  utl::info FLW 925 "$clock: [dict size $arrivals] port registers, clock mean [format %.3f $mean] ns,\
    window [format %.3f $window] ns; $over beyond 80% of it."
}
utl::info FLW 926 "$rehung port registers moved to another leaf; [llength $unmoved] left: [join $unmoved {, }]."

# -----------------------------------------------------------------------------
# Setup and hold
# -----------------------------------------------------------------------------

# Weak repeaters of long nets on the paths within the margin. On
# eleventh-pass-d the enable of u_drop_sequencer.trim_low_csb0_reg reached the
# register beside the trim SRAM through 17 repeaters (wire882 to wire898,
# wire8692), 0.23 to 0.34 ns each, 4.5 ns of a path that missed by 0.79 ns,
# and sizing with the timer's own moves changed ten cells. A buffer below
# drive 8 on such a path whose output net spans over 100 um (width plus
# height) is sized up to the strongest approved size that fits beside it, or
# over 200 um to drive 8 where it must move (stim_upsize). The paths are read
# again after each change.
proc stim_weak_repeater { inst } {
  if { ![regexp {^sky130_fd_sc_hd__(clk)?buf_([0-9]+)$} [[$inst getMaster] getName] - - drive]
       || $drive >= 8 || [regexp {^hold[0-9]+$} [$inst getName]] } {
    return 0
  }
  set output [[$inst findITerm X] getNet]
  if { $output == "NULL" || [$output getSigType] != "SIGNAL" } {
    return 0
  }
  expr { [stim_output_span $inst] > 100 * [[ord::get_db_block] getDbUnitsPerMicron] }
}
set ::stim_no_room 0
set ::stim_moved_sizes 0
set ::stim_allow_moves 1
stim_row_map
set tried {}
set upsized {}
for { set pass 0 } { $pass < 400 } { incr pass } {
  set found ""
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0.2] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] || [get_property $pin direction] ne "output" } {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if { ![dict exists $tried [$inst getName]] && [stim_weak_repeater $inst] } {
        set found $inst
        break
      }
    }
    if { $found != "" } {
      break
    }
  }
  if { $found == "" } {
    break
  }
  dict set tried [$found getName] 1
  if { [stim_upsize $found] } {
    lappend upsized "[$found getName] [[$found getMaster] getName]"
  }
}
utl::info FLW 933 "[llength $upsized] repeaters of long nets sized up on paths within the margin\
  ([dict size $tried] tried, $::stim_no_room sizes without room, $::stim_moved_sizes to move): [join $upsized {, }]."
report_worst_slack -max

# Buffers in series that earlier rounds put on a path that now misses: the
# third round's repair_design, which sees slew and capacitance and not timing,
# put four clkbuf_1 (wire9120 to wire9123, 0.82 ns) after an a222oi_1 on the
# multiplier's path within 40 um on eleventh-pass-c. A buffer on a path within
# the margin is removed when it is its driver's only load, the driver drives
# at least as strongly as the buffer, and the driver and the buffer's loads
# lie within 100 um (width plus height), so that the driver takes the short
# net itself; hold buffers and the clock network
# keep theirs. The path is read again after each removal.
proc stim_removable_buffer { inst } {
  set master [[$inst getMaster] getName]
  if { ![regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} $master] || [regexp {^hold[0-9]+$} [$inst getName]] } {
    return 0
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if { $input == "NULL" || $output == "NULL" || [$input getSigType] != "SIGNAL"
       || [llength [$input getBTerms]] || [llength [$output getBTerms]] } {
    return 0
  }
  set points {}
  set driver ""
  foreach iterm [$input getITerms] {
    if { [$iterm getInst] eq $inst || [stim_is_diode $iterm] } {
      continue
    }
    if { ![$iterm isOutputSignal] } {
      return 0
    }
    set driver $iterm
    lappend points [lrange [$iterm getAvgXY] 1 2]
  }
  # The driver takes the buffer's net over, so it must drive at least as
  # strongly as the buffer did, or the joined net's slew grows: with the span
  # alone, the round's run on eleventh-pass-d's build left 5 pins over the
  # 0.5 ns limit at ss (1.06 ns at wire1687/A and load_slew1688/A).
  if { $driver == "" || [stim_drive_resistance $driver] > [stim_drive_resistance [$inst findITerm X]] } {
    return 0
  }
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $inst && ![stim_is_diode $iterm] } {
      lappend points [lrange [$iterm getAvgXY] 1 2]
    }
  }
  if { [llength $points] < 2 } {
    return 0
  }
  set xs [lmap p $points { lindex $p 0 }]
  set ys [lmap p $points { lindex $p 1 }]
  set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  expr { $span <= 100 * [[ord::get_db_block] getDbUnitsPerMicron] }
}
# The Liberty drive resistance of an output pin at the slow corner, that of
# its weaker edge
proc stim_drive_resistance { iterm } {
  set cell [[[$iterm getInst] getMaster] getName]
  set pin [get_lib_pins -quiet sky130_fd_sc_hd__ss_100C_1v60/$cell/[[$iterm getMTerm] getName]]
  if { $pin == "" } {
    utl::error FLW 932 "No Liberty pin for $cell/[[$iterm getMTerm] getName]."
  }
  get_property $pin drive_resistance
}
proc stim_is_diode { iterm } {
  expr { [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2" }
}
# The buffer's loads and diodes join its input net, and the buffer and its
# output net go. (The resizer's remove_buffers estimates the joined net from
# the global route, which has no segment at the removed buffer's pins:
# GRT-0703 in a trial.)
proc stim_remove_buffer { inst } {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $inst } {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
set unbuffered {}
for { set pass 0 } { $pass < 200 } { incr pass } {
  set found ""
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0.2] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] || [get_property $pin direction] ne "output" } {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if { [stim_removable_buffer $inst] } {
        set found $inst
        break
      }
    }
    if { $found != "" } {
      break
    }
  }
  if { $found == "" } {
    break
  }
  lappend unbuffered [$found getName]
  stim_remove_buffer $found
}
utl::info FLW 928 "[llength $unbuffered] buffers in series removed from paths within the margin:\
  [join $unbuffered {, }]."
report_worst_slack -max

# Then sizing, with 0.2 ns to spare: the first round's 0.1 ns came back as
# -0.03 ns once its changed nets were routed and extracted (eco.tcl). Buffering
# and the timer's own buffer removal need the global route's trees, which the
# nets that the earlier rounds changed no longer match (RSZ-0074 on
# u_encoder_interpolator._3117_ in a trial of this round on eleventh-pass-c).
repair_timing -setup -setup_margin 0.2 -skip_pin_swap -skip_buffering -skip_buffer_removal
report_worst_slack -max
report_tns

unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin 0.05 -allow_setup_violations

# -----------------------------------------------------------------------------
# Placement and routing
# -----------------------------------------------------------------------------

# Every port's net is routed again. On eleventh-pass-d the fourth round's
# reroute left rb_in[0] open: its wire joined the hold buffer and its diode
# but not the pin, and sign-off failed routing, LVS and parasitics on it; the
# same net, its wire removed and routed again alone on that database, reached
# the pin on met3.
set port_nets 0
foreach net [$block getNets] {
  if { [llength [$net getBTerms]] && [$net getSigType] == "SIGNAL" } {
    dict set before [$net getName] "port"
    incr port_nets
  }
}
utl::info FLW 929 "$port_nets port nets to route again."
stim_legalize_and_route $masters $locations $before "Fifth round"
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_fifth.odb

stim_eco_timing $::env(RESULTS_DIR)/5_2_eco_fifth.odb fifth 1 $flow_sdc
foreach mode {func shift} {
  stim_eco_timing $::env(RESULTS_DIR)/5_2_eco_fifth.odb fifth 0 $::env(STIM_ROOT)/constraints/stim_$mode.sdc
}
