# Cells by origin through the flow

set results $::env(MEASURE_RESULTS)
set logs $::env(MEASURE_LOGS)
set stages {
  1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp
  4_1_cts 5_1_grt 5_2_route 5_3_fillcell 6_final
}
foreach stage $stages {
  if {![file isfile $results/$stage.odb]} {
    puts "measure cells: FAIL, no $results/$stage.odb"
    exit 1
  }
}

# Kind of a cell by its master: macro, tap, filler, decap or logic
proc kind_of {master} {
  if {[$master isBlock]} {
    return macro
  }
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    return tap
  }
  if {[string match DECAP* $name]} {
    return decap
  }
  if {[string match FILLER* $name]} {
    return filler
  }
  return logic
}

# Read the name and master of every instance at each stage
puts [format "%-22s %8s %8s %8s %8s %8s" Stage Logic Taps Fillers Decaps Macros]
foreach stage $stages {
  set database [odb::dbDatabase_create]
  odb::read_db $database $results/$stage.odb
  set block [[$database getChip] getBlock]
  set cells($stage) [dict create]
  foreach kind {logic tap filler decap macro} {
    set count($kind) 0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [kind_of $master]
    incr count($kind)
    if {$kind eq "logic"} {
      dict set cells($stage) [$inst getName] [$master getName]
    }
  }
  puts [format "%-22s %8d %8d %8d %8d %8d" $stage $count(logic) $count(tap) $count(filler) $count(decap) $count(macro)]
  if {$stage ne "6_final"} {
    odb::dbDatabase_destroy $database
  }
}
set final_block [[$database getChip] getBlock]

# Origin of a cell that a stage added, by the name that the tool gave it
proc origin_of {name master stage} {
  if {[string match TIE* $master]} {
    return tie
  }
  if {[string match hold* $name]} {
    return "hold buffer, $stage"
  }
  if {[string match clkload* $name]} {
    return "clock tree, dummy load"
  }
  if {[regexp {^(clkbuf|delaybuf|sram_clock_buffer|clkinv)} $name]} {
    return "clock tree"
  }
  if {[regexp {^(input|output)[0-9]+$} $name]} {
    return "port buffer"
  }
  return "repair, $stage"
}

# Follow every cell from stage to stage: added, removed and remastered
set first_stage [dict create]
set remastered [dict create]
set previous ""
foreach stage $stages {
  if {$previous ne ""} {
    set added 0
    set removed 0
    set changed 0
    set scan 0
    dict for {name master} $cells($stage) {
      if {![dict exists $cells($previous) $name]} {
        dict set first_stage $name $stage
        incr added
      } elseif {[dict get $cells($previous) $name] ne $master} {
        set old [dict get $cells($previous) $name]
        if {[string match DFF* $old] && [string match SDF* $master]} {
          incr scan
        } else {
          dict lappend remastered $name $stage
          incr changed
        }
      }
    }
    dict for {name master} $cells($previous) {
      if {![dict exists $cells($stage) $name]} {
        incr removed
      }
    }
    if {$added + $removed + $changed + $scan > 0} {
      puts [format "measure cells: %-22s %6d added, %6d removed, %6d resized, %6d scan swaps" \
        $stage $added $removed $changed $scan]
    }
  }
  set previous $stage
}

# Balance from the synthesized netlist to the final layout
set synthesized [dict size $cells(1_synth)]
set kept 0
set kept_resized 0
dict for {name master} $cells(1_synth) {
  if {[dict exists $cells(6_final) $name]} {
    incr kept
    if {[dict exists $remastered $name]} {
      incr kept_resized
    }
  }
}
set origins [dict create]
set resized_by_stage [dict create]
dict for {name master} $cells(6_final) {
  if {[dict exists $first_stage $name]} {
    dict incr origins [origin_of $name $master [dict get $first_stage $name]]
  }
  if {[dict exists $remastered $name]} {
    foreach stage [lsort -unique [dict get $remastered $name]] {
      dict incr resized_by_stage $stage
    }
  }
}
puts ""
puts [format "%-40s %8s" Origin Cells]
puts [format "%-40s %8d" "synthesized" $synthesized]
puts [format "%-40s %8d" "synthesized, removed by the flow" [expr {$kept - $synthesized}]]
set final_count $kept
foreach origin [lsort [dict keys $origins]] {
  puts [format "%-40s %8d" "added: $origin" [dict get $origins $origin]]
  incr final_count [dict get $origins $origin]
}
puts [format "%-40s %8d" "final layout, logic cells" $final_count]
if {$final_count != [dict size $cells(6_final)]} {
  puts "measure cells: FAIL, the balance gives $final_count cells, the final layout holds [dict size $cells(6_final)]"
  exit 1
}
puts ""
puts "measure cells: $kept_resized synthesized cells in the final layout were resized, scan swaps apart"
puts [format "%-40s %8s" "Cells of the final layout resized at" Cells]
foreach stage $stages {
  if {[dict exists $resized_by_stage $stage]} {
    puts [format "%-40s %8d" $stage [dict get $resized_by_stage $stage]]
  }
}

# Repair summaries that the flow's logs give
puts ""
foreach log {2_1_floorplan 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt} {
  if {![file isfile $logs/$log.log]} {
    puts "measure cells: no log $logs/$log.log"
    continue
  }
  set in [open $logs/$log.log]
  while {[gets $in line] >= 0} {
    if {[regexp {\[(INFO|WARNING) RSZ-00(26|27|28|32|38|39|40|42|45|49|51|59|64)\]} $line]} {
      puts "$log: $line"
    }
  }
  close $in
}

# Unit of a cell or net by its name's first level; the synthesized netlist
# is flat, so the gates that synthesis made carry no unit of their own
proc unit_of {name} {
  set top [lindex [split $name ./] 0]
  switch -glob -- $top {
    u_pyramid { return pyramid }
    u_window { return window }
    u_sequencer { return sequencer }
    u_mac_array { return mac_array }
    u_requant { return requant }
    u_heatmap { return heatmap }
    u_nms { return suppression }
    u_ring_node { return ring_node }
    u_registers { return registers }
    u_weight_fifo - *_sync* { return crossings }
    _* - net[0-9]* - place* - hold* - rebuffer* - clone* - split* - wire* - input* - output* { return "" }
    default { return core_control }
  }
}

# Driver of a net, as instance and pin name, or the port
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return [list "" [join [lmap bterm [$net getBTerms] { $bterm getName }]]]
}

# Floorplan region of a point, by its distance from the west edge in um
proc region_of {x} {
  foreach {east name} {40 pyramid 100 grid_buffers 190 feature_banks 280 array 1e9 output} {
    if {$x < $east} {
      return $name
    }
  }
}

# Walk up from an added buffer through the buffers added with it to the
# net that synthesis made, and name the unit from its driver, the net or
# the registers it reaches
set added_buffers [dict create]
dict for {name stage} $first_stage {
  if {![dict exists $cells(6_final) $name]} continue
  set master [dict get $cells(6_final) $name]
  if {![regexp {^(BUF|INV|HB)} $master]} continue
  set origin [origin_of $name $master $stage]
  if {[string match "clock tree*" $origin] || $origin eq "tie"} continue
  dict set added_buffers $name $origin
}
proc root_net {inst} {
  for {set depth 0} {$depth < 50} {incr depth} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return ""
    }
    lassign [driver_of $input] driver
    if {$driver eq "" || ![dict exists $::added_buffers [$driver getName]]} {
      return $input
    }
    set inst $driver
  }
  return ""
}
proc end_pins {inst} {
  set ends {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        if {[dict exists $::added_buffers [$load_inst getName]]} {
          lappend pending $load_inst
        } else {
          lappend ends "[$load_inst getName]/[[$load getMTerm] getName]"
        }
      }
    }
  }
  return $ends
}
set by_net [dict create]
set by_unit [dict create]
set by_end_pin [dict create]
set by_region [dict create]
set dbu [$final_block getDbUnitsPerMicron]
dict for {name origin} $added_buffers {
  set inst [$final_block findInst $name]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set region [region_of $x]
  set net [root_net $inst]
  set net_name [expr {$net eq "" ? "?" : [$net getName]}]
  set unit ""
  if {$net ne ""} {
    lassign [driver_of $net] driver
    if {$driver eq ""} {
      set unit ports
    } else {
      set unit [unit_of [$driver getName]]
    }
    if {$unit eq ""} {
      set unit [unit_of $net_name]
    }
  }
  set ends [end_pins $inst]
  if {$unit eq ""} {
    set votes [dict create]
    foreach end $ends {
      set end_unit [unit_of $end]
      if {$end_unit ne ""} {
        dict incr votes $end_unit
      }
    }
    if {[dict size $votes]} {
      set unit [lindex [lsort -stride 2 -integer -index 1 -decreasing $votes] 0]
    } else {
      set unit "unnamed logic"
    }
  }
  set kind [lindex [split $origin ,] 0]
  dict incr by_region "$kind|$region"
  dict incr by_net "$kind|$net_name"
  dict incr by_unit "$kind|$unit"
  foreach end $ends {
    if {[regexp {/([A-Za-z_]+)[^/]*$} $end -> pin]} {
      dict incr by_end_pin "$kind|$pin"
      break
    }
  }
}

# Print where the added buffers sit
foreach kind {repair "hold buffer" "port buffer"} {
  puts ""
  puts "measure cells: added $kind cells by unit (the unit of the driving net, else of the pins reached)"
  set rows {}
  dict for {key number} $by_unit {
    lassign [split $key |] row_kind unit
    if {$row_kind eq $kind} {
      lappend rows [list $unit $number]
    }
  }
  foreach row [lsort -integer -index 1 -decreasing $rows] {
    puts [format "  %-20s %6d" {*}$row]
  }
  puts "measure cells: added $kind cells by floorplan region"
  foreach region {pyramid grid_buffers feature_banks array output} {
    set number [expr {[dict exists $by_region "$kind|$region"] ? [dict get $by_region "$kind|$region"] : 0}]
    puts [format "  %-20s %6d" $region $number]
  }
  puts "measure cells: added $kind cells on the ten most buffered nets"
  set rows {}
  dict for {key number} $by_net {
    lassign [split $key |] row_kind net
    if {$row_kind eq $kind} {
      lappend rows [list $net $number]
    }
  }
  foreach row [lrange [lsort -integer -index 1 -decreasing $rows] 0 9] {
    puts [format "  %6d  %s" [lindex $row 1] [lindex $row 0]]
  }
  puts "measure cells: added $kind cells by the pin they end on"
  set rows {}
  dict for {key number} $by_end_pin {
    lassign [split $key |] row_kind pin
    if {$row_kind eq $kind} {
      lappend rows [list $pin $number]
    }
  }
  foreach row [lrange [lsort -integer -index 1 -decreasing $rows] 0 11] {
    puts [format "  %-20s %6d" {*}$row]
  }
}
