# =============================================================================
# unmatched_names.sdc
# Constraints naming objects that the design lacks
# =============================================================================

create_clock -name clk  -period 12.8 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

# No such unit or port exists.
set_false_path -from [get_cells u_no_such_unit.*]
set_input_delay 1.0 -clock clk [get_ports no_such_port]
