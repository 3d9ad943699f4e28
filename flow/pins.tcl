# Pin placement

# The pixel stream enters on the north edge above the pyramid, the
# candidates leave on the south edge below the suppression unit, the ring
# passes through the east edge and the scan ports sit on the west edge,
# below the pyramid buffers. The clock and reset enter at the middle of the
# north edge, where the clock trunk starts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

proc span {edge from to} {
  return [format "%s:%.2f-%.2f" $edge $from $to]
}

set_io_pin_constraint -pin_names {pix_*} -region [span top [expr {0.02 * $width}] [expr {0.20 * $width}]]
set_io_pin_constraint -pin_names {clk rst_n} -region [span top [expr {0.48 * $width}] [expr {0.52 * $width}]]
set_io_pin_constraint -pin_names {cand_*} -region [span bottom [expr {0.80 * $width}] [expr {0.97 * $width}]]
set_io_pin_constraint -pin_names {ring_*} -region [span right [expr {0.10 * $height}] [expr {0.90 * $height}]]
set_io_pin_constraint -pin_names {scan_*} -region [span left [expr {0.05 * $height}] [expr {0.45 * $height}]]
