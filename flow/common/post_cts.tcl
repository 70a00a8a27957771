# Port budgets count from the mean clock arrival at the registers, which exists only once the tree is built, so the
# constraints are read again here and timing is repaired after that instead of inside the stock CTS step.
set ::clock_tree_built 1
read_sdc $::env(CPR_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_metrics 4 "cts after repair"
