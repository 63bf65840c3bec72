# =============================================================================
# port_chains.tcl
# Buffer chains of the input ports laid along the way to their load
# =============================================================================

# Hold repair puts each buffer of an input port's chain at the pin, and
# legalization then scatters the chains over the rows in front of the pin
# field. In eleventh-pass-b the six hold buffers of each rb_in bit ran back
# and forth over 70 um in front of the rb_in pins; global route overflowed
# there and detailed routing kept 21 shorts after 51 iterations.
# stim_string_port_chains places the buffers of each short input port chain
# (single-load buffers from the pin to the one load that ends it, all of them
# the port's input buffer or hold buffers, the load within max_reach um of
# the pin) at even steps on the straight line from the pin to that load; the
# next legalization takes them from there. Longer chains are left alone, since
# their buffers may take the net round a macro (macro_detours.tcl). It returns
# the number of buffers moved.
proc stim_port_chain { bterm } {
  set chain {}
  set net [$bterm getNet]
  if { $net == "NULL" } { return {} }
  while { 1 } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } { lappend loads $iterm }
    }
    if { [llength $loads] != 1 } { return {} }
    set load [lindex $loads 0]
    set inst [$load getInst]
    set master [$inst getMaster]
    if { ![string match {sky130_fd_sc_hd__buf_*} [$master getName]] || [$inst isFixed] } {
      return [list $chain $load]
    }
    set output [$inst findITerm X]
    lappend chain $inst
    set net [$output getNet]
    if { $net == "NULL" || [llength $chain] > 64 } { return {} }
  }
}

proc stim_string_port_chains { { max_reach 200 } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set chains 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] != "INPUT" || [$bterm getSigType] != "SIGNAL" } { continue }
    set found [stim_port_chain $bterm]
    if { $found == {} } { continue }
    lassign $found chain load
    set count [llength $chain]
    if { $count < 2 } { continue }
    set pin_box [$bterm getBBox]
    set x0 [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 }]
    set y0 [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2.0 }]
    lassign [$load getAvgXY] ok x1 y1
    if { !$ok } { continue }
    if { abs($x1 - $x0) + abs($y1 - $y0) > $max_reach * $dbu } { continue }
    set foreign 0
    foreach inst $chain {
      if { ![regexp {^(hold|input)[0-9]+$} [$inst getName]] } { set foreign 1 }
    }
    if { $foreign } { continue }
    set step 0
    foreach inst $chain {
      incr step
      set box [$inst getBBox]
      set f [expr { double($step) / ($count + 1) }]
      set x [expr { $x0 + $f * ($x1 - $x0) - [$box getDX] / 2.0 }]
      set y [expr { $y0 + $f * ($y1 - $y0) - [$box getDY] / 2.0 }]
      $inst setLocation [expr { round($x) }] [expr { round($y) }]
      $inst setPlacementStatus PLACED
      incr moved
    }
    incr chains
  }
  utl::info FLW 906 "Laid $moved buffers of $chains input port chains along the way to their loads."
  return $moved
}
