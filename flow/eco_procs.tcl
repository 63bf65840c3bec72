# =============================================================================
# eco_procs.tcl
# Procedures of the routed-layout repair
# =============================================================================

# Sourced by the repair's stages, eco.tcl (first and second rounds),
# eco_third.tcl and eco_fourth.tcl, each of which runs in an OpenROAD session
# of its own.

source $::env(STIM_ROOT)/flow/macro_detours.tcl

# Arguments of every detailed route of the repair
proc stim_route_args { } {
  return [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
            -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
}

# Detailed route of a round. The router can stop on a pin that has no access
# point (DRT-1231), on a net that the round did not touch: on eleventh-pass-g's
# first round, u_register_file.gap_rows[6]_reg/RESET_B. Such a pin's net loses
# its wire too and the route runs again, up to five times; any other error
# stops the round.
proc stim_detailed_route { args } {
  set block [ord::get_db_block]
  for { set attempt 1 } { 1 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch { detailed_route {*}$args } message options]
    set output [utl::teeStringEnd]
    if { !$failed } {
      return
    }
    if { $attempt > 5 || ![regexp {Pin (\S+) does not have access point} $output - pin] } {
      return -options $options $message
    }
    set iterm [$block findITerm $pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      utl::error FLW 934 "DRT-1231 names $pin, which is no connected instance pin."
    }
    set net [$iterm getNet]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    utl::warn FLW 935 "Detailed route stopped on $pin without an access point; [$net getName] loses its wire and the route runs again."
  }
}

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

# Free room in the rows. A resized cell with no room beside it is legalized
# wherever the next free sites are, and its nets then route far: on
# eighth-pass-a's routed database, in a trial of this stage,
# u_encoder_interpolator._3921_ moved 47 um in the dense north band from
# xnor2_1 to xnor2_2, and the net from its xor2_1 driver came back with 69.5 fF
# and 2.44 ns of slew at ss (1.0 fF before). A cell is therefore sized up only
# to a size that fits between its neighbours in its row, shifted within that
# gap where it must be, unless it drives a net over 200 um long (below). Each
# row segment's cells are kept as x intervals.
proc stim_row_map { } {
  set block [ord::get_db_block]
  set ::stim_segments [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set end [expr { $x + [$row getSiteCount] * [$row getSpacing] }]
    dict lappend ::stim_segments $y [list $x $end [$row getSpacing]]
  }
  set ::stim_row_cells [dict create]
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] getType] == "BLOCK" } {
      continue
    }
    set box [$inst getBBox]
    dict lappend ::stim_row_cells [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
}

# The x at which the instance fits at the given width in its row, or "" where
# its neighbours leave no room
proc stim_fit { inst width } {
  set box [$inst getBBox]
  set y [$box yMin]
  set x0 [$box xMin]
  set x1 [$box xMax]
  if { ![dict exists $::stim_segments $y] } {
    return ""
  }
  set left ""
  foreach segment [dict get $::stim_segments $y] {
    lassign $segment start end site
    if { $x0 >= $start && $x1 <= $end } {
      set left $start
      set right $end
      set origin $start
      break
    }
  }
  if { $left == "" } {
    return ""
  }
  set name [$inst getName]
  foreach cell [dict get $::stim_row_cells $y] {
    lassign $cell a b other
    if { $other eq $name } {
      continue
    }
    if { $b <= $x0 } {
      set left [expr { max($left, $b) }]
    } elseif { $a >= $x1 } {
      set right [expr { min($right, $a) }]
    } else {
      return ""
    }
  }
  if { $right - $left < $width } {
    return ""
  }
  set x [expr { min($x0, $right - $width) }]
  set x [expr { $origin + (($x - $origin) / $site) * $site }]
  if { $x < $left } {
    set x [expr { $x + $site }]
  }
  if { $x + $width > $right } {
    return ""
  }
  return $x
}

# The strongest approved cell of the same function, up to drive 8, that fits
proc stim_upsize { inst } {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" || ![regexp {^(sky130_fd_sc_hd__\w+?)_([0-9]+)$} [$master getName] - base drive] } {
    return 0
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet ${base}_*] {
    set name [get_name $cell]
    if { ![regexp "^${base}_(\[0-9\]+)\$" $name - size] || $size <= $drive || $size > 8 } {
      continue
    }
    set banned 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $name] } {
        set banned 1
      }
    }
    if { !$banned } {
      lappend sizes [list $size $name]
    }
  }
  foreach entry [lsort -integer -decreasing -index 0 $sizes] {
    set bigger [[ord::get_db] findMaster [lindex $entry 1]]
    set x [stim_fit $inst [$bigger getWidth]]
    if { $x == "" } {
      incr ::stim_no_room
      continue
    }
    set y [[$inst getBBox] yMin]
    set orient [$inst getOrient]
    $inst swapMaster $bigger
    $inst setOrient $orient
    $inst setLocation $x $y
    set box [$inst getBBox]
    set cells [dict get $::stim_row_cells $y]
    set index [lsearch -exact -index 2 $cells [$inst getName]]
    dict set ::stim_row_cells $y [lreplace $cells $index $index [list [$box xMin] [$box xMax] [$inst getName]]]
    return 1
  }
  # A driver of a long net may move: its wire is long already. On
  # eighth-pass-a's routed database, in the trial that sized only in place, 23
  # buf_4 repeaters of the readback crossing, each driving 460 um in the
  # crowded channel with about 20 antenna diodes, found no room and stayed
  # over the limit, 480 of the 688 pins left.
  if { $::stim_allow_moves && [llength $sizes]
       && [stim_output_span $inst] > 200 * [[ord::get_db_block] getDbUnitsPerMicron] } {
    $inst swapMaster [[ord::get_db] findMaster [lindex [lsort -integer -decreasing -index 0 $sizes] 0 1]]
    incr ::stim_moved_sizes
    return 1
  }
  return 0
}

# Half the perimeter of the box round an instance's output pins and their loads
proc stim_output_span { inst } {
  set span 0
  foreach output [$inst getITerms] {
    set net [$output getNet]
    if { ![$output isOutputSignal] || $net == "NULL" } {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] - x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr { max($span, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                             + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) }]
  }
  return $span
}

# A driver already at drive 8 keeps its miss: on seventh-pass-d's routed
# database 51 such drivers were left, most of them repair buffers on long nets
# that the route and the antenna diodes loaded. Such a net gets a buf_8 that
# takes its far loads over. On eighth-pass-a's routed database most of those
# left were buffers that the repair at global route had put at the two faces of
# an SRAM, whose net then routed round the macro (net5355: a buf_8 at
# (2,035, 1,473) um driving a buf_8 457 um below it through 0.315 pF, 1.10 ns
# of slew at ss). Antenna diodes are not loads here, since they stand beside
# the pins they protect. A net whose far loads a macro blocks from the driver
# gets two buf_8 at the mouths of the channel or edge strip on the shorter way
# round (macro_detours.tcl), so that each of its three wires runs where it
# routes; any other net gets one buf_8 halfway between the driver and its far
# loads if one load is far, or at the far loads' centre if several are.
proc stim_split_far_loads { names } {
  set buffer_master [lindex [get_lib_cells */sky130_fd_sc_hd__buf_8] 0]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set macro_boxes [stim_macro_boxes]
  foreach name $names {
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
        if { $iterm == $output || [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2" } {
          continue
        }
        lassign [stim_pin_point $iterm] x y
        lappend loads [list $iterm [expr { abs($x - $driver_x) + abs($y - $driver_y) }] $x $y]
      }
      if { [llength $loads] == 0 } {
        continue
      }
      set loads [lsort -real -index 1 $loads]
      set far [lrange $loads [expr { [llength $loads] / 2 }] end]
      set x 0.0
      set y 0.0
      set pins {}
      foreach load $far {
        lassign $load iterm - load_x load_y
        set x [expr { $x + $load_x / double([llength $far]) }]
        set y [expr { $y + $load_y / double([llength $far]) }]
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      set way [stim_way_round $macro_boxes $driver_x $driver_y $x $y [expr { 22 * $dbu }]]
      if { [llength $way] } {
        lassign $way - - p1 p2
        incr ::stim_ways
        set index 0
        foreach point [list $p2 $p1] {
          lassign $point at_x at_y
          set buffer_name "eco_way_${::stim_ways}_[incr index]"
          insert_buffer -buffer_cell $buffer_master -net [get_nets [$net getName]] -load_pins $pins \
            -location [list [expr { $at_x / double($dbu) }] [expr { $at_y / double($dbu) }]] \
            -buffer_name $buffer_name -net_name "${buffer_name}_net"
          set pins [get_pins "$buffer_name/A"]
        }
        continue
      }
      if { [llength $far] == 1 } {
        set x [expr { ($x + $driver_x) / 2 }]
        set y [expr { ($y + $driver_y) / 2 }]
      }
      incr ::stim_splits
      insert_buffer -buffer_cell $buffer_master -net [get_nets [$net getName]] -load_pins $pins \
        -location [list [expr { $x / $dbu }] [expr { $y / $dbu }]] \
        -buffer_name "eco_split_$::stim_splits" -net_name "eco_split_${::stim_splits}_net"
    }
  }
}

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
