# Frozen exceptions of the ECO

set config_file $::env(ECO_FROZEN_CONFIG)
set base_odb $::env(ECO_BASE_ODB)
set eco_odb $::env(ECO_ODB)
set hold_list $::env(ECO_HOLD_ADDED)
set fill_types {CORE_SPACER CORE_WELLTAP ENDCAP}
proc fail {line} {
  puts "eco frozen: FAIL, $line"
  exit 1
}
foreach file [list $config_file $base_odb $eco_odb $hold_list] {
  if {![file isfile $file]} {
    fail "no $file"
  }
}
puts "eco frozen: comparing \[frozen\] except of [file tail $config_file] with [file tail $eco_odb] against [file tail $base_odb]"

# Read the except list of the [frozen] table
set channel [open $config_file]
set text [read $channel]
close $channel
set section ""
set except_text ""
set in_list 0
foreach line [split $text "\n"] {
  set trimmed [string trim $line]
  if {!$in_list && [regexp {^\[+([^\]]+)\]+$} $trimmed -> section]} continue
  if {$section ne "frozen"} continue
  if {[regexp {^except\s*=\s*(.*)$} $trimmed -> rest]} {
    set in_list 1
    set trimmed $rest
  }
  if {$in_list} {
    regsub {^((?:[^"#]|"[^"]*")*)#.*$} $trimmed {\1} trimmed
    append except_text " $trimmed"
    regsub -all {"[^"]*"} $trimmed {} bare
    if {[string first "\]" $bare] >= 0} {
      set in_list 0
    }
  }
}
if {$except_text eq ""} {
  fail "\[frozen\] in $config_file has no except list"
}
set listed [lmap {whole name} [regexp -all -inline {"([^"]*)"} $except_text] {set name}]
puts "eco frozen: [llength $listed] names in \[frozen\] except"

# Read the cells of a layout: master, place and whether a pin takes a clock
proc cells_of {odb_file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb_file
  set cells [dict create]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    if {[[$inst getMaster] getType] in $::fill_types} continue
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        set clocked 1
      }
    }
    set name [string map {\\ {}} [$inst getName]]
    dict set cells $name [list [[$inst getMaster] getName] [$inst getLocation] $clocked]
  }
  odb::dbDatabase_destroy $db
  return $cells
}
set base [cells_of $base_odb]
set eco [cells_of $eco_odb]

# Find the cells that the ECO changes in the frozen views
# The [frozen] table keeps the base layout's clock tree and placement, so
# its except list must name every base cell that the ECO removes, moves or
# resizes, and every new cell that takes a clock (the new and the renamed
# registers).
set changed [dict create]
dict for {name entry} $base {
  lassign $entry master place
  if {![dict exists $eco $name]} {
    dict set changed $name removed
  } elseif {[lindex [dict get $eco $name] 0] ne $master} {
    dict set changed $name "resized to [lindex [dict get $eco $name] 0]"
  } elseif {[lindex [dict get $eco $name] 1] ne $place} {
    dict set changed $name moved
  }
}
set added 0
dict for {name entry} $eco {
  if {[dict exists $base $name]} continue
  incr added
  if {[lindex $entry 2]} {
    dict set changed $name "added, takes a clock"
  }
}
puts "eco frozen: the ECO adds $added cells, of which [llength [lsearch -all [dict values $changed] added*]] take a clock,\
and removes, moves or resizes [expr {[dict size $changed] - [llength [lsearch -all [dict values $changed] added*]]}] base cells"

# Check the hold buffers' list against the layout
# Hold buffers from eco/eco_hold.tcl take no clock and leave the base cells
# in place, so they belong in no except list. Sign-off fails on an except
# name that matches no change, so a listed one counts as extra below.
set channel [open $hold_list]
set hold_cells [split [string trim [read $channel]] "\n"]
close $channel
set hold_cells [lsearch -all -inline -not -exact $hold_cells ""]
set failures 0
foreach name $hold_cells {
  if {![dict exists $eco $name] || [dict exists $base $name]} {
    puts "eco frozen:   [file tail $hold_list] names $name, which is no new cell of the layout"
    incr failures
  }
}
puts "eco frozen: [llength $hold_cells] hold buffers from eco/eco_hold.tcl"

# Compare both ways
dict for {name reason} $changed {
  if {$name in $listed} {
    puts "eco frozen:   listed    $name ($reason)"
  } else {
    puts "eco frozen:   MISSING   $name ($reason)"
    incr failures
  }
}
foreach name $listed {
  if {[dict exists $changed $name]} continue
  if {[dict exists $eco $name] && ![dict exists $base $name]} {
    puts "eco frozen:   EXTRA     $name (added, takes no clock)"
  } else {
    puts "eco frozen:   EXTRA     $name (the ECO does not change it)"
  }
  incr failures
}
if {$failures > 0} {
  fail "$failures names differ between \[frozen\] except and the cells that the ECO changes"
}
puts "eco frozen: PASS, \[frozen\] except names exactly the [dict size $changed] cells that the ECO changes"
