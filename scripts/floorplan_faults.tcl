# Floorplan check faults

# Writes a copy of FAULT_IN to FAULT_OUT with one fault for
# scripts/check_floorplan.tcl. FAULT=m8_wire adds one signal wire segment on
# M8, FAULT=m7_straps adds full-height M7 straps of both supplies,
# STRAP_WIDTH um wide with one every STRAP_PITCH um. FAULT=pin_cover obstructs
# M4 over a whole fakeram abstract, for the pin access check.

foreach variable {FAULT FAULT_IN FAULT_OUT} {
  if {![info exists ::env($variable)]} {
    puts "faults: FAIL, $variable is not set"
    exit 1
  }
}
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

switch $::env(FAULT) {
  m8_wire {
    # Draw one 10 um horizontal segment on M8 near the middle of the core
    set layer [$tech findLayer M8]
    set net [odb::dbNet_create $block fault_m8_wire]
    $net setSigType SIGNAL
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer ROUTED
    set x [expr {([$core xMin] + [$core xMax]) / 2}]
    set y [expr {([$core yMin] + [$core yMax]) / 2}]
    $encoder addPoint $x $y
    $encoder addPoint [expr {$x + 10 * $dbu}] $y
    $encoder end
    puts "faults: net fault_m8_wire with one M8 segment of 10 um at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
  }
  m7_straps {
    # Lay straps across the whole core height, VDD and VSS in turn
    set layer [$tech findLayer M7]
    set width [expr {round($::env(STRAP_WIDTH) * $dbu)}]
    set pitch [expr {round($::env(STRAP_PITCH) * $dbu)}]
    set swires {}
    foreach name {VDD VSS} {
      lappend swires [odb::dbSWire_create [$block findNet $name] ROUTED]
    }
    set count 0
    for {set x [$core xMin]} {$x + $width <= [$core xMax]} {incr x $pitch} {
      set swire [lindex $swires [expr {$count % 2}]]
      odb::dbSBox_create $swire $layer $x [$core yMin] [expr {$x + $width}] [$core yMax] STRIPE
      incr count
    }
    puts "faults: $count M7 straps of $::env(STRAP_WIDTH) um every $::env(STRAP_PITCH) um"
  }
  pin_cover {
    # Obstruct M4 over the whole of one fakeram abstract, pin edge included,
    # as the platform's own abstract does
    set master [[ord::get_db] findMaster fakeram_256x64]
    if {$master eq "NULL"} {
      puts "faults: FAIL, no fakeram_256x64 master"
      exit 1
    }
    odb::dbBox_create $master [$tech findLayer M4] 0 0 [$master getWidth] [$master getHeight]
    puts "faults: M4 obstructed over the whole fakeram_256x64 abstract"
  }
  default {
    puts "faults: FAIL, unknown fault $::env(FAULT)"
    exit 1
  }
}

write_db $::env(FAULT_OUT)
puts "faults: wrote $::env(FAULT_OUT)"
