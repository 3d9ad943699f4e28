# Macro placement

# Data flows west to east along the strip. Each row gives the wrapper
# instance, the core edge that the macro sits on, its orientation and its
# west end as a fraction of the core width. The fakerams lie on their side
# with their pin edges north or south. The regfiles stand upright: the
# pyramid buffers and the two grid-buffer columns face each other across
# the logic that reads them, and the heat buffer faces the suppression
# logic east of it.
set macro_plan {
  u_lb_half     north  MY    0.000
  u_lb_quarter  north  R0    0.063
  u_lb_grid0    north  MY    0.1168
  u_lb_grid2    south  MY    0.1168
  u_lb_grid1    north  R0    0.2299
  u_lb_grid3    south  R0    0.2299
  u_fmap0       north  R90   0.315
  u_fmap1       south  R270  0.315
  u_wbank0      north  R90   0.645
  u_wbank1      south  R270  0.645
  u_lb_heat     south  MY    0.7897
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]

# Find each macro by its wrapper's instance name
proc find_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${wrapper}.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "macro placement: [llength $found] macros match $wrapper, expected one"
  }
  return [lindex $found 0]
}

# First signal pin of a macro, as placed
proc first_signal_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return [$iterm getBBox]
    }
  }
  utl::error FLW 902 "macro placement: [$inst getName] has no signal pin"
}

# Origin and step of a layer's routing tracks along one axis
proc track_grid {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set pattern [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}]
  lassign $pattern origin count step
  return [list $origin $step]
}

# Place each macro flush with its edge
foreach {wrapper edge orientation fraction} $macro_plan {
  set inst [find_macro $wrapper]
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {$orientation in {R90 R270 MXR90 MYR90}} {
    lassign [list $height $width] width height
  }
  set x [expr {$core_left + $fraction * $core_width}]
  if {$edge eq "north"} {
    set y [expr {$core_top - $height}]
  } else {
    set y $core_bottom
  }

  # Upright macros go on track with place_macro. Its checks take the
  # unrotated size, so macros on their side are placed directly, with x on
  # the M5 pitch, over which their pins are reached.
  if {$orientation in {R90 R270 MXR90 MYR90}} {
    set pitch [[[ord::get_db_tech] findLayer M5] getPitch]
    set x_dbu [expr {int(round($x * $dbu / $pitch)) * $pitch}]
    $inst setOrient $orientation
    $inst setLocation $x_dbu [expr {int(round($y * $dbu))}]
    $inst setPlacementStatus LOCKED
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  }

  # Snapping to the tracks may push the macro past the core edge: move it
  # back inward by whole M4 pitches, which keeps its pins on the tracks
  set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
  set box [$inst getBBox]
  set overshoot [expr {max([$box yMax] - [$core yMax], [$core yMin] - [$box yMin], 0)}]
  if {$overshoot > 0} {
    set shift [expr {int(ceil(double($overshoot) / $pitch)) * $pitch}]
    lassign [$inst getOrigin] origin_x origin_y
    $inst setPlacementStatus PLACED
    $inst setOrigin $origin_x [expr {$edge eq "north" ? $origin_y - $shift : $origin_y + $shift}]
    $inst setPlacementStatus LOCKED
  }
  # Move the macro inward until its pins sit on the routing tracks: each
  # pin centre on an M4 track, and for a macro on its side on an M5 track
  # as well. The pins of a macro share one pitch, so the first one decides.
  # Off-track pins on a turned macro left the router without a path to
  # them (DRT-0255).
  set pin_box [first_signal_pin $inst]
  set centre_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set centre_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lassign [track_grid M4 y] origin step
  set below [expr {$origin + int(floor(double($centre_y - $origin) / $step)) * $step}]
  set shift_y [expr {$edge eq "north" ? $below - $centre_y : ($below == $centre_y ? 0 : $below + $step - $centre_y)}]
  set shift_x 0
  if {$orientation in {R90 R270 MXR90 MYR90}} {
    lassign [track_grid M5 x] origin step
    set nearest [expr {$origin + int(round(double($centre_x - $origin) / $step)) * $step}]
    set shift_x [expr {$nearest - $centre_x}]
  }
  lassign [$inst getOrigin] origin_x origin_y
  $inst setPlacementStatus PLACED
  $inst setOrigin [expr {$origin_x + $shift_x}] [expr {$origin_y + $shift_y}]
  $inst setPlacementStatus LOCKED

  set box [$inst getBBox]
  puts [format "macro: %-36s %-5s %-5s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] $edge \
    [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Every macro is placed now. The flow's macro placer runs next and would
# reject the 256x128 banks, which are taller than the core until they are
# turned on their side, so it is stood down for this step.
rename rtl_macro_placer flow_rtl_macro_placer
proc rtl_macro_placer {args} {
  puts "macro: all macros placed by script, macro placer skipped"
}
