# =============================================================================
# tapcell.tcl
# Well taps, rows cut around the macro halos
# =============================================================================

# Rows shorter than 14 um would get no tap, so they are removed.
tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x 15 \
  -halo_width_y 15 \
  -row_min_width 14
