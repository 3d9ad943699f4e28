# Hold slack at one corner

source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)

set timing_corner $::env(HOLD_CORNER)
set odb_file $::env(HOLD_CORNER_ODB)
set spef_file $::env(HOLD_CORNER_SPEF)
set sdc_file $::env(HOLD_CORNER_SDC)
set table_file $::env(HOLD_CORNER_TABLE)
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
proc fail {line} {
  puts "hold corner: FAIL, $line"
  exit 1
}
foreach file [list $odb_file $sdc_file] {
  if {![file isfile $file]} {
    fail "no $file"
  }
}
puts "hold corner: timing [file tail $odb_file] at the $timing_corner corner alone"

# Read the libraries of this corner alone
# In a session with both corners the timer maps the second corner's XOR2,
# XNOR2 and HA arcs onto the first one's, which lack the fast libraries'
# non-unate arc, and misjudges paths through them (up to 5.8 ps of hold
# at FF on release 1.1). Read alone, each corner agrees with sign-off at
# every endpoint.
set ::env(CORNERS) $timing_corner
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file

# Extract as the final report does, where no SPEF is given
if {![file isfile $spef_file]} {
  puts "hold corner: extracting [file tail $odb_file] into [file tail $spef_file]"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
}

# Read the wires before and after the SDC, as sign-off does
# The SDC's port budgets count from the registers' mean clock arrival, so
# the wires must be there when it is read. SCAN_ENABLE_FREE, set by the
# flow, leaves scan_en free, which times the checks of the functional and
# the shift mode in one reading.
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef_file

# Stop on unclocked registers and unconstrained endpoints
set findings_file [file rootname $table_file]_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $findings_file
set channel [open $findings_file]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
  puts [join [lrange [split $findings "\n"] 0 20] "\n"]
  fail "the constraints leave registers unclocked or endpoints unconstrained (see [file tail $findings_file])"
}

# Name the class of an endpoint
# The SE pins are timed only because scan_en is free. Sign-off holds
# scan_en constant in both modes, so they are not sign-off endpoints.
proc class_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [[[$pin instance] cell] name]
  set port [lindex [split [get_full_name $pin] /] end]
  if {$cell in $::macros} {
    return sram
  }
  if {$port eq "SE"} {
    return scan_enable
  }
  if {[string match ICG* $cell]} {
    return clock_gate
  }
  if {[string match SDF* $cell] && $port eq "SI"} {
    return scan_in
  }
  if {$port eq "D"} {
    return flop_d
  }
  if {$port in {SETN RESETN}} {
    return reset
  }
  return other
}

# Write the worst hold slack of every endpoint, in ps
set slacks [dict create]
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
  set pin [$path_end pin]
  set name [get_full_name $pin]
  set slack [expr {[$path_end slack] * 1e12}]
  if {[dict exists $slacks $name]} {
    set slack [expr {min($slack, [lindex [dict get $slacks $name] 1])}]
  }
  dict set slacks $name [list [class_of $pin] $slack]
}
if {[dict size $slacks] == 0} {
  fail "no hold endpoint is timed"
}
set table [open $table_file w]
dict for {name entry} $slacks {
  lassign $entry class slack
  puts $table [join [list $name $class [format %.3f $slack]] \t]
}
close $table
puts "hold corner: [dict size $slacks] endpoints at the $timing_corner corner in [file tail $table_file]"
