# Hold repair step

# Repair hold alone, after design and setup repair, with the delay cells
# admitted for this call only. The don't-use list keeps the weak xp cells,
# the HB cells among them, out of every other repair.
proc repair_hold_step {margin} {
  set hold_cells [get_lib_cells $::env(HOLD_CELLS)]
  unset_dont_use $hold_cells
  repair_timing -hold -setup_margin 0 -hold_margin $margin -repair_tns 100 -verbose
  set_dont_use $hold_cells
  report_worst_slack -min
}
