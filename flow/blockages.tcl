# =============================================================================
# fences.tcl
# Placement fences for units by instance name
# =============================================================================

# Every instance whose name starts with the unit goes into an inclusive
# region, which other cells may share.
proc fence_unit { unit x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block "fence_$unit"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
  set group [odb::dbGroup_create $region "fence_$unit"]
  set count 0
  foreach inst [$block getInsts] {
    if { [string first "$unit." [$inst getName]] == 0 } {
      $group addInst $inst
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 940 "No instance of $unit for its fence."
  }
  utl::info FLW 941 "Fenced $count instances of $unit in ($x0 $y0) ($x1 $y1)."
}
