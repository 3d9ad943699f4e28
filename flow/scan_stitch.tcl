# Scan chain stitching

# Chains 0 to 6 take the clk flops and chain 7 the ring_clk flops, so no
# chain mixes clocks. The clk flops are cut into seven bands by height. Each
# chain runs east through the lower half of its band and back west through
# the upper half, so both of its ends lie near the scan pins on the west
# edge. A synchronizer's first stage is always followed by its second, so
# no chain ends on it and it feeds nothing but its own second stage.
set core_chains 7

set block [ord::get_db_block]

# Follow a clock pin back through clock gates and buffers to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Group the scan flops by clock; a synchronizer pair stays one unit
set units [dict create clk {} ring_clk {}]
set second_stage [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[regexp {^(.*_sync)\.q\M} $name -> prefix]} {
    dict set second_stage $prefix $inst
  }
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[regexp {^(.*_sync)\.q\M} $name]} continue
  set clock [clock_root [$inst findITerm CLK]]
  if {![dict exists $units $clock]} {
    utl::error FLW 903 "scan: $name is clocked by '$clock', which is no chain's clock"
  }
  set members [list $inst]
  if {[regexp {^(.*_sync)\.meta\M} $name -> prefix]} {
    if {![dict exists $second_stage $prefix]} {
      utl::error FLW 904 "scan: no second stage for synchronizer $prefix"
    }
    lappend members [dict get $second_stage $prefix]
  }
  dict lappend units $clock [list {*}[location $inst] $members]
}

# Order a group east along its lower half and back west along its upper half
proc serpentine {group} {
  set group [lsort -integer -index 1 $group]
  set half [expr {[llength $group] / 2}]
  set outward [lsort -integer -index 0 [lrange $group 0 [expr {$half - 1}]]]
  set homeward [lsort -integer -decreasing -index 0 [lrange $group $half end]]
  set order {}
  foreach unit [concat $outward $homeward] {
    lappend order {*}[lindex $unit 2]
  }
  return $order
}

set chains {}
set core_units [lsort -integer -index 1 [dict get $units clk]]
set count [llength $core_units]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [serpentine [lrange $core_units $first $last]]
}
lappend chains [serpentine [dict get $units ring_clk]]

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
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }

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

  set last [lindex $flops end]
  puts [format "scan: chain %d has %d flops, from %s to %s" $chain [llength $flops] \
    [[lindex $flops 0] getName] [$last getName]]
}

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
