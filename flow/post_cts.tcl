# =============================================================================
# post_cts.tcl
# Clock gates and SRAMs on the register tree, constraints, then repair
# =============================================================================

source $::env(STIM_ROOT)/flow/clock_tree.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Trunks
# -----------------------------------------------------------------------------

foreach port {clk pclk} {
  drive_root_trunk $port
  set adopted [adopt_branch_sinks [$block findNet ${port}_root]]
  utl::info FLW 997 "$adopted flops on branch nets of the $port tree moved to the nearest leaf."
}

# The tree builder lays its branches straight across the macros, which the
# route must go round: in fourth-pass-g's tree, two branch nets of the
# encoder's flops routed with 0.32 and 0.34 pF and put their launch 2.3 ns
# after the capture of a multiplier path at global route, and in fifth-pass-b
# the register file's branch came 1.4 ns after the catch scheduler's, behind
# a hold fix of 28 buf_1 that the repair here had made against the straight
# estimate. Each blocked branch gets two clkbuf_8 at the channel mouths
# before any arrival is measured and any repair runs.
stim_waypoint_buffers CLOCK
global_connect

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# The trees below the gates come first, so that each gate's depth is known
# before its tap is set: the larger gates' trees are built again as few wide
# leaves, and the flops of the smaller gates that lie far apart are split into
# leaves (clock_tree.tcl).
set rebuilt 0
set rebuilt_leaves 0
foreach entry $::clock_gate_pins {
  set gate [$block findInst [lindex $entry 0]]
  set leaves [rebuild_gate_tree $gate 32]
  if { $leaves > 0 } {
    incr rebuilt
    incr rebuilt_leaves $leaves
  } else {
    split_gated_leaves $gate
    split_wide_leaves $gate
  }
}
utl::info FLW 974 "Rebuilt the trees of $rebuilt gates with $rebuilt_leaves leaves ($::clock_gate_drivers drivers),\
  split the flops of the smaller gates into [expr { $::clock_gate_leaves - $rebuilt_leaves }] leaves, and cut the\
  wide leaves below the larger gates with $::clock_leaf_splits more buffers."

# Gates of the same depth below them that stand together share a tap, at most
# eight within 200 um (width plus height). In seventh-pass-d each of the 16
# slot-tag gates had a tap of its own; all of them joined the same tree net,
# whose 16 new loads slowed it and every leaf below it, so that each round of
# the balance moved the mean it aimed at, the taps ended up to 0.56 ns late,
# and the net then needed three repeaters. The first round places each tap
# about one gated branch ahead of the mean; four more then set it from the
# measured delay of its branch.
set groups [dict create]
foreach entry $::clock_gate_pins {
  lassign $entry gate_name root_name
  set gate [$block findInst $gate_name]
  dict lappend groups [list $root_name [gate_depth $gate]] [$gate findITerm CLK]
}
set gate_branches {}
set count 0
dict for {key iterms} $groups {
  lassign $key root_name depth
  foreach group [split_sinks $iterms 8 [expr { 200 * $dbu }]] {
    dict lappend gate_branches $root_name [list $group "clock_gate_tap_[incr count]" \
      [lmap iterm $group { $iterm getInst }]]
  }
}
utl::info FLW 993 "[llength $::clock_gate_pins] clock gates in $count tap groups."

estimate_parasitics -placement
set register_sinks {}
dict for {root_name entries} $gate_branches {
  set root [$block findNet $root_name]
  dict set register_sinks $root_name [sinks_below $root]
  set branches {}
  foreach entry $entries {
    lassign $entry iterms name gates
    lappend branches [list $iterms $name [dict get $register_sinks $root_name] {}]
  }
  balance_branches $root $branches 1
}

dict for {root_name entries} $gate_branches {
  set branches {}
  foreach entry $entries {
    lassign $entry iterms name gates
    set gated {}
    foreach gate $gates {
      lappend gated {*}[sinks_below [[$gate findITerm GCLK] getNet]]
    }
    lappend branches [list $iterms $name [dict get $register_sinks $root_name] $gated]
  }
  balance_branches [$block findNet $root_name] $branches 4
}
utl::info FLW 973 "Joined [llength $::clock_gate_pins] clock gates to the register tree through $count taps."

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# Each SRAM clock pin gets its own clkbuf_8 just outside the halo of the face
# that holds the pin, so that the long wire to it is driven from a tap of the register tree
# and not from a tree net. The tap is then set like a gate's, against the mean
# of the registers on that SRAM port. The arrival is read at the buffer's
# output, 17 um from the pin, since reading it at the macro pin stopped
# OpenROAD once the netlist had changed.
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

set clock_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set gap [expr { 17 * $dbu }]
set count 0
set sram_branches {}
foreach entry $::sram_clock_pins {
  lassign $entry macro_name pin root_name
  set macro [$block findInst $macro_name]
  set iterm [$macro findITerm $pin]
  lassign [$iterm getAvgXY] - pin_x pin_y
  set box [$macro getBBox]
  set faces [dict create west [expr { $pin_x - [$box xMin] }] east [expr { [$box xMax] - $pin_x }] \
    south [expr { $pin_y - [$box yMin] }] north [expr { [$box yMax] - $pin_y }]]
  set x $pin_x
  set y $pin_y
  switch [lindex [lsort -integer -stride 2 -index 1 $faces] 0] {
    west  { set x [expr { [$box xMin] - $gap }] }
    east  { set x [expr { [$box xMax] + $gap }] }
    south { set y [expr { [$box yMin] - $gap }] }
    north { set y [expr { [$box yMax] + $gap }] }
  }
  set buffer [odb::dbInst_create $block $clock_master "sram_clock_buffer_[incr count]"]
  set sram_net [odb::dbNet_create $block "sram_clock_$count"]
  $sram_net setSigType CLOCK
  [$buffer findITerm X] connect $sram_net
  $iterm connect $sram_net
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  dict lappend sram_branches $root_name [list [$buffer findITerm A] "sram_clock_tap_$count" \
    [sram_port_registers $macro_name $pin] [list [$buffer findITerm X]]]
}
dict for {root_name branches} $sram_branches {
  set root [$block findNet $root_name]
  balance_branches $root [lmap branch $branches { lreplace $branch 3 3 {} }] 1
  balance_branches $root $branches 3
}
utl::info FLW 956 "Joined $count SRAM clock pins to the register tree."
global_connect

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

# Leaves of port registers far from the register mean get a tap of their own
# (clock_tree.tcl). STIM_PORT_TAPS=0 leaves them as the tree builder made them.
if { ![info exists ::env(STIM_PORT_TAPS)] || $::env(STIM_PORT_TAPS) } {
  estimate_parasitics -placement
  set root [$block findNet clk_root]
  set port_branches [port_register_branches $root [sinks_below $root] 0.25e-9]
  utl::info FLW 989 "[llength $port_branches] leaves of port registers more than 0.25 ns from the register mean."
  if { [llength $port_branches] } {
    balance_branches $root $port_branches 3
  }
  global_connect
}

# -----------------------------------------------------------------------------
# Clock repeaters
# -----------------------------------------------------------------------------

# A sink at the far end of a long tree wire can still see more slew than the
# limit at ss. Each clock sink slower than 0.45 ns gets a clkbuf_8 halfway
# along its wire, kept out of the macros. On a tree net that drives a tap the
# bar is 0.40 ns: such a net carries the tap's wire of up to 700 um besides the
# tree builder's own loads, and in eighth-pass-a the level-3 net
# clknet_3_7_0_clk_root, which drives clock_gate_tap_15, gave its loads
# 0.527 ns of slew at ss once routed, where the SDC's limit is 0.5 ns and the
# placement estimate had been under 0.45 ns.
proc net_drives_tap { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match "*_tap_*" [[$iterm getInst] getName]] } {
      return 1
    }
  }
  return 0
}

proc repeat_slow_clock_sinks { limit tap_limit } {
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
    set slew [get_property $pin slew_max]
    if { $slew <= $tap_limit } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $slew > $limit || ([$iterm getNet] != "NULL" && [net_drives_tap [$iterm getNet]]) } {
      lappend slow $iterm
    }
  }

  # The slow sinks of one net share repeaters, in groups of at most twelve
  # within 100 um: one repeater for each slow sink put nineteen clkbuf_8 on
  # one pclk leaf in seventh-pass-a, which then saw 1.01 ns of slew at ss.
  set by_net [dict create]
  foreach iterm $slow {
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }
  set count 0
  set sinks 0
  dict for {net_name iterms} $by_net {
    set net [$block findNet $net_name]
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
    foreach group [split_sinks $iterms 12 [expr { 100 * [$block getDbUnitsPerMicron] }]] {
      set sink_x 0.0
      set sink_y 0.0
      foreach iterm $group {
        lassign [$iterm getAvgXY] - x y
        set sink_x [expr { $sink_x + $x / double([llength $group]) }]
        set sink_y [expr { $sink_y + $y / double([llength $group]) }]
      }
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
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $repeated
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $repeated
        incr sinks
      }
      $buffer setLocation [expr { int($x) }] [expr { int($y) }]
      $buffer setPlacementStatus PLACED
    }
  }
  utl::info FLW 953 "$count repeaters for $sinks clock sinks slower than $limit ns, or $tap_limit ns on nets that\
    drive a tap."
}

estimate_parasitics -placement
repeat_slow_clock_sinks 0.45 0.40

# The taps, SRAM clock buffers and repeaters above are laid straight as well:
# in fifth-pass-b, 21 nets of the finished tree were blocked by a macro, where
# the tree builder's own nets held 6.
stim_waypoint_buffers CLOCK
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
# Setup is repaired first with the scan controls held at 0, as both sign-off
# modes hold them, and then with them free for the test controls' own paths.
# With them free from the start, the repair at global route spent its
# iterations on scan_en's paths into the scan flops' SCE pins, which no
# sign-off mode times (eleventh-pass-b: worst -0.98 ns at
# u_row_ingress.buffer_din0[32]_reg/SCE).
# STIM_OPERATION_FIRST=0 repairs setup and hold in one call with them free.
if { $::env(STIM_OPERATION_FIRST) } {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  repair_timing_helper -setup
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_timing_helper -setup
  repair_timing_helper -hold
} else {
  repair_timing_helper
}

# Chains of repair buffers (buffer_chains.tcl) are taken out, and hold is
# repaired again on the paths that they shortened.
source $::env(STIM_ROOT)/flow/buffer_chains.tcl
if { [stim_remove_buffer_chains] > 0 } {
  repair_timing_helper -hold
}

# The hold buffers of the input ports are laid along the way from the pin to
# the load before they are legalized (port_chains.tcl). On eleventh-pass-b's
# database after this stage, a plain global route (no repair, the stage's
# layer adjustments) then gave a total overflow of 23 instead of 122, and
# none of the 61 that its congestion report had put in front of the rb_in
# pins.
source $::env(STIM_ROOT)/flow/port_chains.tcl
stim_string_port_chains
detailed_placement
utl::info FLW 950 "Placement violations [check_placement -verbose]."

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
global_connect
