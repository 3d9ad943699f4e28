# Scan flop swap

# Replace every DFFHQN flop with the SDFH scan flop of the same drive and
# threshold voltage, keeping its name and connections. SDFH has QN only, as
# DFFHQN does, so the data path keeps its polarity. The shift enable goes
# to scan_en now; the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set crossings [file join $::env(CONSTRAINTS_DIR) crossings.sdc]

# Lift the crossing exceptions while the flops they name still exist. The
# swap makes new instances, and the timer drops them from any exception.
proc lift_exception {kind args} {
  set points {}
  foreach word $args {
    if {$word eq "-ignore_clock_latency" || [string is double -strict $word]} continue
    lappend points $word
  }
  unset_path_exceptions {*}$kind {*}$points
}
rename ::set_max_delay ::flow_set_max_delay
rename ::set_false_path ::flow_set_false_path
proc ::set_max_delay {args} { lift_exception -setup {*}$args }
proc ::set_false_path {args} { lift_exception {} {*}$args }
source $crossings
rename ::set_max_delay {}
rename ::set_false_path {}
rename ::flow_set_max_delay ::set_max_delay
rename ::flow_set_false_path ::set_false_path

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set remaining 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])(_ASAP7_75t_\w+)$} $name -> drive flavor]} {
    if {[[$inst getMaster] isSequential] && ![string match ICG* $name] && ![[$inst getMaster] isBlock]} {
      puts "scan: [$inst getName] ($name) has no scan twin"
      incr remaining
    }
    continue
  }
  set scan_master [$db findMaster SDFH${drive}${flavor}]
  if {$scan_master eq "NULL"} {
    puts "scan: no SDFH${drive}${flavor} for [$inst getName]"
    incr remaining
    continue
  }

  # Move the connections to a new instance of the same name
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Put the crossing exceptions back on the scan flops
source $crossings

puts "scan: $swapped flops swapped for scan flops, $remaining sequential cells left without scan"
if {$remaining > 0} {
  utl::error FLW 902 "scan: $remaining flops could not be made scan flops"
}
