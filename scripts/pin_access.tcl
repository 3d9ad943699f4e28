# Pin access on a placed database

# Runs the detailed router's pin access step alone. The make target reads
# its counts of pins without an access point.
read_db $::env(PIN_ACCESS_ODB)

# Count the delay cells, whose pins are checked only where they are placed
set block [ord::get_db_block]
set delay_cells 0
foreach name $::env(HOLD_CELLS) {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      incr count
    }
  }
  puts "pin access: $count instances of $name"
  incr delay_cells $count
}
if {$delay_cells == 0} {
  puts "pin access: FAIL, no delay cell is placed, so their pins go unchecked"
  exit 1
}

set_routing_layers -signal M2-M7
pin_access -verbose 1
