# =============================================================================
# bands.tcl
# Units of the middle band brought back from the north band after global
# placement
# =============================================================================

# The specification's floorplan puts the resolver, descriptor bank, sequencer,
# catch scheduler and interpolator in the middle band. Global placement counts
# wire length straight across the upper macro row, which the signals must route
# round, and in fifth-pass-d it left 2,993 of the interpolator's 3,287 cells in
# the north band, with 113 of the catch scheduler's and 240 of the sequencer's.
# The worst path of that sign-off crossed the upper row four times through
# both channels (register file, catch scheduler, interpolator, catch
# scheduler, interpolator; 8 waypoint buffers, -4.6 ns at ss). Each cell of the
# interpolator and the catch scheduler in the north band is moved into the
# middle band at the same x, its height in the north band mapped onto the
# middle band's height inside the halos, so that the unit's own arrangement is
# kept; legalization and repair follow in the flow. The sequencer's cells in
# the north band are its row credit logic, which serves the row ingress there:
# moved as well (sixth-pass-a), they put the ingress's path from head_slot to
# row_tready through the middle band and back, -1.24 ns at placement against
# -0.24 ns left in place.
set ::stim_middle_units {u_encoder_interpolator u_catch_scheduler}

# A placement switch: 1 (and its message) when the variable is set to 0.
proc stim_band_switch_off { variable id text } {
  if { [info exists ::env($variable)] && $::env($variable) == 0 } {
    utl::info FLW $id "$text ($variable=0)."
    return 1
  }
  return 0
}

proc stim_bands { } {
  package require json
  set path $::env(WORK_HOME)/floorplan/floorplan.json
  if { ![file exists $path] } {
    utl::error FLW 983 "No floorplan plan at $path."
  }
  set handle [open $path]
  set plan [json::json2dict [read $handle]]
  close $handle
  return [list [dict get $plan bands] [dict get $plan halo]]
}

# STIM_BANDS=2 gathers the two units instead into whichever of the north and
# middle bands global placement gave more of their cells, so that neither unit
# is split across the upper macro row. In twelfth-pass-a (RTL of 8a3a95e) both
# units stood whole in the north band, and setup at placement was +0.018 ns; in
# twelfth-pass-b (RTL of 4237f5a, the head tag register) 1,026 of the
# interpolator's 3,719 cells and 838 of the catch scheduler's 846 stood in the
# middle band, and the interpolator's due-queue paths crossed the macro row
# three times (-2.009 ns at placement). The moved cells keep their x, and their
# height in the band they leave is mapped onto the height of the band they join.
proc stim_middle_band_strays { } {
  set mode [expr { [info exists ::env(STIM_BANDS)] ? $::env(STIM_BANDS) : 0 }]
  if { $mode == 0 } {
    utl::info FLW 984 "Middle-band units left where global placement put them (STIM_BANDS=0)."
    return 0
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [stim_bands] bands halo
  lassign [dict get $bands north] north_low north_high
  lassign [dict get $bands middle] middle_low middle_high
  set north_edge [expr { $north_low * $dbu }]
  set middle_edge [expr { $middle_high * $dbu }]
  # Cells keep clear of the halos by a row and a half.
  set margin [expr { $halo + 4.08 }]
  set north_low [expr { ($north_low + $margin) * $dbu }]
  set north_high [expr { $north_high * $dbu }]
  set middle_low [expr { ($middle_low + $margin) * $dbu }]
  set middle_high [expr { ($middle_high - $margin) * $dbu }]

  # The units' cells in each band
  set cells [dict create north {} middle {}]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "CORE" || [$inst isFixed] } {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if { ![regexp {^(u_[a-z_]+)[.]} $name -> unit] || $unit ni $::stim_middle_units } {
      continue
    }
    lassign [$inst getLocation] x y
    if { $y >= $north_edge } {
      dict lappend cells north [list $inst $unit]
    } elseif { $y >= [expr { [lindex [dict get $bands middle] 0] * $dbu }] && $y < $middle_edge } {
      dict lappend cells middle [list $inst $unit]
    }
  }
  set in_north [llength [dict get $cells north]]
  set in_middle [llength [dict get $cells middle]]
  if { $mode == 2 && $in_north > $in_middle } {
    set from middle
    set to north
    set from_low $middle_low
    set from_high $middle_high
    set to_low $north_low
    set to_high $north_high
  } else {
    set from north
    set to middle
    set from_low $north_low
    set from_high $north_high
    set to_low $middle_low
    set to_high $middle_high
  }
  set scale [expr { ($to_high - $to_low) / ($from_high - $from_low) }]

  set moved {}
  foreach cell [dict get $cells $from] {
    lassign $cell inst unit
    lassign [$inst getLocation] x y
    set y [expr { max($from_low, min($from_high, $y)) }]
    set new_y [expr { int($to_low + ($y - $from_low) * $scale) }]
    $inst setLocation $x [expr { min($new_y, int($to_high) - [[$inst getMaster] getHeight]) }]
    dict incr moved $unit
  }
  set total 0
  set parts {}
  dict for {unit count} $moved {
    incr total $count
    lappend parts "$unit $count"
  }
  utl::info FLW 984 "Middle-band units: $in_north cells in the north band, $in_middle in the middle band;\
    moved $total from the $from band into the $to band ([join $parts {, }])."
  return $total
}

# The row ingress belongs in the north band, beside the row stream's pins and
# the row buffer's write port. Global placement leaves a few dozen of its cells
# below the upper macro row, where the sequencer's row credit logic stands: in
# seventh-pass-d the ingress gate u_row_ingress._1409_, on the path from
# row_tvalid to row_tready_reg, stood in the middle band, so that the path left
# the north band and came back over five repeaters through the first channel
# (1.17 ns; -0.392 ns at ss, the only setup miss). Such cells are moved into the
# lowest rows of the north band at the same x, their order in y kept; the
# credit logic's signals then cross the row once, as before, and the row
# stream's inputs not at all. STIM_NORTH_BAND=0 leaves them.
set ::stim_north_units {u_row_ingress}

proc stim_north_band_strays { } {
  if { [stim_band_switch_off STIM_NORTH_BAND 992 "North-band units left where global placement put them"] } {
    return 0
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [stim_bands] bands halo
  set north_low [expr { ([lindex [dict get $bands north] 0] + $halo + 4.08) * $dbu }]
  set depth [expr { 40.0 * $dbu }]

  set strays {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "CORE" || [$inst isFixed] } {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if { ![regexp {^(u_[a-z_]+)[.]} $name -> unit] || $unit ni $::stim_north_units } {
      continue
    }
    lassign [$inst getLocation] x y
    if { $y < $north_low } {
      lappend strays [list $inst $x $y]
    }
  }
  if { [llength $strays] == 0 } {
    utl::info FLW 992 "No cells of north-band units below the north band."
    return 0
  }
  set ys [lmap stray $strays { lindex $stray 2 }]
  set low [tcl::mathfunc::min {*}$ys]
  set span [expr { max(1.0, $north_low - $low) }]
  foreach stray $strays {
    lassign $stray inst x y
    $inst setLocation $x [expr { int($north_low + ($y - $low) / $span * $depth) }]
  }
  utl::info FLW 992 "Moved [llength $strays] cells of north-band units ([join $::stim_north_units {, }]) into the\
    north band."
  return [llength $strays]
}

# The specification's floorplan puts each pulse engine's raster and output
# stages (cycle i+6 on) in the south band and the stages before them in the
# middle band. Global placement splits some engines across the lower macro row
# elsewhere: in twelfth-pass-c, 898 of lane 4's 2,135 cells stood in the south
# band, among them part of its carry-save tree (cycle i+5), whose path from the
# tree's operand registers to position_held crossed the macro row twice
# (-1.551 ns at placement). The stages before the raster, every cell of the
# engine outside the fan-out of its position_held registers, are moved from
# the south band into the middle band, at the same x, heights mapped as above,
# so that the row is crossed only at a register. Gathering them instead into
# whichever band held more of them put lane 4's operand registers in the south
# band in twelfth-pass-d, two macro rows from the register file that feeds them
# (-2.478 ns at placement).
# STIM_ENGINE_TREES=0 leaves the engines where global placement put them.
proc stim_engine_raster { block lane } {
  set prefix "gen_lane\[$lane\].u_pulse_engine."
  set raster [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { [string first "${prefix}position_held" $name] == 0 } {
      dict set raster [$inst getName] 1
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
          lappend queue [$iterm getNet]
        }
      }
    }
  }
  if { [dict size $raster] == 0 } {
    utl::error FLW 936 "No position_held registers in lane $lane."
  }
  set seen [dict create]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [$net getName]] || [$net getSigType] != "SIGNAL" } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      # The scan path does not count.
      if { [[$iterm getMTerm] getName] in {SCD SCE} } {
        continue
      }
      set name [string map {\\ {}} [$load getName]]
      if { [string first $prefix $name] != 0 || [dict exists $raster [$load getName]] } {
        continue
      }
      dict set raster [$load getName] 1
      foreach output [$load getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $raster
}

proc stim_engine_trees { } {
  if { [stim_band_switch_off STIM_ENGINE_TREES 937 "Engines left where global placement put them"] } {
    return 0
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [stim_bands] bands halo
  set margin [expr { $halo + 4.08 }]
  lassign [dict get $bands south] south_low south_high
  lassign [dict get $bands middle] middle_low middle_high
  set south_edge [expr { $south_high * $dbu }]
  set middle_edge [expr { $middle_low * $dbu }]
  set middle_top [expr { $middle_high * $dbu }]
  set ranges [dict create \
    south [list [expr { $south_low * $dbu }] [expr { ($south_high - $margin) * $dbu }]] \
    middle [list [expr { ($middle_low + $margin) * $dbu }] [expr { ($middle_high - $margin) * $dbu }]]]

  set engines [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "CORE" || [$inst isFixed] } {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if { [regexp {^gen_lane\[(\d)\]\.u_pulse_engine\.} $name -> lane] } {
      dict lappend engines $lane $inst
    }
  }
  set total 0
  for { set lane 0 } { $lane < 8 } { incr lane } {
    set raster [stim_engine_raster $block $lane]
    set cells [dict create south {} middle {}]
    foreach inst [dict get $engines $lane] {
      if { [dict exists $raster [$inst getName]] } {
        continue
      }
      set y [lindex [$inst getLocation] 1]
      if { $y < $south_edge } {
        dict lappend cells south $inst
      } elseif { $y >= $middle_edge && $y < $middle_top } {
        dict lappend cells middle $inst
      }
    }
    set in_south [llength [dict get $cells south]]
    set in_middle [llength [dict get $cells middle]]
    set from south
    set to middle
    lassign [dict get $ranges $from] from_low from_high
    lassign [dict get $ranges $to] to_low to_high
    set scale [expr { ($to_high - $to_low) / ($from_high - $from_low) }]
    foreach inst [dict get $cells $from] {
      lassign [$inst getLocation] x y
      set y [expr { max($from_low, min($from_high, $y)) }]
      set new_y [expr { int($to_low + ($y - $from_low) * $scale) }]
      $inst setLocation $x [expr { min($new_y, int($to_high) - [[$inst getMaster] getHeight]) }]
    }
    set moved [llength [dict get $cells $from]]
    incr total $moved
    utl::info FLW 937 "Lane $lane: [dict size $raster] raster and output cells left;\
      of the rest, $in_middle in the middle band and $in_south in the south band; moved $moved into the $to band."
  }
  return $total
}
