# =============================================================================
# dump_design.tcl
# Placed design facts for scripts/check_floorplan.py
# =============================================================================

read_db $::env(RESULTS_DIR)/$::env(STIM_CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

proc um { value } {
  return [format %.3f [expr { $value / $::dbu }]]
}

proc box_json { box } {
  return "\[[um [$box xMin]], [um [$box yMin]], [um [$box xMax]], [um [$box yMax]]\]"
}

# -----------------------------------------------------------------------------
# Scan chains, traced through buffers
# -----------------------------------------------------------------------------

proc scan_successors { net } {
  set found {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if { [string match "scan_out*" [$bterm getName]] } {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { $pin == "SCD" && [string match "*__sdf*" $master] } {
        lappend found [list inst $inst]
      } elseif { $pin == "D" && [string match "*__dlxtn*" $master] } {
        lappend found [list inst $inst]
      } elseif { $pin == "A" && [regexp {__(clk)?buf_\d+$} $master] } {
        set output [[$inst findITerm X] getNet]
        if { $output != "NULL" } {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

set chains {}
for { set index 0 } { [$block findBTerm "scan_in\[$index\]"] != "NULL" } { incr index } {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set members {}
  set end "none"
  for { set step 0 } { $step < 100000 && $net != "NULL" } { incr step } {
    set next [scan_successors $net]
    if { [llength $next] != 1 } {
      set end "branch of [llength $next] after [llength $members] cells"
      break
    }
    lassign [lindex $next 0] kind object
    if { $kind == "port" } {
      set end $object
      break
    }
    lappend members "\"[string map {\\ {}} [$object getName]]\""
    set net [[$object findITerm Q] getNet]
  }
  lappend chains "{\"scan_in\": \"scan_in\[$index\]\", \"end\": \"$end\", \"cells\": \[[join $members {, }]\]}"
}

# -----------------------------------------------------------------------------
# Cells, macros and pins
# -----------------------------------------------------------------------------

set halo [expr { round(15 * $dbu) - 10 }]
set macros {}
set macro_boxes {}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
    lappend macro_boxes [$inst getBBox]
    lappend macros "{\"name\": \"[$inst getName]\", \"master\": \"[$master getName]\", \"box\": [box_json [$inst getBBox]], \"orient\": \"[$inst getOrient]\", \"status\": \"[$inst getPlacementStatus]\"}"
  } elseif { [$master getType] == "CORE_WELLTAP" } {
    set tap_area [expr { $tap_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
}

# Standard cells inside a macro's halo
set intruders 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macro_boxes {
    if { [$box xMin] < [$macro xMax] + $halo && [$box xMax] > [$macro xMin] - $halo
         && [$box yMin] < [$macro yMax] + $halo && [$box yMax] > [$macro yMin] - $halo } {
      incr intruders
      break
    }
  }
}

set rows {}
foreach row [$block getRows] {
  lappend rows [box_json [$row getBBox]]
}

set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pins "{\"name\": \"[$bterm getName]\", \"layer\": \"[[$box getTechLayer] getName]\", \"box\": [box_json $box], \"signal\": \"[$bterm getSigType]\"}"
    }
  }
}

# -----------------------------------------------------------------------------
# Readback stages, traced from the pins through buffers
# -----------------------------------------------------------------------------

proc readback_flop { net direction } {
  for { set step 0 } { $step < 8 && $net != "NULL" } { incr step } {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { $direction == "load" && [$iterm isInputSignal] } {
        if { $pin == "D" && [regexp {__s?df} $master] } {
          return $inst
        }
        if { $pin == "A" && [regexp {__(clk)?buf_\d+$} $master] } {
          set next [[$inst findITerm X] getNet]
        }
      } elseif { $direction == "driver" && [$iterm isOutputSignal] } {
        if { $pin == "Q" && [regexp {__s?df} $master] } {
          return $inst
        }
        if { $pin == "X" && [regexp {__(clk)?buf_\d+$} $master] } {
          set next [[$inst findITerm A] getNet]
        }
      }
    }
    set net $next
  }
  return "NULL"
}

proc flop_json { inst } {
  if { $inst == "NULL" } {
    return null
  }
  return "{\"name\": \"[string map {\\ {}} [$inst getName]]\", \"box\": [box_json [$inst getBBox]],\
    \"status\": \"[$inst getPlacementStatus]\"}"
}

set readback {}
for { set bit 0 } { [$block findBTerm "rb_in\[$bit\]"] != "NULL" } { incr bit } {
  set stage_1 [readback_flop [[$block findBTerm "rb_in\[$bit\]"] getNet] load]
  set stage_2 "NULL"
  if { [$block findBTerm "rb_out\[$bit\]"] != "NULL" } {
    set stage_2 [readback_flop [[$block findBTerm "rb_out\[$bit\]"] getNet] driver]
  }
  lappend readback "{\"bit\": $bit, \"stage_1\": [flop_json $stage_1], \"stage_2\": [flop_json $stage_2]}"
}

set out [open $::env(STIM_CHECK_JSON) w]
puts $out "{"
puts $out "\"die\": [box_json [$block getDieArea]],"
puts $out "\"core\": [box_json [$block getCoreArea]],"
puts $out "\"cell_area\": $cell_area, \"tap_area\": $tap_area, \"macro_area\": $macro_area, \"cells\": $cells,"
puts $out "\"halo_intruders\": $intruders,"
puts $out "\"macros\": \[[join $macros ",\n"]\],"
puts $out "\"pins\": \[[join $pins ",\n"]\],"
puts $out "\"rows\": \[[join $rows ",\n"]\],"
puts $out "\"readback\": \[[join $readback ",\n"]\],"
puts $out "\"chains\": \[[join $chains ",\n"]\]"
puts $out "}"
close $out
puts "Wrote $::env(STIM_CHECK_JSON)"
