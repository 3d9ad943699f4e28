# Hold floor on the routed base

source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)

set stage_label "hold floor"
set report_stem 5_4_hold_floor
set results $::env(HOLD_FLOOR_RESULTS)
set input_odb $results/5_route.odb
set sdc_file $::env(HOLD_FLOOR_SDC)
set floor $::env(HOLD_FLOOR)
set target [expr {$floor + $::env(HOLD_FLOOR_MARGIN)}]
set stop_before_route [expr {[env_var_exists_and_non_empty HOLD_FLOOR_STOP_BEFORE_ROUTE]
  && $::env(HOLD_FLOOR_STOP_BEFORE_ROUTE)}]
source [file join [file dirname [info script]] hold_floor_check.tcl]
if {![file isfile $input_odb]} {
  fail "no $input_odb"
}
say "floor [format %+g $floor] ps, repair to [format %+g $target] ps, [file tail $input_odb] with\
[file tail $sdc_file], $::env(NUM_CORES) threads"

# Check the routed base on its extraction
set spef_file $results/5_4_hold_floor_before.spef
lassign [check_floor before [time_corners $input_odb $spef_file before]] failing worst
file copy -force $::env(REPORTS_DIR)/5_4_hold_floor_before.tsv $results/5_4_hold_floor.tsv
if {$failing == 0} {
  say [format "PASS, every hold endpoint is at least %+g ps (worst %+.2f ps at SS, %+.2f ps at FF), %s unchanged" \
    $floor [dict get $worst slow] [dict get $worst fast] [file tail $input_odb]]
  close $report
  exit 0
}

# Read the routed base at both corners
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $input_odb
set block [ord::get_db_block]
read_timing $spef_file
set start [start_cells $block]

# Repair hold on the extraction
# The nets that repair changes take global route estimates, and every
# other net keeps its extracted wires. Hold repair only adds buffers and
# sizes its own. A don't-touch mark on the start cells would stop it,
# since the resizer then refuses every load pin (RSZ-3009), so the start
# cells' masters are compared afterwards instead.
say "repairing hold to [format %+g $target] ps on the extraction"
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
set hold_cells [get_lib_cells $::env(HOLD_CELLS)]
unset_dont_use $hold_cells
repair_timing -hold -setup_margin 10 -hold_margin $target -verbose
set_dont_use $hold_cells
place_and_route_new $block $start
set added [report_cells "after repair" $block $start]
report_worst_slack -min -digits 3

# Stop here when asked, leaving the database as it was
if {$stop_before_route} {
  write_db $results/5_4_hold_floor_grt.odb
  say "STOPPED before the detailed route, as HOLD_FLOOR_STOP_BEFORE_ROUTE asks: [llength $added] cells\
would be added, [file tail $input_odb] unchanged, the repaired layout in 5_4_hold_floor_grt.odb"
  close $report
  exit 1
}

# Route every signal and clock net again in detail
# An incremental detailed route stopped with DRT-1231 on this layout, at a
# pin that the change had not touched (run 14), so every wire is removed
# and routed again from its guide, as eco/eco_route.tcl does.
remove_wires $block
route_detail $::env(REPORTS_DIR)/5_4_hold_floor_drc.rpt
check_antennas -report_file $::env(REPORTS_DIR)/5_4_hold_floor_antennas.log

# Fill the rows again
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set added [report_cells "after route" $block $start]
write_db $results/5_4_hold_floor.odb

# Check the new layout on a new extraction
set spef_file $results/5_4_hold_floor_after.spef
lassign [check_floor after [time_corners $results/5_4_hold_floor.odb $spef_file after]] failing worst
if {$failing > 0} {
  fail "$failing endpoints remain under [format %+g $floor] ps after adding [llength $added] cells,\
5_4_hold_floor.odb kept and [file tail $input_odb] unchanged"
}
file copy -force $::env(REPORTS_DIR)/5_4_hold_floor_after.tsv $results/5_4_hold_floor.tsv
file copy -force $results/5_4_hold_floor.odb $input_odb
say [format "PASS, every hold endpoint is at least %+g ps after adding %d cells (worst %+.2f ps at SS, %+.2f ps\
at FF), written to %s" $floor [llength $added] [dict get $worst slow] [dict get $worst fast] [file tail $input_odb]]
close $report
