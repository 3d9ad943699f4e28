# Layout picture for runs/

# Run with OpenROAD's GUI offscreen, for example
#   QT_QPA_PLATFORM=offscreen LAYOUT_ODB=build/flow/results/asap7/guillemot_rpe/base/6_final.odb \
#     LAYOUT_IMAGE=runs/layout_routed.png openroad -gui -no_splash scripts/layout_image.tcl
# The M8 and M9 power straps are hidden, because they cover the whole strip.
read_db $::env(LAYOUT_ODB)
foreach layer {M8 V8 M9} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Misc/Instances/*" visible true
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] -resolution 0.24 $::env(LAYOUT_IMAGE)
puts "layout image: wrote $::env(LAYOUT_IMAGE)"
