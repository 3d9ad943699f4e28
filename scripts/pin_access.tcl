# Pin access on a placed database

# Runs the detailed router's pin access step alone and fails if any macro
# pin or standard cell pin is left without an access point.
read_db $::env(PIN_ACCESS_ODB)
set_routing_layers -signal M2-M7
set log $::env(PIN_ACCESS_LOG)
pin_access -verbose 1
