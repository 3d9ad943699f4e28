# Clock insertion and port-register skew

# Run from the project root on a database with a built tree:
#   CLOCK_ODB=build/flow/results/asap7/guillemot_rpe/base/4_cts.odb \
#     openroad -exit -no_init -no_splash scripts/clock_report.tcl
# Wires come from CLOCK_SPEF where it is given (the routed layout's
# extraction, used at every corner); otherwise clock wires are estimated
# on M5 from the placement, as in the flow. The check fails where the skew
# at the port registers of a clock is over the specification's 30 ps, or
# where an SRAM clock pin has no lead, setup or hold figure.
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

# Read the extraction once for each corner. Read once for all, it leaves
# every corner but the first up to 6 ps off sign-off's own single-corner
# sessions (launch and capture latency at FF, release 1.1).
proc read_wires {spef corners} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Constraints of the functional mode, with the tree built. The extracted
# wires are read before and after the constraints, as sign-off reads them.
# The flow's SCAN_ENABLE_FREE is cleared to keep scan_en at 0.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set spef ""
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  set spef $::env(CLOCK_SPEF)
  puts "clock report: wires from [file tail $spef]"
  read_wires $spef $corners
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {$spef ne ""} {
  read_wires $spef $corners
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

# SRAM clock lead
#
# For each SRAM clock pin, the inputs that it checks are traced back to the
# registers that launch their data. The lead is those registers' mean clock
# arrival less the pin's, at each corner, so a positive lead clocks the
# macro ahead. Hold buffers are the resizer's (named hold) and HB delay
# cells in that fan-in. Other buffers are those in single-fanout chains
# right in front of an input.
set lead_corners {FF SS}
set lead_failures 0
set lead_records {}

proc is_hold_buffer {inst} {
  return [expr {[regexp {^hold[0-9]+$} [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}]
}

# Collect the launching registers and hold buffers behind a net
proc fanin {net} {
  if {[info exists ::fanin_of($net)]} {
    return $::fanin_of($net)
  }
  set ::fanin_of($net) {{} {}}
  set registers {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      lappend registers $inst
      continue
    }
    if {[is_hold_buffer $inst]} {
      lappend buffers $inst
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lassign [fanin [$input getNet]] more_registers more_buffers
        lappend registers {*}$more_registers
        lappend buffers {*}$more_buffers
      }
    }
  }
  set ::fanin_of($net) [list [lsort -unique $registers] [lsort -unique $buffers]]
  return $::fanin_of($net)
}

# Count the other buffers in the single-fanout chain that drives a pin
proc chain_buffers {iterm} {
  set count 0
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 2} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    if {![is_hold_buffer $driver]} {
      incr count
    }
    set net [[$driver findITerm A] getNet]
  }
  return $count
}

# Group the SRAM inputs by the clock pin that checks them
set lead_pins {}
set checked_inputs {}
foreach inst [get_cells -hierarchical *u_macro] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ne "input" || [sta::is_clock $pin]} continue
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "hold"} {
        dict lappend lead_pins [get_full_name [$edge from_pin]] $pin
        lappend checked_inputs $pin
      }
    }
    $edges finish
  }
}
puts "clock report: [llength $checked_inputs] SRAM inputs under [dict size $lead_pins] clock pins"

# Trace each input's fan-in
set hold_buffers {}
dict for {clock_pin pins} $lead_pins {
  set registers {}
  set buffers {}
  set behind 0
  set chained 0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [fanin [$iterm getNet]] pin_registers pin_buffers
    lappend registers {*}$pin_registers
    lappend buffers {*}$pin_buffers
    if {[llength $pin_buffers]} {
      incr behind
    }
    incr chained [chain_buffers $iterm]
  }
  set buffers [lsort -unique $buffers]
  lappend hold_buffers {*}$buffers

  # Mean arrival of the launching clk registers, macros and ports aside,
  # or of every clk register where none launches
  set sums {}
  set counted 0
  foreach inst [lsort -unique $registers] {
    if {[[$inst getMaster] isBlock]} continue
    set register_clock [sta::find_pin "[$inst getName]/CLK"]
    if {$register_clock eq "NULL" || $register_clock eq ""} continue
    set times [arrivals $register_clock clk]
    if {![dict size $times]} continue
    incr counted
    foreach corner $lead_corners {
      set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
      dict set sums $corner [expr {$sum + [dict get $times $corner]}]
    }
  }
  set record [dict create registers $counted behind $behind \
    buffers [llength $buffers] chained $chained]
  set times [arrivals [sta::find_pin $clock_pin] clk]
  foreach corner $lead_corners {
    if {$counted} {
      dict set record reference_$corner [expr {[dict get $sums $corner] / $counted}]
    } else {
      dict set record reference_$corner [expr {[dict get $clock_means(clk) $corner] * 1e12}]
    }
    if {[dict exists $times $corner]} {
      dict set record arrival_$corner [dict get $times $corner]
    }
  }

  # Clock buffer and tree net that drive the pin
  set clock_net [[sta::sta_to_db_pin [sta::find_pin $clock_pin]] getNet]
  set drivers [expr {$clock_net eq "NULL" ? {} : [$clock_net getITerms]}]
  foreach iterm $drivers {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set tap [sta::find_pin "[$driver getName]/A"]
    dict set record driver [$driver getName]
    if {$tap ne "NULL" && $tap ne ""} {
      set tap_times [arrivals $tap clk]
      foreach corner $lead_corners {
        if {[dict exists $tap_times $corner]} {
          dict set record tap_$corner [dict get $tap_times $corner]
        }
      }
    }
  }
  dict set lead_records $clock_pin $record
}
set hold_buffers [lsort -unique $hold_buffers]
puts "clock report: [llength $hold_buffers] hold buffers in the SRAM inputs' fan-in"

# Read a path report into the slack and hold buffer cell delay of each
# endpoint. A macro's endpoint line names the instance, so the endpoint is
# the last pin of the data path.
proc read_endpoints {file} {
  set found {}
  set state idle
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {^Startpoint: } $line]} {
      set state data
      set cells 0.0
      set endpoint ""
    } elseif {$state eq "data" && [regexp {^\s+(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+(\S+) \((\S+)\)} $line -> delay pin master]} {
      set endpoint $pin
      if {[regexp {^hold[0-9]+/Y$} $pin] || ([string match HB* $master] && [string match */Y $pin])} {
        set cells [expr {$cells + $delay}]
      }
    } elseif {$state eq "data" && [string match "*data arrival time*" $line]} {
      set state required
    } elseif {$state eq "required" && [regexp {^\s+(-?[0-9.]+)\s+slack} $line -> slack]} {
      dict set found $endpoint [list $slack $cells]
      set state idle
    }
  }
  close $in
  return $found
}

# Worst setup at SS, worst hold at FF, and hold at FF without the buffers,
# taken from the worst path through any of them less their cell delays.
# The path reports and a table of every input go to CLOCK_OUT.
set out_dir [expr {[info exists ::env(CLOCK_OUT)] ? $::env(CLOCK_OUT) : "build"}]
file mkdir $out_dir
set setup [dict create]
foreach path_end [sta::find_timing_paths -path_delay max -corner SS -to $checked_inputs \
  -group_path_count 100000 -endpoint_path_count 1] {
  dict set setup [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]
}
report_checks -path_delay min -corner FF -to $checked_inputs -group_path_count 100000 \
  -endpoint_path_count 1 -format full -digits 3 > $out_dir/clock_sram_hold.rpt
set hold [read_endpoints $out_dir/clock_sram_hold.rpt]
set through {}
if {[llength $hold_buffers]} {
  set buffer_outputs [lmap inst $hold_buffers { sta::find_pin "[$inst getName]/Y" }]
  report_checks -path_delay min -corner FF -through $buffer_outputs -to $checked_inputs \
    -group_path_count 100000 -endpoint_path_count 1 -format full -digits 3 > $out_dir/clock_sram_hold_through.rpt
  set through [read_endpoints $out_dir/clock_sram_hold_through.rpt]
}
puts "clock report: setup at SS on [dict size $setup], hold at FF on [dict size $hold],\
[dict size $through] behind hold buffers"

# Worst read path from each clock pin, setup at SS and hold at FF, since a
# lead takes from the read's hold and gives to its setup
set read_slack {}
dict for {clock_pin pins} $lead_pins {
  foreach {delay corner} {max SS min FF} {
    foreach path_end [sta::find_timing_paths -path_delay $delay -corner $corner -from [sta::find_pin $clock_pin] \
      -group_path_count 1 -endpoint_path_count 1] {
      set value [expr {[$path_end slack] * 1e12}]
      if {![dict exists $read_slack $clock_pin $delay] || $value < [dict get $read_slack $clock_pin $delay]} {
        dict set read_slack $clock_pin $delay $value
      }
    }
  }
}

# Write one line for each SRAM clock pin, and one for each input to a file
set inputs_file [open $out_dir/clock_sram_inputs.tsv w]
puts $inputs_file [join {clock_pin input setup_SS hold_FF hold_FF_without_buffers} \t]
puts "SRAM clock pin                             arrival FF   SS  registers  reference FF    SS  lead FF    SS\
  inputs  setup SS  hold FF  without  behind  hold buffers  other buffers  read setup SS  read hold FF"
dict for {clock_pin pins} $lead_pins {
  set record [dict get $lead_records $clock_pin]
  set worst_setup ""
  set worst_hold ""
  set worst_without ""
  set timed 0
  foreach pin $pins {
    set name [get_full_name $pin]
    set row [list $clock_pin $name]
    lappend row [expr {[dict exists $setup $name] ? [format %.3f [dict get $setup $name]] : ""}]
    if {[dict exists $setup $name]} {
      set value [dict get $setup $name]
      if {$worst_setup eq "" || $value < $worst_setup} {
        set worst_setup $value
      }
    }
    if {[dict exists $hold $name]} {
      incr timed
      set value [lindex [dict get $hold $name] 0]
      if {$worst_hold eq "" || $value < $worst_hold} {
        set worst_hold $value
      }
      set without [expr {$value - [lindex [dict get $hold $name] 1]}]
      if {[dict exists $through $name]} {
        lassign [dict get $through $name] through_slack through_cells
        set without [expr {min($without, $through_slack - $through_cells)}]
      }
      if {$worst_without eq "" || $without < $worst_without} {
        set worst_without $without
      }
      lappend row $value [format %.3f $without]
    }
    puts $inputs_file [join $row \t]
  }
  set missing {}
  foreach {key words} {arrival_FF "arrival at FF" arrival_SS "arrival at SS"} {
    if {![dict exists $record $key]} {
      lappend missing $words
    }
  }
  if {$worst_setup eq ""} {
    lappend missing "setup slack"
  }
  if {$worst_hold eq ""} {
    lappend missing "hold slack"
  }
  if {[llength $missing]} {
    puts "clock report: FAIL, $clock_pin has no [join $missing {, }]"
    incr lead_failures
    continue
  }
  set lead_FF [expr {[dict get $record reference_FF] - [dict get $record arrival_FF]}]
  set lead_SS [expr {[dict get $record reference_SS] - [dict get $record arrival_SS]}]
  set read_setup [expr {[dict exists $read_slack $clock_pin max] ? [format %.1f [dict get $read_slack $clock_pin max]] : "none"}]
  set read_hold [expr {[dict exists $read_slack $clock_pin min] ? [format %.1f [dict get $read_slack $clock_pin min]] : "none"}]
  puts [format "%-42s %9.1f %6.1f %6d %13.1f %6.1f %8.1f %5.1f %6d %8.1f %8.1f %8.1f %6d %8d %12d %14s %13s" \
    $clock_pin [dict get $record arrival_FF] [dict get $record arrival_SS] [dict get $record registers] \
    [dict get $record reference_FF] [dict get $record reference_SS] $lead_FF $lead_SS \
    $timed $worst_setup $worst_hold $worst_without [dict get $record behind] \
    [dict get $record buffers] [dict get $record chained] $read_setup $read_hold]
}

close $inputs_file

# Split each clock pin's arrival into its tree net and its own buffer
puts "SRAM clock pin                             driver                 tap FF    SS  ratio  buffer FF    SS"
dict for {clock_pin record} $lead_records {
  if {![dict exists $record tap_FF] || ![dict exists $record tap_SS] || ![dict exists $record arrival_FF] \
    || ![dict exists $record arrival_SS]} {
    puts [format "%-42s %-20s no tap arrival" $clock_pin [expr {[dict exists $record driver] ? [dict get $record driver] : "none"}]]
    continue
  }
  puts [format "%-42s %-20s %7.1f %5.1f %6.3f %10.1f %5.1f" $clock_pin [dict get $record driver] \
    [dict get $record tap_FF] [dict get $record tap_SS] [expr {[dict get $record tap_FF] / [dict get $record tap_SS]}] \
    [expr {[dict get $record arrival_FF] - [dict get $record tap_FF]}] \
    [expr {[dict get $record arrival_SS] - [dict get $record tap_SS]}]]
}
set ratio [expr {[dict get $clock_means(clk) FF] / [dict get $clock_means(clk) SS]}]
puts [format "clk register insertion FF over SS %.3f" $ratio]
if {[dict size $lead_pins] == 0} {
  puts "clock report: FAIL, no SRAM input has a hold check"
  incr lead_failures
}

if {$failures > 0} {
  puts "clock report: FAIL, $failures skew checks over the limit"
  exit 1
}
if {$lead_failures > 0} {
  puts "clock report: FAIL, $lead_failures SRAM clock pins without their figures"
  exit 1
}
puts "clock report: PASS"
