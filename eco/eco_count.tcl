# Cells added, moved, removed and resized by the ECO

# eco_count BLOCK BASE_ODB REPORT compares the placed cells of BLOCK with
# those of the base layout in BASE_ODB, read into a database of its own, by
# instance name, and writes one line a count to REPORT. eco/eco_route.tcl
# calls it on the filled ECO layout; it also runs alone on a finished one:
#   ECO_ODB=... ECO_BASE_ODB=... ECO_CELLS=... openroad -exit -no_init eco/eco_count.tcl
proc eco_count {block base_odb report_file} {
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $base_odb
  # Fill, decap, tap and end cells are left out: the fill is placed anew
  set fill_types {CORE_SPACER CORE_WELLTAP ENDCAP}
  foreach inst [[[$base_db getChip] getBlock] getInsts] {
    if {[[$inst getMaster] getType] in $fill_types} continue
    set start_place([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  odb::dbDatabase_destroy $base_db
  set counts [dict create added 0 moved 0 removed 0 resized 0]
  set seen {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] in $fill_types} continue
    dict set seen $name 1
    if {![info exists start_place($name)]} {
      dict incr counts added
      continue
    }
    lassign $start_place($name) master x y
    if {$master ne [[$inst getMaster] getName]} {
      dict incr counts resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
      dict incr counts moved
    }
  }
  foreach name [array names start_place] {
    if {![dict exists $seen $name]} {
      dict incr counts removed
    }
  }
  set report [open $report_file w]
  dict for {what count} $counts {
    puts "eco: cells $what $count"
    puts $report "$what $count"
  }
  close $report
  return $counts
}

if {[info exists ::env(ECO_ODB)]} {
  read_db $::env(ECO_ODB)
  eco_count [ord::get_db_block] $::env(ECO_BASE_ODB) $::env(ECO_CELLS)
}
