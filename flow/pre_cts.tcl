# =============================================================================
# pre_cts.tcl
# Root buffers at the clock pins, SRAM clocks held back, spacing rules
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
# SRAM clock pins
# -----------------------------------------------------------------------------

# The tree builder balances the SRAMs on a tree of their own and clocked them
# up to 1.4 ns after the flops that drive them. Their clock pins are taken off
# the tree here and joined to the register tree afterwards (post_cts.tcl).
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    lappend ::sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 954 "Took [llength $::sram_clock_pins] SRAM clock pins off the tree."

# conb_1 beside some cells breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
