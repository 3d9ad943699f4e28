# SRAM clocks and repair after the tree

# Read the constraints again now that the tree exists, so that clocks are
# propagated and port delays count from the registers' mean clock arrival
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
sta::worst_slack_cmd max

set block [ord::get_db_block]
set ::clock_dbu [$block getDbUnitsPerMicron]
set lead 40e-12

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc slow_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    return ""
  }
  return [dict get $times clk slow]
}

# Walk the clk tree through its buffers, but not through the clock gates,
# and note the mean arrival at the sinks of each net and where they lie
set tree_nets {}
set ::register_sinks {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set points {}
  set arrivals {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend points [centre [$inst getBBox]]
    if {![$iterm isInputSignal]} continue
    set master [$inst getMaster]
    set arrival [slow_arrival "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]] && $arrival ne ""} {
      lappend ::register_sinks [list {*}[centre [$inst getBBox]] $arrival]
    }
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals]} {
    lappend tree_nets [list $net $points [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }
}
puts "clock: [llength $tree_nets] clk tree nets, [llength $::register_sinks] register sinks on them"

# Mean arrival of the registers within reach of a point
proc nearby_arrival {x y reach} {
  set sum 0.0
  set count 0
  foreach sink $::register_sinks {
    lassign $sink sink_x sink_y arrival
    if {abs($sink_x - $x) + abs($sink_y - $y) <= $reach * $::clock_dbu} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

# Give each SRAM a clock buffer of its own beside its clock pins, and drive
# it from the tree net whose sinks arrive about 40 ps before the registers
# around the SRAM, less the buffer's own delay. A loaded leaf net alone
# would clock the SRAM late. Up to three nets are tried and the SRAM pin's
# arrival measured, and the closest is kept. The buffer's delay with
# the wire to it is about 55 ps at the slow corner.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set buffer_delay 55e-12
set macros {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend macros $inst_name $pin_name
}
set count 0
dict for {inst_name pin_names} $macros {
  set inst [$block findInst $inst_name]
  set first [$inst findITerm [lindex $pin_names 0]]
  lassign [centre [$first getBBox]] x y
  set reference ""
  foreach reach {30 60 120 400} {
    set reference [nearby_arrival $x $y $reach]
    if {$reference ne ""} break
  }
  set target [expr {$reference - $lead}]

  # Buffer on the pin, legalized with the repair buffers below
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$count"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block "sram_clock_$count"]
  $output_net setSigType CLOCK
  [$buffer findITerm Y] connect $output_net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $output_net
  }
  incr count

  # Rank the nets by estimated arrival and distance (0.5 ps a um)
  set ranked {}
  foreach candidate $tree_nets {
    lassign $candidate net points arrival
    set distance 1e9
    foreach point $points {
      lassign $point point_x point_y
      set distance [expr {min($distance, double(abs($point_x - $x) + abs($point_y - $y)) / $::clock_dbu)}]
    }
    if {$distance > 80} continue
    lappend ranked [list [expr {abs($arrival + $buffer_delay - $target) + $distance * 0.5e-12}] $net]
  }
  set ranked [lsort -real -index 0 $ranked]
  set best ""
  foreach choice [lrange $ranked 0 2] {
    set net [lindex $choice 1]
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrival [slow_arrival "$inst_name/[lindex $pin_names 0]"]
    if {$arrival eq ""} continue
    set error [expr {abs($arrival - $target)}]
    puts [format "clock: %s tried on %s, %.0f ps for a target of %.0f ps" $inst_name [$net getName] \
      [expr {$arrival * 1e12}] [expr {$target * 1e12}]]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $net $arrival]
    }
    if {$error < 10e-12} break
  }
  lassign $best error net arrival
  [$buffer findITerm A] connect $net
  puts [format "clock: %s on %s through %s, %.0f ps against %.0f ps for the registers around it" \
    $inst_name [$net getName] [$buffer getName] [expr {$arrival * 1e12}] [expr {$reference * 1e12}]]
}

# Repair setup and hold at both corners with the SRAMs clocked
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set arrival [slow_arrival "$inst_name/$pin_name"]
  if {$arrival ne ""} {
    puts [format "clock: %s/%s arrives at %.0f ps (slow)" $inst_name $pin_name [expr {$arrival * 1e12}]]
  }
}
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement

# Connect the supply pins of the repair buffers
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
