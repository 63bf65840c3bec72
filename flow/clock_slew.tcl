# =============================================================================
# clock_slew.tcl
# Clock network pin slews at one corner and mode
# =============================================================================

read_db $::env(STIM_SLEW_ODB)
foreach lib $::env(STIM_SLEW_LIBS) {
  read_liberty $lib
}

# Port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(STIM_SLEW_SDC)
set_propagated_clock [all_clocks]

# A load that the SDC sets is timed wrongly until the SPEF is read after it.
set parasitics $::env(STIM_SLEW_PARASITICS)
if { $parasitics == "placement" } {
  source $::env(STIM_SLEW_RC)
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}

# -----------------------------------------------------------------------------
# Clock network pins
# -----------------------------------------------------------------------------

set rows {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend rows [list [get_full_name $source] port - [get_property $source slew_max]]
  }
}

foreach pin [get_pins -hierarchical *] {
  if { ![sta::is_clock $pin] } {
    continue
  }
  set instance [$pin instance]
  set cell [$instance liberty_cell]
  if { [[[sta::sta_to_db_inst $instance] getMaster] isBlock] } {
    set kind macro
  } elseif { [$cell is_buffer] || [$cell is_inverter] } {
    set kind buffer
  } elseif { [get_property $pin is_register_clock] } {
    set kind register
  } else {
    set kind gate
  }
  lappend rows [list [get_full_name $pin] $kind [$cell name] [get_property $pin slew_max]]
}

# A register whose clock pin lies off the traced network would go unchecked.
set registers [all_registers -clock_pins]
set unreached 0
foreach pin $registers {
  if { ![sta::is_clock $pin] } {
    incr unreached
    puts "off the clock network: [get_full_name $pin]"
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set report [open $::env(STIM_SLEW_REPORT) w]
puts $report "mode=$::env(STIM_SLEW_MODE) corner=$::env(STIM_SLEW_CORNER) parasitics=[file tail $parasitics]\
  registers=[llength $registers] unreached=$unreached"
foreach row $rows {
  lassign $row name kind cell slew
  puts $report [format "%s %s %s %.4f" $name $kind $cell $slew]
}
puts $report end
close $report
puts "clock_slew: [llength $rows] pins written to $::env(STIM_SLEW_REPORT)"
