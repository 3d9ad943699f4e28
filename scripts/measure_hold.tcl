# Hold slack by endpoint

set odb_file $::env(MEASURE_HOLD_ODB)
set sdc_file $::env(MEASURE_HOLD_SDC)
set wires $::env(MEASURE_HOLD_WIRES)
set corners $::env(MEASURE_HOLD_CORNERS)
set reading $::env(MEASURE_HOLD_READING)
set view $::env(MEASURE_HOLD_VIEW)
set out_dir $::env(MEASURE_OUT)
if {$reading ni {signoff flow}} {
  puts "measure hold: FAIL, reading $reading is neither signoff nor flow"
  exit 1
}
foreach file [list $odb_file $sdc_file] {
  if {![file isfile $file]} {
    puts "measure hold: FAIL, no $file"
    exit 1
  }
}
if {$wires ni {placement global_route} && ![file isfile $wires]} {
  puts "measure hold: FAIL, no $wires"
  exit 1
}
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set report_corner [lindex $corners end]
puts "measure hold: view $view, $reading reading of [file tail $odb_file] with [file tail $sdc_file],\
wires [file tail $wires], corners $corners"

# Read every threshold flavour at each corner, and the macros' typical views.
# Sign-off reads its own copies of the flop libraries, whose clock gates
# carry no condition on the gated clock arc. With the stock files and
# scan_en at 1 the timer stops the clock at every gate, and nearly two
# thirds of the hold checks go unclocked, so the sign-off reading takes
# the copies.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set copies ""
if {$reading eq "signoff"} {
  set copies $::env(MEASURE_HOLD_LIBERTY)
  if {![file isdirectory $copies$library_dir]} {
    puts "measure hold: FAIL, no sign-off Liberty copies in $copies"
    exit 1
  }
}
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
define_corners {*}$corners
foreach corner $corners {
  set copied 0
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach flavour {RVT LVT SLVT} {
      set files [lsort [glob -nocomplain $library_dir/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_*.lib*]]
      if {[llength $files] == 0} {
        puts "measure hold: FAIL, no $family $flavour library at $corner"
        exit 1
      }
      set file [lindex $files end]
      if {$copies ne "" && [file isfile $copies$file]} {
        set file $copies$file
        incr copied
      }
      read_liberty -corner $corner $file
    }
  }
  if {$copies ne ""} {
    puts "measure hold: $copied libraries at $corner from sign-off's copies"
  }
  foreach macro $macros {
    read_liberty -corner $corner $library_dir/$macro.lib
  }
}
read_db $odb_file
set block [ord::get_db_block]

# Read as sign-off does, with the extracted wires before and after the
# mode's constraints, propagated clocks, and recovery and gated-clock checks.
# The functional SDC frees scan_en when SCAN_ENABLE_FREE is set, as in the
# flow, so the variable is cleared to keep sign-off's case analysis.
if {$reading eq "signoff"} {
  unset -nocomplain ::env(SCAN_ENABLE_FREE)
  read_spef $wires
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  read_spef $wires
}

# Read as the flow does, with the stage's own SDC and the platform's layer
# values. After the tree, post_cts.tcl estimates clock wires on M5, and
# repair after global route reads the routes stored in the database.
if {$reading eq "flow"} {
  read_sdc $sdc_file
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  if {$wires eq "placement"} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } elseif {$wires eq "global_route"} {
    estimate_parasitics -global_routing
  } else {
    read_spef $wires
  }
}
report_worst_slack -min -digits 3

# Find instances through the timer, since the database's own lookup
# misses the flops' names with brackets
proc db_inst {name} {
  set inst [sta::find_instance $name]
  if {$inst eq "NULL" || $inst eq ""} {
    return NULL
  }
  return [sta::sta_to_db_inst $inst]
}

# Class of an endpoint by its pin and master
proc class_of {pin_name} {
  if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name port]} {
    return rest
  }
  set inst [db_inst $inst_name]
  if {$inst eq "NULL"} {
    return rest
  }
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  if {[string match ICG* $master] && $port in {ENA SE}} {
    return clock_gate
  }
  if {[string match SDF* $master] && $port eq "SI"} {
    return scan_in
  }
  if {[regexp {^(DFF|SDF)} $master] && $port eq "D"} {
    return flop_d
  }
  return rest
}

proc is_hold_buffer {pin_name} {
  return [regexp {^hold[0-9]+/} $pin_name]
}

# Read a full path report into one record for each endpoint: slack, the
# clock latencies, the check's terms and the hold buffer segments on the
# data path. A segment runs from the pin that drives its first buffer to
# the pin that its last buffer drives.
proc read_paths {file} {
  set records [dict create]
  set in [open $file]
  set state idle
  while {[gets $in line] >= 0} {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      set state launch
      set record [dict create start $start launch 0.0 capture 0.0 crpr 0.0 uncertainty 0.0 check 0.0 \
        arrival 0.0 chain 0.0 cells 0.0 buffers 0 driver "" names {}]
      set previous_time 0.0
      set previous_pin ""
      set in_chain 0
      continue
    }
    if {$state eq "idle"} continue
    if {$state eq "launch"} {
      if {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> delay time]} {
        dict set record launch $delay
        set previous_time $time
      } elseif {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $line -> delay time pin]} {
        set hold [is_hold_buffer $pin]
        if {$hold && !$in_chain} {
          set in_chain 1
          set chain_start $previous_time
          dict set record driver [lindex [split $previous_pin /] 0]
        }
        if {$hold && [string match */Y $pin]} {
          dict incr record buffers
          dict set record cells [expr {[dict get $record cells] + $delay}]
          dict lappend record names "[lindex [split $pin /] 0]:$delay"
        }
        if {!$hold && $in_chain} {
          set in_chain 0
          dict set record chain [expr {[dict get $record chain] + $time - $chain_start}]
        }
        set previous_time $time
        set previous_pin $pin
      } elseif {[regexp {^\s+(-?[0-9.]+)\s+data arrival time} $line -> time]} {
        dict set record arrival $time
        set end $previous_pin
        set state capture
      }
      continue
    }
    if {$state eq "capture"} {
      if {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> delay]} {
        dict set record capture $delay
      } elseif {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty} $line -> delay]} {
        dict set record uncertainty $delay
      } elseif {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> delay]} {
        dict set record crpr $delay
      } elseif {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(library|output external|clock gating)} $line -> delay]} {
        dict set record check $delay
      } elseif {[regexp {^\s+(-?[0-9.]+)\s+slack} $line -> slack]} {
        dict set record slack $slack
        dict set records $end $record
        set state idle
      }
    }
  }
  close $in
  return $records
}

# Take every hold endpoint at the reported corner, worst path first
set report_file $out_dir/hold_$view.rpt
puts "measure hold: writing the worst hold path of every endpoint at $report_corner"
report_checks -path_delay min -corner $report_corner -group_path_count 10000000 -endpoint_path_count 1 \
  -format full -fields {input_pins} -digits 3 > $report_file
set worst [read_paths $report_file]
if {[dict size $worst] == 0} {
  puts "measure hold: FAIL, no path read from $report_file"
  exit 1
}
puts "measure hold: [dict size $worst] hold endpoints at $report_corner"

# Worst slack of each endpoint over all corners, as repair sees it
set over_corners [dict create]
foreach path_end [sta::find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
  dict set over_corners [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]
}

# List the hold buffers and their masters
set buffer_pins {}
set buffer_file [open $out_dir/hold_${view}_buffers.tsv w]
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  puts $buffer_file "[$inst getName]\t[[$inst getMaster] getName]"
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    lappend buffer_pins [$inst getName]/Y
  }
}
close $buffer_file
puts "measure hold: [llength $buffer_pins] hold buffers"
if {[llength $buffer_pins] == 0} {
  puts "measure hold: FAIL, no hold buffer in [file tail $odb_file]"
  exit 1
}

# Take the worst path through any hold buffer to each endpoint behind one
set report_file $out_dir/hold_${view}_through.rpt
puts "measure hold: writing the worst path through hold buffers of every endpoint behind them"
report_checks -path_delay min -corner $report_corner -through [get_pins $buffer_pins] \
  -group_path_count 10000000 -endpoint_path_count 1 -format full -fields {input_pins} -digits 3 > $report_file
set through [read_paths $report_file]
if {[dict size $through] == 0} {
  puts "measure hold: FAIL, no path read from $report_file"
  exit 1
}
puts "measure hold: [dict size $through] endpoints behind hold buffers"

# Find the clock leaf net and the gate of a register. The gate is the first
# clock gate above the leaf, through buffers and inverters, or else the port.
set ::gate_of_net [dict create]
proc gate_of {net} {
  set start $net
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[dict exists $::gate_of_net $net]} {
      return [dict get $::gate_of_net $net]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set gate "root [join [lmap bterm [$net getBTerms] { $bterm getName }]]"
      break
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      set gate "gate [$driver getName]"
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      set gate "stop [$driver getName]"
      break
    }
    set net [$input getNet]
  }
  dict set ::gate_of_net $start $gate
  return $gate
}
proc clock_of {inst_name} {
  set inst [db_inst $inst_name]
  if {$inst eq "NULL"} {
    return ""
  }
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      return [list [$net getName] [gate_of $net]]
    }
  }
  return ""
}

# Where the flop that drives a scan input through its buffers is clocked
proc relation_of {capture launch} {
  if {[db_inst $launch] eq "NULL"} {
    return port
  }
  set capture_clock [clock_of $capture]
  set launch_clock [clock_of $launch]
  if {$capture_clock eq "" || $launch_clock eq ""} {
    return unclocked
  }
  lassign $capture_clock capture_leaf capture_gate
  lassign $launch_clock launch_leaf launch_gate
  if {$capture_leaf eq $launch_leaf} {
    return same_leaf
  }
  if {$capture_gate eq $launch_gate} {
    return [expr {[string match root* $capture_gate] ? "same_root" : "same_gate"}]
  }
  return other_gate
}

# Write one line for each endpoint
set table [open $out_dir/hold_$view.tsv w]
puts $table [join {endpoint class slack worst_corners start launch capture crpr uncertainty check data
  through_slack through_start chain cells buffers driver relation names} \t]
set counted [dict create]
dict for {pin record} $worst {
  set class [class_of $pin]
  dict incr counted $class
  set data [format %.3f [expr {[dict get $record arrival] - [dict get $record launch]}]]
  set row [list $pin $class [dict get $record slack] \
    [expr {[dict exists $over_corners $pin] ? [format %.3f [dict get $over_corners $pin]] : ""}] \
    [dict get $record start] [dict get $record launch] [dict get $record capture] [dict get $record crpr] \
    [dict get $record uncertainty] [dict get $record check] $data]
  if {[dict exists $through $pin]} {
    set path [dict get $through $pin]
    set relation ""
    if {$class eq "scan_in"} {
      set relation [relation_of [lindex [split $pin /] 0] [dict get $path start]]
    }
    lappend row [dict get $path slack] [dict get $path start] [format %.3f [dict get $path chain]] \
      [format %.3f [dict get $path cells]] [dict get $path buffers] [dict get $path driver] $relation \
      [join [dict get $path names] ,]
  } else {
    lappend row "" "" "" "" "" "" "" ""
  }
  puts $table [join $row \t]
}
close $table
puts "measure hold: [join [lmap {class number} $counted { format "%s %d" $class $number }] {, }]"
puts "measure hold: wrote $out_dir/hold_$view.tsv"
