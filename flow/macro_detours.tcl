# =============================================================================
# macro_detours.tcl
# Ways round the SRAMs for nets and clock trunks that cross a macro row
# =============================================================================

# Signals route on met1 to met4, which the SRAMs block, but placement's wire
# estimates run straight across them. A net with pins on both sides of a macro
# therefore routes round it, up to 700 um further than estimated, while the
# repair at placement puts its buffers at the two faces and leaves the detour
# between them unbuffered. In fourth-pass-g's tree-step database 431 nets were
# so blocked (154 mm of detour), and the global route's parasitics put setup
# 2.5 ns below the placement estimate on such a net (u_row_ingress.row_tready,
# through the drop sequencer, 0.48 pF on one buf_6). Each blocked group of
# sinks is given two buf_8 at the mouths of the channel or edge strip on the
# shorter way round, so that every wire that repair later sees runs where it
# can route.

# Outlines of the macros, in database units
proc stim_macro_boxes { } {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" } {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# The macro that blocks every shortest route between two points, and the
# shorter way round it: {extra axis p1 p2}, where p1 is the channel mouth on
# a's side, p2 the one on b's side, and axis is the direction of travel
# through the channel. Empty when no macro blocks.
proc stim_way_round { boxes ax ay bx by gap } {
  set lox [expr { min($ax, $bx) }]
  set hix [expr { max($ax, $bx) }]
  set loy [expr { min($ay, $by) }]
  set hiy [expr { max($ay, $by) }]
  set core [[ord::get_db_block] getCoreArea]
  set best {}
  set best_extra 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { $x0 <= $lox && $x1 >= $hix && $y0 > $loy && $y1 < $hiy } {
      set west [expr { $lox - $x0 }]
      set east [expr { $x1 - $hix }]
      set extra [expr { 2 * min($west, $east) }]
      set cx [expr { $west <= $east ? $x0 - $gap : $x1 + $gap }]
      set cx [expr { max([$core xMin] + $gap / 4, min([$core xMax] - $gap / 4, $cx)) }]
      set north [list $cx [expr { $y1 + $gap }]]
      set south [list $cx [expr { $y0 - $gap }]]
      if { $ay > $y1 } {
        set points [list $north $south]
      } else {
        set points [list $south $north]
      }
      set axis vertical
    } elseif { $y0 <= $loy && $y1 >= $hiy && $x0 > $lox && $x1 < $hix } {
      set south [expr { $loy - $y0 }]
      set north [expr { $y1 - $hiy }]
      set extra [expr { 2 * min($south, $north) }]
      set cy [expr { $south <= $north ? $y0 - $gap : $y1 + $gap }]
      set cy [expr { max([$core yMin] + $gap / 4, min([$core yMax] - $gap / 4, $cy)) }]
      set west [list [expr { $x0 - $gap }] $cy]
      set east [list [expr { $x1 + $gap }] $cy]
      if { $ax > $x1 } {
        set points [list $east $west]
      } else {
        set points [list $west $east]
      }
      set axis horizontal
    } else {
      continue
    }
    if { $extra > $best_extra } {
      set best_extra $extra
      set best [list $extra $axis {*}$points]
    }
  }
  return $best
}

# Where a pin's wire starts: the pin itself, or for a macro pin a point just
# outside the face that holds it
proc stim_pin_point { iterm } {
  lassign [$iterm getAvgXY] - x y
  set inst [$iterm getInst]
  if { [[$inst getMaster] getType] != "BLOCK" } {
    return [list $x $y]
  }
  set box [$inst getBBox]
  set distance [dict create west [expr { $x - [$box xMin] }] east [expr { [$box xMax] - $x }] \
    south [expr { $y - [$box yMin] }] north [expr { [$box yMax] - $y }]]
  switch [lindex [lsort -integer -stride 2 -index 1 $distance] 0] {
    west  { set x [expr { [$box xMin] - 1 }] }
    east  { set x [expr { [$box xMax] + 1 }] }
    south { set y [expr { [$box yMin] - 1 }] }
    north { set y [expr { [$box yMax] + 1 }] }
  }
  return [list $x $y]
}

# Blocked nets and their total detour, for the log
proc stim_count_detours { boxes gap { kind SIGNAL } } {
  set block [ord::get_db_block]
  set nets 0
  set total 0
  foreach net [$block getNets] {
    if { [$net getSigType] != $kind || [llength [$net getBTerms]] } {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if { $driver == "" } {
      continue
    }
    lassign [stim_pin_point $driver] dx dy
    set worst 0
    foreach load $loads {
      lassign [stim_pin_point $load] lx ly
      set way [stim_way_round $boxes $dx $dy $lx $ly $gap]
      if { [llength $way] } {
        set worst [expr { max($worst, [lindex $way 0]) }]
      }
    }
    if { $worst > 0 } {
      incr nets
      set total [expr { $total + $worst }]
    }
  }
  return [list $nets $total]
}

# Two buffers at the channel mouths for each group of sinks that one macro
# blocks from its driver: buf_8 on signal nets after global placement, and
# clkbuf_8 on the nets of the clock trees once they are built, whose branches
# the tree builder lays straight across the macros as well. Nets with ports
# and nets held by dont_touch keep their wires. Setup repair against placement
# estimates would take the signal buffers out again as needless, so the flow
# skips buffer removal (SKIP_BUFFER_REMOVAL); dont_touch on them stopped
# repair_design, which could then not buffer in front of their inputs
# (RSZ-3006).
proc stim_waypoint_buffers { { kind SIGNAL } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr { 22 * $dbu }]
  set boxes [stim_macro_boxes]
  if { $kind eq "CLOCK" } {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
    set prefix clock_way
  } else {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
    set prefix macro_way
  }
  lassign [stim_count_detours $boxes $gap $kind] before_nets before_total

  set count 0
  set index 0
  set nets 0
  foreach net [$block getNets] {
    if { [$net getSigType] != $kind || [llength [$net getBTerms]] || [$net isDoNotTouch] } {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if { $driver == "" } {
      continue
    }
    lassign [stim_pin_point $driver] dx dy
    set groups [dict create]
    foreach load $loads {
      lassign [stim_pin_point $load] lx ly
      set way [stim_way_round $boxes $dx $dy $lx $ly $gap]
      if { [llength $way] } {
        lassign $way - - p1 p2
        dict lappend groups [list $p1 $p2] $load
      }
    }
    if { ![dict size $groups] } {
      continue
    }
    incr nets
    dict for {points group} $groups {
      lassign $points p1 p2
      set upstream $net
      foreach point [list $p1 $p2] {
        incr count
        # A second pass of the same kind numbers on after the first.
        while { [$block findInst "${prefix}_[incr index]"] != "NULL" } { }
        set name "${prefix}_$index"
        set buffer [odb::dbInst_create $block $master $name]
        set wire [odb::dbNet_create $block "${name}_x"]
        $wire setSigType $kind
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm X] connect $wire
        $buffer setLocation [expr { int([lindex $point 0]) }] [expr { int([lindex $point 1]) }]
        $buffer setPlacementStatus PLACED
        set upstream $wire
      }
      foreach load $group {
        $load disconnect
        $load connect $upstream
      }
    }
  }
  lassign [stim_count_detours $boxes $gap $kind] after_nets after_total
  utl::info FLW 980 "Waypoint buffers: $count on $nets [string tolower $kind] nets that a macro blocked\
    ($before_nets nets, [format %.1f [expr { $before_total / double($dbu) / 1000 }]] mm of detour before,\
    $after_nets nets, [format %.1f [expr { $after_total / double($dbu) / 1000 }]] mm after)."
  return $count
}

# Corner points of a route from a to b that goes round the macro in its way:
# to a's channel mouth along the face, through the channel, and from b's mouth
# along the face again
proc stim_route_points { ax ay bx by } {
  set block [ord::get_db_block]
  set gap [expr { 22 * [$block getDbUnitsPerMicron] }]
  set way [stim_way_round [stim_macro_boxes] $ax $ay $bx $by $gap]
  if { ![llength $way] } {
    return [list [list $ax $ay] [list $bx $ay] [list $bx $by]]
  }
  lassign $way - axis p1 p2
  lassign $p1 x1 y1
  lassign $p2 x2 y2
  if { $axis eq "vertical" } {
    return [list [list $ax $ay] [list $ax $y1] [list $x1 $y1] [list $x2 $y2] [list $bx $y2] [list $bx $by]]
  }
  return [list [list $ax $ay] [list $x1 $ay] [list $x1 $y1] [list $x2 $y2] [list $x2 $by] [list $bx $by]]
}

# A point the given distance along a chain of horizontal and vertical legs
proc stim_point_along { points distance } {
  set left $distance
  for { set index 1 } { $index < [llength $points] } { incr index } {
    lassign [lindex $points [expr { $index - 1 }]] x0 y0
    lassign [lindex $points $index] x1 y1
    set leg [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    if { $left <= $leg && $leg > 0 } {
      set fraction [expr { $left / double($leg) }]
      return [list [expr { $x0 + ($x1 - $x0) * $fraction }] [expr { $y0 + ($y1 - $y0) * $fraction }]]
    }
    set left [expr { $left - $leg }]
  }
  return [lindex $points end]
}

proc stim_route_length { points } {
  set length 0
  for { set index 1 } { $index < [llength $points] } { incr index } {
    lassign [lindex $points [expr { $index - 1 }]] x0 y0
    lassign [lindex $points $index] x1 y1
    set length [expr { $length + abs($x1 - $x0) + abs($y1 - $y0) }]
  }
  return $length
}
