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
# The scan swap runs ahead of initialize_floorplan, so that the 58% is taken over the scan flip-flops.
# A height of 1.2 times the width lets two rows of four tiles, their channel and the top's bands
# fill an outline of about 2:1.
export PRE_FLOORPLAN_TCL = flow/common/scan_insert.tcl
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 1.2
# the signal pins sit in the margin below the core, clear of the M5 straps that end at the core edge
export CORE_MARGIN = 1.08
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
export POST_CTS_TCL = flow/common/post_cts.tcl
