# =============================================================================
# place_readback.tcl
# Readback stages at their pins, repeaters along the channel
# =============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Hooks run inside a procedure, and the helpers below read these two.
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width $::site_width
set row_height $::row_height
set row_count [expr { ([$core yMax] - [$core yMin]) / $row_height }]
set repeater_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set bits 128
set stations 4

proc pin_center { bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Site-aligned lower-left x for a cell centered on x
proc site_x { x width } {
  set origin [[ord::get_db_block] getCoreArea]
  set site $::site_width
  return [expr { [$origin xMin] + round(($x - $width / 2.0 - [$origin xMin]) / double($site)) * $site }]
}

proc row_y { row } {
  return [expr { [[[ord::get_db_block] getCoreArea] yMin] + $row * $::row_height }]
}

proc place_cell { inst x row } {
  $inst setLocation [site_x $x [[$inst getMaster] getWidth]] [row_y $row]
  $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Stages and port buffers by connectivity
# -----------------------------------------------------------------------------

# Port buffering put a buffer between each pin and its flop, so the flops are
# found through buffers rather than by name.
proc is_buffer { inst } {
  return [regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]
}

proc is_flop { inst } {
  return [regexp {__s?df} [[$inst getMaster] getName]]
}

set stage_1 {}
set stage_2 {}
set input_buffers {}
set output_buffers {}
for { set bit 0 } { $bit < $bits } { incr bit } {
  set net [[$block findBTerm "rb_in\[$bit\]"] getNet]
  set flop "NULL"
  set buffers {}
  while { $net != "NULL" && $flop == "NULL" && [llength $buffers] < 4 } {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "D" && [is_flop $inst] } {
        set flop $inst
      } elseif { [$iterm isInputSignal] && [is_buffer $inst] } {
        lappend buffers $inst
        set next [[$inst findITerm X] getNet]
      }
    }
    set net $next
  }
  if { $flop == "NULL" } {
    utl::error FLW 969 "No flop captures rb_in\[$bit\]."
  }
  lappend stage_1 $flop
  lappend input_buffers $buffers

  set net [[$block findBTerm "rb_out\[$bit\]"] getNet]
  set flop "NULL"
  set buffers {}
  while { $net != "NULL" && $flop == "NULL" && [llength $buffers] < 4 } {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] && [[$iterm getMTerm] getName] == "Q" && [is_flop $inst] } {
        set flop $inst
      } elseif { [$iterm isOutputSignal] && [is_buffer $inst] } {
        lappend buffers $inst
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  if { $flop == "NULL" } {
    utl::error FLW 969 "No flop drives rb_out\[$bit\]."
  }
  lappend stage_2 $flop
  lappend output_buffers $buffers
}

# -----------------------------------------------------------------------------
# Scan loads of stage 2
# -----------------------------------------------------------------------------

# Each stage 2 flop also feeds the scan input of a flop far away in the south,
# which made repair upsize the flop until it no longer fitted beside its pin. A
# buffer beside the flop now drives that load.
set scan_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set scan_buffers {}
for { set bit 0 } { $bit < $bits } { incr bit } {
  set flop [lindex $stage_2 $bit]
  set net [[$flop findITerm Q] getNet]
  set far {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SCD" } {
      lappend far $iterm
    }
  }
  if { [llength $far] == 0 } {
    lappend scan_buffers "NULL"
    continue
  }
  set buffer [odb::dbInst_create $block $scan_master "readback_scan_$bit"]
  set scan_net [odb::dbNet_create $block "readback_scan_${bit}_x"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $scan_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $scan_net
  }
  lappend scan_buffers $buffer
}

# -----------------------------------------------------------------------------
# Rows at the pins
# -----------------------------------------------------------------------------

# Pins lie 1.38 um apart. The port buffers take the rows at the core edge and
# the flops the rows behind them, four times as many rows as a flop centred on
# its own pin needs, so that each bit crosses those rows with one wire and
# the flops stand 44 um apart in a row. Packed into the fewest rows, the 200
# um above the rb_in pins overflowed by about 700 in global route, with the
# buffers ahead of the flops as well as behind them.
proc rows_for { master pitch } {
  return [expr { int(ceil(double([$master getWidth] + $::site_width) / $pitch)) }]
}

set pin_pitch [expr { abs([lindex [pin_center [$block findBTerm {rb_in[1]}]] 0]
                          - [lindex [pin_center [$block findBTerm {rb_in[0]}]] 0]) }]
set flop_rows [expr { 4 * [rows_for [[lindex $stage_1 0] getMaster] $pin_pitch] }]
set port_rows 1
foreach buffer [concat {*}$input_buffers {*}$output_buffers] {
  set port_rows [expr { max($port_rows, [rows_for [$buffer getMaster] $pin_pitch]) }]
}
set scan_rows [rows_for $scan_master $pin_pitch]
set repeater_rows [rows_for $repeater_master $pin_pitch]
set top_row [expr { $row_count - 1 }]

for { set bit 0 } { $bit < $bits } { incr bit } {
  set x_in [lindex [pin_center [$block findBTerm "rb_in\[$bit\]"]] 0]
  set x_out [lindex [pin_center [$block findBTerm "rb_out\[$bit\]"]] 0]
  foreach buffer [lindex $input_buffers $bit] {
    place_cell $buffer $x_in [expr { $bit % $port_rows }]
  }
  place_cell [lindex $stage_1 $bit] $x_in [expr { $port_rows + $bit % $flop_rows }]
  foreach buffer [lindex $output_buffers $bit] {
    place_cell $buffer $x_out [expr { $top_row - $bit % $port_rows }]
  }
  place_cell [lindex $stage_2 $bit] $x_out [expr { $top_row - $port_rows - $bit % $flop_rows }]
  set buffer [lindex $scan_buffers $bit]
  if { $buffer != "NULL" } {
    place_cell $buffer $x_out [expr { $top_row - $flop_rows - $port_rows - $bit % $scan_rows }]
  }
}
utl::info FLW 967 "Placed $bits readback stage 1 flops in $flop_rows rows at the south core edge and $bits\
  stage 2 flops in $flop_rows rows at the north core edge, behind port buffers in the $port_rows rows at each edge."

# -----------------------------------------------------------------------------
# Repeaters
# -----------------------------------------------------------------------------

# One station sits just behind stage 1 so that the flop drives a short wire.
# The others divide the rest of the crossing evenly, which keeps every segment
# near 400 um. Each station has three rows, and bit i sits in row i mod 3 of it,
# so that every repeater stays under its own track and the bus never crosses
# itself.
set first_row [expr { $flop_rows + $port_rows + 1 }]
set last_row [expr { $top_row - $flop_rows - $port_rows - $scan_rows }]
set station_row [list $first_row]
for { set station 1 } { $station < $stations } { incr station } {
  lappend station_row [expr { $first_row + round(double($last_row - $first_row) * $station / $stations) }]
}

set halo [expr { 15 * $dbu }]
set pins_low [lindex [pin_center [$block findBTerm {rb_in[0]}]] 0]
set pins_high [lindex [pin_center [$block findBTerm "rb_in\[[expr { $bits - 1 }]\]"]] 0]
set pins_middle [expr { ($pins_low + $pins_high) / 2.0 }]
set repeater_width [$repeater_master getWidth]
set repeaters 0

for { set station 0 } { $station < $stations } { incr station } {
  set bottom [row_y [lindex $station_row $station]]
  set top [expr { $bottom + $repeater_rows * $row_height }]

  # Room between the macro halos beside the station, which a channel through
  # a macro row narrows below the pin span
  set left [$core xMin]
  set right [$core xMax]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "BLOCK" } {
      continue
    }
    set box [$inst getBBox]
    if { [$box yMin] - $halo >= $top || [$box yMax] + $halo <= $bottom } {
      continue
    }
    if { [$box xMax] <= $pins_middle } {
      set left [expr { max($left, [$box xMax] + $halo) }]
    } else {
      set right [expr { min($right, [$box xMin] - $halo) }]
    }
  }
  set low_limit [expr { $left + $repeater_width / 2 + $site_width }]
  set high_limit [expr { $right - $repeater_width / 2 - $site_width }]
  set span [expr { double($pins_high - $pins_low) }]
  set scale [expr { min(1.0, ($high_limit - $low_limit) / $span) }]
  set start [expr { max($low_limit, min($high_limit - $span * $scale, $pins_middle - $span * $scale / 2)) }]

  for { set bit 0 } { $bit < $bits } { incr bit } {
    set flop [lindex $stage_2 $bit]
    set x_pin [lindex [pin_center [$block findBTerm "rb_in\[$bit\]"]] 0]
    set x [expr { $start + ($x_pin - $pins_low) * $scale }]
    set name "readback_repeater_${station}_${bit}"
    set repeater [odb::dbInst_create $block $repeater_master $name]
    set output [odb::dbNet_create $block "${name}_x"]

    # The repeater goes in front of the stage 2 D pin, together with the scan
    # input that shares the net.
    set input [[$flop findITerm D] getNet]
    [$repeater findITerm A] connect $input
    [$repeater findITerm X] connect $output
    foreach pin {D SCD} {
      set iterm [$flop findITerm $pin]
      if { $iterm != "NULL" && [$iterm getNet] == $input } {
        $iterm disconnect
        $iterm connect $output
      }
    }
    place_cell $repeater $x [expr { [lindex $station_row $station] + $bit % $repeater_rows }]
    incr repeaters
  }
}

set lengths {}
foreach from $station_row to [concat [lrange $station_row 1 end] $last_row] {
  lappend lengths [format %.0f [expr { double($to - $from) * $row_height / $dbu }]]
}
utl::info FLW 968 "Placed $repeaters readback repeaters in $stations stations at rows [join $station_row {, }],\
  segments of [join $lengths {, }] um."
