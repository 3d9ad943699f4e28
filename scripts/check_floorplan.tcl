# Floorplan and scan plan check

# Holds the placed database, the floorplan database and the flow settings to
# the floorplan and scan plan. Run in openroad with CHECK_ODB (placed),
# CHECK_FLOORPLAN_ODB and CHECK_CONFIG (the flow's config.mk) set, and
# optionally CHECK_M7_POWER_LIMIT (percent of M7 over the core, default 30).
# Prints PASS or FAIL for each check and exits with 1 on any failure.

set failures 0
proc verdict {ok what} {
  global failures
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr failures
  }
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# The plan: wrapper instance, edge, orientation family and pin-edge facing.
# Every regfile stands upright with its pin edge vertical, because the 96 nm
# pins of a 64x64 regfile cannot be reached along M4 on a horizontal edge.
set macro_plan {
  u_lb_half     north  upright  east
  u_lb_quarter  north  upright  west
  u_lb_grid0    north  upright  east
  u_lb_grid1    north  upright  west
  u_lb_grid2    south  upright  east
  u_lb_grid3    south  upright  west
  u_fmap0       north  on_side  south
  u_fmap1       south  on_side  north
  u_wbank0      north  on_side  south
  u_wbank1      south  on_side  north
  u_lb_heat     south  upright  east
}
set orientations {upright {R0 R180 MX MY} on_side {R90 R270 MXR90 MYR90}}
set target_utilization 52.0
set target_aspect 5.0
set halo 2.0
set facing_channel 10.0
set array_region {0.572 0.843}
set array_density_limit 70.0
set top_signal_layer M7
set m7_power_limit [expr {[info exists ::env(CHECK_M7_POWER_LIMIT)] ? $::env(CHECK_M7_POWER_LIMIT) : 30.0}]
set chain_clocks {clk clk clk clk clk clk clk ring_clk}

foreach variable {CHECK_ODB CHECK_FLOORPLAN_ODB CHECK_CONFIG} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "FAIL input $variable is not set or missing"
    exit 1
  }
}

# Read the flow settings
set settings [dict create]
set stream [open $::env(CHECK_CONFIG)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $stream
puts "check: settings from $::env(CHECK_CONFIG)"

proc setting {key} {
  global settings
  return [expr {[dict exists $settings $key] ? [dict get $settings $key] : ""}]
}

verdict [expr {[setting FLOORPLAN_UTILIZATION] ne "" && [near [setting FLOORPLAN_UTILIZATION] [expr {$target_utilization / 100}] 0.001]}] \
  "settings: floorplan utilization [setting FLOORPLAN_UTILIZATION] (plan [expr {$target_utilization / 100}])"
verdict [expr {[setting FLOORPLAN_ASPECT] ne "" && [near [setting FLOORPLAN_ASPECT] $target_aspect 0.001]}] \
  "settings: aspect ratio [setting FLOORPLAN_ASPECT] (plan $target_aspect)"
verdict [expr {[setting MAX_ROUTING_LAYER] eq $top_signal_layer}] \
  "settings: top routing layer [setting MAX_ROUTING_LAYER] (plan $top_signal_layer)"
verdict [expr {[setting MIN_ROUTING_LAYER] in {M1 M2}}] \
  "settings: bottom routing layer [setting MIN_ROUTING_LAYER] (plan M1 or M2)"

# Utilization and outline at the floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_ODB)
puts "check: floorplan [file tail $::env(CHECK_FLOORPLAN_ODB)]"
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
verdict [near $utilization $target_utilization 2.0] \
  [format "floorplan: utilization %.1f %% of %.1f um2 (plan %.0f %%, within 2 points)" $utilization $core_area $target_utilization]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($die_aspect / $target_aspect - 1) <= 0.03}] \
  [format "floorplan: die %.3f x %.3f um, aspect %.3f (plan %.1f, within 3 %%)" [microns [$die dx]] [microns [$die dy]] $die_aspect $target_aspect]
set core_aspect [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($core_aspect / $target_aspect - 1) <= 0.03}] \
  [format "floorplan: core %.3f x %.3f um, aspect %.3f" [microns [$core dx]] [microns [$core dy]] $core_aspect]

# Power: share of M7 over the core taken by supply straps
set m7_straps 0
set m7_power_area 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
      set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
      if {$width > 0 && $height > 0} {
        incr m7_straps
        set m7_power_area [expr {$m7_power_area + [microns $width] * [microns $height]}]
      }
    }
  }
}
set m7_power_share [expr {100.0 * $m7_power_area / $core_area}]
verdict [expr {$m7_power_share <= $m7_power_limit}] \
  [format "floorplan: supply straps take %.1f %% of M7 over the core (%d shapes, %.1f um2, limit %.1f %%)" \
    $m7_power_share $m7_straps $m7_power_area $m7_power_limit]

# Switch to the placed database
read_db $::env(CHECK_ODB)
puts "check: placed [file tail $::env(CHECK_ODB)]"
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]

# Macros: names, edges, orientations, pin edges
proc pin_edge {inst} {
  set x1 {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {$x1 eq {}} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    } else {
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
    }
  }
  set macro [$inst getBBox]
  if {$x2 - $x1 < $y2 - $y1} {
    return [expr {$x1 - [$macro xMin] < [$macro xMax] - $x2 ? "west" : "east"}]
  }
  return [expr {$y1 - [$macro yMin] < [$macro yMax] - $y2 ? "south" : "north"}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] == [llength $macro_plan] / 4}] "macros: [llength $macros] placed (plan [expr {[llength $macro_plan] / 4}])"

set facing {}
set flush_dbu [expr {round(0.05 * $dbu)}]
foreach {wrapper edge family facing_edge} $macro_plan {
  set found [lmap inst $macros {expr {[string match "*${wrapper}.*" [$inst getName]] ? $inst : [continue]}}]
  if {[llength $found] != 1} {
    verdict 0 "macro $wrapper: [llength $found] instances match"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set flush [expr {$edge eq "north" ? [$core yMax] - [$box yMax] <= $flush_dbu : [$box yMin] - [$core yMin] <= $flush_dbu}]
  set pins [pin_edge $inst]
  set ok [expr {$flush && $orient in [dict get $orientations $family] && $pins eq $facing_edge}]
  verdict $ok [format "macro %-13s %-5s %-5s at x %.2f, flush %s %s, pins face %s (plan %s %s, pins %s)" \
    $wrapper $orient [$inst getPlacementStatus] [microns [$box xMin]] $edge [expr {$flush ? "yes" : "no"}] \
    $pins $edge $family $facing_edge]
  dict set facing $inst $pins
}

# Keep-outs: no row within the halo of a macro, and channels between macros
set halo_dbu [expr {round($halo * $dbu)}]
set rows_in_halo 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo_dbu && [$box xMin] - $halo_dbu < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo_dbu && [$box yMin] - $halo_dbu < [$row_box yMax]} {
      incr rows_in_halo
    }
  }
}
verdict [expr {$rows_in_halo == 0}] "keep-out: no cell row within $halo um of a macro ($rows_in_halo rows)"

set gap_faults {}
foreach inst $macros {
  foreach other $macros {
    if {[string compare [$inst getName] [$other getName]] >= 0} continue
    set a [$inst getBBox]
    set b [$other getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    set gap [microns [expr {max($gap_x, $gap_y)}]]
    set need [expr {2 * $halo}]
    set edges [list [dict get $facing $inst] [dict get $facing $other]]
    if {($gap_x >= 0 && $gap_y < 0 && $edges in {{east west} {west east}}) ||
        ($gap_y >= 0 && $gap_x < 0 && $edges in {{north south} {south north}})} {
      set need $facing_channel
    }
    if {$gap < $need} {
      lappend gap_faults [format "%s to %s: %.2f um (need %.1f)" [$inst getName] [$other getName] $gap $need]
    }
  }
}
foreach fault $gap_faults {
  puts "  $fault"
}
verdict [expr {[llength $gap_faults] == 0}] "keep-out: halos of $halo um apart, $facing_channel um channels between facing pin edges"

# Soft blockages in front of every pin edge
set blocked 0
foreach inst $macros {
  set box [$inst getBBox]
  set edge [dict get $facing $inst]
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set area [$blockage getBBox]
    set touches [switch $edge {
      north {expr {[$area yMin] == [$box yMax]}}
      south {expr {[$area yMax] == [$box yMin]}}
      east {expr {[$area xMin] == [$box xMax]}}
      west {expr {[$area xMax] == [$box xMin]}}
    }]
    if {$edge in {north south}} {
      set along [expr {[$area xMin] < [$box xMax] && [$box xMin] < [$area xMax]}]
    } else {
      set along [expr {[$area yMin] < [$box yMax] && [$box yMin] < [$area yMax]}]
    }
    if {$touches && $along} {
      incr blocked
      break
    }
  }
}
verdict [expr {$blocked == [llength $macros]}] "keep-out: soft blockage in front of $blocked of [llength $macros] pin edges"

# Density of the array region
lassign $array_region from to
set region_x1 [expr {[$core xMin] + $from * [$core dx]}]
set region_x2 [expr {[$core xMin] + $to * [$core dx]}]
set cell_area 0.0
set free_area [expr {[microns [expr {$region_x2 - $region_x1}]] * [microns [$core dy]]}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[[$inst getMaster] isBlock]} {
    set overlap [expr {min([$box xMax], $region_x2) - max([$box xMin], $region_x1)}]
    if {$overlap > 0} {
      set free_area [expr {$free_area - [microns $overlap] * [microns [$box getDY]]}]
    }
  } elseif {[string match {FILLER*} [[$inst getMaster] getName]] || [string match {DECAP*} [[$inst getMaster] getName]]} {
    continue
  } elseif {$center >= $region_x1 && $center < $region_x2 && [$inst isPlaced]} {
    set cell_area [expr {$cell_area + [microns [$box getDX]] * [microns [$box getDY]]}]
  }
}
set density [expr {100.0 * $cell_area / $free_area}]
verdict [expr {$density < $array_density_limit}] [format "array region: %.1f %% dense (plan below %.0f %%)" $density $array_density_limit]

# Pins by side
set pin_faults {}
set placed_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [llength [[lindex $bpins 0] getBoxes]] == 0} {
    lappend pin_faults "$name is not placed"
    continue
  }
  set box [$bterm getBBox]
  incr placed_pins
  set x [expr {[microns [expr {([$box xMin] + [$box xMax]) / 2}]] / $die_width}]
  set side [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" :
                  [$box xMax] == [$die xMax] ? "east" : [$box xMin] == [$die xMin] ? "west" : "inside"}]
  switch -glob $name {
    pix_* { set ok [expr {$side eq "north" && $x < 0.5}]; set want "north, west half" }
    clk - rst_n { set ok [expr {$side eq "north" && $x > 0.4 && $x < 0.6}]; set want "north, middle" }
    cand_* { set ok [expr {$side eq "south" && $x > 0.5}]; set want "south, east half" }
    ring_* { set ok [expr {$side eq "east"}]; set want "east" }
    scan_* { set ok [expr {$side eq "west"}]; set want "west" }
    default { set ok 0; set want "a planned side" }
  }
  set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
  if {[string range $layer 1 end] > [string range $top_signal_layer 1 end]} {
    lappend pin_faults "$name is on $layer, above $top_signal_layer"
  }
  if {!$ok} {
    lappend pin_faults [format "%s is on the %s edge at %.2f of the width (plan %s)" $name $side $x $want]
  }
}
foreach fault [lrange $pin_faults 0 19] {
  puts "  $fault"
}
verdict [expr {[llength $pin_faults] == 0}] "pins: $placed_pins placed on their planned sides and layers ([llength $pin_faults] faults)"

# Signal wiring above the top layer, once routed
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
set high_nets {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    }
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend high_nets "[$net getName] on [$layer getName]"
      break
    }
  }
}
foreach net [lrange $high_nets 0 19] {
  puts "  $net"
}
verdict [expr {[llength $high_nets] == 0}] "routing: [llength $high_nets] signal nets wired above $top_signal_layer (plan none)"

# Scan chains: follow each from scan_in to scan_out through buffer trees
proc next_in_chain {net port} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV|HB)} $master] && [$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

# Follow a clock pin back to its port, noting the first clock gate above it
proc clock_source {iterm} {
  set gate ""
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gate]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return [list "" $gate]
    }
    set inst [$driver getInst]
    if {$gate eq "" && [string match ICG* [[$inst getMaster] getName]]} {
      set gate [$inst getName]
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return [list "" $gate]
    }
    set net [$input getNet]
  }
  return [list "" $gate]
}

# Count the groups of each clock: flops under one clock gate, and the
# ungated flops cut into regions the size of the largest gate group
set scan_flops 0
set stitched 0
set gate_sizes [dict create]
set ungated_flops [dict create]
foreach clock [lsort -unique $chain_clocks] {
  dict set gate_sizes $clock {}
  dict set ungated_flops $clock 0
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr scan_flops
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
  lassign [clock_source [$inst findITerm CLK]] clock gate
  if {![dict exists $gate_sizes $clock]} continue
  if {$gate eq ""} {
    dict incr ungated_flops $clock
  } else {
    dict update gate_sizes $clock sizes {
      dict incr sizes $gate
    }
  }
}

set region_size 0
dict for {clock sizes} $gate_sizes {
  dict for {gate size} $sizes {
    set region_size [expr {max($region_size, $size)}]
  }
}

# A region holds at least one flop less than its share, since a
# synchronizer pair is never split between two regions
set group_sizes [dict create]
dict for {clock sizes} $gate_sizes {
  set flops [dict get $ungated_flops $clock]
  set regions [expr {$flops == 0 ? 0 : $region_size == 0 ? 1 : ($flops + $region_size - 1) / $region_size}]
  set list [dict values $sizes]
  for {set region 0} {$region < $regions} {incr region} {
    lappend list [expr {max(1, $flops / $regions - 1)}]
  }
  dict set group_sizes $clock [lsort -integer $list]
  puts "check: $clock has [dict size $sizes] clock-gate groups and $flops ungated flops in $regions regions, [llength $list] groups"
}

# Bound the hops of one chain of a given length. Every group that the chain
# enters and leaves again is whole, so at most the smallest groups that fit
# in its length, plus a split group at each end, can be visited.
proc hop_bound {sizes length} {
  set whole 0
  set sum 0
  foreach size $sizes {
    incr sum $size
    if {$sum > $length - 2} break
    incr whole
  }
  return [expr {min([llength $sizes], $whole + 2) - 1}]
}

if {$stitched == 0} {
  puts "SKIP scan: chains not stitched yet"
} else {
  set in_chains 0
  set clock_hops [dict create]
  for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set mixed 0
    set hops 0
    set last ""
    set last_group ""
    set ended 0
    for {set step 0} {$step < 20000 && $net ne "NULL"} {incr step} {
      lassign [next_in_chain $net "scan_out\[$chain\]"] kind object
      if {$kind eq "port"} {
        set ended 1
        break
      } elseif {$kind ne "flop"} {
        break
      }
      incr length
      lassign [clock_source [$object findITerm CLK]] root gate
      if {$root ne $clock} {
        incr mixed
      }
      set group [expr {$gate eq "" ? "ungated $root" : $gate}]
      if {$length > 1 && $group ne $last_group} {
        incr hops
      }
      set last_group $group
      set last [$object getName]
      set net [[$object findITerm QN] getNet]
    }
    incr in_chains $length
    dict incr clock_hops $clock $hops
    set ends_on_first_stage [regexp {_sync\.meta} $last]
    verdict [expr {$ended && $mixed == 0 && !$ends_on_first_stage && $length > 0}] \
      "scan: chain $chain on $clock, $length flops, [expr {$ended ? "reaches scan_out\[$chain\]" : "does not reach its scan_out"}], $mixed on another clock, ends on $last"
    set bound [hop_bound [dict get $group_sizes $clock] $length]
    verdict [expr {$hops <= $bound}] "scan: chain $chain has $hops hops between clock-gate groups (bound $bound)"
  }
  verdict [expr {$in_chains == $scan_flops}] "scan: $in_chains of $scan_flops scan flops are in the [llength $chain_clocks] chains"

  # Each cut between two chains of a clock may split one group
  dict for {clock hops} $clock_hops {
    set chains [llength [lsearch -all $chain_clocks $clock]]
    set bound [expr {[llength [dict get $group_sizes $clock]] + ($chains - 1) - $chains}]
    verdict [expr {$hops <= $bound}] "scan: $hops hops between clock-gate groups in the $clock chains together (bound $bound)"
  }
}

if {$failures > 0} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: all passed"
