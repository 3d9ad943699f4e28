# Rounding ECO on the routed base layout

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] netlist_compare.tcl]
set_thread_count $::env(ECO_THREADS)

# Read the base layout
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_ODB)
read_sdc $::env(ECO_BASE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set db [ord::get_db]

# Let the global router follow the edits
global_route -start_incremental

# Read the three netlists
eco::reseed 1
eco::read_verilog base $::env(ECO_BASE_NETLIST)
eco::read_verilog patched $::env(ECO_NETLIST)
eco::read_block layout
eco::match_registers base patched 1
set base_ends [eco::endpoints base]
set patched_ends [eco::endpoints patched]
set layout_ends [eco::endpoints layout]

# Mark the nets that read a register that the layout lacks
# Such a net changes the function, though under conditions too rare for the
# random patterns to show, as a read of the new register bit is.
foreach name [array names ::eco::layout::master] {
  set layout_name([eco::key layout $name]) $name
}
proc is_new_logic {net} {
  global new_logic layout_name
  if {[info exists new_logic($net)]} {
    return $new_logic($net)
  }
  set new_logic($net) 0
  if {[info exists ::eco::patched::driver($net)]} {
    lassign $::eco::patched::driver($net) inst pin
    if {$inst eq "="} {
      set new_logic($net) [is_new_logic $pin]
    } elseif {$inst ne ""} {
      set model [eco::model $::eco::patched::master($inst)]
      if {[dict get $model kind] eq "state"} {
        set new_logic($net) [expr {![info exists layout_name([eco::key patched $inst])]}]
      } else {
        dict for {input input_net} $::eco::patched::pins($inst) {
          if {![dict exists [dict get $model outputs] $input] && [is_new_logic $input_net]} {
            set new_logic($net) 1
            break
          }
        }
      }
    }
  }
  return $new_logic($net)
}

# Compare the endpoints of the two syntheses, and the layout with the base
# Scan rewires scan_out after synthesis, so the layout differs there.
set changed {}
set unexpected {}
dict for {key entry} $patched_ends {
  lassign $entry inst pin net
  if {![dict exists $base_ends $key]} {
    dict set changed $key $entry
    continue
  }
  set base_value [eco::value base [lindex [dict get $base_ends $key] 2]]
  if {[eco::value patched $net] != $base_value || [is_new_logic $net]} {
    dict set changed $key $entry
  }
  if {[dict exists $layout_ends $key] && ![string match scan_out* $key]} {
    if {[eco::value layout [lindex [dict get $layout_ends $key] 2]] != $base_value} {
      lappend unexpected $key
    }
  }
}
dict for {key entry} $base_ends {
  if {![dict exists $patched_ends $key]} {
    lappend unexpected "$key (gone from the patched netlist)"
  }
}
if {[llength $unexpected] > 0} {
  puts "eco: the base layout and the base netlist differ at [llength $unexpected] endpoints:"
  foreach key [lrange $unexpected 0 19] {
    puts "  $key"
  }
  utl::error FLW 950 "eco: the base layout is not a layout of the base netlist"
}
puts "eco: [dict size $changed] of [dict size $patched_ends] endpoints differ between the two syntheses"
foreach key [lsort [dict keys $changed]] {
  puts "eco:   changed $key"
}

# Give the registers that Yosys named by a counter the patched netlist's
# names, because sign-off pairs registers by name and the counter's names
# are given anew in each synthesis
set renamed 0
foreach inst [array names ::eco::patched::alias] {
  set base_name $::eco::patched::alias($inst)
  if {![regexp {^_\d+_$} $base_name] || $base_name eq $inst} continue
  set layout_inst [$block findInst $base_name]
  if {$layout_inst eq "NULL"} continue
  if {[$block findInst $inst] ne "NULL"} {
    puts "eco: cannot rename register $base_name to $inst, which the layout already has"
    continue
  }
  $layout_inst rename $inst
  unset ::eco::patched::alias($inst)
  puts "eco: register $base_name is renamed $inst"
  incr renamed
}
if {$renamed > 0} {
  eco::reseed 1
  eco::read_block layout
  set patched_ends [eco::endpoints patched]
  array unset layout_name
  foreach name [array names ::eco::layout::master] {
    set layout_name([eco::key layout $name]) $name
  }
  array unset new_logic
}

# Index the layout's nets by signature
# A key of 61 bits stands for the signature; a hit is checked in full.
array set by_key {}
foreach net [array names ::eco::layout::driver] {
  set value [eco::value layout $net]
  lappend by_key([expr {$value % 2305843009213693951}]) $net
}

proc place_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest layout net of a signature, measured to its driver and loads
proc nearest_net {value x y} {
  global by_key block
  set key [expr {$value % 2305843009213693951}]
  if {![info exists by_key($key)]} {
    return ""
  }
  set best ""
  set best_distance inf
  foreach name $by_key($key) {
    if {[eco::value layout $name] != $value} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      lassign [place_of [$iterm getInst]] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq "" && [llength [$net getBTerms]] > 0} {
      set best $net
    }
  }
  return $best
}

# New cells, nets and the nets whose pins change
set added {}
set touched {}
set net_count 0
set tie_nets [dict create]
set pending_registers {}

proc new_net {} {
  global block net_count
  incr net_count
  return [odb::dbNet_create $block "eco_net_$net_count"]
}

proc new_inst {master_name name x y} {
  global block db added
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 951 "eco: no master $master_name"
  }
  set base_name $name
  for {set index 1} {[$block findInst $name] ne "NULL"} {incr index} {
    set name "${base_name}_$index"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 952 "eco: cannot create $name"
  }
  $inst setLocation $x $y
  lappend added $inst
  return $inst
}

proc connect {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 953 "eco: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

# Choose the layout net that stands for a net of the patched netlist
proc match_of {net x y} {
  global banned
  if {[info exists banned($net)] || [is_new_logic $net]} {
    return ""
  }
  set value [eco::value patched $net]
  if {$value == 0 || $value == $::eco::mask || [eco::is_rare $value]} {
    return ""
  }
  set found [nearest_net $value $x $y]
  if {$found ne ""} {
    return [list equal [$found getName]]
  }
  set found [nearest_net [expr {~$value & $::eco::mask}] $x $y]
  if {$found ne ""} {
    return [list inverted [$found getName]]
  }
  return ""
}

# Find an input of the gate that drives a changed endpoint for which the
# endpoint's old net, or its inverse, can stand, so that the gate alone
# is added and the old logic stays in use
proc find_substitute {net old} {
  global substitute banned_substitute
  unset -nocomplain substitute($net)
  if {[info exists banned_substitute($net)] || ![info exists ::eco::patched::driver($net)]} return
  lassign $::eco::patched::driver($net) inst pin
  if {$inst in {"" "="}} return
  set model [eco::model $::eco::patched::master($inst)]
  if {[dict get $model kind] ne "comb"} return
  lassign [dict get $model outputs $pin] used body
  set target [eco::value patched $net]
  set old_value [eco::value layout $old]
  foreach input $used {
    foreach relation {equal inverted} {
      set replacement [expr {$relation eq "equal" ? $old_value : ~$old_value & $::eco::mask}]
      set arguments {}
      foreach other $used {
        if {$other eq $input} {
          lappend arguments $replacement
        } else {
          lappend arguments [eco::value patched [dict get $::eco::patched::pins($inst) $other]]
        }
      }
      if {[apply $body {*}$arguments] != $target} continue
      set cost [expr {$relation eq "equal" ? 0 : 10}]
      foreach other $used {
        if {$other ne $input} {
          set cost [expr {$cost + [copy_cost [dict get $::eco::patched::pins($inst) $other]]}]
        }
      }
      if {![info exists best_cost] || $cost < $best_cost} {
        set best_cost $cost
        set substitute($net) [list $input $old $relation]
      }
    }
  }

  # Or join the old net with a net of the cone by an AND or an OR gate
  foreach candidate [cone_nets $net 3] {
    set candidate_value [eco::value patched $candidate]
    foreach relation {equal inverted} {
      set value [expr {$relation eq "equal" ? $candidate_value : ~$candidate_value & $::eco::mask}]
      foreach {gate joined} [list OR [expr {$old_value | $value}] AND [expr {$old_value & $value}]] {
        if {$joined != $target} continue
        set cost [expr {[copy_cost $candidate] + ($relation eq "equal" ? 0 : 1)}]
        if {![info exists best_cost] || $cost < $best_cost} {
          set best_cost $cost
          set substitute($net) [list $gate $old $relation $candidate]
        }
      }
    }
  }
}

# Nets of a cone, a few gates deep
proc cone_nets {net depth} {
  set found {}
  if {$depth == 0 || ![info exists ::eco::patched::driver($net)]} {
    return $found
  }
  lassign $::eco::patched::driver($net) inst pin
  if {$inst in {"" "="}} {
    return $found
  }
  set model [eco::model $::eco::patched::master($inst)]
  if {[dict get $model kind] ne "comb"} {
    return $found
  }
  dict for {input input_net} $::eco::patched::pins($inst) {
    if {[dict exists [dict get $model outputs] $input]} continue
    lappend found $input_net {*}[cone_nets $input_net [expr {$depth - 1}]]
  }
  return [lsort -unique $found]
}

# Estimate the cells that copying a net's cone takes
proc copy_cost {net} {
  global copy_costs
  if {[info exists copy_costs($net)]} {
    return $copy_costs($net)
  }
  set copy_costs($net) 0
  if {[match_of $net 0 0] ne "" || ![info exists ::eco::patched::driver($net)]} {
    return 0
  }
  lassign $::eco::patched::driver($net) inst pin
  if {$inst eq ""} {
    return 0
  }
  if {$inst eq "="} {
    set copy_costs($net) [copy_cost $pin]
    return $copy_costs($net)
  }
  set model [eco::model $::eco::patched::master($inst)]
  set cost 1
  if {[dict get $model kind] eq "comb"} {
    dict for {input input_net} $::eco::patched::pins($inst) {
      if {![dict exists [dict get $model outputs] $input]} {
        set cost [expr {min(1000, $cost + [copy_cost $input_net])}]
      }
    }
  }
  set copy_costs($net) $cost
  return $cost
}

# Check a substitution with the current patterns
proc substitute_holds {net} {
  global substitute
  lassign $substitute($net) input old relation candidate
  if {$input in {OR AND}} {
    set value [eco::value patched $candidate]
    if {$relation eq "inverted"} {
      set value [expr {~$value & $::eco::mask}]
    }
    set old_value [eco::value layout $old]
    set joined [expr {$input eq "OR" ? $old_value | $value : $old_value & $value}]
    return [expr {$joined == [eco::value patched $net]}]
  }
  lassign $::eco::patched::driver($net) inst pin
  lassign [dict get [eco::model $::eco::patched::master($inst)] outputs $pin] used body
  set old_value [eco::value layout $old]
  set arguments {}
  foreach other $used {
    if {$other eq $input} {
      lappend arguments [expr {$relation eq "equal" ? $old_value : ~$old_value & $::eco::mask}]
    } else {
      lappend arguments [eco::value patched [dict get $::eco::patched::pins($inst) $other]]
    }
  }
  return [expr {[apply $body {*}$arguments] == [eco::value patched $net]}]
}

# Plan the copy of a cone, down to the nets that the layout already has
proc plan {net x y} {
  global planned substitute
  if {[info exists planned($net)]} return
  if {[info exists substitute($net)]} {
    set planned($net) ""
    if {[lindex $substitute($net) 0] in {OR AND}} {
      plan [lindex $substitute($net) 3] $x $y
      return
    }
    lassign $::eco::patched::driver($net) inst pin
    set model [eco::model $::eco::patched::master($inst)]
    dict for {input input_net} $::eco::patched::pins($inst) {
      if {[dict exists [dict get $model outputs] $input] || $input eq [lindex $substitute($net) 0]} continue
      plan $input_net $x $y
    }
    return
  }
  set planned($net) [match_of $net $x $y]
  if {$planned($net) ne "" || ![info exists ::eco::patched::driver($net)]} return
  lassign $::eco::patched::driver($net) inst pin
  if {$inst eq ""} return
  if {$inst eq "="} {
    plan $pin $x $y
    return
  }
  set model [eco::model $::eco::patched::master($inst)]
  dict for {input input_net} $::eco::patched::pins($inst) {
    if {[dict exists [dict get $model outputs] $input]} continue
    if {[dict get $model kind] eq "state" && $input ne "D"} continue
    plan $input_net $x $y
  }
}

# Find or build the layout net for a net of the patched netlist: an equal
# net, an inverted one behind a new inverter, or a copy of its driver
# In a second attempt, full_copy is 1 and only nets that do not read the
# new logic are reused. In a third, it is 2 and the cone is copied whole.
proc resolve {net x y} {
  global tie_nets pending_registers block full_copy
  upvar #0 resolved_$full_copy resolved
  if {[info exists resolved($net)]} {
    return $resolved($net)
  }
  set value [eco::value patched $net]

  # Join the old net with a net of the cone
  if {!$full_copy && [info exists ::substitute($net)] && [lindex $::substitute($net) 0] in {OR AND}} {
    lassign $::substitute($net) gate old relation candidate
    set other [resolve $candidate $x $y]
    if {$relation eq "inverted"} {
      set other [inverse_of $candidate $other $x $y]
    }
    regsub -all {[^A-Za-z0-9]+} $net "_" suffix
    set join [new_inst ${gate}2x2_ASAP7_75t_R "eco_[string tolower $gate][string trimright $suffix _]" $x $y]
    connect $join A [$block findNet $old]
    connect $join B $other
    set output [new_net]
    connect $join Y $output
    set resolved($net) $output
    return $output
  }

  # Copy the endpoint's gate onto its old net
  if {!$full_copy && [info exists ::substitute($net)]} {
    lassign $::substitute($net) replaced old relation
    lassign $::eco::patched::driver($net) inst pin
    regsub -all {[^A-Za-z0-9]+} $inst "_" suffix
    set copy [new_inst $::eco::patched::master($inst) "eco[string trimright $suffix _]" $x $y]
    set output [new_net]
    set resolved($net) $output
    connect $copy $pin $output
    set model [eco::model $::eco::patched::master($inst)]
    dict for {input input_net} $::eco::patched::pins($inst) {
      if {[dict exists [dict get $model outputs] $input]} continue
      if {$input ne $replaced} {
        connect $copy $input [resolve $input_net $x $y]
      } elseif {$relation eq "equal"} {
        connect $copy $input [$block findNet $old]
      } else {
        set inverter [new_inst INVx1_ASAP7_75t_R "eco_inv${suffix}" $x $y]
        connect $inverter A [$block findNet $old]
        set inverted [new_net]
        connect $inverter Y $inverted
        connect $copy $input $inverted
      }
    }
    return $output
  }

  # Tie a constant
  if {$net in {1'b0 1'h0 1'b1 1'h1}} {
    set level [expr {$value == 0 ? "LO" : "HI"}]
    if {![dict exists $tie_nets $level]} {
      set tie [new_inst TIE${level}x1_ASAP7_75t_R eco_tie_$level $x $y]
      set output [new_net]
      connect $tie [string index $level 0] $output
      dict set tie_nets $level $output
    }
    set resolved($net) [dict get $tie_nets $level]
    return $resolved($net)
  }

  # Reuse an equal net, or invert an opposite one
  set match ""
  if {$full_copy == 0 && [info exists ::planned($net)]} {
    set match $::planned($net)
  } elseif {$full_copy == 1} {
    set match [match_of $net $x $y]
  }
  if {$match ne ""} {
    lassign $match relation name
    set found [$block findNet $name]
    if {$relation eq "equal"} {
      set resolved($net) $found
      return $found
    }
    regsub -all {[^A-Za-z0-9]+} $name "_" suffix
    set inverter [new_inst INVx1_ASAP7_75t_R "eco_inv[string trimright $suffix _]" $x $y]
    connect $inverter A $found
    set output [new_net]
    connect $inverter Y $output
    set resolved($net) $output
    return $output
  }

  lassign $::eco::patched::driver($net) inst pin
  if {$inst eq ""} {
    set resolved($net) [[$block findBTerm $pin] getNet]
    return $resolved($net)
  }
  if {$inst eq "="} {
    set resolved($net) [resolve $pin $x $y]
    return $resolved($net)
  }
  set master $::eco::patched::master($inst)
  set model [eco::model $master]

  # Take an existing register's output, or add a new register as its scan
  # twin and connect its inputs later
  set key [eco::key patched $inst]
  if {[dict get $model kind] eq "state" && ([info exists ::layout_name($key)] || [info exists ::created($key)])} {
    set existing [$block findInst [expr {[info exists ::layout_name($key)] ? $::layout_name($key) : $::created($key)}]]
    set resolved($net) [[$existing findITerm $pin] getNet]
    return $resolved($net)
  }
  if {[dict get $model kind] eq "state"} {
    if {![regexp {^DFFHQN(x[0-9])(_ASAP7_75t_\w+)$} $master -> drive flavor]} {
      utl::error FLW 954 "eco: new state cell $inst ($master) is not a flop"
    }
    set flop [new_inst SDFH${drive}${flavor} [eco::plain $inst] $x $y]
    set ::created($key) [$flop getName]
    set output [new_net]
    connect $flop QN $output
    set resolved($net) $output
    lappend pending_registers $inst $flop
    return $output
  }

  # Skip a buffer of the patched netlist, and copy any other gate
  set lambda [dict get $model outputs $pin]
  if {[regexp {^expr \{\(\$\w+\) &} [lindex $lambda 1 1]]} {
    set input_net [dict get $::eco::patched::pins($inst) [lindex $lambda 0]]
    set resolved($net) [resolve $input_net $x $y]
    return $resolved($net)
  }
  regsub -all {[^A-Za-z0-9]+} $inst "_" suffix
  set copy [new_inst $master "eco[string trimright $suffix _]" $x $y]
  set output [new_net]
  set resolved($net) $output
  connect $copy $pin $output
  dict for {input input_net} $::eco::patched::pins($inst) {
    if {[dict exists [dict get $model outputs] $input]} continue
    connect $copy $input [resolve $input_net $x $y]
  }
  return $output
}

# Inverter of a resolved net, shared by every reader
proc inverse_of {net layout_net x y} {
  global inverses
  if {![info exists inverses($net)]} {
    regsub -all {[^A-Za-z0-9]+} $net "_" suffix
    set inverter [new_inst INVx1_ASAP7_75t_R "eco_inv[string trimright $suffix _]" $x $y]
    connect $inverter A $layout_net
    set inverses($net) [new_net]
    connect $inverter Y $inverses($net)
  }
  return $inverses($net)
}

# Trace a scan chain from its input port, through buffers, flop by flop
proc scan_chain {chain} {
  global block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  for {set step 0} {$step < 100000} {incr step} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        lappend flops $inst
        set next [[$inst findITerm QN] getNet]
        break
      }
      if {[regexp {^(BUF|HB)} $master]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} break
    set net $next
  }
  return $flops
}

# Find the accumulator operands whose new data input is the old one ORed
# with one line of the rounding load value
# Every line is product_first & cfg_round & (layer_shift == bit + 1), and
# the top line (bit 20) takes every shift of 21 and more. The lines are
# built further below as one predecoder shared by all eight columns.
proc flop_output {name} {
  global block layout_name
  if {![info exists layout_name($name)]} {
    utl::error FLW 964 "eco: the layout has no register $name"
  }
  return [[[$block findInst $layout_name($name)] findITerm QN] getNet]
}
set shift_nets {}
set shift_values {}
for {set bit 0} {$bit < 5} {incr bit} {
  set net [flop_output "u_mac_array.layer_shift\[$bit\]"]
  lappend shift_nets $net
  lappend shift_values [expr {~[eco::value layout [$net getName]] & $::eco::mask}]
}
set first_net [flop_output u_mac_array.product_first]
set first_value [expr {~[eco::value layout [$first_net getName]] & $::eco::mask}]
set round_inst [lsearch -inline -glob [array names ::eco::patched::master] {*u_registers.cfg_round*}]
if {$round_inst eq ""} {
  utl::error FLW 965 "eco: the patched netlist has no cfg_round register"
}
set round_value [expr {~[eco::value patched [dict get $::eco::patched::pins($round_inst) QN]] & $::eco::mask}]

lassign $shift_values shift_0 shift_1 shift_2 shift_3 shift_4
for {set line 0} {$line <= 20} {incr line} {
  set value [expr {$first_value & $round_value}]
  if {$line < 20} {
    for {set bit 0} {$bit < 5} {incr bit} {
      set literal [lindex $shift_values $bit]
      if {!((($line + 1) >> $bit) & 1)} {
        set literal [expr {~$literal & $::eco::mask}]
      }
      set value [expr {$value & $literal}]
    }
  } else {
    set value [expr {$value & $shift_4 & ($shift_3 | ($shift_2 & ($shift_1 | $shift_0)))}]
  }
  if {$value == 0} {
    utl::error FLW 966 "eco: no pattern sets load line $line"
  }
  set line_value($line) $value
}

set load_endpoints [dict create]
dict for {key entry} $changed {
  lassign $entry inst pin net
  set plain [eco::key patched $inst]
  if {$pin ne "D" || ![info exists layout_name($plain)]} continue
  set layout_inst [$block findInst $layout_name($plain)]
  set old_value [eco::value layout [[[$layout_inst findITerm $pin] getNet] getName]]
  set target [eco::value patched $net]
  set lines {}
  for {set line 0} {$line <= 20} {incr line} {
    if {($old_value | $line_value($line)) == $target} {
      lappend lines $line
    }
  }
  if {[llength $lines] == 1} {
    dict set load_endpoints $key [lindex $lines 0]
  }
}
puts "eco: [dict size $load_endpoints] changed endpoints take their old input ORed with one load line"

# Plan the cones, and check every reused net with fresh patterns
# A reused net that differs under any pattern is copied instead.
for {set round 1} {$round <= 10} {incr round} {
  eco::reseed 1
  array unset planned
  array unset substitute
  array unset copy_costs
  dict for {key entry} $changed {
    if {[dict exists $load_endpoints $key]} continue
    lassign $entry inst pin net
    set plain [eco::key patched $inst]
    if {[info exists layout_name($plain)]} {
      set layout_inst [$block findInst $layout_name($plain)]
      lassign [place_of $layout_inst] x y
      find_substitute $net [[[$layout_inst findITerm $pin] getNet] getName]
    } else {
      lassign [list 0 0] x y
    }
    plan $net $x $y
  }
  set wrong 0
  foreach seed {2 3 4 5} {
    eco::reseed $seed
    foreach net [array names planned] {
      if {$planned($net) eq ""} continue
      lassign $planned($net) relation name
      set value [eco::value layout $name]
      if {$relation eq "inverted"} {
        set value [expr {~$value & $::eco::mask}]
      }
      if {[eco::value patched $net] != $value && ![info exists banned($net)]} {
        set banned($net) 1
        incr wrong
      }
    }
    foreach net [array names substitute] {
      if {![substitute_holds $net] && ![info exists banned_substitute($net)]} {
        set banned_substitute($net) 1
        incr wrong
      }
    }
  }
  set reused [llength [lsearch -all -not [lmap net [array names planned] {set planned($net)}] ""]]
  puts "eco: plan $round reuses $reused layout nets and [array size substitute] old endpoint nets,\
    $wrong of them fail with fresh patterns"
  if {$wrong == 0} break
}
if {$wrong > 0} {
  utl::error FLW 959 "eco: no plan whose reused nets all hold"
}
eco::reseed 1

# Rewire the changed endpoints of existing cells
set full_copy 0
set rewired {}
set removed {}
dict for {key entry} $changed {
  if {[dict exists $load_endpoints $key]} continue
  lassign $entry inst pin net
  if {$inst eq ""} {
    utl::error FLW 955 "eco: output port $pin changes, which this script does not handle"
  }
  set plain [eco::key patched $inst]
  if {![info exists layout_name($plain)]} continue
  set layout_inst [$block findInst $layout_name($plain)]
  lassign [place_of $layout_inst] x y
  set new [resolve $net $x $y]
  set iterm [$layout_inst findITerm $pin]
  set old [$iterm getNet]
  connect $layout_inst $pin $new
  lappend rewired $old
}

# Build the load lines and join each to its operand's old input
# The two low shift bits are predecoded with the rounding bit and the
# three high bits apart, so that a line is three gates from its registers.
# The patched netlist's own decoder reused the shifter's loaded nets and
# was nine gates deep (run 18: -60 ps at global route, slow corner alone).
proc load_gate {master name inputs} {
  global load_x load_y fixed_size
  set gate [new_inst $master $name $load_x $load_y]
  foreach {pin net} $inputs {
    connect $gate $pin $net
  }
  set output [new_net]
  connect $gate Y $output
  dict set fixed_size [$gate getName] 1
  return $output
}
set fixed_size [dict create]
if {[dict size $load_endpoints] > 0} {
  set sum_x 0
  set sum_y 0
  dict for {key line} $load_endpoints {
    lassign [place_of [$block findInst $layout_name([eco::key patched [lindex [dict get $changed $key] 0]])]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set load_x [expr {$sum_x / [dict size $load_endpoints]}]
  set load_y [expr {$sum_y / [dict size $load_endpoints]}]

  # Take the true and inverted shift bits, the rounding bit and the first pass
  set round_output [resolve [dict get $::eco::patched::pins($round_inst) QN] $load_x $load_y]
  set round [load_gate INVx2_ASAP7_75t_R eco_load_round [list A $round_output]]
  set first [load_gate INVx3_ASAP7_75t_R eco_load_first [list A $first_net]]
  for {set bit 0} {$bit < 5} {incr bit} {
    set shift($bit,1) [load_gate INVx2_ASAP7_75t_R eco_load_shift_$bit [list A [lindex $shift_nets $bit]]]
    set shift($bit,0) [load_gate INVx1_ASAP7_75t_R eco_load_shift_n$bit [list A $shift($bit,1)]]
  }

  # Predecode the low bits with the rounding bit, and the high bits
  for {set value 0} {$value < 4} {incr value} {
    set low($value) [load_gate AND3x2_ASAP7_75t_R eco_load_low_$value \
      [list A $round B $shift(1,[expr {($value >> 1) & 1}]) C $shift(0,[expr {$value & 1}])]]
  }
  for {set value 0} {$value < 6} {incr value} {
    set high($value) [load_gate AND3x2_ASAP7_75t_R eco_load_high_$value \
      [list A $shift(4,[expr {($value >> 2) & 1}]) B $shift(3,[expr {($value >> 1) & 1}]) C $shift(2,[expr {$value & 1}])]]
  }

  # Decode one line a bit, the top one for every shift from 21
  for {set line 0} {$line < 20} {incr line} {
    set load_line($line) [load_gate AND3x4_ASAP7_75t_R eco_load_line_$line \
      [list A $first B $low([expr {($line + 1) & 3}]) C $high([expr {($line + 1) >> 2}])]]
  }
  set low_any [load_gate OR2x2_ASAP7_75t_R eco_load_low_any [list A $shift(1,1) B $shift(0,1)]]
  set above [load_gate AO21x1_ASAP7_75t_R eco_load_above [list A1 $shift(2,1) A2 $low_any B $shift(3,1)]]
  set load_line(20) [load_gate AND4x2_ASAP7_75t_R eco_load_line_20 \
    [list A $first B $round C $shift(4,1) D $above]]

  # OR each operand's old input with its line, beside the register
  dict for {key line} $load_endpoints {
    lassign [dict get $changed $key] inst pin net
    set flop [$block findInst $layout_name([eco::key patched $inst])]
    set old [[$flop findITerm $pin] getNet]
    regsub -all {[^A-Za-z0-9]+} [$flop getName] "_" suffix
    set joined [load_gate OR2x2_ASAP7_75t_R "eco_load_join[string trimright $suffix _]" [list A $old B $load_line($line)]]
    connect $flop $pin $joined
  }
  puts "eco: load value built for [dict size $load_endpoints] operand bits"
}

# Add the new registers near the registers of their unit
# Each takes the clock net of a chain neighbour, so it joins a leaf of the
# built tree and the scan chain between two flops on that leaf's clock.
while {[llength $pending_registers] > 0} {
  set pending_registers [lassign $pending_registers inst flop]
  set prefix [join [lrange [split [eco::plain $inst] .] 0 end-1] .]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach other [$block getInsts] {
    if {![string match "$prefix.*" [$other getName]] || ![[$other getMaster] isSequential]} continue
    lassign [place_of $other] other_x other_y
    incr sum_x $other_x
    incr sum_y $other_y
    incr count
  }
  if {$count == 0} {
    utl::error FLW 956 "eco: no register of $prefix to place [$flop getName] beside"
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  $flop setLocation $x $y

  # Connect the data input
  set data [dict get $::eco::patched::pins($inst) D]
  connect $flop D [resolve $data $x $y]

  # Insert it into the ring clock's chain between the closest neighbours
  # that share a clock leaf
  set chain [scan_chain 7]
  if {[llength $chain] < 2} {
    utl::error FLW 957 "eco: chain 7 has [llength $chain] flops"
  }
  set best_distance inf
  for {set index 0} {$index < [llength $chain] - 1} {incr index} {
    set first_leaf [[[lindex $chain $index] findITerm CLK] getNet]
    set second_leaf [[[lindex $chain [expr {$index + 1}]] findITerm CLK] getNet]
    if {$first_leaf ne $second_leaf} continue
    set distance 0
    foreach neighbour [lrange $chain $index [expr {$index + 1}]] {
      lassign [place_of $neighbour] other_x other_y
      set distance [expr {$distance + abs($other_x - $x) + abs($other_y - $y)}]
    }
    if {$distance < $best_distance} {
      set best_distance $distance
      set before [lindex $chain $index]
      set after [lindex $chain [expr {$index + 1}]]
    }
  }
  if {$best_distance == inf} {
    utl::error FLW 967 "eco: no two neighbours in chain 7 share a clock leaf"
  }
  set chain_net [[$after findITerm SI] getNet]
  connect $flop SI $chain_net
  connect $after SI [[$flop findITerm QN] getNet]
  # Scan enable from the neighbour's own branch of the scan-enable tree, not
  # from the port net, which runs from the west edge (run 16: 761 ps of slew
  # at this pin with the port net)
  connect $flop SE [[$before findITerm SE] getNet]
  connect $flop CLK [[$before findITerm CLK] getNet]
  lassign [place_of $before] before_x before_y
  lassign [place_of $after] after_x after_y
  $flop setLocation [expr {($before_x + $after_x) / 2}] [expr {($before_y + $after_y) / 2}]
  puts "eco: [$flop getName] joins chain 7 between [$before getName] and [$after getName],\
    on clock net [[[$before findITerm CLK] getNet] getName]"
}

# Sweep the gates that nothing reads any more
proc sweep {net} {
  global removed touched
  if {$net eq "NULL"} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0 || $driver eq ""} return
  set inst [$driver getInst]
  set kind [dict get [eco::model [[$inst getMaster] getName]] kind]
  if {$kind ne "comb" || [$inst isDoNotTouch]} return
  set inputs {}
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] ni {POWER GROUND}} {
      lappend inputs $input
    }
  }
  set index [lsearch -exact $::added $inst]
  if {$index >= 0} {
    set ::added [lreplace $::added $index $index]
  } else {
    lappend removed "[$inst getName] ([[$inst getMaster] getName])"
  }
  dict unset touched [$net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    dict set touched [$input getName] 1
    sweep $input
  }
}
foreach net $rewired {
  sweep $net
}

# Check the patched layout against the patched netlist with fresh patterns
eco::reseed 2
eco::read_block layout
set layout_ends [eco::endpoints layout]
set wrong {}
dict for {key entry} $patched_ends {
  if {[string match scan_out* $key]} continue
  if {![dict exists $layout_ends $key]} {
    lappend wrong "$key (missing)"
    continue
  }
  if {[eco::value layout [lindex [dict get $layout_ends $key] 2]] != [eco::value patched [lindex $entry 2]]} {
    lappend wrong $key
  }
}
if {[llength $wrong] > 0} {
  puts "eco: [llength $wrong] endpoints of the patched layout differ from the patched netlist:"
  foreach key [lrange $wrong 0 19] {
    puts "  $key"
  }
  foreach net [array names resolved_0] {
    set layout_value [eco::value layout [$resolved_0($net) getName]]
    if {[eco::value patched $net] != $layout_value} {
      puts "eco:   $net, built as [$resolved_0($net) getName], differs"
    }
  }
  utl::error FLW 958 "eco: the patched layout does not match the patched netlist"
}
puts "eco: every endpoint of the patched layout matches the patched netlist"

# Prove each changed endpoint against the patched netlist with Yosys
# Random patterns miss conditions that few states reach, such as a read of
# the new register. An endpoint that fails the proof gets a full copy of
# its cone, down to registers and ports, and is proved again.
proc prove_endpoints {keys name} {
  global changed layout_ends
  set pairs {}
  foreach key $keys {
    lappend pairs [lindex [dict get $changed $key] 2] [lindex [dict get $layout_ends $key] 2]
  }
  set miter $::env(OBJECTS_DIR)/$name.v
  set outputs [eco::write_miter $miter $pairs patched layout]
  set script [open $::env(OBJECTS_DIR)/$name.ys w]
  puts $script "read_verilog $miter"
  puts $script "prep -top miter"
  foreach output $outputs {
    puts $script "sat -prove $output 0"
  }
  close $script
  exec yosys -q -l $::env(LOG_DIR)/$name.log -s $::env(OBJECTS_DIR)/$name.ys > /dev/null
  set channel [open $::env(LOG_DIR)/$name.log]
  set results [regexp -all -inline {SAT proof finished - [^:]*: (SUCCESS|FAIL)} [read $channel]]
  close $channel
  if {[llength $results] != 2 * [llength $outputs]} {
    utl::error FLW 960 "eco: Yosys gave [expr {[llength $results] / 2}] of [llength $outputs] proof results (see $name.log)"
  }
  set failed {}
  foreach key $keys {- result} $results {
    if {$result ne "SUCCESS"} {
      lappend failed $key
    }
  }
  puts "eco: [expr {[llength $keys] - [llength $failed]}] of [llength $keys] changed endpoints proved equal to the patched netlist"
  return $failed
}
set proved_keys [lmap key [dict keys $changed] {expr {[dict exists $layout_ends $key] ? $key : [continue]}}]
set failed [prove_endpoints $proved_keys eco_proof]
eco::reseed 1
foreach full_copy {1 2} {
  if {[llength $failed] == 0} break
  foreach key $failed {
    puts "eco:   copying the cone of $key again, [expr {$full_copy == 1 ? {reusing only nets that do not read new logic} : {whole}}]"
    lassign [dict get $changed $key] inst pin net
    set layout_inst [$block findInst $layout_name([eco::key patched $inst])]
    lassign [place_of $layout_inst] x y
    set old [[$layout_inst findITerm $pin] getNet]
    connect $layout_inst $pin [resolve $net $x $y]
    sweep $old
  }
  eco::reseed 1
  eco::read_block layout
  set layout_ends [eco::endpoints layout]
  set failed [prove_endpoints $failed eco_proof_copy_$full_copy]
}
set full_copy 0
if {[llength $failed] > 0} {
  utl::error FLW 961 "eco: [llength $failed] endpoints differ from the patched netlist: [lrange $failed 0 9]"
}
puts "eco: [llength $added] cells added, [llength $removed] removed"
foreach inst $added {
  puts "eco:   added [$inst getName] ([[$inst getMaster] getName])"
}
foreach entry $removed {
  puts "eco:   removed $entry"
}

# Put each new gate that drives a register's data input alone beside that
# register, so that the last gate and its wire stay short (run 16: such
# gates at the middle of their connections left 12 fF wires on both sides
# and missed setup by 127 ps)
set anchored [dict create]
foreach inst $added {
  if {[[$inst getMaster] isSequential]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getInst] ne $inst} {
        lappend loads $other
      }
    }
    if {[llength $loads] != 1} continue
    set load_inst [[lindex $loads 0] getInst]
    if {[[$load_inst getMaster] isSequential] && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
      set box [$load_inst getBBox]
      $inst setLocation [$box xMin] [$box yMin]
      dict set anchored [$inst getName] 1
    }
  }
}
puts "eco: [dict size $anchored] new gates placed beside the register they drive"

# Move every other new gate to the middle of what it connects to
# A few rounds let chains of new gates settle between their ends. Clock,
# scan enable and other wide nets do not pull.
for {set round 0} {$round < 6} {incr round} {
  foreach inst $added {
    if {[[$inst getMaster] isSequential] || [dict exists $anchored [$inst getName]]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
      set pins [$net getITerms]
      if {[llength $pins] > 24} continue
      foreach other $pins {
        if {[$other getInst] eq $inst} continue
        lassign [place_of [$other getInst]] other_x other_y
        incr sum_x $other_x
        incr sum_y $other_y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}

# Give each new gate that drives four or more loads the strongest drive of
# its function, so that the load-value lines, which fan out to the eight
# columns across the array, need no buffers (run 17: 67 buffers on 26 nets)
set upsized 0
foreach inst $added {
  if {[[$inst getMaster] isSequential] || [dict exists $fixed_size [$inst getName]]} continue
  if {![regexp {^(.*)x([0-9p]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> function drive flavour]} continue
  set fanout 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set fanout [expr {[llength [[$iterm getNet] getITerms]] - 1}]
    }
  }
  if {$fanout < 4} continue
  foreach stronger {6 5 4 3 2} {
    if {$stronger <= [string map {p .} $drive]} break
    set master [$db findMaster "${function}x${stronger}_$flavour"]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr upsized
      break
    }
  }
}
puts "eco: $upsized new gates with four or more loads given a stronger drive"

# Legalize the new cells with every other cell locked
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $added {
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Route the changed nets globally
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# List the new cells and the changed endpoints for eco/eco_repair.tcl
set channel [open $::env(RESULTS_DIR)/eco_added.txt w]
foreach inst $added {
  puts $channel [$inst getName]
}
close $channel
set channel [open $::env(RESULTS_DIR)/eco_endpoints.txt w]
dict for {key entry} $changed {
  lassign $entry inst pin net
  set plain [eco::key patched $inst]
  set name [expr {[info exists layout_name($plain)] ? $layout_name($plain) : [eco::plain $inst]}]
  puts $channel "$name/$pin"
}
close $channel

# Timing is judged in a session of its own
# After the incremental global route, the estimate in this session gave the
# changed endpoints 126 ps more than sign-off did on run 16 (-0.64 against
# -127 ps). The same database read afresh gave -101 ps.
write_db $::env(RESULTS_DIR)/eco_patched.odb
