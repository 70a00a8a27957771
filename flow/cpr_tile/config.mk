export DESIGN_NAME = cpr_tile
export DESIGN_NICKNAME = cpr_tile
export PLATFORM = asap7

export VERILOG_FILES = $(CPR_TILE_RTL)
export VERILOG_INCLUDE_DIRS = $(CPR_TILE_INC)
export SDC_FILE = constraints/cpr_tile_flow.sdc
export CPR_SDC = constraints/cpr_tile_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
# With every module kept, the constant outputs of the Booth multipliers could not be folded into their rotation
# units (1,100 tie cells and as many XORs fed by them). Modules under 400 gate equivalents are flattened into
# their parents, so the multipliers, adders and window sums go, and the rotation units, the ring-weight file, the
# slicers and the phase minimum stay apart.
export SYNTH_MINIMUM_KEEP_SIZE = 400

# repair corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# Setup repair aims 10 ps past zero, which legalization after it takes back (5 to 13 ps on the tile). Hold inside
# a block reads a few ps worse in flat timing at the top than alone.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 20

# floorplan
# The core is sized for 58% of the final cell area, taps included and fill left out. The signed-off tile of the first
# pass placed 2,638 um2 of cells after the tree and its repair, which needs 4,550 um2 of core: 1,139 sites by
# 274 rows, 1.2 times as tall as wide. The signal pins sit in a margin of 1.08 um (4 rows, 20 sites) around the core,
# clear of the M5 straps that end at its edge, so the outline is 1,179 sites by 282 rows.
# The scan swap runs ahead of initialize_floorplan.
export PRE_FLOORPLAN_TCL = flow/common/scan_insert.tcl
export CORE_AREA = 1.08 1.08 62.586 75.06
export DIE_AREA = 0 0 63.666 76.14
export FOOTPRINT_TCL = flow/cpr_tile/pins.tcl
export PDN_TCL = flow/cpr_tile/pdn.tcl
export SCAN_CHAINS = 4

# placement
export PLACE_DENSITY = 0.66
export LAYER_PARASITICS_FILE = flow/common/wire_rc.tcl
export POST_GLOBAL_PLACE_TCL = flow/common/scan_order.tcl
export POST_RESIZE_TCL = flow/common/place_repair.tcl
export POST_DETAIL_PLACE_TCL = flow/common/supply_connect.tcl

# clock tree and routing
export MAX_ROUTING_LAYER = M6
export SKIP_CTS_REPAIR_TIMING = 1
# The tree is built from SLVT buffers. In LVT its buffers gave 148.5 ps of mean insertion at SS after the tree, in
# SLVT 128.6 ps, and 112.4 ps with ICGx2 SLVT clock gates in place of ICGx1 RVT (placement parasitics, one
# placement).
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
# Leaves take up to 30 registers within 40 um. At 40 registers within 60 um one routed leaf read 65 ps of slew at
# TT on its far pins, against 23 ps at global route and a limit of 60.
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 40
export POST_CTS_TCL = flow/common/post_cts.tcl
