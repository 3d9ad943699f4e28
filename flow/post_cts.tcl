# Port budgets after the tree

# Read the constraints again now that the tree exists, so that port delays
# count from the registers' mean clock arrival, then repair timing.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# Connect the supply pins of the repair buffers
global_connect
