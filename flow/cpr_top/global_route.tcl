# Repair after global routing, in place of the flow's own (SKIP_INCREMENTAL_REPAIR), which holds every path to
# HOLD_SLACK_MARGIN and would buffer again each scan link that the tree's repair left between the two margins.
source flow/cpr_top/hold_margins.tcl

estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

repair_with_margins -global_routing
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_metrics 5 "global route"
write_guides $::env(RESULTS_DIR)/route.guide
