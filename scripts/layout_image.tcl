# Layout picture for runs/

# Run with OpenROAD's GUI offscreen, for example
#   QT_QPA_PLATFORM=offscreen LAYOUT_ODB=build/flow/results/asap7/guillemot_rpe/base/6_final.odb \
#     LAYOUT_IMAGE=runs/layout_routed.png openroad -gui -no_splash scripts/layout_image.tcl
# The M8 and M9 power straps are hidden, because they cover the whole strip.
# LAYOUT_HIGHLIGHT, a list of instance name patterns, highlights those cells,
# for example the ECO's new cells: LAYOUT_HIGHLIGHT="eco_* u_registers.cfg_round"
read_db $::env(LAYOUT_ODB)
foreach layer {M8 V8 M9} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Misc/Instances/*" visible true
# LAYOUT_CELLS_ONLY=1 hides every routing layer, so that the cells show
if {[info exists ::env(LAYOUT_CELLS_ONLY)] && $::env(LAYOUT_CELLS_ONLY)} {
  foreach layer {M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7} {
    gui::set_display_controls "Layers/$layer" visible false
  }
}
if {[info exists ::env(LAYOUT_HIGHLIGHT)]} {
  foreach pattern $::env(LAYOUT_HIGHLIGHT) {
    select -type Inst -name $pattern -highlight 0
  }
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] -resolution 0.24 $::env(LAYOUT_IMAGE)
puts "layout image: wrote $::env(LAYOUT_IMAGE)"
