# Settings from the clock tree on. The flow reads this file in place of config.mk for those stages, and top.mk keys
# them apart from the placement.
include flow/cpr_top/config.mk

# clock tree
export PRE_CTS_TCL = flow/cpr_top/pre_cts.tcl
# flow/cpr_top/pre_cts.tcl adds the tap nets below which the builder grows the leaf trees. Leaves of up to 60
# registers within 80 um, in SLVT like the trunk and the tile's tree, so that the tile's registers and the top's
# follow the same corners.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 60 -sink_clustering_max_diameter 80 \
	-buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
export POST_CTS_TCL = flow/cpr_top/post_cts.tcl

# global route
# Repair after global routing works on estimated wires, and extraction later added up to 30 ps of slew to a pin
# that it had left at the 320 ps limit.
export SLEW_MARGIN = 15
export CAP_MARGIN = 15

# GDS
export ADDITIONAL_GDS = $(CPR_TILE_GDS)
export PRE_FINAL_REPORT_TCL = flow/cpr_top/final_report.tcl
