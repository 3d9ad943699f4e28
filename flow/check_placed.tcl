# Placed database checks

# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply. Run through the flow's own
# environment (make check-placed), with CHECK_ODB naming the database.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
puts "check: [file tail $::env(CHECK_ODB)]"

set failures 0
proc verdict {ok what} {
  global failures
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr failures
  }
}

# Record every object pattern of the constraints that matches nothing
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_clocks get_lib_cells get_nets} {
  rename ::$command ::real_$command
  proc ::$command {args} [format {
    set patterns {}
    set options {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-of_objects -filter}} {
        return [::real_%1$s {*}$args]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {[llength [::real_%1$s {*}$options -quiet $pattern]] == 0} {
        lappend ::unmatched "%1$s $pattern"
      }
    }
    return [::real_%1$s {*}$args]
  } $command]
}

# Read the constraints as committed
read_sdc $::env(FLOW_SDC_FILE)
foreach command {get_ports get_pins get_cells get_clocks get_lib_cells get_nets} {
  rename ::$command {}
  rename ::real_$command ::$command
}
foreach pattern $::unmatched {
  puts "  matches nothing: $pattern"
}
verdict [expr {[llength $::unmatched] == 0}] "every constraint pattern matches an object"

# Unconstrained endpoints and other setup faults
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set report [file join $::env(LOG_DIR) check_setup.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
  -multiple_clock -loops -generated_clocks > $report
set stream [open $report]
set findings [string trim [read $stream]]
close $stream
if {$findings ne ""} {
  puts [join [lrange [split $findings "\n"] 0 20] "\n"]
}
verdict [expr {$findings eq ""}] "check_setup finds no unconstrained endpoint, unclocked register or missing port delay"

# Macros inside the core, on the grid, apart and fixed
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend macro_faults "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend macro_faults "$name overlaps [$other getName]"
    }
  }
}
foreach fault $macro_faults {
  puts "  $fault"
}
verdict [expr {[llength $macros] > 0 && [llength $macro_faults] == 0}] "[llength $macros] macros are fixed, inside the core, on the grid and apart"

# Every supply pin on a supply net
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach pin [lrange $loose 0 9] {
  puts "  unconnected supply pin: $pin"
}
verdict [expr {[llength $loose] == 0}] "every supply pin is on its supply net ([llength $loose] loose)"

# Grid connected from the supply pins down to the rails. Cells are not on
# their rows until legalization, so the grid alone is checked here.
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
  if {!$ok} {
    puts "  $message"
  }
  verdict $ok "check_power_grid -floorplanning on $net"
}

if {$failures > 0} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: all passed"
