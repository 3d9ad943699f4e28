# Hold check on an extracted layout

# flow/hold_floor.tcl and eco/eco_hold.tcl source this file after setting
# stage_label (the prefix of each printed line), report_stem (the name of
# the report files in REPORTS_DIR), floor (ps) and sdc_file.
set fill_types {CORE_SPACER CORE_WELLTAP ENDCAP}
set corner_script [file join [file dirname [info script]] hold_corner.tcl]

# Write each line to the log and the report
file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/$report_stem.rpt w]
proc say {line} {
  puts "$::stage_label: $line"
  puts $::report $line
  flush $::report
}
proc fail {line} {
  say "FAIL, $line"
  close $::report
  exit 1
}

if {![env_var_exists_and_non_empty HOLD_CELLS]} {
  fail "HOLD_CELLS names no delay cells for hold repair"
}
if {$::env(CORNERS) ne "slow fast"} {
  fail "CORNERS is \"$::env(CORNERS)\", not \"slow fast\""
}
foreach file [list $sdc_file $::env(RCX_RULES) $corner_script] {
  if {![file isfile $file]} {
    fail "no $file"
  }
}

# Time a saved layout at each corner in a session of its own
# The first session extracts the layout into spef_file, as the final report
# does, and the second reads it. Returns each endpoint's class and slacks.
proc time_corners {odb_file spef_file label} {
  file delete $spef_file
  set slacks [dict create]
  foreach corner $::env(CORNERS) {
    set table_file $::env(REPORTS_DIR)/${::report_stem}_${label}_$corner.tsv
    set log_file [file rootname $table_file].log
    say "$label: timing [file tail $odb_file] at the $corner corner, log in [file tail $log_file]"
    set ::env(HOLD_CORNER) $corner
    set ::env(HOLD_CORNER_ODB) $odb_file
    set ::env(HOLD_CORNER_SPEF) $spef_file
    set ::env(HOLD_CORNER_SDC) $::sdc_file
    set ::env(HOLD_CORNER_TABLE) $table_file
    file delete $table_file
    if {[catch {exec [info nameofexecutable] -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        $::corner_script >& $log_file}]} {
      set channel [open $log_file]
      set lines [split [string trim [read $channel]] "\n"]
      close $channel
      set reason [lsearch -inline -glob $lines "hold corner: FAIL*"]
      if {$reason eq ""} {
        set reason [lindex $lines end]
      }
      fail "$label: the $corner session stopped: $reason"
    }
    set channel [open $table_file]
    foreach line [split [string trim [read $channel]] "\n"] {
      lassign [split $line \t] name class slack
      dict set slacks $name class $class
      dict set slacks $name $corner $slack
    }
    close $channel
  }
  return $slacks
}

# List the endpoints under the floor by class, with the worst at each
# corner, and write every endpoint's slack to a table. Returns the count
# under the floor and the worst slack at each corner.
proc check_floor {label slacks} {
  set classes {scan_in flop_d sram clock_gate port reset other scan_enable}
  foreach class $classes {
    set count($class) 0
    set under($class) 0
    set worst($class) inf
  }
  foreach corner $::env(CORNERS) {
    dict set corner_worst $corner inf
    set corner_pin($corner) ""
  }
  set failing {}
  dict for {name entry} $slacks {
    set class [dict get $entry class]
    incr count($class)
    set least inf
    foreach corner $::env(CORNERS) {
      if {![dict exists $entry $corner]} {
        fail "$label: $name has no hold path at the $corner corner"
      }
      set slack [dict get $entry $corner]
      set least [expr {min($least, $slack)}]
      if {$class ne "scan_enable" && $slack < [dict get $corner_worst $corner]} {
        dict set corner_worst $corner $slack
        set corner_pin($corner) $name
      }
    }
    set worst($class) [expr {min($worst($class), $least)}]
    if {$least < $::floor} {
      incr under($class)
      if {$class ne "scan_enable"} {
        lappend failing [list $least $class $name]
      }
    }
  }

  # Write the table
  set table_file $::env(REPORTS_DIR)/${::report_stem}_$label.tsv
  set table [open $table_file w]
  puts $table [join [list endpoint class {*}$::env(CORNERS)] \t]
  dict for {name entry} $slacks {
    puts $table [join [list $name [dict get $entry class] {*}[lmap corner $::env(CORNERS) {dict get $entry $corner}]] \t]
  }
  close $table

  # Print the classes and the endpoints under the floor
  say "$label: [dict size $slacks] hold endpoints, each in [file tail $table_file]"
  say [format "  %-12s %9s %10s %7s" Class Endpoints "Worst (ps)" "Under"]
  foreach class $classes {
    if {$count($class) == 0} continue
    say [format "  %-12s %9d %10.2f %7d" $class $count($class) $worst($class) $under($class)]
  }
  if {$count(scan_enable) > 0} {
    say "  scan_enable is not judged, since sign-off holds scan_en constant"
  }
  foreach corner $::env(CORNERS) {
    say [format "  worst at %s %+.2f ps at %s" $corner [dict get $corner_worst $corner] $corner_pin($corner)]
  }
  foreach entry [lsort -real -index 0 $failing] {
    lassign $entry least class name
    set line [format "  under %-11s" $class]
    foreach corner $::env(CORNERS) {
      append line [format " %s %+7.2f" $corner [dict get $slacks $name $corner]]
    }
    say "$line  $name"
  }
  say "$label: [llength $failing] endpoints under [format %+g $::floor] ps"
  return [list [llength $failing] $corner_worst]
}

# Read the extraction at both corners for repair
# A single read_spef without -corner leaves the second corner short of
# wire capacitance, so the SPEF is read once for each corner, before and
# after the SDC.
proc read_timing {spef_file} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef_file
  }
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef_file
  }
}

# Note every placed cell with its master and place, fill left out
proc start_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in $::fill_types} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# Find the endpoints that a new cell serves, forward through buffers and
# gates to registers, macros and ports, searching 200 cells at most
proc served_by {inst} {
  set ends {}
  set pending [list $inst]
  set seen [dict create [$inst getName] 1]
  while {[llength $pending] > 0 && [dict size $seen] < 200} {
    set pending [lassign $pending driver]
    foreach iterm [$driver getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach port [[$iterm getNet] getBTerms] {
        lappend ends [$port getName]
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        set load_inst [$load getInst]
        set master [$load_inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
          lappend ends [string map {\\ {}} "[$load_inst getName]/[[$load getMTerm] getName]"]
        } elseif {![dict exists $seen [$load_inst getName]]} {
          dict set seen [$load_inst getName] 1
          lappend pending $load_inst
        }
      }
    }
  }
  set ends [lsort -unique $ends]
  if {[llength $ends] > 3} {
    set ends [list {*}[lrange $ends 0 2] "and [expr {[llength $ends] - 3}] more"]
  }
  return $ends
}

# Report the cells added since start_cells, with their masters and the
# endpoints that each serves. Fails where a start cell changed its master.
proc report_cells {label block start} {
  set added [dict create]
  set moved 0
  set resized {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in $::fill_types} continue
    set name [$inst getName]
    if {![dict exists $start $name]} {
      dict set added $name $inst
      continue
    }
    lassign [dict get $start $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
    if {[list $x $y] ne [$inst getLocation]} {
      incr moved
    }
  }
  if {[llength $resized] > 0} {
    fail "$label: [llength $resized] start cells changed their master, for example [lrange $resized 0 4]"
  }
  set masters [dict create]
  dict for {name inst} $added {
    dict incr masters [[$inst getMaster] getName]
  }
  set by_master [join [lmap {master number} $masters {format "%d %s" $number $master}] {, }]
  say "$label: [dict size $added] cells added[expr {$by_master eq {} ? {} : " ($by_master)"}],\
$moved start cells moved"
  foreach name [lsort -dictionary [dict keys $added]] {
    set inst [dict get $added $name]
    say "  added $name [[$inst getMaster] getName] for [join [served_by $inst] {, }]"
  }
  return [dict keys $added]
}

# List the cells added since start_cells
proc new_cells {block start} {
  set added {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni $::fill_types && ![dict exists $start [$inst getName]]} {
      lappend added [$inst getName]
    }
  }
  return $added
}

# Legalize the new cells with every start cell locked, then route the
# nets of the new cells globally. Their old wires are removed first, as
# eco/eco_layout.tcl does. The incremental route may leave a few overflows
# where new buffers crowd a channel (2 on M2 in a test on release 1.1's
# layout); they are reported and left to the detailed route.
proc place_and_route_new {block start} {
  set added [new_cells $block $start]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  check_placement -verbose
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set nets [dict create]
  foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/${::report_stem}_congestion.rpt
  global_connect
  return [dict values $nets]
}

# Remove every signal and clock wire, for a detailed route from the guides
proc remove_wires {block} {
  set destroyed 0
  set unguided {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
  say "removed the wires of $destroyed nets to route them again"
  if {[llength $unguided] > 0} {
    fail "[llength $unguided] nets have no global route guide, for example [lrange $unguided 0 4]"
  }
}

# Route in detail and count the router's markers
proc route_detail {drc_file} {
  detailed_route -output_drc $drc_file -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  if {![design_is_routed]} {
    fail "the detailed route left nets unrouted"
  }
  set markers 0
  if {[file isfile $drc_file]} {
    set channel [open $drc_file]
    foreach line [split [read $channel] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr markers
      }
    }
    close $channel
  }
  say "$markers router markers after the detailed route"
}
