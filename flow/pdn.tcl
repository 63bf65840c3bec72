# =============================================================================
# pdn.tcl
# Power grid: met1 rails, met4 straps, met5 supply pins
# =============================================================================

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Standard cell grid
# -----------------------------------------------------------------------------

# The met5 straps continue the chip grid and are the block's supply pins. Each
# net has one strap every 54.4 um (20 rows), the two nets 27.2 um apart.
set met5_width  3.2
set met5_pitch  54.4
set met5_offset 13.6

define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset \
  -spacing [expr {$met5_pitch / 2 - $met5_width}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------

# The rings on met3 and met4 lie inside obstructions, so they are reached only by
# via4 from the met5 straps that cross the ring bars. The halo keeps the met4
# straps of the core grid clear of the macro edges.
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} \
  -halo {5.0 5.0 5.0 5.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
