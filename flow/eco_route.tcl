# =============================================================================
# eco_route.tcl
# Legalization and rerouting after a round of the routed-layout repair
# =============================================================================

# Sourced by eco_fifth.tcl. Cells whose master and place are unchanged since
# the round began (masters and locations, by instance name) are locked while
# the new and changed cells are legalized; then only the nets whose pins
# changed (signatures, from stim_signatures) lose their wires and are routed
# again, with up to three rounds of antenna repair.
proc stim_legalize_and_route { masters locations before label } {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] == "PLACED" && [dict exists $masters $name]
         && [dict get $masters $name] eq [[$inst getMaster] getName]
         && [dict get $locations $name] eq [list {*}[$inst getLocation] [$inst getOrient]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 962 "Placement violations [check_placement -verbose]."
  global_connect

  set after [stim_signatures]
  set changed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if { [dict exists $before $name] && [dict get $before $name] eq [dict get $after $name] } {
      continue
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
  global_route -end_incremental -allow_congestion
  set added 0
  foreach inst [$block getInsts] {
    incr added [expr { ![dict exists $masters [$inst getName]] }]
  }
  set removed [expr { [dict size $masters] + $added - [llength [$block getInsts]] }]
  utl::info FLW 927 "$label: $added cells added, $removed removed, $changed nets to route again."
  if { $changed } {
    set route_args [stim_route_args]
    stim_detailed_route {*}$route_args
    for { set round 1 } { $round <= 3 } { incr round } {
      if { ![repair_antennas -ratio_margin 30 -allow_congestion] } {
        break
      }
      stim_detailed_route {*}$route_args
    }
  }
}
