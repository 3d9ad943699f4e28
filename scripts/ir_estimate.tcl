# Static IR drop estimate on a placed database

# Design estimate for choosing between grid variants: OpenROAD's own
# power-grid analysis with the workload's instance power from an earlier
# sign-off run (its power/instances.tsv), the specification's macro power,
# and the supply fed at both ends of every M9 strap, as the SoC feeds it.
# Cells that the earlier run did not have (new repair buffers) take the
# mean power density of the cells it did have.
set odb_file $::env(IR_ODB)
set power_file $::env(IR_POWER)
set out_dir $::env(IR_OUT)
set volts 0.63
file mkdir $out_dir

read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Sheet and cut resistances of the extraction rules
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}

# Read the workload's instance power
set power [dict create]
set channel [open $power_file]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] name cell internal switching leakage total
  dict set power $name $total
}
close $channel

# Macro power of the specification, in watts
set macro_watts {fakeram_256x128 4e-3 fakeram_256x64 3e-3 fakeregfile_128x64 2.5e-3 fakeregfile_64x64 1.5e-3}

# Give every instance its power
set known_watts 0.0
set known_area 0.0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[dict exists $power $name]} {
    set known_watts [expr {$known_watts + [dict get $power $name]}]
    set known_area [expr {$known_area + $area}]
  } elseif {![string match {FILLER*} $name] && ![string match {TAP*} $name] && ![string match {DECAP*} $name]} {
    lappend unknown $inst
  }
}
set density [expr {$known_area > 0 ? $known_watts / $known_area : 0}]
set total 0.0
set scene [sta::cmd_scene]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isBlock]} {
    set watts [dict get $macro_watts [$master getName]]
  } elseif {[dict exists $power $name]} {
    set watts [dict get $power $name]
  } elseif {$inst in $unknown} {
    set watts [expr {$density * [$master getWidth] * [$master getHeight]}]
  } else {
    continue
  }
  psm::set_inst_power $inst $scene $watts
  set total [expr {$total + $watts}]
}
puts [format "ir estimate: %.1f mW in all, %d cells at the mean density" [expr {$total * 1e3}] [llength $unknown]]

foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# Feed each net at both ends of every M9 strap. The pins become plain
# wires, because the solver feeds a net over all of its pins.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  set pin [odb::dbBPin_create $port]
  set side [expr {round(1.6 * $dbu)}]
  set half [expr {$side / 2}]
  foreach strap [lsort -unique $straps] {
    lassign $strap x1 y1 x2 y2
    set centre [expr {($x1 + $x2) / 2}]
    odb::dbBox_create $pin [$tech findLayer M9] [expr {$centre - $half}] $y1 [expr {$centre + $half}] [expr {$y1 + $side}]
    odb::dbBox_create $pin [$tech findLayer M9] [expr {$centre - $half}] [expr {$y2 - $side}] [expr {$centre + $half}] $y2
  }
  $pin setPlacementStatus FIRM
  puts "ir estimate: $net_name fed at both ends of [llength [lsort -unique $straps]] M9 straps"
  analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv
}
