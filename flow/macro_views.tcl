# Macro Liberty views without power

# Sign-off adds the specification's power for each macro to the power that
# its Liberty view already gives it, and the platform's placeholder views
# carry internal and leakage power of their own, so every macro would be
# counted twice. The run-time copies written here leave out the
# internal_power and leakage_power groups and cell_leakage_power. Every
# other line, timing arcs and capacitances included, is copied byte for
# byte. The flow itself keeps the platform's views.
#
# Usage: tclsh macro_views.tcl LIB_DIR OUT_DIR MACRO...

lassign $argv lib_dir out_dir
set macros [lrange $argv 2 end]
if {$lib_dir eq "" || $out_dir eq "" || [llength $macros] == 0} {
  puts stderr "macro views: usage: tclsh macro_views.tcl LIB_DIR OUT_DIR MACRO..."
  exit 1
}
file mkdir $out_dir

proc fail {macro message} {
  puts stderr "macro views: $macro: FAIL, $message"
  exit 1
}

# Net change of brace depth on one line, outside strings and comments
proc brace_change {line} {
  regsub -all {"[^"]*"} $line {} line
  regsub -all {/\*.*?\*/} $line {} line
  return [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
}

foreach macro $macros {
  set source [file join $lib_dir $macro.lib]
  if {![file exists $source]} {
    fail $macro "no Liberty view $source"
  }
  set in [open $source]
  fconfigure $in -translation binary
  set lines [split [read $in] "\n"]
  close $in

  # Drop each power group from its opening line to the line that closes it
  set depth 0
  set group_depth -1
  set group_start 0
  set removed [dict create internal_power 0 leakage_power 0 cell_leakage_power 0]
  set out_lines {}
  set number 0
  foreach line $lines {
    incr number
    set change [brace_change $line]
    if {$group_depth < 0} {
      if {[regexp {^\s*(internal_power|leakage_power)\s*\(} $line -> group]} {
        if {$change <= 0} {
          fail $macro "line $number: $group group does not open its braces on its own line"
        }
        dict incr removed $group
        set group_depth $depth
        set group_start $number
      } elseif {[regexp {^\s*cell_leakage_power\s*:[^;]*;\s*$} $line]} {
        dict incr removed cell_leakage_power
        continue
      }
    }
    incr depth $change
    if {$depth < 0} {
      fail $macro "line $number: closing brace without an opening one"
    }
    if {$group_depth >= 0} {
      if {$depth <= $group_depth} {
        set group_depth -1
      }
      continue
    }
    lappend out_lines $line
  }
  if {$group_depth >= 0} {
    fail $macro "the power group opened at line $group_start never closes"
  }
  if {$depth != 0} {
    fail $macro "braces do not balance, $depth left open at the end of the file"
  }

  # Refuse a view that had nothing to remove or still draws power
  set total [expr {[dict get $removed internal_power] + [dict get $removed leakage_power] + [dict get $removed cell_leakage_power]}]
  if {$total == 0} {
    fail $macro "no internal_power, leakage_power or cell_leakage_power found in $source"
  }
  set text [join $out_lines "\n"]
  if {[regexp {\m(internal_power|leakage_power)\s*\(|\mcell_leakage_power\s*:} $text found]} {
    fail $macro "'$found' is still in the copy, inside a line that the script does not take apart"
  }

  # Rewrite a copy only when its text changes, so that its date stays
  set target [file join $out_dir $macro.lib]
  set summary [format "%d internal_power and %d leakage_power groups and %d cell_leakage_power removed, %d of %d lines kept" \
    [dict get $removed internal_power] [dict get $removed leakage_power] [dict get $removed cell_leakage_power] \
    [llength $out_lines] [llength $lines]]
  if {[file exists $target]} {
    set in [open $target]
    fconfigure $in -translation binary
    set old_text [read $in]
    close $in
    if {$old_text eq $text} {
      puts "macro views: $macro: unchanged ($summary)"
      continue
    }
  }
  set out [open $target w]
  fconfigure $out -translation binary
  puts -nonewline $out $text
  close $out
  puts "macro views: $macro: $summary"
}
