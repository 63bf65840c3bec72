# =============================================================================
# ci_checks.tcl
# Constraints, macros and supplies of a placed database
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STIM_CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The committed file is read, not the flow's copy, so that a name matching
# nothing shows as a warning here.
set sdc $::env(STIM_CHECK_SDC)
set ::env(SDC_FILE) $sdc
puts "=== read_sdc begin $sdc"
read_sdc $sdc
puts "=== read_sdc end"

estimate_parasitics -placement
puts "=== check_setup begin"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops \
  -generated_clocks
puts "=== check_setup end"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set grid [expr { round(0.005 * $dbu) }]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}
if { [llength $macros] != 6 } {
  puts "CHECK FAIL found [llength $macros] macros, not 6"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    puts "CHECK FAIL macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    puts "CHECK FAIL macro $name is off the manufacturing grid"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    puts "CHECK FAIL macro $name lies outside the core"
  }
  set expected [expr { [string match "u_row_buffer*" $name] || [string match "u_waveform_table*" $name] ? "MX" : "R0" }]
  if { [$inst getOrient] != $expected } {
    puts "CHECK FAIL macro $name is [$inst getOrient], not $expected"
  }
  foreach other $macros {
    if { $other == $inst } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
         && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin] } {
      puts "CHECK FAIL macro $name overlaps [$other getName]"
    }
  }
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

source $::env(STIM_ROOT)/flow/supply_check.tcl
set legal [expr { $::env(STIM_CHECK_ODB) != "3_3_place_gp.odb" }]
if { [supply_check $legal] > 0 } {
  puts "CHECK FAIL unconnected supply"
}

puts "CHECKS DONE"
