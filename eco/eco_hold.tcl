# Rounding ECO: hold check after the route

source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(ECO_THREADS)

# Settings, each with its default
proc setting {name default} {
  return [expr {[env_var_exists_and_non_empty $name] ? $::env($name) : $default}]
}
set stage_label "eco hold"
set report_stem eco_hold
set input_odb $::env(RESULTS_DIR)/6_1_fill.odb
set sdc_file [setting ECO_HOLD_SDC $::env(PROJECT_ROOT)/constraints/func.sdc]
set floor [setting ECO_HOLD_FLOOR 0]
set target [expr {$floor + [setting ECO_HOLD_MARGIN 5]}]
set stop_before_route [setting ECO_HOLD_STOP_BEFORE_ROUTE 0]
set base_table [file dirname $::env(ECO_BASE_ODB)]/5_4_hold_floor.tsv
set added_list $::env(RESULTS_DIR)/eco_hold_added.txt
# The specification's limit of cells that the ECO adds or moves
set cell_limit 300
source [file join $::env(PROJECT_ROOT) flow hold_floor_check.tcl]
source [file join [file dirname [info script]] eco_count.tcl]
file delete $added_list
foreach file [list $input_odb $::env(ECO_BASE_ODB) $base_table] {
  if {![file isfile $file]} {
    fail "no $file"
  }
}
say "floor [format %+g $floor] ps, repair to [format %+g $target] ps, [file tail $input_odb] with\
[file tail $sdc_file], $::env(ECO_THREADS) threads"

# Read the base layout's hold, as the hold floor stage left it
set base [dict create]
set channel [open $base_table]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name class slow fast
  dict set base $name [dict create slow $slow fast $fast]
}
close $channel
if {[dict size $base] == 0} {
  fail "no endpoint in $base_table"
}

# List the endpoints that moved most against the base at each corner
proc report_moves {label slacks} {
  set matched 0
  foreach corner $::env(CORNERS) {
    set moves {}
    dict for {name entry} $slacks {
      if {[dict get $entry class] eq "scan_enable" || ![dict exists $::base $name]} continue
      set was [dict get $::base $name $corner]
      set is [dict get $entry $corner]
      lappend moves [list [expr {$is - $was}] $was $is $name]
    }
    set matched [llength $moves]
    say "$label: the ten endpoints that lost most hold against the base at $corner"
    foreach move [lrange [lsort -real -index 0 $moves] 0 9] {
      lassign $move change was is name
      say [format "  %+7.2f ps, base %+7.2f, eco %+7.2f  %s" $change $was $is $name]
    }
  }
  say "$label: $matched endpoints compared with the base, [expr {[dict size $slacks] - $matched}] others\
(new or renamed registers and scan_enable)"
}

# Check the routed ECO layout on its extraction
set spef_file $::env(RESULTS_DIR)/eco_hold_before.spef
set slacks [time_corners $input_odb $spef_file before]
lassign [check_floor before $slacks] failing worst
report_moves before $slacks
if {$failing == 0} {
  close [open $added_list w]
  say [format "PASS, every hold endpoint is at least %+g ps (worst %+.2f ps at SS, %+.2f ps at FF), %s unchanged" \
    $floor [dict get $worst slow] [dict get $worst fast] [file tail $input_odb]]
  close $report
  exit 0
}

# Read the ECO layout at both corners and count its changes so far
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $input_odb
set block [ord::get_db_block]
read_timing $spef_file
set start [start_cells $block]
set counts [eco_count $block $::env(ECO_BASE_ODB) $::env(REPORTS_DIR)/eco_cells.txt]
set budget [expr {$cell_limit - [dict get $counts added] - [dict get $counts moved]}]
if {$budget <= 0} {
  fail "the ECO has no cell left of its $cell_limit for hold buffers"
}

# Buffer in front of the failing endpoints
# Every base cell stays where it is and the clock nets stay as they are.
# Hold repair adds buffers only, and the count is held to what the ECO
# has left; the resizer stops with RSZ-0060 when it reaches it.
say "repairing hold to [format %+g $target] ps with at most $budget buffers"
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}
set_dont_use $::env(DONT_USE_CELLS)
set hold_cells [get_lib_cells $::env(HOLD_CELLS)]
unset_dont_use $hold_cells
set buffer_percent [expr {100.0 * $budget / [llength [$block getInsts]]}]
if {[catch {repair_timing -hold -setup_margin 10 -hold_margin $target -max_buffer_percent $buffer_percent -verbose} message]} {
  say "repair stopped: $message"
}
set_dont_use $hold_cells
foreach net $clock_nets {
  $net setDoNotTouch 0
}
place_and_route_new $block $start
set added [report_cells "after repair" $block $start]
set counts [eco_count $block $::env(ECO_BASE_ODB) $::env(REPORTS_DIR)/eco_cells.txt]
set total [expr {[dict get $counts added] + [dict get $counts moved]}]
if {$total > $cell_limit} {
  fail "the ECO with its hold buffers adds or moves $total cells, over its $cell_limit"
}

# Stop here when asked, leaving the database as it was
if {$stop_before_route} {
  write_db $::env(RESULTS_DIR)/eco_hold_grt.odb
  say "STOPPED before the detailed route, as ECO_HOLD_STOP_BEFORE_ROUTE asks: [llength $added] cells would\
be added, $total added or moved in all, [file tail $input_odb] unchanged, the repaired layout in eco_hold_grt.odb"
  close $report
  exit 1
}

# Route the changed nets in detail
# The router keeps the wires of every other net. That incremental mode
# stopped with DRT-1231 on this layout in run 14, on a pin far from any
# change, so where it stops every wire is removed and the whole layout is
# routed again from its guides, as eco/eco_route.tcl does.
set drc_file $::env(REPORTS_DIR)/eco_hold_drc.rpt
if {[catch {route_detail $drc_file} message]} {
  say "the incremental detailed route stopped: $message"
  remove_wires $block
  route_detail $drc_file
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_hold_antennas.log

# Fill the rows again and count the ECO's changes
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set added [report_cells "after route" $block $start]
set counts [eco_count $block $::env(ECO_BASE_ODB) $::env(REPORTS_DIR)/eco_cells.txt]
set total [expr {[dict get $counts added] + [dict get $counts moved]}]
if {$total > $cell_limit} {
  fail "the ECO with its hold buffers adds or moves $total cells, over its $cell_limit"
}
write_db $::env(RESULTS_DIR)/eco_hold.odb

# Check again on a new extraction
set spef_file $::env(RESULTS_DIR)/eco_hold_after.spef
set slacks [time_corners $::env(RESULTS_DIR)/eco_hold.odb $spef_file after]
lassign [check_floor after $slacks] failing worst
report_moves after $slacks
if {$failing > 0} {
  fail "$failing endpoints remain under [format %+g $floor] ps after adding [llength $added] cells,\
eco_hold.odb kept and [file tail $input_odb] unchanged"
}
set channel [open $added_list w]
puts -nonewline $channel [join $added "\n"]
close $channel
file copy -force $::env(RESULTS_DIR)/eco_hold.odb $input_odb
say [format "PASS, every hold endpoint is at least %+g ps after adding %d cells, %d added or moved in all\
(worst %+.2f ps at SS, %+.2f ps at FF), written to %s" $floor [llength $added] $total \
  [dict get $worst slow] [dict get $worst fast] [file tail $input_odb]]
close $report
