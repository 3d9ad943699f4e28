# Clock insertion and port-register skew

# Run from the project root on a database with a built tree:
#   CLOCK_ODB=build/flow/results/asap7/guillemot_rpe/base/4_cts.odb \
#     openroad -exit -no_init -no_splash scripts/clock_report.tcl
# Wires come from CLOCK_SPEF where it is given (the routed layout's
# extraction, used at every corner); otherwise clock wires are estimated
# on M5 from the placement, as in the flow. The check fails where the skew
# at the port registers of a clock is over the specification's 30 ps.
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 30.0}]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corners {SS TT FF}
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}

# Read every threshold voltage at each corner, one file for each family
define_corners {*}$corners
foreach corner $corners {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach flavor {RVT LVT SLVT} {
      set files [lsort [glob -nocomplain $library_dir/asap7sc7p5t_${family}_${flavor}_${corner}_nldm_*.lib*]]
      if {[llength $files] == 0} {
        error "no $family $flavor library at $corner"
      }
      read_liberty -corner $corner [lindex $files end]
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $library_dir/$macro.lib
  }
}
puts "clock report: [file tail $::env(CLOCK_ODB)]"
read_db $::env(CLOCK_ODB)

# Constraints of the functional mode, with the tree built
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  puts "clock report: wires from [file tail $::env(CLOCK_SPEF)]"
  read_spef $::env(CLOCK_SPEF)
} else {
  puts "clock report: wires estimated from the placement"
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# Arrival of a clock pin at each corner, in ps
proc arrivals {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock]} {
    return {}
  }
  return [dict map {corner seconds} [dict get $times $clock] { expr {$seconds * 1e12} }]
}

# Follow a port's net through logic to the registers behind it
proc port_registers {port} {
  set found {}
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set pending [list [$bterm getNet]]
  set seen {}
  for {set depth 0} {$depth < 8 && [llength $pending]} {incr depth} {
    set next {}
    foreach net $pending {
      if {$net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {$input != [$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
          if {![string match ICG* [$master getName]]} {
            dict set found [$inst getName] 1
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set pending $next
  }
  return [dict keys $found]
}

# Registers behind the data ports of each clock
set port_registers [dict create clk {} ring_clk {}]
foreach {clock patterns} {
  clk {pix_tdata* pix_tvalid pix_tlast pix_tuser cand_ready pix_tready cand_data* cand_valid cand_last}
  ring_clk {ring_in_* ring_out_*}
} {
  foreach port [get_ports $patterns] {
    foreach name [port_registers [get_full_name $port]] {
      set pin [sta::find_pin "$name/CLK"]
      if {$pin ne "NULL" && $pin ne ""} {
        dict set port_registers $clock "$name/CLK" $pin
      }
    }
  }
}

# Insertion at every register and skew at the port registers
set failures 0
foreach clock {clk ring_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set clock_means($clock) $means
  foreach corner $corners {
    set values {}
    dict for {pin times} $pins {
      if {[dict exists $times $corner]} {
        lappend values [expr {[dict get $times $corner] * 1e12}]
      }
    }
    set mean [expr {[dict get $means $corner] * 1e12}]
    set port_values {}
    dict for {label pin} [dict get $port_registers $clock] {
      set times [arrivals $pin $clock]
      if {[dict exists $times $corner]} {
        lappend port_values [dict get $times $corner]
      }
    }
    if {[llength $port_values] == 0} {
      puts "clock report: FAIL, no port register of $clock has an arrival at $corner"
      incr failures
      continue
    }
    set low [tcl::mathfunc::min {*}$port_values]
    set high [tcl::mathfunc::max {*}$port_values]
    if {$high - $low > $skew_limit} {
      puts [format "clock report: FAIL, %s skew at the port registers is %.1f ps at %s, over %.0f ps" \
        $clock [expr {$high - $low}] $corner $skew_limit]
      incr failures
    }
    puts [format "%-8s %-2s insertion mean %6.1f min %6.1f max %6.1f ps over %5d registers;\
port registers %4d, skew %5.1f ps, off the mean %5.1f ps" $clock $corner $mean \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values] \
      [llength $port_values] [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}]]
  }
}

# SRAM clock pins against the register mean
foreach inst [get_cells -hierarchical *u_macro] {
  foreach pin [get_pins -of_objects $inst] {
    if {![sta::is_clock $pin]} continue
    set times [arrivals $pin clk]
    set line [format "%-40s" [get_full_name $pin]]
    set means $clock_means(clk)
    foreach corner $corners {
      if {[dict exists $times $corner]} {
        append line [format " %s %6.1f ps (%+5.1f)" $corner [dict get $times $corner] \
          [expr {[dict get $times $corner] - [dict get $means $corner] * 1e12}]]
      }
    }
    puts $line
  }
}

# Hold at the SRAM inputs: the worst slack over the corners, and the hold
# buffers that repair put in front of each input
set input_pins 0
set buffered_pins 0
set hold_buffers 0
set worst_hold ""
foreach inst [get_cells -hierarchical *u_macro] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ne "input" || [sta::is_clock $pin]} continue
    incr input_pins
    set slack [get_property $pin slack_min]
    if {$slack ne "" && abs($slack) < 1e20 && ($worst_hold eq "" || $slack < [lindex $worst_hold 0])} {
      set worst_hold [list $slack [get_full_name $pin]]
    }

    # Walk back through the hold buffers that drive the pin
    set chain 0
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match hold* [$driver getName]]} break
      incr chain
      set net "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
    if {$chain > 0} {
      incr buffered_pins
      incr hold_buffers $chain
    }
  }
}
if {$worst_hold eq ""} {
  puts "clock report: FAIL, no hold slack at any SRAM input"
  incr failures
} else {
  puts [format "SRAM inputs %d, %d behind hold buffers, %d hold buffers in all; worst hold slack %.1f ps at %s" \
    $input_pins $buffered_pins $hold_buffers [lindex $worst_hold 0] [lindex $worst_hold 1]]
}

if {$failures > 0} {
  puts "clock report: FAIL, $failures skew checks over the limit"
  exit 1
}
puts "clock report: PASS"
