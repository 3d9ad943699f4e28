# Scan chain stitching

# Chains 0 to 6 take the clk flops and chain 7 the ring_clk flops. A
# synchronizer's first stage is always followed by its second, so no chain
# ends on it and it feeds nothing but its own second stage.
set core_chains 7

set block [ord::get_db_block]

# Follow a clock pin back to its port, noting the first clock gate above it
proc clock_source {iterm} {
  set gate ""
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gate]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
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

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the units of each clock by clock gate; a synchronizer pair stays one unit
set second_stage [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[regexp {^(.*_sync)\.q\M} [$inst getName] -> prefix]} {
    dict set second_stage $prefix $inst
  }
}

set gated [dict create clk {} ring_clk {}]
set ungated [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[regexp {^(.*_sync)\.q\M} $name]} continue
  lassign [clock_source [$inst findITerm CLK]] clock gate
  if {![dict exists $gated $clock]} {
    utl::error FLW 903 "scan: $name is clocked by '$clock', which is no chain's clock"
  }
  set members [list $inst]
  if {[regexp {^(.*_sync)\.meta\M} $name -> prefix]} {
    if {![dict exists $second_stage $prefix]} {
      utl::error FLW 904 "scan: no second stage for synchronizer $prefix"
    }
    lappend members [dict get $second_stage $prefix]
  }
  set unit [list {*}[location $inst] $members]
  if {$gate eq ""} {
    dict lappend ungated $clock $unit
  } else {
    dict update gated $clock gates {
      dict lappend gates $gate $unit
    }
  }
}

proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

# Size the ungated regions like the largest gate group
set region_size 0
dict for {clock gates} $gated {
  dict for {gate units} $gates {
    set region_size [expr {max($region_size, [flop_count $units])}]
  }
}

# Cut each clock's ungated flops into regions of equal count along x. The
# count comes from the netlist alone, so the floorplan check derives the
# same number of regions on a placed database whose flops have moved.
set groups [dict create clk {} ring_clk {}]
dict for {clock units} $ungated {
  set flops [flop_count $units]
  if {$flops == 0} continue
  set regions [expr {$region_size > 0 ? ($flops + $region_size - 1) / $region_size : 1}]
  set units [lsort -integer -index 0 $units]
  set taken 0
  set region {}
  set index 0
  foreach unit $units {
    lappend region $unit
    incr taken [llength [lindex $unit 2]]
    if {$taken >= ($index + 1) * $flops / $regions} {
      dict lappend groups $clock [list "ungated $clock region $index" $region]
      set region {}
      incr index
    }
  }
}
dict for {clock gates} $gated {
  dict for {gate units} $gates {
    dict lappend groups $clock [list $gate $units]
  }
}
dict for {clock list} $groups {
  set gates [dict size [dict get $gated $clock]]
  puts "scan: $clock has $gates clock-gate groups and [expr {[llength $list] - $gates}] ungated regions of about $region_size flops"
}

# Order a group in columns west to east, alternating up and down, starting
# from the end nearest the previous flop. The column count balances the
# climb of each column against the zigzag inside it.
proc serpentine {units from_y} {
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set west [tcl::mathfunc::min {*}$xs]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $west)}]
  set south [tcl::mathfunc::min {*}$ys]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $south)}]
  set columns [expr {max(1, round(sqrt([llength $units] * double($width) / (3.0 * $height))))}]
  set upward [expr {$from_y <= $south + $height / 2}]

  set buckets [dict create]
  foreach unit $units {
    set column [expr {min($columns - 1, ([lindex $unit 0] - $west) * $columns / $width)}]
    dict lappend buckets $column $unit
  }
  set order {}
  foreach column [lsort -integer [dict keys $buckets]] {
    set direction [expr {$upward ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -integer $direction -index 1 [dict get $buckets $column]]
    set upward [expr {!$upward}]
  }
  return $order
}

# Visit each clock's groups by placement order, west to east
proc group_sequence {groups} {
  set placed {}
  foreach group $groups {
    lassign $group name units
    set sum 0
    foreach unit $units {
      incr sum [lindex $unit 0]
    }
    lappend placed [list [expr {$sum / [llength $units]}] $name $units]
  }
  set sequence {}
  set from_y 0
  foreach group [lsort -integer -index 0 $placed] {
    lassign $group center name units
    foreach unit [serpentine $units $from_y] {
      lappend sequence [list $name {*}$unit]
      set from_y [lindex $unit 1]
    }
  }
  return $sequence
}

# Cut a sequence into chains of equal flop count; only a cut splits a group
proc cut_chains {sequence count} {
  set flops 0
  foreach step $sequence {
    incr flops [llength [lindex $step 3]]
  }
  set chains {}
  set chain {}
  set taken 0
  foreach step $sequence {
    lappend chain $step
    incr taken [llength [lindex $step 3]]
    if {$taken >= ([llength $chains] + 1) * $flops / $count && [llength $chains] < $count - 1} {
      lappend chains $chain
      set chain {}
    }
  }
  lappend chains $chain
  return $chains
}

set chains [cut_chains [group_sequence [dict get $groups clk]] $core_chains]
lappend chains {*}[cut_chains [group_sequence [dict get $groups ring_clk]] 1]

# Connect a net to a pin, making one for an output that has none
proc net_of_output {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain from scan_in[i] to scan_out[i]
set scan_enable [[$block findBTerm scan_en] getNet]
set all_hops 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set steps [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }

  set flops {}
  set visited [dict create]
  set hops 0
  set last_group ""
  foreach step $steps {
    set group [lindex $step 0]
    if {$last_group ne "" && $group ne $last_group} {
      incr hops
    }
    set last_group $group
    dict set visited $group 1
    lappend flops {*}[lindex $step 3]
  }
  incr all_hops $hops

  foreach flop $flops {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    if {[[$flop findITerm SE] getNet] ne $scan_enable} {
      [$flop findITerm SE] connect $scan_enable
    }
    set previous [net_of_output [$flop findITerm QN] "scan_chain${chain}_[$flop getName]"]
  }

  # Remove the tie that held the output low, then drive it from the chain
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    $scan_out disconnect
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $previous

  puts [format "scan: chain %d has %d flops in %d groups with %d hops between groups, from %s to %s" \
    $chain [llength $flops] [dict size $visited] $hops [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
puts "scan: $all_hops hops between groups in [llength $chains] chains"

# Check the clock gates' test enable
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  if {[[$inst findITerm SE] getNet] ne $scan_enable} {
    utl::error FLW 905 "scan: clock gate [$inst getName] has its test enable off scan_en"
  }
}
puts "scan: $gates clock gates take scan_en on their test enable"
