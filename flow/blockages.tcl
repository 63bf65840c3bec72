# =============================================================================
# blockages.tcl
# Soft placement blockages over the macro channels
# =============================================================================

# Global placement keeps out of a soft blockage. Legalization and repair may
# still place cells there.
proc channel_blockage { x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]]
  $blockage setSoft
  utl::info FLW 942 "Soft placement blockage over ($x0 $y0) ($x1 $y1)."
}
