# =============================================================================
# pre_cts.tcl
# Root buffers at the clock pins, spacing rules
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

# conb_1 beside some cells breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
