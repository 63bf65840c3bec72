# =============================================================================
# pre_final_report.tcl
# Net names clear of instance names
# =============================================================================

# A Verilog netlist cannot hold a net and an instance of the same name, and
# the clock-tree edits named each SRAM tap's output net after the tap. Such a
# net gets the suffix _net before the final netlist is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] != "NULL" } {
    $net rename "${name}_net"
    incr renamed
  }
}
utl::info FLW 964 "Renamed $renamed nets that shared an instance's name."
