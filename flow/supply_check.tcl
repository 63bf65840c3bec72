# =============================================================================
# supply_check.tcl
# Supply connectivity of cells, SRAMs and the grid
# =============================================================================

# Box of a master's shape in block coordinates, for the orientations in use
proc supply_box_in_block { inst box } {
  set bbox [$inst getBBox]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  switch [$inst getOrient] {
    R0 { }
    MX { lassign [list $x0 [expr { $height - $y1 }] $x1 [expr { $height - $y0 }]] x0 y0 x1 y1 }
    MY { lassign [list [expr { $width - $x1 }] $y0 [expr { $width - $x0 }] $y1] x0 y0 x1 y1 }
    R180 {
      lassign [list [expr { $width - $x1 }] [expr { $height - $y1 }] \
                    [expr { $width - $x0 }] [expr { $height - $y0 }]] x0 y0 x1 y1
    }
    default { utl::error FLW 930 "[$inst getName] has orientation [$inst getOrient]." }
  }
  set x [$bbox xMin]
  set y [$bbox yMin]
  return [list [expr { $x + $x0 }] [expr { $y + $y0 }] [expr { $x + $x1 }] [expr { $y + $y1 }]]
}

# Via4 cuts of a supply net, as boxes
proc supply_via4_boxes { net } {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        continue
      }
      set via [$sbox getTechVia]
      if { $via == "NULL" } {
        set via [$sbox getBlockVia]
      }
      if { [[$via getBottomLayer] getName] == "met4" && [[$via getTopLayer] getName] == "met5" } {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}

# Returns the number of faults found and prints each one. Before detailed
# placement the cells are off their rows, so only the grid itself is traced.
proc supply_check { {legal 1} } {
  set block [ord::get_db_block]
  set faults 0
  set vias [dict create]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      puts "SUPPLY FAIL net $name is missing"
      incr faults
      continue
    }
    dict set vias $name [supply_via4_boxes $net]
  }
  if { $faults } {
    return $faults
  }

  set bars 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "BLOCK" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if { $type != "POWER" && $type != "GROUND" } {
        continue
      }
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      set expected [expr { $type == "POWER" ? "VDD" : "VSS" }]
      if { $net == "NULL" || [$net getName] != $expected } {
        puts "SUPPLY FAIL $pin is not on $expected"
        incr faults
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if { [[$box getTechLayer] getName] != "met4" } {
            continue
          }
          lassign [supply_box_in_block $inst $box] x0 y0 x1 y1
          set cuts 0
          foreach via [dict get $vias $expected] {
            lassign $via vx0 vy0 vx1 vy1
            if { $vx0 < $x1 && $vx1 > $x0 && $vy0 < $y1 && $vy1 > $y0 } {
              incr cuts
            }
          }
          incr bars
          if { $cuts == 0 } {
            puts "SUPPLY FAIL $pin met4 bar at ($x0 $y0 $x1 $y1) has no via4"
            incr faults
          }
        }
      }
    }
  }
  if { $bars == 0 } {
    puts "SUPPLY FAIL no macro supply bar found"
    incr faults
  }
  # Every supply pin of every cell on its net
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if { $type != "POWER" && $type != "GROUND" } {
        continue
      }
      incr pins
      set net [$iterm getNet]
      set expected [expr { $type == "POWER" ? "VDD" : "VSS" }]
      if { $net == "NULL" || [$net getName] != $expected } {
        puts "SUPPLY FAIL [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        incr faults
      }
    }
  }
  puts "Supply check: $bars macro ring bars, $pins supply pins, $faults faults"

  set grid_only [expr { $legal ? {} : {-floorplanning} }]
  foreach name {VDD VSS} {
    if { [catch { check_power_grid -net $name {*}$grid_only } message] } {
      puts "SUPPLY FAIL check_power_grid $name: $message"
      incr faults
    }
  }
  return $faults
}
