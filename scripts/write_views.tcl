# Hand-off timing view for one corner

# Run through the flow's run target with CORNERS set to one corner, and
# VIEW_SDC, CONSTRAINTS_DIR and VIEWS_DIR set. A session loads one corner
# only, because with several loaded the fast view takes the slow corner's
# clock-to-output. VIEW_SDC is the functional SDC without its driving
# cells, which write_timing_model would otherwise add to every arc from an
# input.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "views: give exactly one corner, not '$corner'"
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Time the functional mode as sign-off does, with scan_en held at 0. The
# flow's SCAN_ENABLE_FREE would leave it free for hold repair.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the Liberty view, and the LEF abstract with the first corner
set name $::env(DESIGN_NAME)
write_timing_model -scene $corner $::env(VIEWS_DIR)/${name}_$corner.lib
puts "views: wrote ${name}_$corner.lib"
if {![file exists $::env(VIEWS_DIR)/$name.lef]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$name.lef
  puts "views: wrote $name.lef"
}
