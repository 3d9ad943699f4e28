# Setup slack spread at SS

set results $::env(MEASURE_RESULTS)
set out_dir $::env(MEASURE_OUT)
foreach file [list $results/6_final.odb $results/6_final.spef] {
  if {![file isfile $file]} {
    puts "measure slack: FAIL, no $file"
    exit 1
  }
}
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}

# Read every threshold flavour at SS, and the macros' typical views
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach family {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {RVT LVT SLVT} {
    set files [lsort [glob -nocomplain $library_dir/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib*]]
    if {[llength $files] == 0} {
      puts "measure slack: FAIL, no $family $flavour library at SS"
      exit 1
    }
    read_liberty [lindex $files end]
  }
}
foreach macro $macros {
  read_liberty $library_dir/$macro.lib
}

# Final layout, extracted wires and the functional mode with the tree built
puts "measure slack: [file tail $results]/6_final.odb with 6_final.spef"
read_db $results/6_final.odb
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
report_worst_slack -max -digits 1

# Unit of an instance, a pin or a port, by the name's first level
set port_names [dict create]
foreach port [get_ports *] {
  dict set port_names [get_full_name $port] 1
}
proc unit_of {name} {
  if {[dict exists $::port_names $name]} {
    return ports
  }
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
    _* { return unnamed }
    default { return core_control }
  }
}
set units {pyramid window sequencer mac_array requant heatmap suppression ring_node registers crossings core_control unnamed ports}

proc on_macro {name} {
  return [expr {[string match *.u_macro $name] || [string match *.u_macro/* $name]}]
}

# Take the worst slack of every setup endpoint from the endpoint report;
# an endpoint under a max_delay exception is listed in its own group too
set report $out_dir/slack_endpoints.rpt
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 2 > $report
set endpoints [dict create]
set in [open $report]
while {[gets $in line] >= 0} {
  if {[regexp {^(\S+)\s+(?:\([^)]*\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin required arrival slack]} {
    if {![dict exists $endpoints $pin] || $slack < [dict get $endpoints $pin]} {
      dict set endpoints $pin $slack
    }
  }
}
close $in
if {[dict size $endpoints] == 0} {
  puts "measure slack: FAIL, no endpoint read from $report"
  exit 1
}
puts "measure slack: [dict size $endpoints] setup endpoints"

# Count endpoints under each bound, by unit
set bounds {25 50 100 150 200}
foreach unit $units {
  set unit_endpoints($unit) 0
  foreach bound $bounds {
    set under($unit,$bound) 0
  }
}
set worst_endpoint ""
dict for {pin slack} $endpoints {
  set unit [unit_of $pin]
  incr unit_endpoints($unit)
  foreach bound $bounds {
    if {$slack < $bound} {
      incr under($unit,$bound)
    }
  }
  if {$worst_endpoint eq "" || $slack < [lindex $worst_endpoint 1]} {
    set worst_endpoint [list $pin $slack]
  }
}
puts ""
puts [format "%-14s %9s %8s %8s %8s %8s %8s" Unit Endpoints "<25 ps" "<50 ps" "<100 ps" "<150 ps" "<200 ps"]
foreach bound $bounds {
  set total($bound) 0
}
set all 0
foreach unit $units {
  set line [format "%-14s %9d" $unit $unit_endpoints($unit)]
  foreach bound $bounds {
    append line [format " %8d" $under($unit,$bound)]
    incr total($bound) $under($unit,$bound)
  }
  incr all $unit_endpoints($unit)
  puts $line
}
set line [format "%-14s %9d" all $all]
foreach bound $bounds {
  append line [format " %8d" $total($bound)]
}
puts $line
puts "measure slack: worst endpoint [lindex $worst_endpoint 0] at [lindex $worst_endpoint 1] ps"

# Read the worst path to each of the 400 worst endpoints
set report $out_dir/slack_paths.rpt
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -digits 2 > $report
set paths {}
set in [open $report]
while {[gets $in line] >= 0} {
  if {[regexp {^Startpoint: (\S+)} $line -> start]} continue
  if {[regexp {^Endpoint: (\S+)} $line -> end]} continue
  if {[regexp {^Path Group: (\S.*)$} $line -> group]} continue
  if {[regexp {^\s+(-?[0-9.]+)\s+slack} $line -> slack]} {
    lappend paths [list $slack $start $end $group]
  }
}
close $in
set paths [lsort -real -index 0 $paths]

# Ten worst paths with distinct start and end points, then ten with
# distinct start and end registers once the bit indices are taken off
proc bus {name} {
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}
foreach {title key} {"start and end point" pair "start and end bus" bus} {
  puts ""
  puts "measure slack: ten worst paths, distinct by $title (E: starts or ends at an SRAM macro, an estimate)"
  puts [format "%-3s %8s  %-13s %-13s %-18s %s" "" "Slack ps" "From unit" "To unit" Group "Start -> end"]
  set seen [dict create]
  set listed 0
  foreach path $paths {
    lassign $path slack start end group
    set id [expr {$key eq "pair" ? "$start $end" : "[bus $start] [bus $end]"}]
    if {[dict exists $seen $id]} continue
    dict set seen $id 1
    set mark [expr {[on_macro $start] || [on_macro $end] ? "E" : ""}]
    set shown [expr {$key eq "pair" ? "$start -> $end" : "[bus $start] -> [bus $end]"}]
    puts [format "%-3s %8.1f  %-13s %-13s %-18s %s" $mark $slack [unit_of $start] [unit_of $end] $group $shown]
    if {[incr listed] == 10} break
  }
}

# Worst slack over all groups, to set beside sign-off's
puts ""
puts [format "measure slack: worst setup slack %.1f ps at SS" [lindex $paths 0 0]]
