# =============================================================================
# post_cts.tcl
# Constraints on the built tree, clock repeaters, then repair
# =============================================================================

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# Each SRAM clock pin gets its own clkbuf_8 beside the pin, driven from the
# input of the nearest leaf buffer of the register tree, so that the SRAM is
# clocked at the level of the flops around it.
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

  set box [$macro getBBox]
  set x $pin_x
  set y [expr { $pin_y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $gap : [$box yMax] + $gap }]
  set name "sram_clock_buffer_[incr count]"
  set buffer [odb::dbInst_create $block $clock_master $name]
  set sram_net [odb::dbNet_create $block "sram_clock_$count"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm X] connect $sram_net
  $iterm connect $sram_net
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
}
utl::info FLW 956 "Joined $count SRAM clock pins to the register tree."
global_connect

# The port budgets count from the mean clock arrival, which is known only now,
# so the constraints are read again with the tree in place.
set ::clock_tree_built 1
source $::env(STIM_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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

repeat_slow_clock_sinks 0.40
global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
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
