# =============================================================================
# views_func.sdc
# Functional constraints of the timing views, inputs undriven
# =============================================================================

# write_timing_model counts an input's driving cell into every arc from that
# input. The chip top drives the ports with its own cells.
set input_drivers 0

source [file join [file dirname [file dirname [file normalize [info script]]]] constraints stim_func.sdc]
