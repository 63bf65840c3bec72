# =============================================================================
# clock_tree.tcl
# Clock gates and SRAM clock pins on the register tree
# =============================================================================

# The tree builder balances clock gates on a tree of their own and pads the
# register tree to match it, which cost 0.9 ns of latency and left the gated
# flops 1.2 ns early. The gates and the SRAM clock pins are therefore taken off
# before the tree is built (pre_cts.tcl). Here each gate is joined to the net of
# the register tree whose arrival, plus the gate's own delay and its branch,
# lands its flops on the mean of the register tree; each SRAM clock pin gets a
# clkbuf_8 beside it, joined the same way. No delay cells or chains are added:
# the choice of net is the only balance.

source /opt/signoff/sdc.tcl

# Latest arrival over the loaded corners, in seconds
proc clock_pin_arrival { pin } {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set latest ""
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
    dict for {corner time} $corners {
      if { $latest == "" || $time > $latest } {
        set latest $time
      }
    }
  }
  return $latest
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc is_tree_buffer { inst } {
  regexp {^sky130_fd_sc_hd__clkbuf_[0-9]+$} [[$inst getMaster] getName]
}

# Nets of the register tree below a root net, with their driver pins
proc tree_nets { root } {
  set found {}
  set queue [list $root]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [net_driver $net]
    if { $driver != "" } {
      lappend found [list $net $driver]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [is_tree_buffer $inst] } {
        set output [$inst findITerm X]
        if { [$output getNet] != "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Register clock pins below a net, through buffers and clock gates
proc sinks_below { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [is_tree_buffer $inst] } {
      lappend pins {*}[sinks_below [[$inst findITerm X] getNet]]
    } elseif { [regexp {dlclkp} [$master getName]] } {
      lappend pins {*}[sinks_below [[$inst findITerm GCLK] getNet]]
    } elseif { [$master isSequential] && [$iterm isClocked] } {
      lappend pins $iterm
    }
  }
  return $pins
}

proc mean_arrival { iterms } {
  sta::worst_slack_cmd max
  set times {}
  foreach iterm $iterms {
    set time [clock_pin_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { $time != "" } {
      lappend times $time
    }
  }
  if { [llength $times] == 0 } {
    return ""
  }
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}

# Points where a branch can join the tree: the input of every buffer of the
# register tree, with its net, arrival and location. A tap placed there adds
# only a short stub to that net. Nets behind a tap are no candidates, since a
# tap joined there would drive itself. Nor is the trunk from the clock pin,
# where the taps of the north band met and global route overflowed.
proc tree_candidates { root } {
  sta::worst_slack_cmd max
  set candidates {}
  foreach entry [tree_nets $root] {
    lassign $entry net driver
    if { [string match "*_tap_*" [[$driver getInst] getName]] } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![is_tree_buffer $inst] || [regexp {_tap_|_trunk_} [$inst getName]] } {
        continue
      }
      set time [clock_pin_arrival "[$inst getName]/A"]
      if { $time == "" } {
        continue
      }
      lassign [$iterm getAvgXY] - x y
      lappend candidates [list $net $time $x $y]
    }
  }
  return $candidates
}

# Joins a clock input, or a group of them, through its own tap, placed beside a
# buffer of the tree.
# Each pair of net and tap size is judged by the arrival that it would give,
# from the delay measured below the tap and the tap's own delay: the drive of
# the tap is the fine step between two levels of the tree. Only points within
# reach count. A later call moves the same tap, and the delay of its wire to the
# clock inputs then changes with the distance, by about 0.4 ns a millimetre for
# a clkbuf_8 at ss; that change is counted in the arrival that a candidate
# would give (in seventh-pass-d, which counted distance as a cost only, the
# rounds did not settle and the slot-tag taps ended up to 0.56 ns late).
# Distance also costs 0.5 ns a millimetre, so that no tap drives a long wire:
# with 0.1 ns a millimetre and a reach of 1,000 um, in a trial tree step on the
# seventh pass's placement, the slot-tag taps joined level-2 nets up to 786 um
# away, where the wire's real delay exceeded the estimate, and ended up 0.43 ns
# from their targets. A net on the far side of a macro from the clock inputs is
# no candidate while any other lies within reach: the tap's wire would route
# round the macro behind two waypoint buffers that come after the balance. In
# eighth-pass-a four port-register taps of the north band's west end joined
# level-5 nets below the upper macro row, 463 to 534 um away; the waypoints and
# a repeater added after the balance put those leaves' registers up to 0.64 ns
# after the register mean at sign-off, where the window is 0.5 ns.
set ::tap_sizes         { sky130_fd_sc_hd__clkbuf_8 0.0 sky130_fd_sc_hd__clkbuf_4 0.12e-9 }
set ::tap_reach         700
set ::tap_distance_cost 0.5e-12
set ::tap_wire_delay    0.4e-12

proc join_tree { iterms wanted tap_delay candidates name } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tap [$block findInst $name]
  set offset 0.0
  if { $tap != "NULL" } {
    set offset [dict get $::tap_sizes [[$tap getMaster] getName]]
  }
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - pin_x pin_y
    set x [expr { $x + $pin_x / double([llength $iterms]) }]
    set y [expr { $y + $pin_y / double([llength $iterms]) }]
  }
  set iterm [lindex $iterms 0]
  set old_distance 0.0
  if { $tap != "NULL" } {
    lassign [$tap getLocation] tap_x tap_y
    set old_distance [expr { (abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu) }]
  }
  if { ![info exists ::tap_macro_boxes] } {
    set ::tap_macro_boxes [stim_macro_boxes]
  }
  set gap [expr { 22 * $dbu }]
  set open {}
  foreach candidate $candidates {
    lassign $candidate net time net_x net_y
    set distance [expr { (abs($net_x - $x) + abs($net_y - $y)) / double($dbu) }]
    if { $distance <= $::tap_reach && ![llength [stim_way_round $::tap_macro_boxes $net_x $net_y $x $y $gap]] } {
      lappend open $candidate
    }
  }
  if { [llength $open] } {
    set candidates $open
  }
  set best ""
  set best_score 0
  set best_error 0
  foreach candidate $candidates {
    lassign $candidate net time net_x net_y
    set distance [expr { (abs($net_x - $x) + abs($net_y - $y)) / double($dbu) }]
    if { $distance > $::tap_reach } {
      continue
    }
    dict for {size extra} $::tap_sizes {
      set error [expr { abs($time + $tap_delay + ($distance - $old_distance) * $::tap_wire_delay
                            - $offset + $extra - $wanted) }]
      set score [expr { $error + $distance * $::tap_distance_cost }]
      if { $best == "" || $score < $best_score } {
        set best [list {*}$candidate $size]
        set best_score $score
        set best_error $error
      }
    }
  }
  if { $best == "" } {
    utl::error FLW 971 "No tree net within $::tap_reach um of [[$iterm getInst] getName]."
  }
  lassign $best net time net_x net_y size
  set ::last_join [format "%s at %.3f ns, %.0f um, %s" [$net getName] [expr { $time * 1e9 }] \
    [expr { (abs($net_x - $x) + abs($net_y - $y)) / double($dbu) }] [string map {sky130_fd_sc_hd__ {}} $size]]

  set master [[ord::get_db] findMaster $size]
  if { $tap == "NULL" } {
    set tap [odb::dbInst_create $block $master $name]
    set tap_net [odb::dbNet_create $block $name]
    $tap_net setSigType CLOCK
    [$tap findITerm X] connect $tap_net
    foreach iterm $iterms {
      if { [$iterm getNet] != "NULL" } {
        $iterm disconnect
      }
      $iterm connect $tap_net
    }
  } elseif { [[$tap getMaster] getName] != $size } {
    $tap swapMaster $master
  }
  set input [$tap findITerm A]
  if { [$input getNet] != "NULL" } {
    $input disconnect
  }
  $input connect $net
  $tap setLocation [expr { int($net_x) }] [expr { int($net_y) }]
  $tap setPlacementStatus PLACED
  return $best_error
}

# Brings each branch (a clock input with the sinks below it) to its target in a
# few rounds, measuring again after each.
proc balance_branches { root branches rounds } {
  for { set round 1 } { $round <= $rounds } { incr round } {
    estimate_parasitics -placement
    set candidates [tree_candidates $root]
    set worst 0
    set targets {}
    foreach branch $branches {
      lassign $branch iterm name target_sinks sinks
      lappend targets [mean_arrival $target_sinks]
    }
    foreach branch $branches target $targets {
      lassign $branch iterm name target_sinks sinks
      set tap [[ord::get_db_block] findInst $name]
      set below [mean_arrival $sinks]
      # A branch whose target, sinks or tap input has no clock arrival this
      # round stays as it is (twelfth-pass-d stopped on one in round 2).
      if { $target == "" } {
        utl::warn FLW 938 "$name: no clock arrival at its target sinks in round $round; left as it is."
        continue
      }
      if { $tap == "NULL" } {
        set wanted [expr { $target - 1.2e-9 }]
        set tap_delay 0.0
      } else {
        set input [clock_pin_arrival "$name/A"]
        if { $below == "" || $input == "" } {
          utl::warn FLW 938 "$name: no clock arrival at [expr { $input == {} ? {its input} : {its sinks} }]\
            in round $round; left as it is."
          continue
        }
        set tap_delay [expr { $below - $input }]
        set wanted $target
        set worst [expr { max($worst, abs($below - $target)) }]
      }
      set error [join_tree $iterm $wanted $tap_delay $candidates $name]
      if { $tap != "NULL" && $round == $rounds } {
        utl::info FLW 996 [format "%s: %+.3f ns from its target %.3f ns, branch %.3f ns; joined %s, %.3f ns off." \
          $name [expr { ($below - $target) * 1e9 }] [expr { $target * 1e9 }] [expr { $tap_delay * 1e9 }] \
          $::last_join [expr { $error * 1e9 }]]
      }
    }
    utl::info FLW 970 "Round $round: branches up to [format %.3f [expr { $worst * 1e9 }]] ns from their targets."
  }

  # The last round's moves, measured
  estimate_parasitics -placement
  set worst 0
  set worst_name ""
  foreach branch $branches {
    lassign $branch iterm name target_sinks sinks
    set below [mean_arrival $sinks]
    set target [mean_arrival $target_sinks]
    if { $below == "" || $target == "" } {
      continue
    }
    set error [expr { $below - $target }]
    if { abs($error) > abs($worst) } {
      set worst $error
      set worst_name $name
    }
  }
  if { $worst_name != "" } {
    utl::info FLW 975 "After the last round: worst branch $worst_name at [format %+.3f [expr { $worst * 1e9 }]] ns\
      from its target."
  }
}

# -----------------------------------------------------------------------------
# Leaves behind the smaller gates
# -----------------------------------------------------------------------------

proc insert_clock_buffer { net master name loads x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
}

# Halves a group of sinks across its longer side until every part is small
# enough for one buffer.
proc split_sinks { sinks max_size max_span } {
  set points [lmap iterm $sinks { list $iterm {*}[lrange [$iterm getAvgXY] 1 2] }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width  [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $sinks] <= $max_size && $width + $height <= $max_span } {
    return [list $sinks]
  }
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 0 }]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_sinks [lrange $sorted 0 [expr { $half - 1 }]] $max_size $max_span] \
                 [split_sinks [lrange $sorted $half end] $max_size $max_span]]
}

# A gate without a tree of its own drives at most ten flops, but they can lie
# far apart. Such flops are split into leaves within 100 um (width plus height),
# each with a clkbuf_8 at its centre; a gate whose flops already fit stays as it
# is. At 100 um, an sdlclkp_4 driving nine flops gave them 207 ps of slew at tt
# (fifth-pass-d), where the limit is 150 ps; STIM_LEAF_SPLIT=1 or 2 splits at
# 40 um and cuts the wide leaves below the larger gates (split_wide_leaves).
proc stim_leaf_split { } {
  expr { [info exists ::env(STIM_LEAF_SPLIT)] && $::env(STIM_LEAF_SPLIT) != 0 }
}

proc split_gated_leaves { gate } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && [$iterm isClocked] && [$master isSequential] } {
      lappend sinks $iterm
    }
  }
  if { [llength $sinks] == 0 } {
    return 0
  }
  set span [expr { [stim_leaf_split] ? 40 : 100 }]
  set parts [split_sinks $sinks 10 [expr { $span * $dbu }]]
  if { [llength $parts] == 1 } {
    return 0
  }
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
  foreach part $parts {
    set x 0
    set y 0
    foreach iterm $part {
      lassign [$iterm getAvgXY] - sink_x sink_y
      set x [expr { $x + $sink_x / double([llength $part]) }]
      set y [expr { $y + $sink_y / double([llength $part]) }]
    }
    insert_clock_buffer $net $master "clock_gate_leaf_[incr ::clock_gate_leaves]" $part $x $y
  }
  return [llength $parts]
}
set ::clock_gate_leaves 0

# The trees that the tree builder grows below the larger gates end in leaves of
# up to 15 flops spread over as much as 330 um (the slot tags and shadow
# descriptors), which gave their flops up to 347 ps of slew at tt in
# fifth-pass-d. Each such leaf is cut into parts of at most 12 flops within
# 60 um (width plus height), the register tree's own clustering; the leaf's
# buffer keeps the first part, moved to its centre, and each other part gets a
# clkbuf_8 of its own at its centre, driven from the leaf buffer's input net,
# so that the gated flops gain no level. Only with STIM_LEAF_SPLIT=1: in
# sixth-pass-c the new buffers loaded the nets that fed the old leaves, 598
# clock inputs then needed repeaters (96 without the cuts), and the gate taps
# ended up to 1.05 ns from their targets (0.44 ns). With STIM_LEAF_SPLIT=2
# every part gets a clkbuf_8 driven from the leaf buffer's output instead, one
# level more for those flops and no load on the nets above: on sixth-pass-c's
# placement in a scratch build, 176 clock inputs needed repeaters, hold was
# repaired fully and 72 register clock pins stayed over 150 ps at tt with
# placement estimates (661 with neither).
proc split_wide_leaves { gate } {
  if { ![stim_leaf_split] } {
    return 0
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
  set added 0
  foreach entry [tree_nets [[$gate findITerm GCLK] getNet]] {
    lassign $entry net driver
    set buffer [$driver getInst]
    if { ![is_tree_buffer $buffer] } {
      continue
    }
    set sinks {}
    set other 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst_master [[$iterm getInst] getMaster]
      if { [$iterm isClocked] && [$inst_master isSequential] && [$inst_master getType] != "BLOCK" } {
        lappend sinks $iterm
      } else {
        incr other
      }
    }
    if { $other > 0 || [llength $sinks] == 0 } {
      continue
    }
    set parts [split_sinks $sinks 12 [expr { 60 * $dbu }]]
    if { [llength $parts] == 1 } {
      continue
    }
    if { $::env(STIM_LEAF_SPLIT) == 2 } {
      set input $net
      set first 0
    } else {
      set input [[$buffer findITerm A] getNet]
      set first 1
    }
    foreach part $parts {
      set x 0
      set y 0
      foreach iterm $part {
        lassign [$iterm getAvgXY] - sink_x sink_y
        set x [expr { $x + $sink_x / double([llength $part]) }]
        set y [expr { $y + $sink_y / double([llength $part]) }]
      }
      if { $first } {
        $buffer setLocation [expr { int($x) }] [expr { int($y) }]
        set first 0
        continue
      }
      insert_clock_buffer $input $master "clock_leaf_split_[incr ::clock_leaf_splits]" $part $x $y
      incr added
    }
  }
  return $added
}
set ::clock_leaf_splits 0

# -----------------------------------------------------------------------------
# Flops on branch nets
# -----------------------------------------------------------------------------

# The tree builder hangs a few flops on the nets that drive its leaf buffers:
# in the seventh pass's tree step the level-6 net clknet_6_25__leaf_clk_root
# drove eleven leaf buffers over 220 x 130 um and two pulse-engine flops, which
# saw 273 ps of slew at tt (the limit is 150 ps) and came one level before
# their neighbours. Each such flop moves to the leaf of the nearest buffer on
# its net. A flop farther than 150 um from every buffer on its net gets a leaf
# of its own instead, a clkbuf_8 halfway between it and the nearest buffer, with
# the other far flops of that net within 100 um: in eighth-pass-a
# u_descriptor_bank.waveform_csb1_reg joined a leaf 650 um away, whose seven
# flops then saw up to 253 ps of slew at tt, where the limit is 150 ps.
set ::adopt_reach 150
set ::branch_leaves 0
proc adopt_branch_sinks { root } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
  set moved 0
  foreach entry [tree_nets $root] {
    lassign $entry net driver
    set buffers {}
    set flops {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [is_tree_buffer $inst] } {
        lappend buffers $inst
      } elseif { [$master isSequential] && [$iterm isClocked] && [$master getType] != "BLOCK" } {
        lappend flops $iterm
      }
    }
    if { [llength $buffers] == 0 || [llength $flops] == 0 } {
      continue
    }
    set far {}
    foreach iterm $flops {
      lassign [nearest_buffer $iterm $buffers] nearest nearest_distance
      if { $nearest_distance > $::adopt_reach * $dbu } {
        lappend far $iterm
        continue
      }
      $iterm disconnect
      $iterm connect [[$nearest findITerm X] getNet]
      incr moved
    }
    if { [llength $far] == 0 } {
      continue
    }
    foreach group [split_sinks $far 8 [expr { 100 * $dbu }]] {
      set x 0.0
      set y 0.0
      foreach iterm $group {
        lassign [$iterm getAvgXY] - sink_x sink_y
        set x [expr { $x + $sink_x / double([llength $group]) }]
        set y [expr { $y + $sink_y / double([llength $group]) }]
      }
      set nearest [lindex [nearest_buffer [lindex $group 0] $buffers] 0]
      lassign [[$nearest findITerm A] getAvgXY] - buffer_x buffer_y
      insert_clock_buffer $net $leaf_master "clock_branch_leaf_[incr ::branch_leaves]" $group \
        [expr { ($x + $buffer_x) / 2 }] [expr { ($y + $buffer_y) / 2 }]
      incr moved [llength $group]
    }
  }
  return $moved
}

# The buffer of a list nearest to a pin, with its distance
proc nearest_buffer { iterm buffers } {
  lassign [$iterm getAvgXY] - x y
  set nearest ""
  set nearest_distance 0
  foreach buffer $buffers {
    lassign [[$buffer findITerm X] getAvgXY] - buffer_x buffer_y
    set distance [expr { abs($buffer_x - $x) + abs($buffer_y - $y) }]
    if { $nearest == "" || $distance < $nearest_distance } {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  return [list $nearest $nearest_distance]
}

# -----------------------------------------------------------------------------
# Trees below the slot-tag and shadow-descriptor gates
# -----------------------------------------------------------------------------

# The tree builder grows the tree below a gate of 12 to 32 flops as one buffer
# and two leaves, whatever the flops' spread: the 24 slot tags of a row-ingress
# gate lie over up to 300 x 180 um and the 22 flops of a shadow-descriptor gate
# over up to 400 x 260 um, since each register is a bit slice of a wide bus.
# Leaves of 11 to 14 such flops saw 160 to 260 ps of slew at tt in
# seventh-pass-d, where the limit is 150 ps, and the two levels put the slot
# tags 0.54 ns after the register mean already in the tree step (0.57 ns at
# sign-off). Such a tree is built again here: the flops are cut into parts of
# at most 8 within 260 um (width plus height), each part gets a clkbuf_8 at
# its centre, and the gate drives up to four parts directly, one level less
# than before; a gate with more parts drives them through one clkbuf_8 at
# their centre, the same depth as before. Larger gates keep the tree builder's
# tree.
proc rebuild_gate_tree { gate max_flops } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gclk [[$gate findITerm GCLK] getNet]
  set buffers {}
  set sinks {}
  foreach entry [tree_nets $gclk] {
    lassign $entry net driver
    if { [$driver getInst] != $gate } {
      lappend buffers [$driver getInst]
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [is_tree_buffer $inst] } {
        continue
      }
      if { ![$master isSequential] || ![$iterm isClocked] || [$master getType] == "BLOCK" } {
        return 0
      }
      lappend sinks $iterm
    }
  }
  if { [llength $buffers] == 0 || [llength $sinks] > $max_flops } {
    return 0
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $gclk
  }
  set outputs {}
  foreach buffer $buffers {
    set output [[$buffer findITerm X] getNet]
    if { $output != "NULL" && $output != $gclk } {
      lappend outputs $output
    }
    odb::dbInst_destroy $buffer
  }
  foreach output $outputs {
    odb::dbNet_destroy $output
  }

  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
  set parts [split_sinks $sinks 8 [expr { 260 * $dbu }]]
  set centres {}
  foreach part $parts {
    set x 0.0
    set y 0.0
    foreach iterm $part {
      lassign [$iterm getAvgXY] - sink_x sink_y
      set x [expr { $x + $sink_x / double([llength $part]) }]
      set y [expr { $y + $sink_y / double([llength $part]) }]
    }
    lappend centres [list $x $y]
  }
  set drive $gclk
  if { [llength $parts] > 4 } {
    set x [expr { [tcl::mathop::+ {*}[lmap centre $centres { lindex $centre 0 }]] / [llength $centres] }]
    set y [expr { [tcl::mathop::+ {*}[lmap centre $centres { lindex $centre 1 }]] / [llength $centres] }]
    set name "clock_gate_driver_[incr ::clock_gate_drivers]"
    insert_clock_buffer $gclk $master $name {} $x $y
    set drive [$block findNet "${name}_net"]
  }
  foreach part $parts centre $centres {
    lassign $centre x y
    insert_clock_buffer $drive $master "clock_gate_leaf_[incr ::clock_gate_leaves]" $part $x $y
  }
  return [llength $parts]
}
set ::clock_gate_drivers 0

# Levels of tree buffers between a gate and its flops
proc gate_depth { gate } {
  set net [[$gate findITerm GCLK] getNet]
  set depth 0
  while { 1 } {
    set next ""
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [is_tree_buffer [$iterm getInst]] } {
        set next [[[$iterm getInst] findITerm X] getNet]
        break
      }
    }
    if { $next == "" || $next == "NULL" } {
      return $depth
    }
    set net $next
    incr depth
  }
}

# -----------------------------------------------------------------------------
# Trunk from the clock pin
# -----------------------------------------------------------------------------

# The root buffer stands at the pin on the north edge, and the tree starts at
# the core's centre, 830 um away. Driven by the port alone, that wire gave the
# root buffer 1.35 ns of input slew at ss. The buffer goes back to its pin, and
# clkbuf_8 repeaters at most 250 um apart carry the trunk down to the tree,
# round the macro row by the nearer channel (macro_detours.tcl): laid straight
# across the row buffer macro, one trunk wire routed round it with 0.31 pF and
# 0.80 ns of slew at global route in fourth-pass-g.
source $::env(STIM_ROOT)/flow/macro_detours.tcl
proc drive_root_trunk { port } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set buffer [$block findInst ${port}_root_buffer]
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set pin_y [expr { min([$pin yMin], [$core yMax] - 4 * $dbu) }]
  lassign [$buffer getLocation] old_x old_y
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED

  set net [[$buffer findITerm X] getNet]
  set loads {}
  set x 0.0
  set y 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
      lassign [$iterm getAvgXY] - load_x load_y
      set x [expr { $x + $load_x / double([llength [$net getITerms]] - 1) }]
      set y [expr { $y + $load_y / double([llength [$net getITerms]] - 1) }]
    }
  }
  set points [stim_route_points $pin_x $pin_y $x $y]
  set length [stim_route_length $points]
  set count [expr { int(ceil($length / (250.0 * $dbu))) - 1 }]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
  set driver $net
  for { set index 1 } { $index <= $count } { incr index } {
    lassign [stim_point_along $points [expr { $length * $index / ($count + 1) }]] at_x at_y
    set repeater [odb::dbInst_create $block $master "${port}_trunk_$index"]
    set trunk [odb::dbNet_create $block "${port}_trunk_$index"]
    $trunk setSigType CLOCK
    [$repeater findITerm A] connect $driver
    [$repeater findITerm X] connect $trunk
    $repeater setLocation [expr { int($at_x) }] [expr { int($at_y) }]
    $repeater setPlacementStatus PLACED
    set driver $trunk
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driver
  }
  utl::info FLW 976 "Root buffer of $port back at its pin from ([expr { $old_x / double($dbu) }]\
    [expr { $old_y / double($dbu) }]), $count trunk repeaters over [format %.0f [expr { $length / $dbu }]] um."
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, and sign-off holds every
# register on a port path within 0.5 ns of it at each corner. The tree builder
# balances its sinks against straight wires, so the leaves beyond a macro row,
# whose branch goes round the row by a channel, come late: in seventh-pass-a's
# tree step port registers were clocked up to 0.87 ns after the mean at ss with
# placement estimates, 76 of readback stage 2 more than 0.5 ns after it. Each
# leaf of the register tree that holds port registers whose mean arrival lies
# more than the tolerance from the register mean becomes a branch: its buffer
# is joined to the tree through a tap of its own, set like a gate's. On
# seventh-pass-a's placement in a scratch tree step, 18 leaves were so joined
# and no readback register stayed outside the window; the row ingress's slot
# tags, behind their gates, are not leaves of the register tree and stay as
# their gates' taps leave them.

# Clock pins of the registers on paths from or to the data ports, found
# through the combinational cells between them (the timer's fanin search
# crashed on this netlist)
proc port_register_clock_pins { } {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [regexp {^(clk|pclk|scan_en|scan_mode|rst_n|presetn)$} $name] || [string match "scan_*" $name] } {
      continue
    }
    set net [$bterm getNet]
    if { $net == "NULL" } {
      continue
    }
    set forward [expr { [$bterm getIoType] == "INPUT" }]
    set queue [list $net]
    set seen [dict create [$net getName] 1]
    while { [llength $queue] } {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if { $forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [$master getType] == "BLOCK" } {
          continue
        }
        if { [$master isSequential] } {
          dict set registers [$inst getName] $inst
          continue
        }
        foreach other [$inst getITerms] {
          if { $forward ? ![$other isOutputSignal] : ![$other isInputSignal] } {
            continue
          }
          set next [$other getNet]
          if { $next == "NULL" || [dict exists $seen [$next getName]] || [$next getSigType] != "SIGNAL" } {
            continue
          }
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  set clock_pins {}
  dict for {name inst} $registers {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm isClocked] } {
        lappend clock_pins $iterm
      }
    }
  }
  return $clock_pins
}

proc port_register_branches { root register_sinks tolerance } {
  set block [ord::get_db_block]
  set mean [mean_arrival $register_sinks]
  set in_tree [dict create]
  foreach entry [tree_nets $root] {
    dict set in_tree [[lindex $entry 0] getName] 1
  }
  set leaves [dict create]
  foreach iterm [port_register_clock_pins] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![dict exists $in_tree [$net getName]] } {
      continue
    }
    dict lappend leaves [$net getName] $iterm
  }
  set branches {}
  set count 0
  dict for {net_name pins} $leaves {
    set net [$block findNet $net_name]
    set driver [net_driver $net]
    if { $driver == "" || ![is_tree_buffer [$driver getInst]]
         || [regexp {_tap_|_trunk_|_root_buffer} [[$driver getInst] getName]] } {
      continue
    }
    set error [expr { [mean_arrival $pins] - $mean }]
    if { abs($error) <= $tolerance } {
      continue
    }
    lappend branches [list [[$driver getInst] findITerm A] "port_clock_tap_[incr count]" $register_sinks \
      [sinks_below $net]]
  }
  return $branches
}
