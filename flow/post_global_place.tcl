# =============================================================================
# post_global_place.tcl
# SRAM flops and drivers beside their pins
# =============================================================================

# Middle-band and north-band units first, so that the moves below and the ways round the
# macros see them where they will stand.
source $::env(STIM_ROOT)/flow/bands.tcl
stim_middle_band_strays
stim_north_band_strays
stim_engine_trees

# Hooks run inside a procedure, and beside_pin reads these two.
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set block $::block
set dbu $::dbu
set halo [expr { 15 * $dbu }]
set reach [expr { 100 * $dbu }]
set drive_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]

# Lower-left corner of a cell of the given size just outside the halo, off the
# macro face that holds the pin
proc beside_pin { macro iterm gap { width 0 } { height 0 } } {
  set box [$macro getBBox]
  set pin [$iterm getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set distance [dict create \
    west [expr { $x - [$box xMin] }] east [expr { [$box xMax] - $x }] \
    south [expr { $y - [$box yMin] }] north [expr { [$box yMax] - $y }]]
  set face [lindex [lsort -integer -stride 2 -index 1 $distance] 0]
  switch $face {
    west  { set x [expr { [$box xMin] - $gap - $width }] }
    east  { set x [expr { [$box xMax] + $gap }] }
    south { set y [expr { [$box yMin] - $gap - $height }] }
    north { set y [expr { [$box yMax] + $gap }] }
  }
  set core [$::block getCoreArea]
  set x [expr { max([$core xMin], min([$core xMax] - 10 * $::dbu, $x)) }]
  set y [expr { max([$core yMin], min([$core yMax] - 3 * $::dbu, $y)) }]
  return [list $x $y $face]
}

# -----------------------------------------------------------------------------
# Flops that drive SRAM inputs
# -----------------------------------------------------------------------------

# Every SRAM input comes straight from a flop. Where that flop serves only SRAM
# pins close together, it is moved beside them, so that the wire across a macro
# row (for a pin on the far face) lies before the flop and has a full cycle.
set moved 0
set faces [dict create]
set moved_flops [dict create]
foreach macro [$block getInsts] {
  if { [[$macro getMaster] getType] != "BLOCK" } {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { [$iterm getSigType] != "SIGNAL" || ![$iterm isInputSignal] || $net == "NULL" } {
      continue
    }
    if { [string match "clk*" [[$iterm getMTerm] getName]] } {
      continue
    }
    set driver ""
    set loads {}
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      } else {
        lappend loads $other
      }
    }
    if { $driver == "" || ![string match "*__sdf*" [[$driver getMaster] getName]] } {
      continue
    }
    set points {}
    set own_input [[$driver findITerm D] getNet]
    foreach load $loads {
      set owner [$load getInst]
      # The scan path and the flop's own hold mux do not count as loads.
      if { [[$load getMTerm] getName] == "SCD" } {
        continue
      }
      set feeds_back 0
      foreach output [$owner getITerms] {
        if { [$output isOutputSignal] && [$output getNet] == $own_input } {
          set feeds_back 1
        }
      }
      if { $feeds_back } {
        continue
      }
      if { [[$owner getMaster] getType] != "BLOCK" } {
        set points {}
        break
      }
      set master [$driver getMaster]
      lappend points [beside_pin $owner $load [expr { $halo + 4 * $dbu }] [$master getWidth] [$master getHeight]]
    }
    if { [llength $points] == 0 } {
      continue
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    if { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $reach
         || [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $reach } {
      continue
    }
    set x [expr { ([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2 }]
    set y [expr { ([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2 }]
    if { ![dict exists $moved_flops [$driver getName]] } {
      dict set moved_flops [$driver getName] 1
      $driver setLocation [expr { int($x) }] [expr { int($y) }]
      incr moved
      dict incr faces "[$macro getName] [lindex [lindex $points 0] 2]"
    }
  }
}
dict for {key count} $faces {
  utl::info FLW 920 "Flops beside $key face: $count"
}
utl::info FLW 921 "Moved $moved SRAM input flops beside their pins."

# -----------------------------------------------------------------------------
# Address and mask drivers
# -----------------------------------------------------------------------------

# The 40 ps slew limit of these pins is met as nearly as the library allows by a
# buf_8 at each pin. Its output net holds that pin alone.
set buffers 0
foreach macro [$block getInsts] {
  if { [[$macro getMaster] getType] != "BLOCK" } {
    continue
  }
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if { ![regexp {^(addr0|addr1|wmask0)} $pin] || $net == "NULL" } {
      continue
    }
    set name "sram_drive_[incr buffers]"
    set buffer [odb::dbInst_create $block $drive_master $name]
    set pin_net [odb::dbNet_create $block "${name}_x"]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net
    $iterm connect $pin_net
    lassign [beside_pin $macro $iterm [expr { $halo + 2 * $dbu }] [$drive_master getWidth] \
      [$drive_master getHeight]] x y
    $buffer setLocation [expr { int($x) }] [expr { int($y) }]
    $buffer setPlacementStatus PLACED
  }
}
# The pin net stays as it is, the buffer may still be sized up.
set_dont_touch [get_nets sram_drive_*_x]
utl::info FLW 922 "Placed $buffers buffers at SRAM address and mask pins."

# -----------------------------------------------------------------------------
# Constant inputs
# -----------------------------------------------------------------------------

# Synthesis left a buffer behind some tie cells. Repair does not size a net
# that a constant drives, and in seventh-pass-a one such buffer held the trims'
# port 1 address bit 0 (a constant 1) for both trim SRAMs' drive buffers, 1.75
# mm apart: 0.37 pF and 1.68 ns of slew at ss. Each load of such a buffer gets
# a tie cell of its own beside it, and the buffer goes.
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
set local_ties 0
set emptied [dict create]
foreach tie [$block getInsts] {
  if { [[$tie getMaster] getName] != "sky130_fd_sc_hd__conb_1" } {
    continue
  }
  foreach level {HI LO} {
    set tie_net [[$tie findITerm $level] getNet]
    if { $tie_net == "NULL" } {
      continue
    }
    foreach iterm [$tie_net getITerms] {
      set buffer [$iterm getInst]
      if { ![$iterm isInputSignal] || ![regexp {__buf_\d+$} [[$buffer getMaster] getName]] } {
        continue
      }
      set out [[$buffer findITerm X] getNet]
      if { $out == "NULL" || [llength [$out getBTerms]] } {
        continue
      }
      foreach load [$out getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        set name "constant_tie_[incr local_ties]"
        set local [odb::dbInst_create $block $tie_master $name]
        set local_net [odb::dbNet_create $block "${name}_x"]
        [$local findITerm $level] connect $local_net
        $load disconnect
        $load connect $local_net
        lassign [[$load getInst] getLocation] x y
        $local setLocation $x $y
        $local setPlacementStatus PLACED
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
      dict set emptied [$tie getName] $tie
    }
  }
}
dict for {name tie} $emptied {
  set used 0
  foreach level {HI LO} {
    set tie_net [[$tie findITerm $level] getNet]
    if { $tie_net != "NULL" && ([llength [$tie_net getITerms]] > 1 || [llength [$tie_net getBTerms]]) } {
      set used 1
    }
  }
  if { !$used } {
    foreach level {HI LO} {
      set tie_net [[$tie findITerm $level] getNet]
      if { $tie_net != "NULL" } {
        odb::dbNet_destroy $tie_net
      }
    }
    odb::dbInst_destroy $tie
  }
}
utl::info FLW 990 "Gave $local_ties loads of buffered constants a tie cell of their own."

# -----------------------------------------------------------------------------
# SRAM data outputs
# -----------------------------------------------------------------------------

# The macro outputs drive at most 27.56 fF in their Liberty. A net whose only
# load is a flop's D pin takes that flop beside the pin. Any other net gets a
# buf_4 at the pin, whose output takes the old loads.
set output_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set output_counts [dict create]
set output_flops 0
set output_buffers 0
foreach macro [$block getInsts] {
  if { [[$macro getMaster] getType] != "BLOCK" } {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { [$iterm getSigType] != "SIGNAL" || ![$iterm isOutputSignal] || $net == "NULL" } {
      continue
    }
    set loads {}
    foreach other [$net getITerms] {
      if { $other != $iterm } {
        lappend loads $other
      }
    }
    if { [llength $loads] == 0 && [llength [$net getBTerms]] == 0 } {
      continue
    }
    set load [lindex $loads 0]
    if { [llength $loads] == 1 && [llength [$net getBTerms]] == 0 && [[$load getMTerm] getName] == "D"
         && [regexp {__s?df} [[[$load getInst] getMaster] getName]] } {
      set flop [$load getInst]
      set master [$flop getMaster]
      lassign [beside_pin $macro $iterm [expr { $halo + 4 * $dbu }] [$master getWidth] [$master getHeight]] \
        x y face
      $flop setLocation [expr { int($x) }] [expr { int($y) }]
      dict incr output_counts "[$macro getName] $face flops"
      incr output_flops
      continue
    }
    set name "sram_output_[incr output_buffers]"
    set buffer [odb::dbInst_create $block $output_master $name]
    set pin_net [odb::dbNet_create $block "${name}_x"]
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm X] connect $net
    lassign [beside_pin $macro $iterm [expr { $halo + 2 * $dbu }] [$output_master getWidth] \
      [$output_master getHeight]] x y face
    $buffer setLocation [expr { int($x) }] [expr { int($y) }]
    $buffer setPlacementStatus PLACED
    dict incr output_counts "[$macro getName] $face buffers"
  }
}
set_dont_touch [get_nets -quiet sram_output_*_x]
foreach key [lsort [dict keys $output_counts]] {
  lassign $key macro face kind
  utl::info FLW 965 "SRAM output $kind beside $macro $face face: [dict get $output_counts $key]"
}
utl::info FLW 966 "Moved $output_flops SRAM output flops and placed $output_buffers output buffers at their pins."

# -----------------------------------------------------------------------------
# Readback stages and repeaters
# -----------------------------------------------------------------------------

source $::env(STIM_ROOT)/flow/place_readback.tcl

# -----------------------------------------------------------------------------
# Scan chains by the final places
# -----------------------------------------------------------------------------

# Before the ways round the macros, so that no scan link needs one it could do
# without.
source $::env(STIM_ROOT)/scripts/scan_insert.tcl
scan_restitch $::env(SCAN_CHAINS) $::env(SCAN_CHAIN_FILE)

# -----------------------------------------------------------------------------
# Ways round the macros
# -----------------------------------------------------------------------------

source $::env(STIM_ROOT)/flow/macro_detours.tcl
stim_waypoint_buffers

estimate_parasitics -placement

# New buffers join the supply nets.
global_connect
