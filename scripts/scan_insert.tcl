# =============================================================================
# scan_insert.tcl
# Scan flop swap and chain stitching by location
# =============================================================================

# Scan twin of each flop master of the approved list
set ::scan_twin {
  dfxtp_1 sdfxtp_1  dfxtp_2 sdfxtp_2  dfxtp_4 sdfxtp_4
  dfrtp_1 sdfrtp_1  dfrtp_2 sdfrtp_2  dfrtp_4 sdfrtp_4
  dfstp_1 sdfstp_1  dfstp_2 sdfstp_2  dfstp_4 sdfstp_4
  dfrtn_1 sdfrtn_1  dfxbp_1 sdfxbp_1  dfxbp_2 sdfxbp_2
  dfrbp_1 sdfrbp_1  dfrbp_2 sdfrbp_2  dfsbp_1 sdfsbp_1
  dfsbp_2 sdfsbp_2  dfbbp_1 sdfbbp_1  dfbbn_1 sdfbbn_1
  dfbbn_2 sdfbbn_2
}
set ::cell_prefix sky130_fd_sc_hd__
set ::lockup_master sky130_fd_sc_hd__dlxtn_1
set ::scan_buffer_master sky130_fd_sc_hd__buf_2

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------

proc scan_swap_flops { } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  if { $scan_enable == "NULL" } {
    utl::error FLW 910 "scan_en has no net."
  }
  set twins [dict create]
  foreach {flop twin} $::scan_twin {
    dict set twins $::cell_prefix$flop $::cell_prefix$twin
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![dict exists $twins $master] } {
      if { [string match "${::cell_prefix}*df*" $master] && ![string match "${::cell_prefix}sdf*" $master] } {
        utl::error FLW 911 "Flop [$inst getName] is a $master, which has no scan twin."
      }
      continue
    }
    set twin [$db findMaster [dict get $twins $master]]
    if { $twin == "NULL" } {
      utl::error FLW 912 "Scan master [dict get $twins $master] is not loaded."
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" } {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
  }
  utl::info FLW 913 "Swapped $swapped flops for their scan twins."
}

# -----------------------------------------------------------------------------
# Clock domains
# -----------------------------------------------------------------------------

# Root clock port of a clock pin, traced back through gates, buffers and inverters
proc scan_clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { $net == "NULL" } {
      return ""
    }
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match "*dlclkp*" $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {__(clk)?(buf|inv)_\d+$} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

# Instance name as the timer prints it, without the escapes of the database
proc plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

proc scan_flops { } {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match "${::cell_prefix}sdf*" [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }
  return $flops
}

# A direct link keeps two flops side by side in a chain only where they stand
# within this distance (um) of each other. The readback stages feed each other
# across the die once they stand at their pins: linked, every pair sent the
# chain back across both macro rows (112 such links in sixth-pass-b).
set ::scan_link_reach 100.0

proc scan_near { a b } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$a getLocation] xa ya
  lassign [$b getLocation] xb yb
  return [expr { abs($xa - $xb) + abs($ya - $yb) <= $::scan_link_reach * $dbu }]
}

# Units that must stay together and in order: the stages of a synchronizer
# (register array 'stages') and flops whose output feeds only the next flop's D
# and that stand close to it.
proc scan_units { flops } {
  set root [dict create]
  set next [dict create]
  set has_previous [dict create]
  foreach flop $flops {
    set name [$flop getName]
    if { [regexp {^(.*\.stages)\[(\d+)\]_reg$} [plain_name $flop] -> array index] } {
      dict lappend root $array [list $index $flop]
      dict set has_previous $name 1
      continue
    }
  }

  # Synchronizer groups in stage order
  set units {}
  set grouped [dict create]
  dict for {array members} $root {
    set unit {}
    foreach member [lsort -integer -index 0 $members] {
      lappend unit [lindex $member 1]
      dict set grouped [[lindex $member 1] getName] 1
    }
    lappend units $unit
  }

  # Direct shift links
  foreach flop $flops {
    if { [dict exists $grouped [$flop getName]] } {
      continue
    }
    set net [[$flop findITerm Q] getNet]
    if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set loads [$net getITerms]
    if { [llength $loads] != 2 } {
      continue
    }
    foreach load $loads {
      set inst [$load getInst]
      if { $inst == $flop } {
        continue
      }
      if { [[$load getMTerm] getName] == "D" && [string match "${::cell_prefix}sdf*" [[$inst getMaster] getName]]
           && ![dict exists $grouped [$inst getName]] && [scan_near $flop $inst] } {
        dict set next [$flop getName] $inst
        dict set has_previous [$inst getName] 1
      }
    }
  }
  foreach flop $flops {
    set name [$flop getName]
    if { [dict exists $grouped $name] || [dict exists $has_previous $name] } {
      continue
    }
    set unit [list $flop]
    while { [dict exists $next $name] && [llength $unit] < 64 } {
      set flop [dict get $next $name]
      set name [$flop getName]
      lappend unit $flop
    }
    lappend units $unit
  }

  # Flops left over by a loop or a long run start units of their own
  set covered [dict create]
  foreach unit $units {
    foreach flop $unit {
      dict set covered [$flop getName] 1
    }
  }
  foreach flop $flops {
    set name [$flop getName]
    if { [dict exists $covered $name] } {
      continue
    }
    set unit {}
    while { ![dict exists $covered $name] && [llength $unit] < 64 } {
      lappend unit $flop
      dict set covered $name 1
      if { ![dict exists $next $name] } {
        break
      }
      set flop [dict get $next $name]
      set name [$flop getName]
    }
    lappend units $unit
  }
  return $units
}

# Vertical spans of the macro rows, halos included, merged
proc scan_macro_spans { } {
  set block [ord::get_db_block]
  set halo [expr { 15 * [$block getDbUnitsPerMicron] }]
  set spans {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" } {
      set box [$inst getBBox]
      lappend spans [list [expr { [$box yMin] - $halo }] [expr { [$box yMax] + $halo }]]
    }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if { [llength $merged] && $low <= [lindex $merged end 1] } {
      lset merged end 1 [expr { max([lindex $merged end 1], $high) }]
    } else {
      lappend merged $span
    }
  }
  return $merged
}

# A flop inside a macro row's span (in a channel or an edge strip) is ordered
# as if it stood at the row's nearer edge, so that each band's flops follow one
# another and a chain crosses a macro row only between bands. Strips of the
# serpentine that ran through the rows sent it across the macros and back.
proc scan_band_y { y spans } {
  foreach span $spans {
    lassign $span low high
    if { $y > $low && $y < $high } {
      return [expr { $y - $low < $high - $y ? $low : $high }]
    }
  }
  return $y
}

# Serpentine order over horizontal strips of the core
proc scan_serpentine { units strip } {
  set spans [scan_macro_spans]
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set y [scan_band_y $y $spans]
    set row [expr { int($y / $strip) }]
    set key [expr { $row % 2 == 0 ? $x : -$x }]
    lappend keyed [list $row $key $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Cuts a list of {root flop may_end_here} into chain_count chains of the
# floor or the ceiling of the mean, each ending where may_end_here is set;
# returns each chain as a list of {root {flop}} items. Where no such end lies
# at either length, the nearest one is taken and a warning given.
proc scan_balanced_cuts { flat chain_count } {
  set total [llength $flat]
  set low [expr { $total / $chain_count }]
  set high [expr { $low + ($total % $chain_count ? 1 : 0) }]
  set chains {}
  set start 0
  for { set index 0 } { $index < $chain_count } { incr index } {
    set left [expr { $chain_count - $index - 1 }]
    set remaining [expr { $total - $start }]
    if { $left == 0 } {
      set length $remaining
    } else {
      set length ""
      foreach candidate [list $high $low] {
        set rest [expr { $remaining - $candidate }]
        if { $rest < $left * $low || $rest > $left * $high } {
          continue
        }
        if { [lindex $flat [expr { $start + $candidate - 1 }] 2] } {
          set length $candidate
          break
        }
      }
      if { $length == "" } {
        for { set step 1 } { $length == "" && $step < $remaining } { incr step } {
          foreach candidate [list [expr { $low - $step }] [expr { $high + $step }]] {
            if { $candidate > 0 && $candidate < $remaining
                 && [lindex $flat [expr { $start + $candidate - 1 }] 2] } {
              set length $candidate
              break
            }
          }
        }
        if { $length == "" } {
          utl::error FLW 986 "Chain $index: no place to end it."
        }
        utl::warn FLW 985 "Chain $index: no end within one of the mean, $length flops."
      }
    }
    set chain {}
    foreach item [lrange $flat $start [expr { $start + $length - 1 }]] {
      lappend chain [list [lindex $item 0] [list [lindex $item 1]]]
    }
    lappend chains $chain
    incr start $length
  }
  return $chains
}

# Chains by location: units in clock domains, APB clock first, each domain in
# serpentine order, cut into chain_count chains of balanced length
proc scan_order { chain_count } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops [scan_flops]
  set units [scan_units $flops]

  # Domains, APB clock first, so that a chain changes clock at most once
  set domains [dict create]
  foreach unit $units {
    set root [scan_clock_root [[lindex $unit 0] findITerm CLK]]
    if { $root == "" } {
      utl::error FLW 914 "No clock port found for [[lindex $unit 0] getName]."
    }
    foreach flop $unit {
      if { [scan_clock_root [$flop findITerm CLK]] != $root } {
        utl::error FLW 915 "Flops of one unit on two clocks: [$flop getName]."
      }
    }
    dict lappend domains $root $unit
  }
  set order [lsort [dict keys $domains]]
  if { [lsearch $order clk] >= 0 } {
    set order [concat [lsearch -all -inline -not $order clk] clk]
  }
  set sequence {}
  foreach root $order {
    foreach unit [scan_serpentine [dict get $domains $root] [expr { 40 * $dbu }]] {
      lappend sequence [list $root $unit]
    }
  }

  # Balanced cuts
  # Every chain holds the floor or the ceiling of the mean. A chain may end
  # after any flop but a synchronizer's earlier stages, whose units stay whole
  # so that no chain ends on a first stage. Cuts on unit boundaries alone left
  # fifth-pass-d's chains 616 to 619 flops long, where the limit is one apart.
  set total [llength $flops]
  set flat {}
  foreach item $sequence {
    lassign $item root unit
    set synchronizer [regexp {\.stages\[\d+\]_reg$} [plain_name [lindex $unit 0]]]
    set last [expr { [llength $unit] - 1 }]
    set position 0
    foreach flop $unit {
      lappend flat [list $root $flop [expr { !$synchronizer || $position == $last }]]
      incr position
    }
  }
  set chains [scan_balanced_cuts $flat $chain_count]
  if { [llength $chains] != $chain_count } {
    utl::error FLW 916 "Built [llength $chains] chains, not $chain_count."
  }
  return $chains
}

# Connects the chains: each starts on its head net (scan_in's net on the first
# stitch), ends in scan_out_buffer_N onto scan_out[N], and has a lockup latch
# where it changes clock. keep_enables leaves SCE on the nets it is on (the
# scan enable's buffer tree once that is built).
proc scan_connect { chains chain_file heads keep_enables } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set chain_count [llength $chains]
  set total 0
  foreach chain $chains {
    foreach item $chain {
      incr total [llength [lindex $item 1]]
    }
  }
  set scan_enable [[$block findBTerm scan_en] getNet]
  set lockup [$db findMaster $::lockup_master]
  set buffer [$db findMaster $::scan_buffer_master]
  file mkdir [file dirname $chain_file]
  set report [open $chain_file w]
  puts $report "# chain position instance clock kind"
  set lockups 0
  for { set index 0 } { $index < $chain_count } { incr index } {
    set previous_net [lindex $heads $index]
    set previous_root ""
    set previous_clock_net ""
    set position 0
    foreach item [lindex $chains $index] {
      lassign $item root unit
      if { $previous_root != "" && $root != $previous_root } {
        # Lockup latch, open while the launching clock is low
        set latch [odb::dbInst_create $block $lockup "scan_lockup_$index"]
        set latch_net [odb::dbNet_create $block "scan_lockup_${index}_q"]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm GATE_N] connect $previous_clock_net
        [$latch findITerm Q] connect $latch_net
        # Beside the launching flop, on whose clock leaf the latch's gate
        # hangs: placed at the next flop, it stretched that leaf across the
        # clock change (575 ps of clock slew at tt in seventh-pass-a).
        lassign [$previous_flop getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        puts $report "$index $position [plain_name $latch] $previous_root lockup"
        incr position
        incr lockups
        set previous_net $latch_net
      }
      foreach flop $unit {
        [$flop findITerm SCD] connect $previous_net
        if { !$keep_enables && [[$flop findITerm SCE] getNet] != $scan_enable } {
          [$flop findITerm SCE] connect $scan_enable
        }
        set previous_net [[$flop findITerm Q] getNet]
        if { $previous_net == "NULL" } {
          set previous_net [odb::dbNet_create $block "[$flop getName]_scan_q"]
          [$flop findITerm Q] connect $previous_net
        }
        set previous_clock_net [[$flop findITerm CLK] getNet]
        set previous_flop $flop
        set kind flop
        if { [regexp {\.stages\[(\d+)\]_reg$} [plain_name $flop]] } {
          set kind stage
        }
        puts $report "$index $position [plain_name $flop] $root $kind"
        incr position
      }
      set previous_root $root
    }

    # Chain output through a buffer onto the port net, whose tie cell goes
    set last [lindex [lindex [lindex $chains $index] end] 1 end]
    lassign [$last getLocation] x y
    set out_buffer [$block findInst "scan_out_buffer_$index"]
    if { $out_buffer != "NULL" } {
      [$out_buffer findITerm A] connect $previous_net
      $out_buffer setLocation $x $y
      $out_buffer setPlacementStatus PLACED
      utl::info FLW 917 "Chain $index: $position cells."
      continue
    }
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$out_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] {
          if { [$other isOutputSignal] && [$other getNet] != "NULL" } {
            set used 1
          }
        }
        if { !$used } {
          odb::dbInst_destroy $tie
        }
      }
    }
    set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
    [$out_buffer findITerm A] connect $previous_net
    [$out_buffer findITerm X] connect $out_net
    $out_buffer setLocation $x $y
    $out_buffer setPlacementStatus PLACED
    utl::info FLW 917 "Chain $index: $position cells."
  }
  close $report
  utl::info FLW 918 "Stitched $total flops into $chain_count chains with $lockups lockup latches."
}

# First stitch, on a rough placement
proc scan_stitch { chain_count chain_file } {
  set block [ord::get_db_block]
  set heads {}
  for { set index 0 } { $index < $chain_count } { incr index } {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      [$block findBTerm "scan_in\[$index\]"] connect $net
    }
    lappend heads $net
  }
  scan_connect [scan_order $chain_count] $chain_file $heads 0
}

# Chains in the order of the flops' places after the last global placement
# and the moves that follow it. The first stitch follows a rough placement:
# in sixth-pass-b 459 of its 4,920 links ran from one band to another across a
# macro row, where the flops' final places needed a few per chain. Each chain
# keeps its head net (scan_in's net, behind its port buffer by now) and its
# output buffer; lockup latches are built again, and buffers left driving no
# scan input are removed.
proc scan_restitch { chain_count chain_file } {
  set block [ord::get_db_block]
  set heads {}
  set handle [open $chain_file]
  set firsts [dict create]
  while { [gets $handle line] >= 0 } {
    if { [string match "#*" $line] } {
      continue
    }
    lassign $line index position name
    if { $position == 0 } {
      dict set firsts $index $name
    }
  }
  close $handle
  # The chain file gives the names as the timer prints them.
  set by_name [dict create]
  foreach flop [scan_flops] {
    dict set by_name [plain_name $flop] $flop
  }
  for { set index 0 } { $index < $chain_count } { incr index } {
    if { ![dict exists $firsts $index] } {
      utl::error FLW 987 "Chain $index has no first cell in $chain_file."
    }
    set first "NULL"
    if { [dict exists $by_name [dict get $firsts $index]] } {
      set first [dict get $by_name [dict get $firsts $index]]
    }
    if { $first == "NULL" } {
      utl::error FLW 987 "First cell [dict get $firsts $index] of chain $index is not in the block."
    }
    set net [[$first findITerm SCD] getNet]
    if { $net == "NULL" } {
      utl::error FLW 987 "First cell [dict get $firsts $index] of chain $index has no scan input."
    }
    lappend heads $net
  }
  set spans [scan_macro_spans]
  set before [scan_band_crossings $spans]
  foreach inst [$block getInsts] {
    if { [string match "scan_lockup_*" [$inst getName]] } {
      set net [[$inst findITerm Q] getNet]
      odb::dbInst_destroy $inst
      if { $net != "NULL" } {
        odb::dbNet_destroy $net
      }
    }
  }
  set candidates {}
  foreach flop [scan_flops] {
    set net [[$flop findITerm SCD] getNet]
    if { $net != "NULL" } {
      lappend candidates [$net getName]
    }
    [$flop findITerm SCD] disconnect
  }
  scan_connect [scan_order $chain_count] $chain_file $heads 1

  # Buffers whose only loads were scan inputs, and the buffers before them
  set removed 0
  set candidates [lsort -unique $candidates]
  while { [llength $candidates] } {
    set net [$block findNet [lindex $candidates 0]]
    set candidates [lrange $candidates 1 end]
    if { $net == "NULL" || [llength [$net getBTerms]] } {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads || $driver == "" || ![regexp {__buf_\d+$} [[$driver getMaster] getName]] } {
      continue
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if { $upstream != "NULL" } {
      lappend candidates [$upstream getName]
    }
  }
  set after [scan_band_crossings $spans]
  utl::info FLW 988 "Restitched by final places: $before scan links across a macro row before, $after after;\
    $removed buffers left without loads removed."
}

# Scan links whose ends lie on two sides of a macro row
proc scan_band_crossings { spans } {
  set count 0
  foreach flop [scan_flops] {
    set net [[$flop findITerm SCD] getNet]
    if { $net == "NULL" } {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      continue
    }
    lassign [$driver getLocation] x0 y0
    lassign [$flop getLocation] x1 y1
    set low [expr { min([scan_band_y $y0 $spans], [scan_band_y $y1 $spans]) }]
    set high [expr { max([scan_band_y $y0 $spans], [scan_band_y $y1 $spans]) }]
    foreach span $spans {
      if { $low <= [lindex $span 0] && $high >= [lindex $span 1] } {
        incr count
        break
      }
    }
  }
  return $count
}

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------

# Groups of at most 'fanout' items ({x y payload}) by median cuts across the
# longer side
proc scan_split { items fanout } {
  if { [llength $items] <= $fanout } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $items]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [scan_split [lrange $sorted 0 [expr { $half - 1 }]] $fanout] \
                 [scan_split [lrange $sorted $half end] $fanout]]
}

# A placed buffer tree for a high-fanout net, built bottom-up by location.
# Left to repair, such a net becomes one long chain of buffers.
proc scan_buffer_tree { net fanout } {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster $::scan_buffer_tree_master]
  set items {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend items [list $x $y $iterm]
  }
  set sinks [llength $items]
  set level 0
  set count 0
  set base [string map {\\ {} [ _ ] _ . _} [$net getName]]
  while { [llength $items] > $fanout } {
    incr level
    set next {}
    foreach group [scan_split $items $fanout] {
      set xs [lmap item $group { lindex $item 0 }]
      set ys [lmap item $group { lindex $item 1 }]
      set x [expr { int(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2) }]
      set y [expr { int(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2) }]
      set name "fanout_${base}_${level}_[incr count]"
      set inst [odb::dbInst_create $block $buffer $name]
      set out [odb::dbNet_create $block "${name}_x"]
      [$inst findITerm X] connect $out
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $out
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend next [list $x $y [$inst findITerm A]]
    }
    set items $next
  }
  foreach item $items {
    [lindex $item 2] connect $net
  }
  utl::info FLW 919 "Buffer tree of [$net getName]: $sinks sinks, $level levels, $count buffers."
}

# Trees for every signal net above 'limit' loads; clock nets are left to the
# clock tree.
proc scan_fanout_trees { limit fanout } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] <= $limit } {
      continue
    }
    set clock 0
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getSigType] == "CLOCK" } {
        set clock 1
        break
      }
    }
    if { !$clock } {
      lappend nets $net
    }
  }
  foreach net $nets {
    scan_buffer_tree $net $fanout
  }
}
set ::scan_buffer_tree_master sky130_fd_sc_hd__buf_8
