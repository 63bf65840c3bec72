# =============================================================================
# buffer_chains.tcl
# Chains of setup-repair buffers taken out again
# =============================================================================

# Setup repair after the tree left 29 buf_1 in series, all within 30 um, between
# u_catch_scheduler._0916_ and one input of _1004_ (fifth-pass-d). Hold slack
# through them was 6.95 ns at ss, so they fixed no hold miss, and at sign-off
# they stood on the catch scheduler's worst paths with 5.9 ns of delay. With
# SKIP_BUFFER_REMOVAL no later repair may take them out. A chain here is a
# repair buffer ("rebuffer" in its name) whose input net has one load and is
# driven by another repair buffer; every link after the first is removed, and
# the first keeps the load that it isolated.
proc stim_buffer_chain_links { } {
  set block [ord::get_db_block]
  set links {}
  set longest 0
  set heads 0
  foreach inst [$block getInsts] {
    if { ![string match rebuffer* [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm A] getNet]
    if { $net == "NULL" } {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 1 && [llength [$net getBTerms]] == 0 && $driver != ""
         && [string match rebuffer* [$driver getName]] } {
      lappend links [$inst getName]
    }
  }
  return $links
}

proc stim_remove_buffer_chains { } {
  set links [stim_buffer_chain_links]
  if { [llength $links] == 0 } {
    utl::info FLW 981 "No chains of repair buffers."
    return 0
  }
  # remove_buffers with no names strips every buffer of the design, the clock
  # tree too, so the list is never empty here.
  remove_buffers {*}$links
  set left [llength [stim_buffer_chain_links]]
  utl::info FLW 981 "Removed [llength $links] chained repair buffers; $left chained ones left."
  if { $left > 0 } {
    utl::warn FLW 982 "$left repair buffers are still chained after the removal."
  }
  return [llength $links]
}
