# =============================================================================
# views.tcl
# Abstract, netlist, timing model or constraints of the routed block
# =============================================================================

read_db $::env(STIM_VIEW_ODB)
set kind $::env(STIM_VIEW_KIND)
set view $::env(STIM_VIEW_OUT)

# -----------------------------------------------------------------------------
# Abstract and supply netlist
# -----------------------------------------------------------------------------

# The bloated abstract also obstructs the wells and met5. The chip grid runs
# over the block on met5 and meets it at the strap pins, and the block has no
# other met5 shape, so only li1 to met4 stay obstructed.
if { $kind == "lef" } {
  set kept_layers {li1 met1 met2 met3 met4}
  write_abstract_lef -bloat_occupied_layers $view.raw

  set source [open $view.raw r]
  set target [open $view w]
  set in_obstruction 0
  set keep 1
  while { [gets $source line] >= 0 } {
    if { [regexp {^  OBS\s*$} $line] } {
      set in_obstruction 1
    } elseif { $in_obstruction && [regexp {^  END\s*$} $line] } {
      set in_obstruction 0
      set keep 1
    } elseif { $in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] } {
      set keep [expr { $layer in $kept_layers }]
    }
    if { $keep } {
      puts $target $line
    }
  }
  close $source
  close $target
  file delete $view.raw
  exit
}

# Physical-only cells stay in, since the chip's LVS extracts them from the GDS.
if { $kind == "verilog" } {
  write_verilog -include_pwr_gnd $view
  exit
}

# -----------------------------------------------------------------------------
# Timing of one corner
# -----------------------------------------------------------------------------

foreach lib $::env(STIM_VIEW_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(STIM_VIEW_SDC)
set_propagated_clock [all_clocks]

set parasitics $::env(STIM_VIEW_PARASITICS)
if { $parasitics == "placement" } {
  source $::env(STIM_VIEW_RC)
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}

if { $kind == "sdc" } {
  write_sdc -no_timestamp $view
  exit
}

# A driving cell on the clock port would enter every clock-to-output arc of the
# model. Without one, the port has no slew.
set clock_slew [get_property [get_ports clk] slew_max]
if { $clock_slew > 0 } {
  puts "Error: clk has a slew of $clock_slew ns, so its driving cell is still set"
  exit 1
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(STIM_VIEW_NAME) -cell_name stim $view

# -----------------------------------------------------------------------------
# Port timing for the view check
# -----------------------------------------------------------------------------

# The model leaves out the clock uncertainty and the derates. Each port is
# reported in the model's own terms from the clk pin, then with the derates.
# A setup arc is the period less the input's start and the path's slack.
proc port_rows { label } {
  set rows {}
  set period [get_property [get_clocks clk] period]
  foreach port [get_ports {row_* pat_* rb_*}] {
    set name [get_full_name $port]
    set input [expr { [get_property $port direction] == "input" }]
    foreach edge {rise fall} {
      if { $input } {
        set ends [find_timing_paths -${edge}_from $port -path_delay max]
      } else {
        set ends [find_timing_paths -${edge}_to $port -path_delay max]
      }
      if { [llength $ends] == 0 } {
        lappend rows "[expr { $input ? "setup" : "output" }] $name $edge $label none"
        continue
      }
      set end [lindex $ends 0]
      set points [get_property $end points]
      if { $input } {
        set start [get_property [lindex $points 0] arrival]
        set value [expr { $period - $start - [get_property $end slack] }]
        lappend rows [format "setup %s %s %s %.5f" $name $edge $label $value]
      } else {
        set arrival [get_property [lindex $points end] arrival]
        lappend rows [format "output %s %s %s %.5f" $name $edge $label $arrival]
      }
    }
  }
  return $rows
}

set_clock_uncertainty -setup 0.0 [all_clocks]
set derated [port_rows derated]
unset_timing_derate
set model [port_rows model]

set report [open $::env(STIM_VIEW_TIMING) w]
puts $report "corner $::env(STIM_VIEW_CORNER)"
puts $report "parasitics $parasitics"
foreach row [concat $model $derated] {
  puts $report $row
}
puts $report "end [expr { [llength $model] + [llength $derated] }]"
close $report
