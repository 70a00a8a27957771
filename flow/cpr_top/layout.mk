# floorplan
# The outline follows the tile's size (flow/cpr_top/geometry.tcl). These set the bands and channels around the
# tiles, in um. Margin, strips and west band are whole rows and sites.
export TOP_ASPECT = 2.0
export TOP_MARGIN = 1.08
export TOP_WEST_BAND = 8.64
export TOP_STRIP = 5.4
export TOP_MIDDLE_CHANNEL_MAX = 12
export TOP_NEIGHBOUR_CHANNEL = 4.32
export TOP_SRAM_CLEARANCE = 10
export PRE_FLOORPLAN_TCL = flow/cpr_top/floorplan.tcl
export FOOTPRINT_TCL = flow/cpr_top/pins.tcl
export MACRO_PLACEMENT_TCL = flow/cpr_top/macros.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = flow/cpr_top/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export LAYER_PARASITICS_FILE = flow/common/wire_rc.tcl
export PRE_GLOBAL_PLACE_TCL = flow/cpr_top/guides.tcl
export POST_GLOBAL_PLACE_TCL = flow/cpr_top/post_global_place.tcl
export POST_RESIZE_TCL = flow/common/place_repair.tcl
export POST_DETAIL_PLACE_TCL = flow/common/supply_connect.tcl

# clock tree and routing
export MAX_ROUTING_LAYER = M7
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/common/post_cts.tcl
