# Timing of a database at both corners

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

# time the functional mode as sign-off does, with scan_en held at 0
unset -nocomplain ::env(SCAN_ENABLE_FREE)
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# summary at each corner
foreach corner {slow fast} {
  puts "timing: corner $corner"
  report_checks -path_delay max -corner $corner -format end -group_path_count 1 -digits 1
  report_checks -path_delay min -corner $corner -format end -group_path_count 1 -digits 1
}
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# worst setup path at the slow corner
report_checks -path_delay max -corner slow -digits 1 -fields {fanout cap slew}

# threshold flavours of the standard cells
set flavours [dict create]
set counted 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    dict incr flavours $flavour
    incr counted
  }
}
puts "timing: threshold flavours of $counted cells: $flavours"
