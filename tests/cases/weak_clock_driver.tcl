# =============================================================================
# weak_clock_driver.tcl
# Layout copy with one clock buffer at drive 1
# =============================================================================

read_db $::env(STIM_FAULT_ODB)

# The clock buffer with the largest fanout gets the weakest approved clock buffer.
set weakest [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
set chosen ""
set fanout 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match "sky130_fd_sc_hd__clkbuf_*" [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if { $net == "NULL" || [$net getSigType] != "CLOCK" } {
    continue
  }
  set loads [llength [$net getITerms]]
  if { $loads > $fanout } {
    set chosen $inst
    set fanout $loads
  }
}
if { $chosen == "" } {
  puts "Error: no clock buffer in $::env(STIM_FAULT_ODB)"
  exit 1
}

puts "weak clock driver [$chosen getName] [[$chosen getMaster] getName] to clkbuf_1, [expr { $fanout - 1 }] loads"
$chosen swapMaster $weakest
write_db $::env(STIM_FAULT_OUT)
