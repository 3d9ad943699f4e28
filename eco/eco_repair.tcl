# Rounding ECO: timing of the new cells at global route

# Reads eco_patched.odb afresh, since the estimate in the session that made
# it missed the untouched nets' wires (run 16). Only the new cells may be
# sized and only their nets buffered. Buffering and sizing keep the
# function, and sign-off's equiv proves the final netlist.
source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(ECO_THREADS)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/eco_patched.odb
read_sdc $::env(ECO_BASE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# Read the lists that eco/eco_layout.tcl wrote
proc read_list {path} {
  if {![file exists $path]} {
    utl::error FLW 970 "eco: no $path (run eco/eco_layout.tcl first)"
  }
  set channel [open $path]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  return $names
}
set new_cells [dict create]
foreach name [read_list $::env(RESULTS_DIR)/eco_added.txt] {
  if {[$block findInst $name] eq "NULL"} {
    utl::error FLW 971 "eco: new cell $name is not in eco_patched.odb"
  }
  dict set new_cells $name 1
}
set endpoint_pins {}
foreach name [read_list $::env(RESULTS_DIR)/eco_endpoints.txt] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    utl::error FLW 972 "eco: no pin $name in eco_patched.odb"
  }
  lappend endpoint_pins $pin
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]]} {
    dict set start_cells [$inst getName] 1
  }
}

# Report timing through the changed endpoints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "eco: timing at the [llength $endpoint_pins] changed endpoints before repair"
report_checks -path_delay max -to $endpoint_pins -format end -group_path_count 5
report_checks -path_delay min -to $endpoint_pins -format end -group_path_count 5
report_checks -path_delay max -to $endpoint_pins -fields {cap slew fanout} -digits 1
report_worst_slack -max
report_worst_slack -min

# Hold every start cell, and every net that no new cell drives. A net of
# the base that a new cell reads through a data pin is held too, but is
# first free for the repair of slew and capacitance alone: the ECO can hang
# a new load far from a weak base driver (run 41: a new inverter 110 um from
# the x1 output of u_mac_array.product_first read 389 ps of slew at sign-off,
# on a net that the repair could not touch). Buffering such a net keeps the
# driver and its other loads as they were.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set read_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set own 0
  set read 0
  foreach iterm [$net getITerms] {
    if {![dict exists $new_cells [[$iterm getInst] getName]]} continue
    if {[$iterm isOutputSignal]} {
      set own 1
    } elseif {[lsearch -exact {SE SI CLK} [[$iterm getMTerm] getName]] < 0} {
      set read 1
    }
  }
  if {$own} continue
  if {$read} {
    lappend read_nets $net
  } else {
    $net setDoNotTouch 1
  }
}
puts "eco: [llength $read_nets] nets of the base that new cells read are free for the slew repair"

# Repair the new logic
# Margins in ps, the session's unit: 25 ps of hold as the base flow has, and
# 30 ps of setup, since sign-off on run 16's extracted layout read its worst
# changed endpoint 26 ps below this estimate (-127 against -101 ps).
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
# Slew to 30 % under the limit, as the base flow repairs after global route
# (flow/global_route_repair.tcl), since the estimate reads long nets short
repair_design -slew_margin 30
foreach net $read_nets {
  $net setDoNotTouch 1
}
repair_timing -setup -hold -setup_margin 30 -hold_margin 25 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set repaired {}
set locked {}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  if {![dict exists $start_cells [$inst getName]] && ![dict exists $new_cells [$inst getName]]} {
    lappend repaired [$inst getName]
  }
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
global_route -end_incremental
puts "eco: [llength $repaired] cells from timing repair"
foreach name $repaired {
  puts "eco:   added $name ([[[$block findInst $name] getMaster] getName])"
}

# Report again without a new estimate
# Repair updated the parasitics of the nets it changed. A new estimate here
# would lose the untouched nets' wires, as above.
report_checks -path_delay max -to $endpoint_pins -format end -group_path_count 5
report_checks -path_delay min -to $endpoint_pins -format end -group_path_count 5
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/eco_grt.odb
