# Rounding ECO on the routed base layout: detailed route, fill and count

# The second half of the ECO stage. It starts from eco_grt.odb, which
# eco/eco_layout.tcl writes once the new cells are placed, repaired and
# routed globally, so that a change here reruns only this half.
#
# Every signal and clock net is routed again in detail from its global-route
# guides, with every cell where it stands. An incremental detailed route,
# which keeps the untouched nets' wires and routes only the nets without
# wires, stopped in its third pass with DRT-1231 (a pin without an access
# point) on a scan net that the ECO had not touched, with no new cell in the
# 30 x 10 um around it, after about an hour (run 14). The nets that the ECO
# changed have new guides from the incremental global route; all others keep
# the guides of the base layout's global route.
source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(ECO_THREADS)

read_db $::env(RESULTS_DIR)/eco_grt.odb
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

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
puts "eco: removed the wires of $destroyed nets to route them again"
if {[llength $unguided] > 0} {
  utl::error FLW 963 "eco: [llength $unguided] nets have no global-route guide, for example [lrange $unguided 0 4]"
}

# Route in detail
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set markers 0
set drc_report [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
foreach line [split [read $drc_report] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $drc_report
puts "eco: $markers router markers after detailed routing"
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fill the rows again
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Count the changes against the base layout
source [file join [file dirname [info script]] eco_count.tcl]
eco_count $block $::env(ECO_BASE_ODB) $::env(REPORTS_DIR)/eco_cells.txt

# Write the filled layout for the flow's final report and GDS
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_BASE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
