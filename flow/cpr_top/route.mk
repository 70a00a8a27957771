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
export EAST_LEAF_REGISTERS = 30

# hold margins
# Scan links are held to 10 ps after the tree, every other path to HOLD_SLACK_MARGIN (20 ps). On run
# b714098595a6-54f336df7485-eco-56c9f55b5ceb-trim-e4f271c4171b, whose links were held to 20 ps, the 1,748 links read
# at least 18.3 ps of hold at FF in both modes once routed, and 99% of them lost at most 9.1 ps from the tree's
# estimate to the final extraction. The routed repair rounds hold every path to 5 ps, below both margins. The link
# repair keeps the setup slack that the first pass left, up to SCAN_SETUP_GUARD.
export SCAN_HOLD_MARGIN = 10
export SCAN_SETUP_GUARD = 8

# global route
# The flow's repair after global routing holds every path to one margin, so it runs from the top's hook instead.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = flow/cpr_top/global_route.tcl

# global route
# Repair after global routing works on estimated wires, and extraction later added up to 30 ps of slew to a pin
# that it had left at the 320 ps limit.
export SLEW_MARGIN = 15
export CAP_MARGIN = 15

# GDS
export ADDITIONAL_GDS = $(CPR_TILE_GDS)
export PRE_FINAL_REPORT_TCL = flow/cpr_top/final_report.tcl
