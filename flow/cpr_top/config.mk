export DESIGN_NAME = cpr_top
export DESIGN_NICKNAME = cpr_top
export PLATFORM = asap7

export VERILOG_FILES = $(CPR_TOP_RTL)
export VERILOG_INCLUDE_DIRS = $(CPR_TOP_INC)
export SDC_FILE = constraints/cpr_top_flow.sdc
export CPR_SDC = constraints/cpr_top_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888

# macros
# The SRAMs have a typical view only, which stands in for both corners. The tile's views are written by
# 'make tile-abstract' and passed in as CPR_TILE_VIEWS.
SRAM_NAMES = fakeregfile_64x64 fakeram7_256x32
SRAM_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(CPR_TILE_VIEWS)/cpr_tile.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(CPR_TILE_VIEWS)/cpr_tile_slow.lib
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# repair corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(CPR_TILE_VIEWS)/cpr_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(CPR_TILE_VIEWS)/cpr_tile_fast.lib
export HOLD_SLACK_MARGIN = 20

# Layout settings are kept apart, so that a change to them reuses the netlist.
include flow/cpr_top/layout.mk
