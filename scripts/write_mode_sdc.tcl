# Hand-off SDC of one mode, written from the final layout

# Run through the flow's run target with CORNERS=slow, VIEW_MODE, VIEW_SDC,
# CONSTRAINTS_DIR and VIEWS_DIR set; one session a mode, since a second SDC
# read into a session adds to the first. The mode's SDC places its port
# delays at the register nearest the clock's mean arrival, which needs the
# built tree: the written file holds the chosen reference pins and plain
# numbers, so it reads without the helpers that the source SDC calls.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode $::env(VIEW_MODE)
if {[llength $::env(CORNERS)] != 1} {
  error "views: give exactly one corner, not '$::env(CORNERS)'"
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Time the mode as sign-off does, with scan_en held at 0 in the functional
# mode. The flow's SCAN_ENABLE_FREE would leave it free for hold repair.
unset -nocomplain ::env(SCAN_ENABLE_FREE)

# Propagate the built tree, as sign-off does for a routed layout
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set name $::env(DESIGN_NAME)
set out $::env(VIEWS_DIR)/${name}_$mode.sdc
write_sdc -no_timestamp $out
puts "views: wrote ${name}_$mode.sdc from [file tail $::env(VIEW_SDC)]"
