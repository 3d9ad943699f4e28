# Pin-edge blockages

# Keep a strip in front of every macro pin edge free of logic in global
# placement, for pin access and for the hold buffers that the macro inputs
# need. The blockage is soft, so repair and legalization may still use it.
set depth 4.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {round($depth * $dbu)}]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue

  # Find the edge that holds the signal pins
  set pins_box {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {$pins_box eq {}} {
      set pins_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $pins_box x1 y1 x2 y2
      set pins_box [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
  }
  lassign $pins_box pin_x1 pin_y1 pin_x2 pin_y2
  set macro [$inst getBBox]
  set left [$macro xMin]
  set bottom [$macro yMin]
  set right [$macro xMax]
  set top [$macro yMax]
  if {$pin_x2 - $pin_x1 < $pin_y2 - $pin_y1} {
    if {$pin_x1 - $left < $right - $pin_x2} {
      set edge west
      set strip [list [expr {$left - $reach}] $bottom $left $top]
    } else {
      set edge east
      set strip [list $right $bottom [expr {$right + $reach}] $top]
    }
  } else {
    if {$pin_y1 - $bottom < $top - $pin_y2} {
      set edge south
      set strip [list $left [expr {$bottom - $reach}] $right $bottom]
    } else {
      set edge north
      set strip [list $left $top $right [expr {$top + $reach}]]
    }
  }

  # Clip the strip to the core and block it softly
  lassign $strip x1 y1 x2 y2
  set x1 [expr {max($x1, [$core xMin])}]
  set y1 [expr {max($y1, [$core yMin])}]
  set x2 [expr {min($x2, [$core xMax])}]
  set y2 [expr {min($y2, [$core yMax])}]
  if {$x2 <= $x1 || $y2 <= $y1} continue
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
  puts [format "blockage: %-36s pin edge %-5s %.2f um deep" [$inst getName] $edge $depth]
}
