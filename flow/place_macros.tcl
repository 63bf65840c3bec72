# =============================================================================
# place_macros.tcl
# SRAM placement by master and instance name
# =============================================================================

# Finds the one SRAM whose instance name and master both match, and fixes it
# with its lower-left corner at (x, y) after orientation.
proc place_sram { name master x y orientation } {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "BLOCK" } {
      continue
    }
    if { [$inst getName] == $name } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "Expected one macro named $name, found [llength $found]."
  }
  set inst [lindex $found 0]
  if { [[$inst getMaster] getName] != $master } {
    utl::error FLW 902 "$name is a [[$inst getMaster] getName], not a $master."
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM

  set box [$inst getBBox]
  set dbu [$block getDbUnitsPerMicron]
  if { abs([$box xMin] - round($x * $dbu)) > 0 || abs([$box yMin] - round($y * $dbu)) > 0 } {
    utl::error FLW 903 "$name landed at [$box xMin] [$box yMin], not at $x $y."
  }
}

# Every macro of the netlist must have been placed by the plan.
proc check_srams { expected } {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] != "BLOCK" } {
      continue
    }
    if { ![$inst isPlaced] } {
      utl::error FLW 904 "Macro [$inst getName] has no place in the floorplan."
    }
    incr count
  }
  if { $count != $expected } {
    utl::error FLW 905 "Found $count macros, the floorplan has $expected."
  }
}
