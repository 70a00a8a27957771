# Settings from the clock tree on. The flow reads this file in place of config.mk for those stages, and top.mk keys
# them apart from the placement.
include flow/cpr_top/config.mk

# clock tree
export PRE_CTS_TCL = flow/cpr_top/pre_cts.tcl
export POST_CTS_TCL = flow/cpr_top/post_cts.tcl

# GDS
export ADDITIONAL_GDS = $(CPR_TILE_GDS)
export PRE_FINAL_REPORT_TCL = flow/cpr_top/final_report.tcl
