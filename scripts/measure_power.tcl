# Power by group at SS

set results $::env(MEASURE_RESULTS)
set activity_file $::env(MEASURE_ACTIVITY)
set macro_lib_dir $::env(MEASURE_MACRO_LIB)
foreach file [list $results/6_final.odb $results/6_final.spef $activity_file] {
  if {![file isfile $file]} {
    puts "measure power: FAIL, no $file"
    exit 1
  }
}

# The specification's power of each macro, in mW
set macro_mw {fakeram_256x128 4.0 fakeram_256x64 3.0 fakeregfile_128x64 2.5 fakeregfile_64x64 1.5}

# Read the standard cells at SS and the macro views without power groups
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach family {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {RVT LVT SLVT} {
    set files [lsort [glob -nocomplain $library_dir/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib*]]
    if {[llength $files] == 0} {
      puts "measure power: FAIL, no $family $flavour library at SS"
      exit 1
    }
    read_liberty [lindex $files end]
  }
}
dict for {macro figure} $macro_mw {
  if {![file isfile $macro_lib_dir/$macro.lib]} {
    puts "measure power: FAIL, no $macro_lib_dir/$macro.lib (make macro-views)"
    exit 1
  }
  read_liberty $macro_lib_dir/$macro.lib
}

# Load the final layout, its parasitics and the functional mode
puts "measure power: [file tail $results]/6_final.odb with 6_final.spef"
read_db $results/6_final.odb
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Annotate every pin with the workload's toggle density and duty.
# The file keys pins by name with dots for the pin separator, and gives
# the density in transitions per second.
puts "measure power: activity from $activity_file"
set_cmd_units -time ns
set activity [dict create]
set in [open $activity_file]
while {[gets $in line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set activity [string map {\\ {}} $name] [list [expr {$density * 1e-9}] $duty]
  }
}
close $in
if {[dict size $activity] == 0} {
  puts "measure power: FAIL, no activity read from $activity_file"
  exit 1
}
set annotated 0
set missing 0
foreach pin [get_pins -hierarchical *] {
  set key [string map {\\ {} / .} [get_full_name $pin]]
  if {![dict exists $activity $key]} {
    if {[get_property $pin direction] in {input output}} {
      incr missing
    }
    continue
  }
  lassign [dict get $activity $key] density duty
  set_power_activity -pins $pin -density $density -duty $duty
  incr annotated
}
foreach port [get_ports *] {
  set key [string map {\\ {} / .} [get_full_name $port]]
  if {[dict exists $activity $key] && [get_property $port direction] eq "input"} {
    lassign [dict get $activity $key] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}
puts "measure power: $annotated pins annotated, $missing pins without a workload figure"
if {$annotated == 0} {
  puts "measure power: FAIL, no pin annotated"
  exit 1
}

# Sort the instances into groups as the timer does, with the register
# clock pins split off below
set groups {clock_tree sequential combinational macro}
set clock_cells [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    dict set clock_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
proc group_of {cell} {
  set master [get_property $cell ref_name]
  if {[dict exists $::macro_mw $master]} {
    return macro
  }
  if {[dict exists $::clock_cells [get_full_name $cell]]} {
    return clock_tree
  }
  if {[dict exists $::registers [get_full_name $cell]]} {
    return sequential
  }
  return combinational
}

# Add up internal, switching and leakage power by group and threshold flavour
foreach group $groups {
  set power($group) {0.0 0.0 0.0}
  set count($group) 0
}
foreach flavour {R L SL} {
  set flavour_power($flavour) 0.0
  set flavour_clock($flavour) 0.0
  set flavour_count($flavour) 0
}
set register_internal 0.0
set hold_power 0.0
set hold_count 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  set group [group_of $cell]
  lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage total
  set power($group) [lmap old $power($group) new [list $internal $switching $leakage] { expr {$old + $new} }]
  incr count($group)
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    set flavour_power($flavour) [expr {$flavour_power($flavour) + $total}]
    incr flavour_count($flavour)
    if {$group eq "clock_tree"} {
      set flavour_clock($flavour) [expr {$flavour_clock($flavour) + $total}]
    }
  }
  if {$group eq "sequential"} {
    set register_internal [expr {$register_internal + $internal}]
  }
  if {[string match hold* [get_full_name $cell]]} {
    set hold_power [expr {$hold_power + $total}]
    incr hold_count
  }
}

# Take the clock pins of the registers out of their activity and read the
# internal power again; the drop is what the clock pins draw inside the
# registers, which the timer books to the registers themselves
set clock_pins [get_pins -of_objects [all_registers -cells] -filter {is_clock == 1}]
set register_clock_pins {}
foreach pin $clock_pins {
  if {[group_of [get_cells -of_objects $pin]] eq "sequential"} {
    lappend register_clock_pins $pin
  }
}
set_power_activity -pins $register_clock_pins -density 0 -duty 0
set register_internal_quiet 0.0
foreach name [dict keys $registers] {
  set cell [get_cells $name]
  if {[group_of $cell] ne "sequential"} continue
  lassign [sta::instance_power $cell [sta::cmd_scene]] internal
  set register_internal_quiet [expr {$register_internal_quiet + $internal}]
}
set clock_pin_internal [expr {$register_internal - $register_internal_quiet}]
puts [format "measure power: %d register clock pins draw %.3f mW inside the registers" \
  [llength $register_clock_pins] [expr {$clock_pin_internal * 1e3}]]

# Add the specification's figure for each macro
set macro_count [dict create]
set macro_spec 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[dict exists $macro_mw $master]} {
    dict incr macro_count $master
    set macro_spec [expr {$macro_spec + [dict get $macro_mw $master] * 1e-3}]
  }
}

# Print the table in mW
proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}
set rows {}
lassign $power(clock_tree) internal switching leakage
lappend rows [list "clock buffers and gates" $count(clock_tree) $internal $switching $leakage]
lappend rows [list "register clock pins" [llength $register_clock_pins] $clock_pin_internal 0.0 0.0]
lassign $power(sequential) internal switching leakage
lappend rows [list "sequential, without clock pins" $count(sequential) [expr {$internal - $clock_pin_internal}] $switching $leakage]
lassign $power(combinational) internal switching leakage
lappend rows [list "combinational" $count(combinational) $internal $switching $leakage]
lassign $power(macro) internal switching leakage
lappend rows [list "macros, output nets" $count(macro) $internal $switching $leakage]

puts ""
puts [format "%-32s %7s %10s %10s %10s %10s" Group Cells Internal Switching Leakage Total]
set sums {0.0 0.0 0.0}
foreach row $rows {
  lassign $row label cells internal switching leakage
  puts [format "%-32s %7d %10s %10s %10s %10s" $label $cells [mw $internal] [mw $switching] [mw $leakage] \
    [mw [expr {$internal + $switching + $leakage}]]]
  set sums [lmap old $sums new [list $internal $switching $leakage] { expr {$old + $new} }]
}
puts [format "%-32s %7d %10s %10s %10s %10s" "macros, specification's figure" $count(macro) - - - [mw $macro_spec]]
lassign $sums internal switching leakage
set total [expr {$internal + $switching + $leakage + $macro_spec}]
puts [format "%-32s %7s %10s %10s %10s %10s" Total "" [mw $internal] [mw $switching] [mw $leakage] [mw $total]]

# Summarize the groups as the timer forms them
puts ""
puts "measure power: clock tree [mw [expr {[tcl::mathop::+ {*}$power(clock_tree)] + $clock_pin_internal}]] mW,\
sequential [mw [expr {[tcl::mathop::+ {*}$power(sequential)] - $clock_pin_internal}]] mW,\
combinational [mw [tcl::mathop::+ {*}$power(combinational)]] mW,\
macros [mw [expr {[tcl::mathop::+ {*}$power(macro)] + $macro_spec}]] mW"
puts "measure power: as the timer groups them, clock [mw [tcl::mathop::+ {*}$power(clock_tree)]] mW,\
sequential [mw [tcl::mathop::+ {*}$power(sequential)]] mW"
puts "measure power: $hold_count hold buffers draw [mw $hold_power] mW of the combinational figure"
puts "measure power: macros at [join [lmap {macro number} $macro_count {format "%d x %s" $number $macro}] {, }]"

# Share of power and cells by threshold flavour
set standard_cells [expr {$flavour_count(R) + $flavour_count(L) + $flavour_count(SL)}]
set standard_power [expr {$flavour_power(R) + $flavour_power(L) + $flavour_power(SL)}]
puts ""
puts [format "%-8s %7s %7s %10s %7s %7s %14s" Flavour Cells Share "Power mW" Share "Of all" "In clock tree"]
foreach {flavour name} {R RVT L LVT SL SLVT} {
  puts [format "%-8s %7d %6.1f%% %10s %6.1f%% %6.1f%% %14s" $name $flavour_count($flavour) \
    [expr {100.0 * $flavour_count($flavour) / $standard_cells}] [mw $flavour_power($flavour)] \
    [expr {100.0 * $flavour_power($flavour) / $standard_power}] [expr {100.0 * $flavour_power($flavour) / $total}] \
    [mw $flavour_clock($flavour)]]
}
puts [format "%-8s %7d %7s %10s" Total $standard_cells "" [mw $standard_power]]
puts ""
puts "measure power: total [mw $total] mW at SS on the workload"
