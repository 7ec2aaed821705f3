# Doha-VPE quad cluster rows and tap cells

# Keep rows only in the strip below the PEs: the gaps between them carry the links and no cell
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_top [expr {round($::env(STRIP_TOP) * $dbu)}]
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $strip_top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "quad_taps: removed $removed rows above the strip, kept [llength [$block getRows]]"

# Place taps within 25 um of every cell, with end caps at both ends of each row
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)
