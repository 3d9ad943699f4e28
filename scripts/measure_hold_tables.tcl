# Hold tables from the measured views

set out_dir $::env(MEASURE_OUT)
set logs $::env(MEASURE_LOGS)
set signoff_dir $::env(MEASURE_SIGNOFF)
set views $::env(HOLD_VIEWS)
set classes {scan_in flop_d sram clock_gate rest}
set bounds {0 8 15 25 50}

proc fail {message} {
  puts "measure hold tables: FAIL, $message"
  exit 1
}

# Take each repair step's hold margin and the delay cells from the flow settings
set settings [dict create]
set in [open flow/config.mk]
while {[gets $in line] >= 0} {
  if {[regexp {^export (CTS_HOLD_MARGIN|GRT_HOLD_MARGIN|HOLD_CELLS)\s*=\s*(.*\S)} $line -> name value]} {
    dict set settings $name $value
  }
}
close $in
foreach name {CTS_HOLD_MARGIN GRT_HOLD_MARGIN HOLD_CELLS} {
  if {![dict exists $settings $name]} {
    fail "no $name in flow/config.mk"
  }
}
set stage_margin [dict create 4_1_cts [dict get $settings CTS_HOLD_MARGIN] 5_1_grt [dict get $settings GRT_HOLD_MARGIN]]
set margin [dict get $settings GRT_HOLD_MARGIN]
puts "measure hold tables: hold margin [dict get $settings CTS_HOLD_MARGIN] ps after the tree, $margin ps after global route"

# Read one view's endpoint table into a dict of rows keyed by endpoint
proc read_view {view} {
  set file $::out_dir/hold_$view.tsv
  if {![file isfile $file]} {
    fail "no $file"
  }
  set in [open $file]
  gets $in header
  set header [split $header \t]
  if {[lindex $header 0] ne "endpoint" || "through_slack" ni $header} {
    fail "$file has no endpoint header"
  }
  set rows [dict create]
  while {[gets $in line] >= 0} {
    set row [dict create]
    foreach key $header value [split $line \t] {
      dict set row $key $value
    }
    dict set rows [dict get $row endpoint] $row
  }
  close $in
  if {[dict size $rows] == 0} {
    fail "no endpoint in $file"
  }
  puts "measure hold tables: [dict size $rows] endpoints from hold_$view.tsv"
  return $rows
}

proc read_buffers {view} {
  set file $::out_dir/hold_${view}_buffers.tsv
  if {![file isfile $file]} {
    fail "no $file"
  }
  set buffers [dict create]
  set in [open $file]
  while {[gets $in line] >= 0} {
    lassign [split $line \t] name master
    dict set buffers $name $master
  }
  close $in
  if {[dict size $buffers] == 0} {
    fail "no hold buffer in $file"
  }
  return $buffers
}

foreach view $views {
  set rows($view) [read_view $view]
}
foreach view {func_FF flow_cts} {
  if {![info exists rows($view)]} {
    fail "view $view was not measured"
  }
}
set final_buffers [read_buffers func_FF]
set cts_buffers [read_buffers flow_cts]

# Statistics of a list of numbers
proc mean {values} {
  if {[llength $values] == 0} {
    return -
  }
  return [format %.1f [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
}
proc quantile {values fraction} {
  if {[llength $values] == 0} {
    return -
  }
  set sorted [lsort -real $values]
  set index [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
  return [format %.1f [lindex $sorted $index]]
}
proc least {values} {
  if {[llength $values] == 0} {
    return -
  }
  return [format %.1f [tcl::mathfunc::min {*}$values]]
}
proc most {values} {
  if {[llength $values] == 0} {
    return -
  }
  return [format %.1f [tcl::mathfunc::max {*}$values]]
}
proc under {values bound} {
  set count 0
  foreach value $values {
    if {$value < $bound} {
      incr count
    }
  }
  return $count
}

# Slack of an endpoint once the cell delays of the chosen hold buffers on
# its worst path through them are taken out. The wires stay as they are.
proc without {row {only {}}} {
  set slack [dict get $row slack]
  if {[dict get $row through_slack] eq ""} {
    return $slack
  }
  set removed 0.0
  foreach entry [split [dict get $row names] ,] {
    lassign [split $entry :] name delay
    if {[dict size $only] == 0 || [dict exists $only $name]} {
      set removed [expr {$removed + $delay}]
    }
  }
  return [expr {min($slack, [dict get $row through_slack] - $removed)}]
}

# Names of the buffers on an endpoint's worst path through hold buffers
proc path_buffers {row} {
  set names {}
  foreach entry [split [dict get $row names] ,] {
    lappend names [lindex [split $entry :] 0]
  }
  return $names
}

# Check the sign-off reading against sign-off's own slack of each endpoint
puts ""
puts "Sign-off reading against sign-off's own figures"
foreach view {func_FF func_SS shift_FF shift_SS} {
  if {![info exists rows($view)]} continue
  lassign [split $view _] mode corner
  set facts $signoff_dir/timing/$mode/$corner/sta.tsv
  if {![file isfile $facts]} {
    fail "no $facts"
  }
  set theirs [dict create]
  set in [open $facts]
  while {[gets $in line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "min"} continue
    set pin [lindex $fields 5]
    set slack [expr {[lindex $fields 4] * 1e3}]
    if {![dict exists $theirs $pin] || $slack < [dict get $theirs $pin]} {
      dict set theirs $pin $slack
    }
  }
  close $in
  if {[dict size $theirs] == 0} {
    fail "no hold slack in $facts"
  }
  set matched 0
  set apart 0
  set largest 0.0
  dict for {pin row} $rows($view) {
    if {![dict exists $theirs $pin]} continue
    incr matched
    set difference [expr {abs([dict get $row slack] - [dict get $theirs $pin])}]
    set largest [expr {max($largest, $difference)}]
    if {$difference > 0.01} {
      incr apart
    }
  }
  puts [format "  %-9s %6d endpoints here, %6d in sign-off, %6d matched, %d apart by over 0.01 ps, largest %.3f ps" \
    $view [dict size $rows($view)] [dict size $theirs] $matched $apart $largest]
  if {$apart > 0 || $matched != [dict size $theirs] || $matched != [dict size $rows($view)]} {
    fail "$view does not read the layout as sign-off does"
  }
}

# Hold slack by class in each mode and corner
foreach view {func_FF func_SS shift_FF shift_SS} {
  if {![info exists rows($view)]} continue
  puts ""
  puts "Hold slack by endpoint class, $view (ps)"
  puts [format "  %-11s %9s %8s %7s %7s %7s %7s %7s" Class Endpoints Worst "<0" "<8" "<15" "<25" "<50"]
  foreach class [concat $classes all] {
    set values {}
    dict for {pin row} $rows($view) {
      if {$class eq "all" || [dict get $row class] eq $class} {
        lappend values [dict get $row slack]
      }
    }
    set line [format "  %-11s %9d %8s" $class [llength $values] [least $values]]
    foreach bound $bounds {
      append line [format " %7d" [under $values $bound]]
    }
    puts $line
  }
}

# Endpoints behind hold buffers, with and without them, at FF
foreach view {func_FF shift_FF} {
  if {![info exists rows($view)]} continue
  puts ""
  puts "Endpoints behind hold buffers, $view: chain delay and slack without the buffers (ps)"
  puts [format "  %-11s %7s %8s %8s %8s %8s %8s %8s %6s %6s %6s %6s" Class Behind Buffers \
    "Chain" "Chain" "Cells" "Worst" "Without" "<0" "<8" "<15" "<25"]
  puts [format "  %-11s %7s %8s %8s %8s %8s %8s %8s" "" "" "on paths" mean max mean with worst]
  foreach class [concat $classes all] {
    set chains {}
    set cells {}
    set with {}
    set bare {}
    set buffers 0
    dict for {pin row} $rows($view) {
      if {[dict get $row through_slack] eq ""} continue
      if {$class ne "all" && [dict get $row class] ne $class} continue
      lappend chains [dict get $row chain]
      lappend cells [dict get $row cells]
      lappend with [dict get $row slack]
      lappend bare [without $row]
      incr buffers [dict get $row buffers]
    }
    set line [format "  %-11s %7d %8d %8s %8s %8s %8s %8s" $class [llength $chains] $buffers [mean $chains] \
      [most $chains] [mean $cells] [least $with] [least $bare]]
    foreach bound {0 8 15 25} {
      append line [format " %6d" [under $bare $bound]]
    }
    puts $line
  }
  set distinct [dict create]
  set delays {}
  dict for {pin row} $rows($view) {
    foreach entry [split [dict get $row names] ,] {
      lassign [split $entry :] name delay
      if {![dict exists $distinct $name]} {
        lappend delays $delay
      }
      dict set distinct $name 1
    }
  }
  puts "  [dict size $distinct] of the [dict size $final_buffers] hold buffers lie on these paths,\
with cell delays of [least $delays] to [most $delays] ps (mean [mean $delays])"

  puts ""
  puts "Scan inputs behind hold buffers, $view, by where the driving flop is clocked"
  puts [format "  %-11s %7s %8s %8s %6s %6s %6s %6s" Clocking Behind Buffers "Chain" "<0" "<8" "<15" "<25"]
  foreach relation {same_leaf same_gate same_root other_gate port unclocked} {
    set chains {}
    set bare {}
    set buffers 0
    dict for {pin row} $rows($view) {
      if {[dict get $row class] ne "scan_in" || [dict get $row relation] ne $relation} continue
      lappend chains [dict get $row chain]
      lappend bare [without $row]
      incr buffers [dict get $row buffers]
    }
    set line [format "  %-11s %7d %8d %8s" $relation [llength $chains] $buffers [mean $chains]]
    foreach bound {0 8 15 25} {
      append line [format " %6d" [under $bare $bound]]
    }
    puts $line
  }
}

# What each repair found and left, from its log
proc repair_lines {log} {
  if {![file isfile $log]} {
    fail "no $log"
  }
  set found [dict create]
  set in [open $log]
  set in_hold 0
  while {[gets $in line] >= 0} {
    if {[regexp {RSZ-0046\] Found ([0-9]+) endpoints} $line -> value]} {
      dict set found violations $value
      set in_hold 1
    } elseif {$in_hold && [regexp {^\s+0 \|.*\|\s+(-?[0-9.]+) \|\s+(-?[0-9.]+) \|} $line -> wns]} {
      dict set found first $wns
    } elseif {$in_hold && [regexp {^\s+final \|.*\|\s+(-?[0-9.]+) \|\s+(-?[0-9.]+) \|} $line -> wns]} {
      dict set found last $wns
      set in_hold 0
    } elseif {[regexp {RSZ-0032\] Inserted ([0-9]+) hold buffers} $line -> value]} {
      dict set found inserted $value
    } elseif {[regexp {RSZ-0064\]} $line]} {
      dict set found short 1
    }
  }
  close $in
  foreach key {violations first last inserted} {
    if {![dict exists $found $key]} {
      fail "no $key of the hold repair in $log"
    }
  }
  return $found
}
set stage_views {4_1_cts flow_cts 5_1_grt flow_grt}
puts ""
puts "Hold repair by stage: the log's figures and the stage's view measured again at FF (ps)"
puts [format "  %-8s %6s %9s %8s %8s %8s %9s | %8s %8s %9s %9s %9s" Stage Margin "Log under" "Log" "Log" \
  "Log" "Database" "View" "View" "View" "Before," "Before,"]
puts [format "  %-8s %6s %9s %8s %8s %8s %9s | %8s %8s %9s %9s %9s" "" "" margin first last buffers "hold cells" \
  worst "corners" "<margin" "<margin" worst]
foreach {stage view} $stage_views {
  if {![info exists rows($view)]} continue
  set found [repair_lines $logs/$stage.log]
  dict set found margin [dict get $stage_margin $stage]
  set buffers [read_buffers $view]
  set only [dict create]
  if {$view eq "flow_grt"} {
    dict for {name master} $buffers {
      if {![dict exists $cts_buffers $name]} {
        dict set only $name 1
      }
    }
    set added [dict size $only]
  } else {
    set added [dict size $buffers]
    set only $buffers
  }
  set slacks {}
  set corners {}
  set before {}
  dict for {pin row} $rows($view) {
    lappend slacks [dict get $row slack]
    lappend corners [dict get $row worst_corners]
    lappend before [without $row $only]
  }
  puts [format "  %-8s %6s %9s %8s %8s %8s %9d | %8s %8s %9d %9d %9s" $stage [dict get $found margin] \
    [dict get $found violations] [dict get $found first] [dict get $found last] [dict get $found inserted] $added \
    [least $slacks] [least $corners] [under $corners $margin] [under $before $margin] [least $before]]
}

# Count the endpoints that only the flow times, with scan_en free
if {[info exists rows(flow_grt)]} {
  set extra [dict create]
  set names [dict create]
  dict for {pin row} $rows(flow_grt) {
    if {[dict exists $rows(func_FF) $pin]} continue
    dict incr extra [dict get $row class]
    foreach name [path_buffers $row] {
      dict set names $name 1
    }
  }
  puts ""
  puts "Endpoints that flow_grt times and sign-off does not:\
[join [lmap {class count} $extra { format "%s %d" $class $count }] {, }],\
behind [dict size $names] hold buffers"
}

# The repair's view against sign-off's, for the endpoints behind each
# stage's buffers; the gap is the repair's slack less sign-off's
set signoff_view func_FF
puts ""
puts "Repair's view against sign-off ($signoff_view), endpoints behind each stage's buffers (ps)"
puts [format "  %-8s %-11s %7s %8s %8s %7s %7s %7s %7s %9s %9s" Stage Class Count "Repair" "Sign-off" "Gap" "Gap" \
  "Gap" "Gap" "Sign-off" "Repair"]
puts [format "  %-8s %-11s %7s %8s %8s %7s %7s %7s %7s %9s %9s" "" "" "" worst worst mean median "95 %" max \
  "<margin" "<margin"]
foreach {stage view} {cts flow_cts grt flow_grt} {
  if {![info exists rows($view)]} continue
  foreach class [concat $classes all] {
    set repair {}
    set signoff {}
    set gaps {}
    dict for {pin row} $rows($signoff_view) {
      if {[dict get $row through_slack] eq ""} continue
      if {$class ne "all" && [dict get $row class] ne $class} continue
      if {![dict exists $rows($view) $pin]} continue
      set member 0
      foreach name [path_buffers $row] {
        if {[dict exists $cts_buffers $name] == ($stage eq "cts")} {
          set member 1
        }
      }
      if {!$member} continue
      set theirs [dict get $rows($view) $pin slack]
      lappend repair $theirs
      lappend signoff [dict get $row slack]
      lappend gaps [expr {$theirs - [dict get $row slack]}]
    }
    if {[llength $gaps] == 0} continue
    puts [format "  %-8s %-11s %7d %8s %8s %7s %7s %7s %7s %9d %9d" $stage $class [llength $gaps] [least $repair] \
      [least $signoff] [mean $gaps] [quantile $gaps 0.5] [quantile $gaps 0.95] [most $gaps] \
      [under $signoff $margin] [under $repair $margin]]
  }
}

# Split the gap between the last repair's view and sign-off into steps:
# the layout after repair, the wires, then sign-off's constraints
set steps {{flow_grt final_grt layout} {final_grt final_spef wires} {final_spef func_FF constraints}}
set have_steps 1
foreach view {flow_grt final_grt final_spef} {
  if {![info exists rows($view)]} {
    set have_steps 0
  }
}
if {$have_steps} {
  puts ""
  set line "Worst slack over sign-off's endpoints at FF:"
  foreach view {flow_grt final_grt final_spef func_FF} {
    set values {}
    dict for {pin row} $rows(func_FF) {
      lappend values [dict get $rows($view) $pin slack]
    }
    append line " $view [least $values],"
  }
  puts [string trimright $line ,]
  foreach {title tail} {"every endpoint" 0 "endpoints under the margin at sign-off" 1} {
    puts ""
    puts "Slack change from the repair's view after global route to sign-off, $title (mean ps)"
    puts [format "  %-11s %7s %8s %8s %12s %8s %9s" Class Count Layout Wires Constraints Total "Total 95 %"]
    foreach class [concat $classes all] {
      set count 0
      foreach step $steps {
        set change([lindex $step 2]) {}
      }
      set total {}
      dict for {pin row} $rows(func_FF) {
        if {$class ne "all" && [dict get $row class] ne $class} continue
        if {$tail && [dict get $row slack] >= $margin} continue
        if {![dict exists $rows(flow_grt) $pin]} continue
        incr count
        foreach step $steps {
          lassign $step from to name
          lappend change($name) [expr {[dict get $rows($from) $pin slack] - [dict get $rows($to) $pin slack]}]
        }
        lappend total [expr {[dict get $rows(flow_grt) $pin slack] - [dict get $row slack]}]
      }
      if {$count == 0} continue
      puts [format "  %-11s %7d %8s %8s %12s %8s %9s" $class $count [mean $change(layout)] [mean $change(wires)] \
        [mean $change(constraints)] [mean $total] [quantile $total 0.95]]
    }

    puts ""
    puts "The wires' step by term of the check, $title (mean ps; positive raises the estimate's slack)"
    puts [format "  %-11s %7s %8s %8s %8s %8s %8s %8s" Class Count Launch Data Capture CRPR Check Total]
    foreach class [concat $classes all] {
      foreach term {launch data capture crpr check total} {
        set part($term) {}
      }
      dict for {pin row} $rows(func_FF) {
        if {$class ne "all" && [dict get $row class] ne $class} continue
        if {$tail && [dict get $row slack] >= $margin} continue
        if {![dict exists $rows(final_grt) $pin]} continue
        set estimate [dict get $rows(final_grt) $pin]
        set extracted [dict get $rows(final_spef) $pin]
        foreach term {launch data} {
          lappend part($term) [expr {[dict get $estimate $term] - [dict get $extracted $term]}]
        }
        foreach term {capture crpr check} {
          lappend part($term) [expr {[dict get $extracted $term] - [dict get $estimate $term]}]
        }
        lappend part(total) [expr {[dict get $estimate slack] - [dict get $extracted slack]}]
      }
      if {[llength $part(total)] == 0} continue
      puts [format "  %-11s %7d %8s %8s %8s %8s %8s %8s" $class [llength $part(total)] [mean $part(launch)] \
        [mean $part(data)] [mean $part(capture)] [mean $part(crpr)] [mean $part(check)] [mean $part(total)]]
    }
  }

  puts ""
  puts "Ten worst endpoints at sign-off, with each view's slack (ps)"
  puts [format "  %-8s %-11s %8s %8s %8s %8s %8s  %s" "Sign-off" Class "Flow" "Final" "Final" "Wires" "Launch" Endpoint]
  puts [format "  %-8s %-11s %8s %8s %8s %8s %8s" "" "" "grt" "grt" "SPEF" "data" "- capture"]
  set worst {}
  dict for {pin row} $rows(func_FF) {
    lappend worst [list [dict get $row slack] $pin]
  }
  foreach item [lrange [lsort -real -index 0 $worst] 0 9] {
    lassign $item slack pin
    set estimate [dict get $rows(final_grt) $pin]
    set extracted [dict get $rows(final_spef) $pin]
    set data [expr {[dict get $estimate data] - [dict get $extracted data]}]
    set clock [expr {([dict get $estimate launch] - [dict get $extracted launch]) \
      - ([dict get $estimate capture] - [dict get $extracted capture])}]
    puts [format "  %8.1f %-11s %8.1f %8.1f %8.1f %+8.1f %+8.1f  %s" $slack [dict get $rows(func_FF) $pin class] \
      [dict get $rows(flow_grt) $pin slack] [dict get $estimate slack] [dict get $extracted slack] $data $clock $pin]
  }
}

# Hold buffer masters, and the don't-use patterns that shut out the
# library's hold cells
puts ""
puts "Hold buffers by master"
foreach {title buffers} [list "after the tree" $cts_buffers "final layout" $final_buffers] {
  set masters [dict create]
  dict for {name master} $buffers {
    dict incr masters $master
  }
  puts "  $title: [join [lmap {master count} $masters { format "%d %s" $count $master }] {, }]"
}
dict for {name master} $final_buffers {
  if {[dict exists $cts_buffers $name] && [dict get $cts_buffers $name] ne $master} {
    puts "  $name changed from [dict get $cts_buffers $name] after the tree to $master"
  }
}
set patterns [dict create]
set platform_config $::env(FLOW_HOME)/platforms/asap7/config.mk
set sources [list $platform_config {^export DONT_USE_CELLS\s+\+?=\s*(.*)$} Makefile {^DONT_USE\s*:?=\s*(.*)$}]
foreach {file pattern} $sources {
  if {![file isfile $file]} {
    fail "no $file"
  }
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp $pattern $line -> cells]} {
      dict lappend patterns $file {*}$cells
    }
  }
  close $in
  if {![dict exists $patterns $file]} {
    fail "no don't-use line in $file"
  }
}
dict for {file cells} $patterns {
  puts "  don't use, [file tail [file dirname $file]]/[file tail $file]: $cells"
}
foreach master {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R} {
  set matched {}
  foreach cell [dict get $patterns Makefile] {
    if {[string match $cell $master]} {
      lappend matched $cell
    }
  }
  set hold_call [expr {$master in [dict get $settings HOLD_CELLS] ? ", admitted to the hold repair call" : ""}]
  puts [format "  %-22s %s%s" $master [expr {[llength $matched] ? "excluded by $matched" : "allowed"}] $hold_call]
}
