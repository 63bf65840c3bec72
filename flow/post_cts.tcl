# =============================================================================
# post_cts.tcl
# Clock tree edits, constraints on the built tree, then repair
# =============================================================================

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# Each SRAM clock pin gets its own clkbuf_8 beside the pin, fed by a clkbuf_8
# tap beside the trunk buffer that drives the nearest leaf of the register
# tree, on that buffer's input net. The tap keeps the long wire to the SRAM off
# the trunk nets, which had made the trunk next to the SRAMs the heaviest of
# its level, and its flops the latest. The tap path has as many stages as the
# path to the flops, so the branch delays below can set its arrival.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set leaves {}
foreach inst [$block getInsts] {
  if { [regexp {^clkbuf_leaf_[0-9]+_clk_root_regs$} [$inst getName]] } {
    lappend leaves $inst
  }
}
if { [llength $leaves] == 0 } {
  utl::error FLW 955 "No leaf buffer of the register tree found."
}
set gap [expr { 17 * $dbu }]
set count 0
set sram_taps {}
foreach entry $::sram_clock_pins {
  lassign $entry macro_name pin net_name
  set macro [$block findInst $macro_name]
  set iterm [$macro findITerm $pin]
  lassign [$iterm getAvgXY] - pin_x pin_y
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y) }]
    if { $nearest == "" || $distance < $best } {
      set nearest $leaf
      set best $distance
    }
  }

  set trunk ""
  foreach other [[[$nearest findITerm A] getNet] getITerms] {
    if { [$other isOutputSignal] } {
      set trunk [$other getInst]
    }
  }
  if { $trunk == "" || [$trunk findITerm A] == "NULL" } {
    utl::error FLW 960 "Leaf [$nearest getName] has no trunk buffer ahead of it."
  }
  incr count
  set tap [odb::dbInst_create $block $clock_master "sram_clock_tap_$count"]
  set tap_net [odb::dbNet_create $block "sram_clock_tap_$count"]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect [[$trunk findITerm A] getNet]
  [$tap findITerm X] connect $tap_net
  lassign [$trunk getLocation] tap_x tap_y
  $tap setLocation $tap_x $tap_y
  $tap setPlacementStatus PLACED

  set box [$macro getBBox]
  set x $pin_x
  set y [expr { $pin_y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $gap : [$box yMax] + $gap }]
  set buffer [odb::dbInst_create $block $clock_master "sram_clock_buffer_$count"]
  set sram_net [odb::dbNet_create $block "sram_clock_$count"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm X] connect $sram_net
  $iterm connect $sram_net
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  lappend sram_taps [list [$tap findITerm A] $macro_name $pin]
}
utl::info FLW 956 "Joined $count SRAM clock pins to the register tree."
global_connect

# -----------------------------------------------------------------------------
# Leaf clusters
# -----------------------------------------------------------------------------

set_propagated_clock [all_clocks]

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

proc is_clock_driver { master } {
  regexp {^sky130_fd_sc_hd__(clkbuf|clkinv)_[0-9]+$|^sky130_fd_sc_hd__s?dlclkp_[0-9]+$} [$master getName]
}

proc is_clock_gate { master } {
  regexp {^sky130_fd_sc_hd__s?dlclkp_[0-9]+$} [$master getName]
}

# CTS hangs unconnected dummy loads on some leaves, which are no part of a trunk.
proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc register_clock_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && [$iterm isClocked] && [$master isSequential]
         && ![is_clock_gate $master] && [$master getType] != "BLOCK" } {
      lappend pins $iterm
    }
  }
  return $pins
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

# The tree builder stops dividing a net below 15 sinks, so the leaves behind
# the clock gates and on the APB tree hold up to 18 flops over 130 um or more,
# and some mid-level buffers of the register tree drive flops directly, which
# then see the slew of the whole trunk net. Flops on a trunk, and each leaf that
# is too large, too wide or too far from its driver, are split into parts, and
# every part gets its own clkbuf_8 at its centre. Leaves of ten flops within
# 60 um, as the register tree builds them, are left alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set leaf_size   10
set leaf_span   [expr { 100 * $dbu }]
set leaf_reach  [expr { 80 * $dbu }]
set split_nets  0
set part_count  0
foreach net [$block getNets] {
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver == "" || ![is_clock_driver [[$driver getInst] getMaster]] } {
    continue
  }
  set sinks [register_clock_pins $net]
  if { [llength $sinks] == 0 } {
    continue
  }

  lassign [$driver getAvgXY] - driver_x driver_y
  set xs {}
  set ys {}
  set reach 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
    set reach [expr { max($reach, abs($x - $driver_x) + abs($y - $driver_y)) }]
  }
  set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set trunk 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [is_clock_driver [$inst getMaster]] && [output_net $inst] != "NULL" } {
      set trunk 1
    }
  }
  if { !$trunk && [llength $sinks] <= $leaf_size && $span <= $leaf_span && $reach <= $leaf_reach } {
    continue
  }

  incr split_nets
  foreach part [split_sinks $sinks $leaf_size $leaf_span] {
    set x 0
    set y 0
    foreach iterm $part {
      lassign [$iterm getAvgXY] - sink_x sink_y
      set x [expr { $x + $sink_x / double([llength $part]) }]
      set y [expr { $y + $sink_y / double([llength $part]) }]
    }
    insert_clock_buffer $net $leaf_master "clock_leaf_buffer_[incr part_count]" $part $x $y
  }
}
utl::info FLW 957 "Split $split_nets clock leaves into $part_count clusters."

# -----------------------------------------------------------------------------
# Clock repeaters
# -----------------------------------------------------------------------------

# The tree for the SRAMs and clock gates spans the die with few buffers, and
# some of its sinks see 0.6 to 0.7 ns of slew at ss. Each clock sink slower
# than the limit gets a clkbuf_8 halfway along its wire, kept out of the macros.
proc repeat_slow_clock_sinks { limit } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" } {
      lappend macros [$inst getBBox]
    }
  }
  set gap [expr { 20 * [$block getDbUnitsPerMicron] }]

  set slow {}
  foreach pin [get_pins -hierarchical *] {
    if { ![sta::is_clock $pin] || [get_property $pin direction] ne "input" } {
      continue
    }
    if { [get_property $pin slew_max] > $limit } {
      lappend slow [sta::sta_to_db_pin $pin]
    }
  }

  set count 0
  foreach iterm $slow {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
      }
    }
    if { $driver == "" } {
      continue
    }
    lassign [$driver getAvgXY] - driver_x driver_y
    lassign [$iterm getAvgXY] - sink_x sink_y
    set x [expr { ($driver_x + $sink_x) / 2 }]
    set y [expr { ($driver_y + $sink_y) / 2 }]
    foreach box $macros {
      if { $x > [$box xMin] - $gap && $x < [$box xMax] + $gap
           && $y > [$box yMin] - $gap && $y < [$box yMax] + $gap } {
        set y [expr { $sink_y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $gap : [$box yMax] + $gap }]
      }
    }

    set name "clock_repeater_[incr count]"
    set buffer [odb::dbInst_create $block $master $name]
    set repeated [odb::dbNet_create $block "${name}_net"]
    $repeated setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $repeated
    $iterm connect $repeated
    $buffer setLocation [expr { int($x) }] [expr { int($y) }]
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 953 "Repeaters at $count clock sinks slower than $limit ns."
}

estimate_parasitics -placement
repeat_slow_clock_sinks 0.40
global_connect

# -----------------------------------------------------------------------------
# Branch delays
# -----------------------------------------------------------------------------

proc branch_pins { net } {
  set pins [register_clock_pins $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {__(clkbuf|clkinv)_} [[$inst getMaster] getName]]
         && [output_net $inst] != "NULL" } {
      lappend pins {*}[branch_pins [output_net $inst]]
    }
  }
  return $pins
}

# The clock gates hang on the shallow tree that CTS builds for macros, so their
# flops were clocked about 1.2 ns ahead of the mean at ss, and the register tree
# itself spreads by 0.6 ns where repeaters and long trunks sit. Each branch (a
# clock gate with all its flops, or a leaf buffer of an ungated tree) gets a
# chain of clkbuf_1 ahead of its input, until the mean arrival of its flops at
# the slow corner is within half a stage (0.16 to 0.20 ns each) of the clock's
# mean, the one that the port budgets count from. A chain ahead of a gate's CLK
# pin moves its enable check with its flops. Each SRAM clock pin is brought to
# the mean of the registers on its own port in the same way, with the chain
# ahead of its tap. This runs after the repeaters, which also shift some
# branches.
source /opt/signoff/sdc.tcl
set chain_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
set stage_delay  0.18e-9

set branches {}
set gated {}
set gate_count 0
foreach inst [$block getInsts] {
  if { [is_clock_gate [$inst getMaster]] } {
    set sinks [branch_pins [[$inst findITerm GCLK] getNet]]
    foreach iterm $sinks {
      dict set gated $iterm 1
    }
    lappend branches [list [$inst findITerm CLK] $sinks]
    incr gate_count
  }
}
foreach net [$block getNets] {
  set sinks [register_clock_pins $net]
  if { [llength $sinks] == 0 || [dict exists $gated [lindex $sinks 0]] } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && [regexp {__(clkbuf|clkinv)_} [[$inst getMaster] getName]] } {
      lappend branches [list [$inst findITerm A] $sinks]
    }
  }
}

# Registers on each SRAM port, found from the port's pins (clk0 serves the
# pins ending in 0, clk1 those ending in 1).
proc sram_port_registers { macro_name pin } {
  set port [string index $pin end]
  set inputs {}
  set outputs {}
  foreach sta_pin [get_pins "$macro_name/*"] {
    if { ![regexp "^(csb|web|wmask|addr|din|dout)$port\\M" [get_property $sta_pin lib_pin_name]] } {
      continue
    }
    if { [get_property $sta_pin direction] eq "input" } {
      lappend inputs $sta_pin
    } else {
      lappend outputs $sta_pin
    }
  }
  set ends {}
  if { [llength $inputs] } {
    lappend ends {*}[get_fanin -to $inputs -startpoints_only -flat]
  }
  if { [llength $outputs] } {
    lappend ends {*}[get_fanout -from $outputs -endpoints_only -flat]
  }
  set registers {}
  foreach end $ends {
    if { [$end is_top_level_port] } {
      continue
    }
    set inst [sta::sta_to_db_inst [$end instance]]
    if { ![[$inst getMaster] isSequential] || [[$inst getMaster] getType] == "BLOCK" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm isClocked] } {
        dict set registers $iterm 1
      }
    }
  }
  return [dict keys $registers]
}

set sram_branches {}
foreach entry $sram_taps {
  lassign $entry input macro_name pin
  lappend sram_branches [list $input "$macro_name/$pin" [sram_port_registers $macro_name $pin]]
}

set chain_count 0
for { set round 1 } { $round <= 8 } { incr round } {
  estimate_parasitics -placement
  set arrival {}
  set mean {}
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    if { [dict size $means] == 0 } {
      continue
    }
    set corner [lindex [lsort -real -stride 2 -index 1 -decreasing $means] 0]
    dict set mean $name [dict get $means $corner]
    dict set slow $name $corner
    dict for {pin corners} $pins {
      dict set arrival [sta::sta_to_db_pin $pin] [list $name [dict get $corners $corner]]
    }
  }

  set added 0
  set worst 0
  foreach branch $branches {
    lassign $branch input sinks
    set times {}
    set clock ""
    foreach iterm $sinks {
      if { [dict exists $arrival $iterm] } {
        lassign [dict get $arrival $iterm] clock time
        lappend times $time
      }
    }
    if { [llength $times] == 0 } {
      continue
    }
    set early [expr { [dict get $mean $clock] - [tcl::mathop::+ {*}$times] / [llength $times] }]
    set worst [expr { max($worst, abs($early)) }]
    set stages [expr { int(round($early / $stage_delay)) }]

    lassign [[$input getInst] getLocation] x y
    for { set stage 0 } { $stage < $stages } { incr stage } {
      insert_clock_buffer [$input getNet] $chain_master "clock_branch_delay_[incr chain_count]" \
        [list $input] $x $y
      incr added
    }
  }
  # SRAM pins against their own registers
  set sram_worst 0
  foreach branch $sram_branches {
    lassign $branch input sram_pin registers
    set times {}
    foreach iterm $registers {
      if { [dict exists $arrival $iterm] } {
        lassign [dict get $arrival $iterm] clock time
        lappend times $time
      }
    }
    if { [llength $times] == 0 } {
      continue
    }
    set vertex [lindex [[get_pins $sram_pin] vertices] 0]
    set sram_time [dict get [::clock_arrival::at_vertex $vertex rise 1] $clock [dict get $slow $clock]]
    set early [expr { [tcl::mathop::+ {*}$times] / [llength $times] - $sram_time }]
    set sram_worst [expr { max($sram_worst, abs($early)) }]
    set stages [expr { int(round($early / $stage_delay)) }]

    lassign [[$input getInst] getLocation] x y
    for { set stage 0 } { $stage < $stages } { incr stage } {
      insert_clock_buffer [$input getNet] $chain_master "clock_branch_delay_[incr chain_count]" \
        [list $input] $x $y
      incr added
    }
  }
  utl::info FLW 961 "Round $round: SRAM clock pins up to [format %.3f [expr { $sram_worst * 1e9 }]] ns from their registers."

  utl::info FLW 958 "Round $round: branches up to [format %.3f [expr { $worst * 1e9 }]] ns from the mean, $added delay buffers added."
  if { $added == 0 } {
    break
  }
}
utl::info FLW 959 "$chain_count delay buffers ahead of [llength $branches] branches, $gate_count of them gated, and [llength $sram_branches] SRAM clock pins."
global_connect

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# The port budgets count from the mean clock arrival, which is known only now,
# so the constraints are read again with the tree in place.
set ::clock_tree_built 1
source $::env(STIM_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Repair at both corners
# -----------------------------------------------------------------------------

set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper
detailed_placement
utl::info FLW 950 "Placement violations [check_placement -verbose]."

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
global_connect
