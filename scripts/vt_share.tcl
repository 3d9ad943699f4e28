# Threshold voltage share

# Take the database from VT_SHARE_ODB
set database ""
if {[info exists ::env(VT_SHARE_ODB)]} {
  set database $::env(VT_SHARE_ODB)
}
if {$database eq "" || ![file isfile $database]} {
  puts "vt share: FAIL, no database (set VT_SHARE_ODB): '$database'"
  exit 1
}

# The specification's limit on SLVT cells, in percent
set limit 28.0
if {[info exists ::env(VT_SHARE_LIMIT_PCT)]} {
  set limit $::env(VT_SHARE_LIMIT_PCT)
}

puts "vt share: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "vt share: FAIL, the database holds no block"
  exit 1
}

# Count standard cells by the flavour suffix of their master
set flavours {R RVT L LVT SL SLVT SRAM SRAM}
foreach {suffix name} $flavours {
  set count($suffix) 0
}
set physical [dict create]
set macros 0
set unknown [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }

  # Tap, fill and decap cells carry no logic, so they are left out
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name -> kind]} {
    dict incr physical $kind
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    dict incr physical [$master getType]
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> suffix]} {
    incr count($suffix)
  } else {
    dict incr unknown $name
  }
}

set total 0
foreach {suffix name} $flavours {
  incr total $count($suffix)
}

# Report what was left out
set left_out 0
dict for {kind number} $physical {
  incr left_out $number
}
puts "vt share: $left_out physical-only cells left out ([join [lmap {kind number} $physical {format "%s %d" $kind $number}] {, }])"
puts "vt share: $macros macros left out"
if {[dict size $unknown] > 0} {
  puts "vt share: FAIL, cells without a threshold flavour: [dict keys $unknown]"
  exit 1
}
if {$total == 0} {
  puts "vt share: FAIL, no standard cell counted"
  exit 1
}

# Print the shares
puts [format "%-8s %8s %8s" Flavour Cells Share]
foreach {suffix name} $flavours {
  puts [format "%-8s %8d %7.1f%%" $name $count($suffix) [expr {100.0 * $count($suffix) / $total}]]
}
puts [format "%-8s %8d %7.1f%%" Total $total 100.0]

set slvt [expr {100.0 * $count(SL) / $total}]
if {$slvt > $limit} {
  puts [format "vt share: FAIL, SLVT is %.1f %% of %d cells, above the limit of %.1f %%" $slvt $total $limit]
  exit 1
}
puts [format "vt share: PASS, SLVT is %.1f %% of %d cells, within the limit of %.1f %%" $slvt $total $limit]
