# Netlist comparison by simulation

# Signatures are 8192 random patterns wide. A net read by fewer than 12 of
# them, or missed by fewer than 12, counts as rare and is never matched.
namespace eval eco {
  variable width 8192
  variable mask [expr {(1 << $width) - 1}]
  variable rare 12
}

# Choose a set of random patterns and forget every signature
# The patterns of a seed are kept, so a seed gives the same values again.
# Each leaf's patterns come from a generator started from the seed and the
# leaf's name, so that they do not depend on the clock (Tcl seeds rand()
# from it unless srand() is called) or on the order of the requests, and
# the stage makes the same layout in every run.
proc eco::reseed {seed} {
  variable current_seed $seed
  foreach tag [namespace children ::eco] {
    array unset ${tag}::sig
  }
}

proc eco::leaf_value {key} {
  variable leaf
  variable width
  variable current_seed
  if {![info exists leaf($current_seed,$key)]} {
    expr {srand([zlib crc32 "$current_seed,$key"] & 0x7fffffff)}
    set value 0
    for {set word 0} {$word < $width / 32} {incr word} {
      set value [expr {($value << 32) | int(rand() * 4294967296.0)}]
    }
    set leaf($current_seed,$key) $value
  }
  return $leaf($current_seed,$key)
}

# Drop the suffix that Yosys gives a register's name, which tells its type,
# and the escapes that the database puts before brackets
proc eco::plain {name} {
  regsub {\$_[A-Z0-9_]+$} [string map {"\\\[" "\[" "\\\]" "\]"} $name] "" name
  return $name
}

# Name a register the same way in every netlist
# Yosys packs the words of an unpacked array of registers into wider words
# and names each bit by word and bit (a[1][50] for 96-bit words, a[2][2]
# for 48-bit words), so the names change with the packing. Such a bit is
# named by its position in the whole array instead.
proc eco::key {tag inst} {
  upvar #0 ::eco::${tag}::packed packed ::eco::${tag}::alias alias
  if {[info exists alias($inst)]} {
    return $alias($inst)
  }
  set name [plain $inst]
  if {[regexp {^(.*)\[(\d+)\]\[(\d+)\]$} $name -> array word bit] && [info exists packed($array)]} {
    return "$array\{[expr {$word * $packed($array) + $bit}]\}"
  }
  return $name
}

# Find the word width of every packed array of registers
proc eco::find_packing {tag} {
  upvar #0 ::eco::${tag}::packed packed ::eco::${tag}::master master
  array unset packed
  foreach inst [array names master] {
    if {[dict get [model $master($inst)] kind] ne "state"} continue
    if {[regexp {^(.*)\[(\d+)\]\[(\d+)\]$} [plain $inst] -> array word bit]} {
      if {![info exists packed($array)] || $bit >= $packed($array)} {
        set packed($array) [expr {$bit + 1}]
      }
    }
  }
}

# Pair the registers whose names differ between two netlists, by the
# signatures of their inputs
# Yosys names some registers by a counter, and packs others differently
# after a change. A round is needed for each stage of a chain of them.
proc eco::match_registers {reference other seed} {
  upvar #0 ::eco::${other}::alias alias
  array unset alias
  for {set round 0} {$round < 8} {incr round} {
    foreach tag [list $reference $other] {
      upvar #0 ::eco::${tag}::master master_$tag
      set keys_$tag {}
      foreach inst [array names master_$tag] {
        if {[dict get [model [set master_${tag}($inst)]] kind] eq "state"} {
          dict set keys_$tag [key $tag $inst] $inst
        }
      }
    }
    set found 0
    foreach tag [list $reference $other] partner [list $other $reference] {
      set by_inputs_$tag {}
      dict for {name inst} [set keys_$tag] {
        if {[dict exists [set keys_$partner] $name]} continue
        upvar #0 ::eco::${tag}::pins pins
        set inputs {}
        foreach pin [lsort [dict keys $pins($inst)]] {
          if {[dict exists [dict get [model [set master_${tag}($inst)]] outputs] $pin]} continue
          lappend inputs $pin [expr {[value $tag [dict get $pins($inst) $pin]] % 2305843009213693951}]
        }
        dict lappend by_inputs_$tag $inputs $inst
      }
    }
    dict for {inputs insts} [set by_inputs_$other] {
      if {[llength $insts] != 1 || ![dict exists [set by_inputs_$reference] $inputs]} continue
      set partners [dict get [set by_inputs_$reference] $inputs]
      if {[llength $partners] != 1} continue
      set alias([lindex $insts 0]) [key $reference [lindex $partners 0]]
      puts "eco: register [lindex $insts 0] of the $other netlist is [lindex $partners 0] of the $reference netlist"
      incr found
    }
    if {$found == 0} break
    reseed $seed
  }
}

# Turn a Liberty function into a Tcl expression over the named inputs
proc eco::expression {function} {
  set text [string map {* & + | ! ~} $function]
  regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $text {$\1} text
  return $text
}

# Read the output functions of a cell from Liberty
proc eco::model {master} {
  variable model
  if {[info exists model($master)]} {
    return $model($master)
  }
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  set inputs {}
  set outputs {}
  if {$cell ne ""} {
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port is_pwr_gnd]} continue
      set direction [get_property $port direction]
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          set member [$members next]
          if {$direction eq "input"} {
            lappend inputs [$member bus_name]
          } elseif {$direction eq "output"} {
            dict set outputs [$member bus_name] ""
          }
        }
        continue
      }
      if {$direction eq "input"} {
        lappend inputs [$port bus_name]
      } elseif {$direction eq "output"} {
        dict set outputs [$port bus_name] [$port function]
      }
    }
  }

  # An output whose function reads anything but the inputs is a free variable
  set kind comb
  set lambdas {}
  dict for {pin function} $outputs {
    set names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]
    set pure [expr {$function ne ""}]
    foreach name $names {
      if {$name ni $inputs} {
        set pure 0
      }
    }
    if {$pure} {
      set used [lsort -unique $names]
      dict set lambdas $pin [list $used [list $used "expr {([expression $function]) & \$::eco::mask}"] $function]
    } else {
      set kind state
      dict set lambdas $pin {}
    }
  }
  if {[dict size $outputs] == 0} {
    set kind physical
  }
  set model($master) [dict create kind $kind inputs $inputs outputs $lambdas]
  return $model($master)
}

# Netlist of a Verilog file as Yosys writes it
proc eco::read_verilog {tag path} {
  namespace eval $tag {}
  upvar #0 ::eco::${tag}::master master ::eco::${tag}::pins pins \
    ::eco::${tag}::driver driver ::eco::${tag}::width width ::eco::${tag}::ports ports
  array unset master
  array unset pins
  array unset driver
  array unset width
  set ports {}
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {\(\*.*?\*\)} $text "" text
  regsub -all {/\*.*?\*/} $text "" text
  regsub -all {//[^\n]*} $text "" text

  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(wire|input|output)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\S+)$} $statement -> type - high low name]} {
      set name [string trimleft $name "\\"]
      set width($name) [expr {$high eq "" ? "" : [list $high $low]}]
      if {$type eq "input"} {
        foreach bit [bits_of $tag $name] {
          set driver($bit) [list "" $bit]
        }
      } elseif {$type eq "output"} {
        foreach bit [bits_of $tag $name] {
          dict set ports $bit $bit
        }
      }
      continue
    }
    if {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> left right]} {
      foreach to [bits_of $tag $left] from [bits_of $tag $right] {
        set driver($to) [list "=" $from]
      }
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell name body]} continue
    if {$cell in {module endmodule}} continue
    set name [string trimleft $name "\\"]
    set master($name) $cell
    set outputs [dict get [model $cell] outputs]
    set connections {}
    foreach {- pin value} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
      set bits [bits_of $tag $value]
      if {[llength $bits] == 1} {
        dict set connections $pin [lindex $bits 0]
        set bus_pins [list $pin]
      } else {
        set bus_pins {}
        set count [llength $bits]
        for {set index 0} {$index < $count} {incr index} {
          set bus_pin "$pin\[[expr {$count - 1 - $index}]\]"
          dict set connections $bus_pin [lindex $bits $index]
          lappend bus_pins $bus_pin
        }
      }
      foreach bus_pin $bus_pins {
        if {[dict exists $outputs $bus_pin]} {
          set driver([dict get $connections $bus_pin]) [list $name $bus_pin]
        }
      }
    }
    set pins($name) $connections
  }
  find_packing $tag
  puts "eco: read [array size master] cells from [file tail $path]"
}

# Expand a Verilog net expression into single bits, most significant first
proc eco::bits_of {tag value} {
  upvar #0 ::eco::${tag}::width width
  set value [string trim $value]
  if {[string index $value 0] eq "\{"} {
    set bits {}
    foreach part [regexp -all -inline {\\\S+\s|[^\s,{}]+} [string range $value 1 end-1]] {
      lappend bits {*}[bits_of $tag $part]
    }
    return $bits
  }
  if {[regexp {^(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)$} $value -> count base digits]} {
    set digits [string map {_ "" x 0 X 0 z 0 Z 0} $digits]
    set number [expr {$base eq "b" ? "0b$digits" : $base eq "h" ? "0x$digits" : $digits}]
    set bits {}
    for {set bit [expr {$count - 1}]} {$bit >= 0} {incr bit -1} {
      lappend bits [expr {($number >> $bit) & 1 ? "1'b1" : "1'b0"}]
    }
    return $bits
  }
  set name [string trim [string trimleft $value "\\"]]
  if {[info exists width($name)] && $width($name) ne ""} {
    lassign $width($name) high low
    set bits {}
    set step [expr {$high >= $low ? -1 : 1}]
    for {set bit $high} {$bit != $low + $step} {incr bit $step} {
      lappend bits "$name\[$bit\]"
    }
    return $bits
  }
  return [list $name]
}

# Netlist of the loaded database
proc eco::read_block {tag} {
  namespace eval $tag {}
  upvar #0 ::eco::${tag}::master master ::eco::${tag}::pins pins \
    ::eco::${tag}::driver driver ::eco::${tag}::ports ports
  array unset master
  array unset pins
  array unset driver
  set ports {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      dict set connections $pin [$net getName]
      if {[$iterm isOutputSignal]} {
        set driver([$net getName]) [list $name $pin]
      }
    }
    if {[dict size $connections] == 0} continue
    set master($name) [[$inst getMaster] getName]
    set pins($name) $connections
  }
  find_packing $tag
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$bterm getIoType] eq "INPUT"} {
      set driver([$net getName]) [list "" [$bterm getName]]
    } else {
      dict set ports [$bterm getName] [$net getName]
    }
  }
  puts "eco: read [array size master] cells from the database"
}

# Signature of a net
# Register, clock gate and macro outputs and the input ports are the free
# variables, keyed by name, so a name has the same values in every netlist.
# Nets of equal signature are taken as equal. Sign-off's equiv proves the
# result.
proc eco::value {tag net} {
  upvar #0 ::eco::${tag}::sig sig ::eco::${tag}::driver driver
  if {[info exists sig($net)]} {
    return $sig($net)
  }
  variable mask
  if {$net in {1'b0 1'h0}} {
    return 0
  }
  if {$net in {1'b1 1'h1}} {
    return $mask
  }
  if {![info exists driver($net)]} {
    set sig($net) [leaf_value "open $tag $net"]
    return $sig($net)
  }
  lassign $driver($net) inst pin
  if {$inst eq ""} {
    set sig($net) [leaf_value "port $pin"]
  } elseif {$inst eq "="} {
    set sig($net) [value $tag $pin]
  } else {
    upvar #0 ::eco::${tag}::master master ::eco::${tag}::pins pins
    set lambda [dict get [model $master($inst)] outputs $pin]
    if {$lambda eq ""} {
      set sig($net) [leaf_value "[key $tag $inst]/$pin"]
    } else {
      lassign $lambda used body
      set arguments {}
      foreach input $used {
        if {[dict exists $pins($inst) $input]} {
          lappend arguments [value $tag [dict get $pins($inst) $input]]
        } else {
          lappend arguments [leaf_value "open $tag $inst/$input"]
        }
      }
      set sig($net) [apply $body {*}$arguments]
    }
  }
  return $sig($net)
}

# Inputs of registers, clock gates and macros, and the output ports
proc eco::endpoints {tag} {
  upvar #0 ::eco::${tag}::master master ::eco::${tag}::pins pins ::eco::${tag}::ports ports
  set found {}
  foreach inst [array names master] {
    set model [model $master($inst)]
    if {[dict get $model kind] ne "state"} continue
    foreach pin [dict get $model inputs] {
      if {[dict exists $pins($inst) $pin]} {
        dict set found "[key $tag $inst]/$pin" [list $inst $pin [dict get $pins($inst) $pin]]
      }
    }
  }
  dict for {port net} $ports {
    dict set found $port [list "" $port $net]
  }
  return $found
}

# Count the set bits of a signature
proc eco::ones {value} {
  return [string length [string map {0 ""} [format %llb $value]]]
}

proc eco::is_rare {value} {
  variable rare
  variable width
  set count [ones $value]
  return [expr {$count < $rare || $width - $count < $rare}]
}

# Write a module whose outputs compare cones of two netlists
# Each pair is a net of the first netlist and one of the second; every
# output is 1 where the two differ. Registers, clock gates, macros and
# ports are the inputs, by name.
proc eco::write_miter {path pairs first second} {
  variable miter_nets
  variable miter_lines
  variable miter_inputs
  array unset miter_nets
  set miter_lines {}
  set miter_inputs [dict create]
  set outputs {}
  foreach {left right} $pairs {
    set a [miter_net $first $left]
    set b [miter_net $second $right]
    set output "differs_[llength $outputs]"
    lappend outputs $output
    lappend miter_lines "  assign $output = $a ^ $b;"
  }
  set channel [open $path w]
  puts $channel "module miter ([join [concat [dict values $miter_inputs] $outputs] {, }]);"
  foreach input [dict values $miter_inputs] {
    puts $channel "  input $input;"
  }
  foreach output $outputs {
    puts $channel "  output $output;"
  }
  foreach wire [lsort -unique [lmap name [array names miter_nets] {set miter_nets($name)}]] {
    if {[string match w* $wire]} {
      puts $channel "  wire $wire;"
    }
  }
  puts $channel [join $miter_lines \n]
  puts $channel "endmodule"
  close $channel
  return $outputs
}

proc eco::miter_input {key} {
  variable miter_inputs
  if {![dict exists $miter_inputs $key]} {
    dict set miter_inputs $key "leaf_[dict size $miter_inputs]"
  }
  return [dict get $miter_inputs $key]
}

proc eco::miter_net {tag net} {
  variable miter_nets
  variable miter_lines
  upvar #0 ::eco::${tag}::driver driver ::eco::${tag}::master master ::eco::${tag}::pins pins
  if {[info exists miter_nets($tag,$net)]} {
    return $miter_nets($tag,$net)
  }
  if {$net in {1'b0 1'h0}} {
    return "1'b0"
  }
  if {$net in {1'b1 1'h1}} {
    return "1'b1"
  }
  if {![info exists driver($net)]} {
    set miter_nets($tag,$net) [miter_input "open $tag $net"]
    return $miter_nets($tag,$net)
  }
  lassign $driver($net) inst pin
  if {$inst eq ""} {
    set miter_nets($tag,$net) [miter_input "port $pin"]
    return $miter_nets($tag,$net)
  }
  if {$inst eq "="} {
    set miter_nets($tag,$net) [miter_net $tag $pin]
    return $miter_nets($tag,$net)
  }
  set lambda [dict get [model $master($inst)] outputs $pin]
  if {$lambda eq ""} {
    set miter_nets($tag,$net) [miter_input "[key $tag $inst]/$pin"]
    return $miter_nets($tag,$net)
  }
  set wire "w[array size miter_nets]"
  set miter_nets($tag,$net) $wire
  lassign $lambda used body function
  set text [string map {* & + | ! ~} $function]
  foreach input $used {
    if {[dict exists $pins($inst) $input]} {
      set value [miter_net $tag [dict get $pins($inst) $input]]
    } else {
      set value [miter_input "open $tag $inst/$input"]
    }
    regsub -all "\\m$input\\M" $text $value text
  }
  lappend miter_lines "  assign $wire = $text;"
  return $wire
}
