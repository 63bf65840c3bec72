# =============================================================================
# pre_cts.tcl
# Root buffers at the clock pins, gates and SRAM clocks held back
# =============================================================================

# Each clock port drives one clkbuf_8 placed at its pin, so that the port's
# driving cell sees a short net and the tree starts inside the core.
set block [ord::get_db_block]
set root_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set core [$block getCoreArea]
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block $root_master ${port}_root_buffer]
  set root_net [odb::dbNet_create $block ${port}_root]
  $root_net setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $root_net
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { min([$box yMin], [$core yMax] - 4 * [$block getDbUnitsPerMicron]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 952 "Root buffer of $port at ([expr {$x / 1000.0}] [expr {$y / 1000.0}])."
}
global_connect

# -----------------------------------------------------------------------------
# SRAM clock pins and clock gates
# -----------------------------------------------------------------------------

# The tree builder gives SRAMs and clock gates a tree of their own, clocked up
# to 1.4 ns away from the flops, and pads the register tree to balance it. Their
# clock pins are taken off here, so that it builds one register tree, and are
# joined to it afterwards (post_cts.tcl and clock_tree.tcl).
set ::sram_clock_pins {}
set ::clock_gate_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    foreach pin {clk0 clk1} {
      set iterm [$inst findITerm $pin]
      lappend ::sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
      $iterm disconnect
    }
  } elseif { [regexp {__s?dlclkp_[0-9]+$} [$master getName]] } {
    set iterm [$inst findITerm CLK]
    lappend ::clock_gate_pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 954 "Took [llength $::sram_clock_pins] SRAM clock pins and [llength $::clock_gate_pins] clock gates off the tree."

# The tree builder would no longer see the gated nets as clocks. Gates with
# more than ten flops get a tree below them in the same run, named here with
# the clock roots; the smaller ones drive their flops directly, which keeps
# their branch as short as the register tree's last level. Driven directly,
# gates of 24 flops gave their leaves 0.45 to 0.6 ns of slew at ss.
set clock_nets {}
foreach port {clk pclk} {
  lappend clock_nets ${port}_root
}
foreach entry $::clock_gate_pins {
  set gated [[[$block findInst [lindex $entry 0]] findITerm GCLK] getNet]
  if { [llength [$gated getITerms]] > 11 } {
    lappend clock_nets [$gated getName]
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $clock_nets " "]}"
utl::info FLW 972 "Trees for [llength $clock_nets] clock nets: [join $clock_nets {, }]."

# conb_1 beside some cells breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
