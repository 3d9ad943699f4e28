# Pin access on a placed database

# Runs the detailed router's pin access step alone. The make target reads
# its counts of pins without an access point.
read_db $::env(PIN_ACCESS_ODB)
set_routing_layers -signal M2-M7
pin_access -verbose 1
