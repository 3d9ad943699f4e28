# Repair after global route

# This hook takes the place of the flow's incremental repair
# (SKIP_INCREMENTAL_REPAIR), which repairs setup and hold in one call and
# would admit the delay cells to setup repair too.
source $::env(FLOW_SCRIPTS)/repair_hold.tcl
set congestion_report $::env(REPORTS_DIR)/congestion_post_repair.rpt

# Repair slew, capacitance and fanout on the routed estimate
# Repair to 30 % under the slew limit. The estimate read long nets up to a
# third low against the extraction: a clock-gate enable at 255 ps here was
# 379 ps at sign-off, against the 320 ps limit (run 40).
estimate_parasitics -global_routing
repair_design -verbose -slew_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# Repair setup, then hold
estimate_parasitics -global_routing
repair_timing_helper -setup
repair_hold_step $::env(GRT_HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# Report the result on the new routes
estimate_parasitics -global_routing
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_post_repair.log
report_worst_slack -max
report_worst_slack -min
report_tns
