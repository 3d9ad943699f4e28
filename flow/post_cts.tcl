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
# The lead is aimed at the fast corner, where the macros' hold is checked
set lead 45e-12

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clk_arrival {pin_name corner} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk $corner]} {
    return ""
  }
  return [dict get $times clk $corner]
}

# Walk the clk tree through its buffers, but not through the clock gates,
# and note the mean arrival at the sinks of each leaf net and where they
# lie. Only a net that drives registers or clock gates may take an SRAM's
# clock buffer. On a trunk net the buffer's wire delays every register
# below it: taps on trunk nets raised the latest register by 23 ps at SS
# (run 36).
set tree_nets {}
set ::register_sinks {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set points {}
  set arrivals {}
  set leaf 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend points [centre [$inst getBBox]]
    if {![$iterm isInputSignal]} continue
    set master [$inst getMaster]
    set arrival [clk_arrival "[$inst getName]/[[$iterm getMTerm] getName]" fast]
    if {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[$master isSequential] && $arrival ne ""} {
      if {![string match ICG* [$master getName]]} {
        lappend ::register_sinks [list {*}[centre [$inst getBBox]] $arrival]
      }
      set leaf 1
    }
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {$leaf && [llength $arrivals]} {
    lappend tree_nets [list $net $points [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }
}
puts "clock: [llength $tree_nets] clk leaf nets, [llength $::register_sinks] register sinks on them"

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

# Mean arrival of the clk registers that drive a macro's inputs
proc fanin_arrival {inst_name} {
  set inputs {}
  foreach pin [get_pins -quiet $inst_name/*] {
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    }
  }
  set sum 0.0
  set count 0
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    # Keep the scan flops' clock pins
    if {![regexp {^(.*)/CLK$} [get_full_name $start] -> flop_name]} continue
    set flop [[ord::get_db_block] findInst [string map [list {[} {\[} {]} {\]}] $flop_name]]
    if {$flop eq "NULL" || ![string match SDFH* [[$flop getMaster] getName]]} continue
    set arrival [clk_arrival [get_full_name $start] fast]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

# Give each SRAM a clock buffer of its own beside its clock pins, and drive
# it from the tree net that clocks the SRAM 45 ps ahead of the registers
# that drive its inputs at the fast corner, less the buffer's own delay. A
# loaded leaf net alone would clock the SRAM late. Up to three nets are
# tried and the SRAM pin's arrival measured, and the closest is kept, a
# shorter lead counting double. The buffer's delay with the wire to it is
# about 35 ps at the fast corner.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set buffer_delay 35e-12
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
  set reference [fanin_arrival $inst_name]
  foreach reach {30 60 120 400} {
    if {$reference ne ""} break
    set reference [nearby_arrival $x $y $reach]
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
    set arrival [clk_arrival "$inst_name/[lindex $pin_names 0]" fast]
    if {$arrival eq ""} continue
    set error [expr {$arrival > $target ? 2 * ($arrival - $target) : $target - $arrival}]
    puts [format "clock: %s tried on %s, %.0f ps for a target of %.0f ps" $inst_name [$net getName] \
      [expr {$arrival * 1e12}] [expr {$target * 1e12}]]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $net $arrival]
    }
    if {$error < 10e-12} break
  }
  lassign $best error net arrival
  [$buffer findITerm A] connect $net
  puts [format "clock: %s on %s through %s, %.0f ps against %.0f ps for its registers at FF, a lead of %.0f ps" \
    $inst_name [$net getName] [$buffer getName] [expr {$arrival * 1e12}] [expr {$reference * 1e12}] \
    [expr {($reference - $arrival) * 1e12}]]
}

# Report the SRAM clock arrivals
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set fast [clk_arrival "$inst_name/$pin_name" fast]
  set slow [clk_arrival "$inst_name/$pin_name" slow]
  if {$fast ne "" && $slow ne ""} {
    puts [format "clock: %s/%s arrives at %.0f ps (fast) and %.0f ps (slow)" $inst_name $pin_name \
      [expr {$fast * 1e12}] [expr {$slow * 1e12}]]
  }
}
report_worst_slack -max
report_worst_slack -min

# Repair design and setup first, then hold on its own call
source $::env(FLOW_SCRIPTS)/repair_hold.tcl
repair_design_helper
repair_timing_helper -setup
repair_hold_step $::env(CTS_HOLD_MARGIN)
detailed_placement

# Connect the supply pins of the repair buffers
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
