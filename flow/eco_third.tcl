# =============================================================================
# eco_third.tcl
# Third round of the routed-layout repair, against the second round's extraction
# =============================================================================

# A stage of its own (make route), in a session of its own, on the second
# round's result (eco.tcl says why); it writes 5_2_eco_third.odb, which the
# fourth round (eco_fourth.tcl) takes. What the second round left on ninth-pass-b, by
# sign-off's extraction at ss:
# - five SRAM port 1 outputs over their 27.56 fF limit. Four drive a buffer
#   that the repair at global route put 80 to 100 um along the macro's north
#   face; the fifth, u_trim_high.u_macro/dout1[1], lies under a met4 strap of
#   the core grid, which the macro grid's halo stops 5 um above the pin, so its
#   wire to a buf_2 26 um away could leave only on met3 in that strip, which
#   the nets along the face fill, and came back 116.6 fF long;
# - 195 pins over the 0.5 ns slew limit on about 60 nets: small drivers in the
#   dense north band that had no room to grow in place, buf_8 repair buffers
#   whose 450 to 630 um wires the antenna diodes of the later rounds loaded
#   further, and hold buffers with up to 11 diodes;
# - clock_gate_driver_5, one clkbuf_8 that drives six leaf buffers of a gate's
#   tree over 260 x 190 um, 0.506 ns at their inputs against the clock-slew
#   limit of 0.5 ns.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco_second.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(STIM_ROOT)/flow/eco_procs.tcl
set flow_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
set route_args [stim_route_args]
# The names of the round's split and way buffers follow on from the first
# round's, whose count the database keeps in their names.
set ::stim_splits 0
set ::stim_ways 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^eco_split_([0-9]+)$} [$inst getName] - n] } {
    set ::stim_splits [expr { max($::stim_splits, $n) }]
  } elseif { [regexp {^eco_way_([0-9]+)_[0-9]+$} [$inst getName] - n] } {
    set ::stim_ways [expr { max($::stim_ways, $n) }]
  }
}

stim_eco_timing $::env(RESULTS_DIR)/5_2_eco_second.odb second 1 $flow_sdc
foreach corner {slow typ fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_second_$corner.spef
}
set before [stim_signatures]
set masters {}
set locations {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
global_route -start_incremental

# -----------------------------------------------------------------------------
# SRAM outputs: the first load at the pin
# -----------------------------------------------------------------------------

# The SRAMs' output capacitance limit, from their views
set sram_cap_limit ""
foreach lib $::env(ADDITIONAL_LIBS) {
  set file [open $lib]
  foreach value [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)} [read $file]] {
    if { [string is double -strict $value] && ($sram_cap_limit == "" || $value < $sram_cap_limit) } {
      set sram_cap_limit $value
    }
  }
  close $file
}
if { $sram_cap_limit == "" } {
  utl::error FLW 990 "No max_capacitance found in the SRAM views $::env(ADDITIONAL_LIBS)."
}

# Capacitance at ss, by the extraction, of the net that a pin drives, in pF
proc stim_driven_cap { iterm } {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if { $pin == "" } {
    utl::error FLW 989 "Pin $name not found by the timer."
  }
  # report_net writes past with_output_to_variable, so it goes through a file.
  set file $::env(REPORTS_DIR)/5_eco_net.txt
  report_net -corner slow -digits 5 [get_full_name [get_nets -of_objects $pin]] > $file
  set channel [open $file]
  set report [read $channel]
  close $channel
  if { ![regexp {Total capacitance:\s*([0-9.]+)(-([0-9.]+))?} $report - low - high] } {
    utl::error FLW 989 "No total capacitance for the net of $name in report_net."
  }
  return [expr { $high == "" ? $low : $high }]
}

# Each SRAM output whose net is within 15% of the limit gets its first load at
# the pin: a net with a single buffer as its load has that buffer moved to the
# point just outside the face above the pin; any other net gets a buf_4 there
# that takes all its loads over. The antenna diodes of such a net stood beside
# the old loads and move to the pin too (destroying them instead crashed the
# antenna repair after the route, in a trial on ninth-pass-b). A pin under a met4 strap gets its buffer 3 um to the side, so
# that its wire can drop beside the strap.
set strap_xs {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == "met4" } {
        lappend strap_xs [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set pin_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set moved_loads 0
set pin_buffers 0
set moved_diodes 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net == "NULL" } {
      continue
    }
    set cap [stim_driven_cap $iterm]
    if { $cap < 0.85 * $sram_cap_limit } {
      continue
    }
    lassign [stim_pin_point $iterm] x y
    foreach strap $strap_xs {
      lassign $strap x0 x1
      if { $x >= $x0 - 1 * $dbu && $x <= $x1 + 1 * $dbu } {
        set x [expr { $x0 - 3 * $dbu }]
      }
    }
    set loads {}
    set diodes {}
    foreach load [$net getITerms] {
      if { $load == $iterm } {
        continue
      }
      if { [[[$load getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2" } {
        lappend diodes [$load getInst]
      } else {
        lappend loads $load
      }
    }
    set diode_x $x
    set first [lindex $loads 0]
    if { [llength $loads] == 1 && [regexp {^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$} [[[$first getInst] getMaster] getName]] } {
      set buffer [$first getInst]
      set width [[$buffer getMaster] getWidth]
      $buffer setLocation [expr { $x - $width / 2 }] $y
      $buffer setPlacementStatus PLACED
      set diode_x [expr { $x + $width / 2 }]
      incr moved_loads
      utl::info FLW 988 "[$inst getName]/[[$iterm getMTerm] getName]: [format %.1f [expr { $cap * 1000 }]] fF,\
        its load [$buffer getName] moved to the pin."
    } else {
      set pins [lmap load $loads { get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]" }]
      set name "eco_sram_out_[incr pin_buffers]"
      insert_buffer -buffer_cell [lindex [get_lib_cells */sky130_fd_sc_hd__buf_4] 0] -net [get_nets [$net getName]] \
        -load_pins $pins -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
        -buffer_name $name -net_name "${name}_net"
      utl::info FLW 988 "[$inst getName]/[[$iterm getMTerm] getName]: [format %.1f [expr { $cap * 1000 }]] fF,\
        a buf_4 at the pin."
    }
    foreach diode $diodes {
      $diode setLocation [expr { round($diode_x) }] $y
      $diode setPlacementStatus PLACED
      incr moved_diodes
    }
  }
}
utl::info FLW 987 "SRAM outputs within 15% of the [format %.2f [expr { $sram_cap_limit * 1000 }]] fF limit:\
  $moved_loads loads moved to their pins, $pin_buffers buffers added, $moved_diodes diodes moved with them."

# -----------------------------------------------------------------------------
# Clock nets: a second driver beside a slow one
# -----------------------------------------------------------------------------

# A clock buffer whose loads see more than 0.5 ns of slew at ss gets a twin,
# driven from the same net, at the centre of the half of its loads farther from
# it, which the twin takes over. The loads keep their level in the tree, so
# only the wires change.
set twins 0
set clock_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver ""
  set loads {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { $pin == "" } {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
    if { $pin != "" } {
      set worst [expr { max($worst, [get_property $pin slew_max]) }]
    }
    lappend loads $iterm
  }
  if { $driver == "" || $worst <= 0.5 || [llength $loads] < 2
       || ![regexp {^sky130_fd_sc_hd__clkbuf_} [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set source [[[$driver getInst] findITerm A] getNet]
  lassign [$driver getAvgXY] - driver_x driver_y
  # The loads are halved across the longer side of their box; the half whose
  # centre lies farther from the driver goes to the twin.
  set points [lmap load $loads { list $load {*}[lrange [$load getAvgXY] 1 2] }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $points]
  set half [expr { [llength $sorted] / 2 }]
  set far {}
  set far_distance -1
  foreach part [list [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]] {
    set part_x [expr { [tcl::mathop::+ {*}[lmap point $part { lindex $point 1 }]] / double([llength $part]) }]
    set part_y [expr { [tcl::mathop::+ {*}[lmap point $part { lindex $point 2 }]] / double([llength $part]) }]
    set distance [expr { abs($part_x - $driver_x) + abs($part_y - $driver_y) }]
    if { $distance > $far_distance } {
      set far_distance $distance
      set far $part
      set x $part_x
      set y $part_y
    }
  }
  set name "[[$driver getInst] getName]_twin"
  set twin [odb::dbInst_create $block $clock_master $name]
  $twin setLocation [expr { round($x) }] [expr { round($y) }]
  $twin setPlacementStatus PLACED
  set twin_net [odb::dbNet_create $block "${name}_net"]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect $source
  [$twin findITerm X] connect $twin_net
  foreach point $far {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $twin_net
  }
  incr twins
  utl::info FLW 986 "[$net getName]: [format %.3f $worst] ns at ss; $name takes [llength $far] of its\
    [llength $loads] loads."
}
utl::info FLW 986 "$twins clock buffers given a twin."

# -----------------------------------------------------------------------------
# Slew and capacitance
# -----------------------------------------------------------------------------

# Drivers at drive 8 whose nets still miss get a buffer before their far loads,
# as in the first round; then repair_design sizes and buffers what remains,
# against the extracted wires of the nets it reads. A size it picks that does
# not fit in the cell's row gap is lowered to the largest that fits, or to
# the old one, so that no resized cell moves far (the first round's reason).
# Room for a larger size by shifting the movable neighbours in the row, up to
# three on each side, by as little as they need; the cell keeps its left edge
# where it can. Returns 1 and moves the cells if the row segment between the
# nearest fixed cells (or the segment's ends) holds them all.
proc stim_movable { block cell } {
  set other [$block findInst [lindex $cell 2]]
  expr { $other != "NULL" && [$other getPlacementStatus] == "PLACED"
         && [[$other getMaster] getType] in {CORE CORE_ANTENNACELL} }
}
proc stim_push_fit { inst width { reach 3 } } {
  set box [$inst getBBox]
  set y [$box yMin]
  set name [$inst getName]
  if { ![dict exists $::stim_segments $y] } {
    return 0
  }
  set segment ""
  foreach candidate [dict get $::stim_segments $y] {
    lassign $candidate start end site
    if { [$box xMin] >= $start && [$box xMax] <= $end } {
      set segment $candidate
      break
    }
  }
  if { $segment == "" } {
    return 0
  }
  lassign $segment start end site
  set cells [lsort -integer -index 0 [lmap cell [dict get $::stim_row_cells $y] {
    lassign $cell a b
    if { $a < $start || $b > $end } { continue }
    set cell }]]
  set i [lsearch -exact -index 2 $cells $name]
  if { $i < 0 } {
    return 0
  }
  set block [ord::get_db_block]
  set lo $i
  while { $lo > 0 && $i - $lo < $reach && [stim_movable $block [lindex $cells [expr { $lo - 1 }]]] } {
    incr lo -1
  }
  set hi $i
  while { $hi < [llength $cells] - 1 && $hi - $i < $reach && [stim_movable $block [lindex $cells [expr { $hi + 1 }]]] } {
    incr hi
  }
  set left [expr { $lo > 0 ? [lindex $cells [expr { $lo - 1 }] 1] : $start }]
  set right [expr { $hi < [llength $cells] - 1 ? [lindex $cells [expr { $hi + 1 }] 0] : $end }]
  set window [lrange $cells $lo $hi]
  set widths [lmap cell $window { expr { [lindex $cell 2] eq $name ? $width : [lindex $cell 1] - [lindex $cell 0] } }]
  if { [tcl::mathop::+ {*}$widths] > $right - $left } {
    return 0
  }
  # Left to right, each cell at its place or just past the one before; then
  # right to left, each cell back inside the bound after it.
  set xs {}
  set bound $left
  foreach cell $window w $widths {
    set x [expr { max([lindex $cell 0], $bound) }]
    set x [expr { $start + (($x - $start + $site - 1) / $site) * $site }]
    lappend xs $x
    set bound [expr { $x + $w }]
  }
  set bound $right
  for { set j [expr { [llength $window] - 1 }] } { $j >= 0 } { incr j -1 } {
    set w [lindex $widths $j]
    set x [lindex $xs $j]
    if { $x + $w > $bound } {
      set x [expr { $start + (($bound - $w - $start) / $site) * $site }]
      lset xs $j $x
    }
    set bound $x
  }
  if { [lindex $xs 0] < $left } {
    return 0
  }
  set row [dict get $::stim_row_cells $y]
  foreach cell $window x $xs w $widths {
    set other [$block findInst [lindex $cell 2]]
    if { [lindex $cell 2] eq $name } {
      set orient [$other getOrient]
      $other swapMaster $::stim_push_master
      $other setOrient $orient
    }
    $other setLocation $x $y
    set index [lsearch -exact -index 2 $row [lindex $cell 2]]
    set row [lreplace $row $index $index [list $x [expr { $x + $w }] [lindex $cell 2]]]
  }
  dict set ::stim_row_cells $y $row
  return 1
}

set strong {}
foreach name [stim_violating_drivers] {
  set inst [$block findInst $name]
  if { [regexp {_(8|16)$} [[$inst getMaster] getName]] && [[$inst getMaster] getType] != "BLOCK" } {
    lappend strong $name
  }
}
set splits_before $::stim_splits
set ways_before $::stim_ways
stim_split_far_loads $strong
utl::info FLW 985 "[llength $strong] drivers at drive 8 over the limits: [expr { $::stim_splits - $splits_before }]\
  split, [expr { $::stim_ways - $ways_before }] given ways round a macro."

stim_row_map
set sized_masters {}
foreach inst [$block getInsts] {
  dict set sized_masters [$inst getName] [[$inst getMaster] getName]
}
repair_design
# repair_design judges the wires of the buffers that it inserts without
# parasitics: in a trial of this round on ninth-pass-b it put two buf_1 on the
# 370 x 300 um nets of two buf_8 repeaters, which came back routed with 2.6 ns
# of slew at ss. A buffer that it inserts on a net wider than 100 um (width
# plus height) is made a buf_8.
set strong_buffers 0
foreach inst [$block getInsts] {
  if { [dict exists $sized_masters [$inst getName]]
       || ![regexp {^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]] } {
    continue
  }
  if { [stim_output_span $inst] > 100 * $dbu } {
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
    incr strong_buffers
  }
}
utl::info FLW 982 "$strong_buffers buffers that repair_design inserted on nets over 100 um made buf_8."

set kept 0
set lowered 0
set undone 0
set pushed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $sized_masters $name] || [dict get $sized_masters $name] eq [[$inst getMaster] getName] } {
    continue
  }
  set old [dict get $sized_masters $name]
  set chosen [[$inst getMaster] getName]
  # repair_design swapped the master at the old origin. The candidates are its
  # choice and, of the same function, the smaller sizes above the old one.
  set candidates [list $chosen]
  if { [regexp {^(sky130_fd_sc_hd__\w+?)_([0-9]+)$} $chosen - base drive]
       && [regexp {^(sky130_fd_sc_hd__\w+?)_([0-9]+)$} $old - old_base old_drive] && $base eq $old_base } {
    set sizes {}
    foreach cell [get_lib_cells -quiet ${base}_*] {
      set cell_name [get_name $cell]
      if { ![regexp "^${base}_(\[0-9\]+)\$" $cell_name - size] || $size <= $old_drive || $size >= $drive } {
        continue
      }
      set banned 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if { [string match $pattern $cell_name] } {
          set banned 1
        }
      }
      if { !$banned } {
        lappend sizes $size
      }
    }
    foreach size [lsort -integer -decreasing -unique $sizes] {
      lappend candidates ${base}_$size
    }
  }
  set orient [$inst getOrient]
  $inst swapMaster [[ord::get_db] findMaster $old]
  $inst setOrient $orient
  set fitted ""
  foreach candidate $candidates {
    set master [[ord::get_db] findMaster $candidate]
    set x [stim_fit $inst [$master getWidth]]
    if { $x == "" } {
      set ::stim_push_master $master
      if { [stim_push_fit $inst [$master getWidth]] } {
        set fitted $candidate
        incr pushed
        break
      }
      continue
    }
    set y [[$inst getBBox] yMin]
    $inst swapMaster $master
    $inst setOrient $orient
    $inst setLocation $x $y
    set box [$inst getBBox]
    set cells [dict get $::stim_row_cells $y]
    set index [lsearch -exact -index 2 $cells $name]
    dict set ::stim_row_cells $y [lreplace $cells $index $index [list [$box xMin] [$box xMax] $name]]
    set fitted $candidate
    break
  }
  if { $fitted eq $chosen } {
    incr kept
  } elseif { $fitted ne "" } {
    incr lowered
  } else {
    incr undone
  }
}
utl::info FLW 984 "repair_design sizes: $kept kept, $lowered lowered to fit, $undone undone for want of room;\
  $pushed of those kept or lowered fitted only by shifting their neighbours."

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
utl::info FLW 983 "Third round: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added,\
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

orfs_write_db $::env(RESULTS_DIR)/5_2_eco_third.odb
