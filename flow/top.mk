TOP_CORES ?= 6
TOP_WORK = build/flow/cpr_top

# The tile is a hardened macro here, so its own modules stay out of the top's sources.
CPR_TOP_RTL ?= $(shell $(PYTHON) scripts/top_rtl_files.py --design designs/cpr_top.json --top cpr_top --hard cpr_tile)
CPR_TOP_INC ?= $(call design_list,designs/cpr_top.json,inc)

# tile views
# The views come from the most advanced stage of the tile's current run. Where that run has no placed database yet,
# the most recent placed or later database of any tile run stands in. TOP_TILE_ODB on the command line overrides
# both.
TOP_TILE_STAGES = 6_final 5_route 4_cts 3_place
top_tile_stage_files = $(foreach stage,$(TOP_TILE_STAGES),$(wildcard $(1)/$(stage).odb))
top_newest_tile_odb = $(shell ls -t $(foreach stage,$(TOP_TILE_STAGES),$(TILE_WORK)/results/asap7/cpr_tile/*/$(stage).odb) 2>/dev/null | head -1)
TOP_TILE_ODB ?= $(eval TOP_TILE_ODB := $(or $(firstword $(call top_tile_stage_files,$(TILE_RESULTS))),$(top_newest_tile_odb)))$(TOP_TILE_ODB)

TOP_TILE_VIEW_INPUTS = $(TOP_TILE_ODB) scripts/top_tile_views.tcl constraints/cpr_tile.sdc constraints/cpr_tile_views.sdc \
	flow/common/wire_rc.tcl
TOP_TILE_CORNERS = slow fast typical
TOP_TILE_VIEW_KEY = $(eval TOP_TILE_VIEW_KEY := views-$(call top_key,$(TOP_TILE_VIEW_INPUTS),$(TOP_TILE_CORNERS)))$(TOP_TILE_VIEW_KEY)
TOP_TILE_VIEW_WORK = $(TOP_WORK)/tile_views
TOP_TILE_VIEWS = $(TOP_TILE_VIEW_WORK)/results/asap7/cpr_tile/$(TOP_TILE_VIEW_KEY)

# Each corner is written in a session of its own. With several loaded, the fast view would get the slow
# clock-to-output and hide hold misses at the top. The typical view is for sign-off's power corner.
orfs_top_views = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/cpr_tile/config.mk WORK_HOME=$(TOP_TILE_VIEW_WORK) FLOW_VARIANT=$(TOP_TILE_VIEW_KEY) \
	NUM_CORES=$(TOP_CORES) CPR_TILE_RTL='$(CPR_TILE_RTL)' CPR_TILE_INC='$(CPR_TILE_INC)' \
	CORNERS=$(1) TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)' RUN_SCRIPT=scripts/top_tile_views.tcl RUN_LOG_NAME_STEM=views_$(1) \
	TILE_VIEW_ODB=$(TOP_TILE_ODB) TILE_VIEW_DIR=$(TOP_TILE_VIEWS) TILE_VIEW_SDC=constraints/cpr_tile_views.sdc

$(TOP_TILE_VIEW_WORK)/results/asap7/cpr_tile/views-%/views.done:
	@test -n "$(TOP_TILE_ODB)" || { echo "top.mk: no placed tile database, run make tile-place first"; exit 1; }
	@echo "tile views from $(TOP_TILE_ODB)"
	$(foreach corner,$(TOP_TILE_CORNERS),$(call orfs_top_views,$(corner)) run > /dev/null &&) true
	@for view in cpr_tile.lef $(foreach corner,$(TOP_TILE_CORNERS),cpr_tile_$(corner).lib); do \
		test -s $(@D)/$$view || { echo "top.mk: $(@D)/$$view was not written"; exit 1; }; \
	done
	echo "$(TOP_TILE_ODB)" > $@

# top level
TOP_SYNTH_INPUTS = $(CPR_TOP_RTL) $(wildcard $(addsuffix /*.vh,$(CPR_TOP_INC))) flow/cpr_top/config.mk \
	$(wildcard constraints/cpr_top*.sdc) scripts/top_rtl_files.py
# The hooks from the clock tree on are keyed with the routing stages, not here. The targets file is read by the
# checks alone and stays out of every key.
TOP_ROUTE_SCRIPTS = flow/cpr_top/pre_cts.tcl flow/cpr_top/post_cts.tcl flow/cpr_top/hold_margins.tcl \
	flow/cpr_top/global_route.tcl flow/cpr_top/final_report.tcl
TOP_LAYOUT_INPUTS = $(TOP_SYNTH_INPUTS) flow/cpr_top/layout.mk \
	$(filter-out $(TOP_ROUTE_SCRIPTS) flow/cpr_top/targets.tcl,$(wildcard flow/cpr_top/*.tcl)) \
	flow/common/pin_edge.tcl flow/common/wire_rc.tcl flow/common/place_repair.tcl flow/common/supply_connect.tcl
top_key = $(shell { echo '$(TOOL_VERSIONS) $(SYNTH_DONT_USE) $(FLOW_DONT_USE) $(unsign_expression) $(2)'; \
	for file in $(1); do echo "== $$file"; cat $$file; done; } | sha256sum | cut -c1-12)
TOP_SYNTH_KEY = $(eval TOP_SYNTH_KEY := synth-$(call top_key,$(TOP_SYNTH_INPUTS),$(TOP_TILE_VIEW_KEY)))$(TOP_SYNTH_KEY)
TOP_KEY = $(eval TOP_KEY := $(call top_key,$(TOP_LAYOUT_INPUTS),$(TOP_TILE_VIEW_KEY)))$(TOP_KEY)

TOP_SYNTH = $(TOP_WORK)/results/asap7/cpr_top/$(TOP_SYNTH_KEY)
TOP_RESULTS = $(TOP_WORK)/results/asap7/cpr_top/$(TOP_KEY)
TOP_LOGS = $(TOP_WORK)/logs/asap7/cpr_top/$(TOP_KEY)
TOP_REPORTS = $(TOP_WORK)/reports/asap7/cpr_top/$(TOP_KEY)
TOP_OBJECTS = $(TOP_WORK)/objects/asap7/cpr_top/$(TOP_KEY)

orfs_top = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(or $(3),flow/cpr_top/config.mk) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(1) \
	NUM_CORES=$(TOP_CORES) CPR_TOP_RTL='$(CPR_TOP_RTL)' CPR_TOP_INC='$(CPR_TOP_INC)' CPR_TILE_VIEWS=$(TOP_TILE_VIEWS) \
	DONT_USE_CELLS='$(if $(2),$(2),$(FLOW_DONT_USE))'

.PHONY: tile-abstract top-synth top-floorplan top-place top-report top-check top-faults top-where

top-where:
	@echo "tile views $(TOP_TILE_VIEWS) (from $(TOP_TILE_ODB))"
	@echo "synthesis  $(TOP_SYNTH)"
	@echo "layout     $(TOP_RESULTS)"
	@echo "routing    $(TOP_ROUTE_RESULTS)"

tile-abstract: $(TOP_TILE_VIEWS)/views.done

top-synth: $(TOP_SYNTH)/synth.done
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb

$(TOP_WORK)/results/asap7/cpr_top/synth-%/synth.done: $(TOP_TILE_VIEWS)/views.done
	@test -n "$(CPR_TOP_RTL)" || { echo "top.mk: no top RTL found"; exit 1; }
	$(call orfs_top,synth-$*,$(SYNTH_DONT_USE)) do-yosys-canonicalize do-yosys
	$(call unsign,$(@D)/1_2_yosys.v)
	$(call orfs_top,synth-$*,$(SYNTH_DONT_USE)) do-1_synth
	touch $@

$(TOP_RESULTS)/1_synth.odb: $(TOP_SYNTH)/synth.done
	mkdir -p $(@D)
	cp $(TOP_SYNTH)/1_synth.odb $(TOP_SYNTH)/1_synth.sdc $(TOP_SYNTH)/1_2_yosys.v $(@D)/

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb
	$(call orfs_top,$(TOP_KEY)) do-floorplan

$(TOP_OBJECTS)/vars.tcl: $(TOP_RESULTS)/1_synth.odb
	$(call orfs_top,$(TOP_KEY)) vars

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(call orfs_top,$(TOP_KEY)) do-place

# figures and a picture of the placed top at the slow corner, after global placement and after the placement stage,
# with the flow constraints (scan_en free) and with the functional ones
TOP_EXCERPT = $(TOP_WORK)/reports_excerpt/$(TOP_KEY)

top-report: $(TOP_RESULTS)/3_place.odb $(TOP_OBJECTS)/vars.tcl
	@mkdir -p $(TOP_EXCERPT); for stage in 3_3_place_gp 3_place; do for mode in flow func; do \
		FLOW_HOME=$(FLOW_HOME) REPORT_VARS=$(TOP_OBJECTS)/vars.tcl REPORT_ODB=$(TOP_RESULTS)/$$stage.odb \
		REPORT_SDC=constraints/cpr_top_$$mode.sdc REPORT_OUT=$(TOP_EXCERPT)/$$stage/$$mode \
		REPORT_CONGESTION=$$([ $$mode = flow ] && echo 1 || echo 0) \
		$(OPENROAD) -no_splash -threads $(TOP_CORES) -exit scripts/report_top_placed.tcl \
		> $(TOP_EXCERPT)/$$stage.$$mode.log 2>&1 || { tail -5 $(TOP_EXCERPT)/$$stage.$$mode.log; exit 1; }; \
		echo "== $$stage, $$mode constraints"; cat $(TOP_EXCERPT)/$$stage/$$mode/summary.txt; \
	done; done
	$(PYTHON_EXE) scripts/top_picture.py --cells $(TOP_EXCERPT)/3_place/flow/cells.txt --out $(TOP_WORK)/cpr_top_placed.png

# the floorplan and scan targets on the placed top
TOP_PLACED_CHECKS = $(TOP_WORK)/checks/$(TOP_KEY)

top-check: $(TOP_RESULTS)/3_place.odb $(TOP_OBJECTS)/vars.tcl
	@mkdir -p $(TOP_PLACED_CHECKS); status=0; \
	FLOW_HOME=$(FLOW_HOME) CHECK_VARS=$(TOP_OBJECTS)/vars.tcl CHECK_ODB=$(TOP_RESULTS)/3_place.odb \
	CHECK_TARGETS=flow/cpr_top/targets.tcl \
	$(OPENROAD) -no_splash -exit scripts/check_targets.tcl > $(TOP_PLACED_CHECKS)/check_targets.log 2>&1 || status=1; \
	grep -E '^(FAIL|check_targets|outline|channels|pins|layers|macros|cells|scan)' \
		$(TOP_PLACED_CHECKS)/check_targets.log; \
	exit $$status

# each of the top's own scripts must stop on a bad input
TOP_FAULTS = $(TOP_WORK)/faults/$(TOP_KEY)

top-faults: $(TOP_RESULTS)/3_place.odb $(TOP_OBJECTS)/vars.tcl
	@mkdir -p $(TOP_FAULTS); status=0; \
	echo '{"files": ["rtl/cpr_top.v"], "inc": ["rtl"]}' > $(TOP_FAULTS)/design.json; \
	if $(PYTHON) scripts/top_rtl_files.py --design $(TOP_FAULTS)/design.json > $(TOP_FAULTS)/rtl_files.log 2>&1; then \
		echo "FAULT MISSED top_rtl_files: a design without the top's units passed"; status=1; \
	else echo "fault caught top_rtl_files: $$(tail -1 $(TOP_FAULTS)/rtl_files.log)"; fi; \
	if FLOW_HOME=$(FLOW_HOME) REPORT_VARS=$(TOP_OBJECTS)/vars.tcl REPORT_ODB=$(TOP_RESULTS)/1_synth.odb \
		REPORT_SDC=constraints/cpr_top_flow.sdc REPORT_OUT=$(TOP_FAULTS)/report REPORT_CONGESTION=0 \
		$(OPENROAD) -no_splash -exit scripts/report_top_placed.tcl > $(TOP_FAULTS)/report.log 2>&1; then \
		echo "FAULT MISSED report_top_placed: the unplaced netlist passed"; status=1; \
	else echo "fault caught report_top_placed: $$(grep -m1 '^FAIL' $(TOP_FAULTS)/report.log)"; fi; \
	echo 'read_db $(TOP_RESULTS)/1_synth.odb' > $(TOP_FAULTS)/geometry.tcl; \
	echo 'source flow/cpr_top/geometry.tcl' >> $(TOP_FAULTS)/geometry.tcl; \
	if PLACE_SITE=asap7sc7p5t TOP_ASPECT=2.0 TOP_MARGIN=1.08 TOP_WEST_BAND=8.64 TOP_STRIP=5.0 TOP_MIDDLE_CHANNEL_MAX=12 \
		TOP_NEIGHBOUR_CHANNEL=4.32 TOP_SRAM_CLEARANCE=10 \
		$(OPENROAD) -no_splash -exit $(TOP_FAULTS)/geometry.tcl > $(TOP_FAULTS)/geometry.log 2>&1 \
		&& ! grep -q 'Error' $(TOP_FAULTS)/geometry.log; then \
		echo "FAULT MISSED geometry: a strip of 5.0 um, no whole number of rows, passed"; status=1; \
	else echo "fault caught geometry: $$(grep -m1 Error $(TOP_FAULTS)/geometry.log)"; fi; \
	echo 'read_db $(TOP_RESULTS)/1_synth.odb' > $(TOP_FAULTS)/pre_cts.tcl; \
	echo 'proc remove_sram {} { foreach inst [[ord::get_db_block] getInsts] { if {[[$$inst getMaster] getName] eq "fakeram7_256x32"} { odb::dbInst_destroy $$inst } } }' >> $(TOP_FAULTS)/pre_cts.tcl; \
	echo 'remove_sram' >> $(TOP_FAULTS)/pre_cts.tcl; \
	echo 'source flow/cpr_top/pre_cts.tcl' >> $(TOP_FAULTS)/pre_cts.tcl; \
	if $(OPENROAD) -no_splash -exit $(TOP_FAULTS)/pre_cts.tcl > $(TOP_FAULTS)/pre_cts.log 2>&1 \
		&& ! grep -q 'Error' $(TOP_FAULTS)/pre_cts.log; then \
		echo "FAULT MISSED pre_cts: a top without its profile SRAM passed"; status=1; \
	else echo "fault caught pre_cts: $$(grep -m1 Error $(TOP_FAULTS)/pre_cts.log)"; fi; \
	echo 'read_db $(TOP_RESULTS)/3_place.odb' > $(TOP_FAULTS)/post_cts.tcl; \
	echo 'source flow/cpr_top/post_cts.tcl' >> $(TOP_FAULTS)/post_cts.tcl; \
	if $(OPENROAD) -no_splash -exit $(TOP_FAULTS)/post_cts.tcl > $(TOP_FAULTS)/post_cts.log 2>&1 \
		&& ! grep -q 'Error' $(TOP_FAULTS)/post_cts.log; then \
		echo "FAULT MISSED post_cts: a tree with no SRAM pins taken off passed"; status=1; \
	else echo "fault caught post_cts: $$(grep -m1 Error $(TOP_FAULTS)/post_cts.log)"; fi; \
	if FLOW_HOME=$(FLOW_HOME) REPORT_VARS=$(TOP_OBJECTS)/vars.tcl REPORT_ODB=$(TOP_RESULTS)/3_place.odb \
		REPORT_SDC=constraints/cpr_top_func.sdc REPORT_CORNER=typical REPORT_PARASITICS=placement \
		REPORT_OUT=$(TOP_FAULTS)/clock $(OPENROAD) -no_splash -exit scripts/report_top_clock.tcl \
		> $(TOP_FAULTS)/clock.log 2>&1; then \
		echo "FAULT MISSED report_top_clock: a corner without a tile view passed"; status=1; \
	else echo "fault caught report_top_clock: $$(grep -m1 '^FAIL' $(TOP_FAULTS)/clock.log)"; fi; \
	SCRIPTS_DIR=$(FLOW_HOME)/scripts REPORTS_DIR=$(TOP_FAULTS) ECO_ODB=$(TOP_RESULTS)/3_place.odb \
		ECO_RESULTS=$(TOP_FAULTS) ECO_HOLD_MARGIN=5 ECO_BALANCE=taps CPR_SDC=constraints/cpr_top_flow.sdc CORNERS='slow fast' \
		$(OPENROAD) -no_splash -exit scripts/top_eco.tcl > $(TOP_FAULTS)/eco.log 2>&1; \
	if grep -q 'top_eco: ECO_SPEF is not set' $(TOP_FAULTS)/eco.log && test ! -e $(TOP_FAULTS)/6_1_fill.odb; then \
		echo "fault caught top_eco: $$(grep -m1 Error $(TOP_FAULTS)/eco.log)"; \
	else echo "FAULT MISSED top_eco: a repair without the route's parasitics went on"; status=1; fi; \
	if $(PYTHON_EXE) scripts/top_layout_picture.py --gds $(TOP_FAULTS)/none.gds --out $(TOP_FAULTS)/none.png \
		> $(TOP_FAULTS)/picture.log 2>&1; then \
		echo "FAULT MISSED top_layout_picture: a missing GDS passed"; status=1; \
	else echo "fault caught top_layout_picture: $$(tail -1 $(TOP_FAULTS)/picture.log)"; fi; \
	echo 'read_db $(TOP_RESULTS)/3_place.odb' > $(TOP_FAULTS)/slews.tcl; \
	echo 'set block [ord::get_db_block]; set inst [lindex [$$block getInsts] 0]' >> $(TOP_FAULTS)/slews.tcl; \
	echo '[$$block findNet clk] rename [$$inst getName]; write_db $(TOP_FAULTS)/renamed.odb' >> $(TOP_FAULTS)/slews.tcl; \
	$(OPENROAD) -no_splash -exit $(TOP_FAULTS)/slews.tcl > $(TOP_FAULTS)/slews_db.log 2>&1; \
	if FLOW_HOME=$(FLOW_HOME) SLEW_VARS=$(TOP_OBJECTS)/vars.tcl SLEW_ODB=$(TOP_FAULTS)/renamed.odb \
		SLEW_SPEF=$(TOP_FAULTS)/none.spef SLEW_LIBS='$(TOP_VIEW_TYPICAL_LIBS)' SLEW_SDC=constraints/cpr_top_func.sdc \
		SLEW_OUT=$(TOP_FAULTS)/slews.txt $(OPENROAD) -no_splash -exit scripts/clock_slews.tcl \
		> $(TOP_FAULTS)/slews.log 2>&1 || ! grep -q 'shares its name' $(TOP_FAULTS)/slews.log; then \
		echo "FAULT MISSED clock_slews: a clock net named after an instance passed"; status=1; \
	else echo "fault caught clock_slews: $$(grep -m1 'shares its name' $(TOP_FAULTS)/slews.log)"; fi; \
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/check_top_faults.py --stage placed --vars $(TOP_OBJECTS)/vars.tcl \
		--odb $(TOP_RESULTS)/3_place.odb --targets flow/cpr_top/targets.tcl --work $(TOP_FAULTS)/targets \
		--openroad $(OPENROAD) || status=1; \
	exit $$status

# stable names for sign-off: the current tile views and the top's netlist
.PHONY: top-links top-early

top-links: $(TOP_TILE_VIEWS)/views.done $(TOP_SYNTH)/synth.done
	mkdir -p build/views build/flow/cpr_top/current
	ln -sfn $(abspath $(TOP_TILE_VIEWS)) build/views/cpr_tile
	ln -sfn $(abspath $(TOP_SYNTH)/1_2_yosys.v) build/flow/cpr_top/current/synth.v

# The early run reads the floorplan, which already holds the scan flip-flops that the shift constraints name.
top-early: top-links $(TOP_RESULTS)/2_floorplan.odb
	signoff run signoff/cpr_top.toml --early $(TOP_RESULTS)/2_floorplan.odb

# clock tree to GDS
# From the tree on, the flow reads flow/cpr_top/route.mk, and the stages run in a folder keyed by the placement and
# by their own settings, so that a change to those reuses the placed top.
TOP_ROUTE_INPUTS = flow/cpr_top/route.mk $(TOP_ROUTE_SCRIPTS) scripts/clock_latency.tcl scripts/clock_regions.tcl
TOP_ROUTE_KEY = $(eval TOP_ROUTE_KEY := $(TOP_KEY)-$(call top_key,$(TOP_ROUTE_INPUTS)))$(TOP_ROUTE_KEY)
TOP_ROUTE_RESULTS = $(TOP_WORK)/results/asap7/cpr_top/$(TOP_ROUTE_KEY)
TOP_ROUTE_LOGS = $(TOP_WORK)/logs/asap7/cpr_top/$(TOP_ROUTE_KEY)
TOP_ROUTE_OBJECTS = $(TOP_WORK)/objects/asap7/cpr_top/$(TOP_ROUTE_KEY)

# The tile's GDS comes from the same run as the database that its views were written from.
TOP_TILE_GDS = $(patsubst %.odb,%.gds,$(TOP_TILE_ODB))
TOP_TILE_NETLIST = $(patsubst %.odb,%.v,$(TOP_TILE_ODB))
orfs_top_route = $(call orfs_top,$(TOP_ROUTE_KEY),,flow/cpr_top/route.mk) CPR_TILE_GDS=$(abspath $(TOP_TILE_GDS))

.PHONY: top-cts top-grt top-route top-final top-final-links top-report-route

top-cts: $(TOP_ROUTE_RESULTS)/4_cts.odb
top-grt: $(TOP_ROUTE_RESULTS)/5_1_grt.odb
top-route: $(TOP_ROUTE_RESULTS)/5_route.odb
top-final: $(TOP_ROUTE_RESULTS)/6_final.gds

$(TOP_ROUTE_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_place.odb
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/1_synth.sdc $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(@D)/

$(TOP_ROUTE_OBJECTS)/vars.tcl: $(TOP_ROUTE_RESULTS)/3_place.odb
	$(orfs_top_route) vars

$(TOP_ROUTE_RESULTS)/4_cts.odb: $(TOP_ROUTE_RESULTS)/3_place.odb
	$(orfs_top_route) do-cts

# Global routing stops with an error while any overflow remains, so a 5_1_grt.odb is free of overflow.
$(TOP_ROUTE_RESULTS)/5_1_grt.odb: $(TOP_ROUTE_RESULTS)/4_cts.odb
	$(orfs_top_route) do-5_1_grt

# Detailed routing starts only from a global route that is nearly met. The tile gained 19 ps of setup from global
# route to extraction.
TOP_GRT_SETUP_FLOOR = -10
TOP_GRT_HOLD_FLOOR = 0

$(TOP_ROUTE_RESULTS)/5_route.odb: $(TOP_ROUTE_RESULTS)/5_1_grt.odb
	$(PYTHON) scripts/check_global_route.py $(TOP_ROUTE_LOGS)/5_1_grt.json --setup-floor $(TOP_GRT_SETUP_FLOOR) \
		--hold-floor $(TOP_GRT_HOLD_FLOOR)
	$(orfs_top_route) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_ROUTE_RESULTS)/6_final.odb: $(TOP_ROUTE_RESULTS)/5_route.odb
	$(orfs_top_route) do-finish

$(TOP_ROUTE_RESULTS)/6_final.gds: $(TOP_ROUTE_RESULTS)/6_final.odb
	@test -s $(TOP_TILE_GDS) || { echo "top.mk: no tile GDS $(TOP_TILE_GDS)"; exit 1; }
	$(orfs_top_route) do-gds

# clock balance and hold repair on the routed top, in two rounds
# Each round reads a routed top and its extraction, balances the clock, mends the last hold misses and routes what it
# changed, in a folder keyed by its input and by the repair's own scripts, balance and margin. It writes 6_1_fill.odb
# there, and the flow's final report follows. The first round ('taps') works on the route: it sizes the taps and puts
# buffers ahead of them, which its own session cannot read true, since a buffer added to an extracted net has no
# parasitics. The second ('sizes') works on the first round's final extraction, where those buffers are extracted
# too, and only resizes clock buffers, so that both its balance and its hold repair read the clock true.
TOP_ECO_HOLD_MARGIN = 5
TOP_ECO_SPLIT_SLEW = 45
TOP_ECO_INPUTS = scripts/top_eco.tcl flow/common/wire_rc.tcl scripts/clock_latency.tcl scripts/clock_regions.tcl \
	scripts/clock_slews.tcl
TOP_ECO_KEY = $(eval TOP_ECO_KEY := $(TOP_ROUTE_KEY)-eco-$(call top_key,$(TOP_ECO_INPUTS),$(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_SPLIT_SLEW) taps))$(TOP_ECO_KEY)
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/cpr_top/$(TOP_ECO_KEY)
TOP_TRIM_KEY = $(eval TOP_TRIM_KEY := $(TOP_ECO_KEY)-trim-$(call top_key,$(TOP_ECO_INPUTS),$(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_SPLIT_SLEW) sizes))$(TOP_TRIM_KEY)
TOP_TRIM_RESULTS = $(TOP_WORK)/results/asap7/cpr_top/$(TOP_TRIM_KEY)
orfs_top_eco = $(call orfs_top,$(1),,flow/cpr_top/route.mk) CPR_TILE_GDS=$(abspath $(TOP_TILE_GDS))
# the final top, which the checks and views below read
TOP_FINAL_RESULTS = $(TOP_TRIM_RESULTS)

# a round: $(1) its key, $(2) its folder, $(3) the input folder, $(4) the input database, $(5) the balance
# (the input folder's 6_final.odb comes with its 6_1_fill.odb)
define top_eco_round
$(2)/6_1_fill.odb: $(3)/6_final.odb | $(TOP_ROUTE_OBJECTS)/vars.tcl
	mkdir -p $$(@D) $(TOP_WORK)/logs/asap7/cpr_top/$(1) $(TOP_WORK)/reports/asap7/cpr_top/$(1)
	cp $(3)/1_synth.sdc $(3)/5_route.sdc $(3)/6_1_fill.sdc $$(@D)/
	FLOW_HOME=$(FLOW_HOME) SLEW_VARS=$(TOP_ROUTE_OBJECTS)/vars.tcl SLEW_ODB=$(3)/$(4) SLEW_SPEF=$(3)/6_final.spef \
		SLEW_LIBS='$$(TOP_VIEW_TYPICAL_LIBS)' SLEW_SDC=constraints/cpr_top_func.sdc SLEW_OUT=$$(@D)/clock_slews_tt.txt \
		$(OPENROAD) -no_splash -threads $(TOP_CORES) -exit scripts/clock_slews.tcl > $$(@D)/clock_slews.log 2>&1 \
		|| { tail -3 $$(@D)/clock_slews.log; exit 1; }
	$$(call orfs_top_eco,$(1)) RUN_SCRIPT=scripts/top_eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
		ECO_ODB=$$(abspath $(3)/$(4)) ECO_SPEF=$$(abspath $(3)/6_final.spef) \
		ECO_RESULTS=$$(abspath $$(@D)) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_BALANCE=$(5) \
		ECO_CLOCK_SLEWS=$$(abspath $$(@D)/clock_slews_tt.txt) ECO_SPLIT_SLEW=$(TOP_ECO_SPLIT_SLEW) run
	@test -s $$@ || { echo "top.mk: the hold repair wrote no $$@"; exit 1; }

$(2)/6_final.odb: $(2)/6_1_fill.odb
	$$(call orfs_top_eco,$(1)) do-6_final.sdc do-6_report
endef
$(eval $(call top_eco_round,$(TOP_ECO_KEY),$(TOP_ECO_RESULTS),$(TOP_ROUTE_RESULTS),6_1_fill.odb,taps))
$(eval $(call top_eco_round,$(TOP_TRIM_KEY),$(TOP_TRIM_RESULTS),$(TOP_ECO_RESULTS),6_final.odb,sizes))

# The route's own GDS is written before the first round, as a check that the routed top streams.
$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_ROUTE_RESULTS)/6_final.gds

$(TOP_TRIM_RESULTS)/6_final.gds: $(TOP_TRIM_RESULTS)/6_final.odb
	@test -s $(TOP_TILE_GDS) || { echo "top.mk: no tile GDS $(TOP_TILE_GDS)"; exit 1; }
	$(call orfs_top_eco,$(TOP_TRIM_KEY)) do-gds

.PHONY: top-eco

top-eco: $(TOP_TRIM_RESULTS)/6_final.gds

# Sign-off reads the final files by stable names, which point into the current run's folders, those of the hold
# repair.
TOP_FINAL = $(TOP_WORK)/current
TOP_FINAL_FILES = 6_final.odb 6_final.gds 6_final.v 6_final.spef 6_final.sdc

top-final-links: $(TOP_FINAL_RESULTS)/6_final.gds top-links
	@for file in $(TOP_FINAL_FILES); do \
		test -s $(TOP_FINAL_RESULTS)/$$file || { echo "top.mk: $(TOP_FINAL_RESULTS)/$$file is missing"; exit 1; }; \
		ln -sfn $(abspath $(TOP_FINAL_RESULTS)/$$file) $(TOP_FINAL)/$$file; \
	done
	@echo "$(TOP_FINAL) -> $(TOP_FINAL_RESULTS)"

# figures with one corner loaded, after the tree, at global route and from the final extraction
TOP_ROUTE_EXCERPT = $(TOP_WORK)/reports_excerpt/$(TOP_ROUTE_KEY)
TOP_REPORT_RUNS = 4_cts:placement:slow 4_cts:placement:fast 5_1_grt:global_routing:slow 5_1_grt:global_routing:fast \
	6_final:spef:slow 6_final:spef:fast

top-report-route: $(TOP_ROUTE_OBJECTS)/vars.tcl
	@mkdir -p $(TOP_ROUTE_EXCERPT); for run in $(TOP_REPORT_RUNS); do \
		stage=$${run%%:*}; corner=$${run##*:}; parasitics=$${run#*:}; parasitics=$${parasitics%:*}; \
		test -s $(TOP_ROUTE_RESULTS)/$$stage.odb || { echo "== $$stage: not built yet"; continue; }; \
		test $$parasitics = spef && parasitics=$(TOP_ROUTE_RESULTS)/6_final.spef; \
		FLOW_HOME=$(FLOW_HOME) REPORT_VARS=$(TOP_ROUTE_OBJECTS)/vars.tcl REPORT_ODB=$(TOP_ROUTE_RESULTS)/$$stage.odb \
		REPORT_SDC=constraints/cpr_top_func.sdc REPORT_CORNER=$$corner REPORT_PARASITICS=$$parasitics \
		REPORT_OUT=$(TOP_ROUTE_EXCERPT)/$${stage}_$$corner \
		$(OPENROAD) -no_splash -threads $(TOP_CORES) -exit scripts/report_top_clock.tcl \
		> $(TOP_ROUTE_EXCERPT)/$${stage}_$$corner.log 2>&1 || { tail -5 $(TOP_ROUTE_EXCERPT)/$${stage}_$$corner.log; exit 1; }; \
		cat $(TOP_ROUTE_EXCERPT)/$${stage}_$$corner/summary.txt; \
	done

# The targets that sign-off doesn't measure, on the final top: outline, channels, pins, layers, macros, the top's own
# cells and scan, and the clock tree at both corners. The target fails after all of them have reported. It needs
# only the flow's variables of the run, and checks the database and parasitics without building them, so that it
# can be pointed at an earlier run with TOP_FINAL_RESULTS and TOP_ROUTE_OBJECTS.
.PHONY: top-final-check top-final-faults

TOP_CHECKS = $(TOP_WORK)/checks/$(notdir $(TOP_FINAL_RESULTS))
TOP_CHECK_CORNERS = slow fast
TOP_FINAL_INPUTS = $(TOP_ROUTE_OBJECTS)/vars.tcl $(TOP_FINAL_RESULTS)/6_final.odb $(TOP_FINAL_RESULTS)/6_final.spef

top-final-check: $(TOP_ROUTE_OBJECTS)/vars.tcl
	@for file in $(TOP_FINAL_INPUTS); do test -s $$file || { echo "top.mk: no $$file"; exit 1; }; done
	@mkdir -p $(TOP_CHECKS); status=0; \
	FLOW_HOME=$(FLOW_HOME) CHECK_VARS=$(TOP_ROUTE_OBJECTS)/vars.tcl CHECK_ODB=$(TOP_FINAL_RESULTS)/6_final.odb \
	CHECK_TARGETS=flow/cpr_top/targets.tcl CHECK_STAGE=final \
	$(OPENROAD) -no_splash -threads $(TOP_CORES) -exit scripts/check_targets.tcl > $(TOP_CHECKS)/check_targets.log 2>&1 \
	|| status=1; \
	grep -E '^(FAIL|check_targets|outline|channels|pins|layers|macros|cells|scan)' $(TOP_CHECKS)/check_targets.log; \
	for corner in $(TOP_CHECK_CORNERS); do \
		FLOW_HOME=$(FLOW_HOME) CHECK_VARS=$(TOP_ROUTE_OBJECTS)/vars.tcl CHECK_ODB=$(TOP_FINAL_RESULTS)/6_final.odb \
		CHECK_SPEF=$(TOP_FINAL_RESULTS)/6_final.spef CHECK_SDC=constraints/cpr_top_func.sdc CHECK_CORNER=$$corner \
		CHECK_TARGETS=flow/cpr_top/targets.tcl \
		$(OPENROAD) -no_splash -threads $(TOP_CORES) -exit scripts/check_clock_tree.tcl \
		> $(TOP_CHECKS)/check_clock_tree_$$corner.log 2>&1 || status=1; \
		grep -E '^(FAIL|check_clock_tree|clock at)' $(TOP_CHECKS)/check_clock_tree_$$corner.log; \
	done; \
	test $$status = 0 || echo "top-final-check: misses, logs in $(TOP_CHECKS)"; \
	exit $$status

# each planted fault in a copy of the final top, its settings or its tile view must make one of those checks fail
TOP_FINAL_FAULTS = $(TOP_WORK)/faults/$(notdir $(TOP_FINAL_RESULTS))-final

top-final-faults: $(TOP_ROUTE_OBJECTS)/vars.tcl
	@for file in $(TOP_FINAL_INPUTS); do test -s $$file || { echo "top.mk: no $$file"; exit 1; }; done
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/check_top_faults.py --vars $(TOP_ROUTE_OBJECTS)/vars.tcl \
		--odb $(TOP_FINAL_RESULTS)/6_final.odb --spef $(TOP_FINAL_RESULTS)/6_final.spef \
		--sdc constraints/cpr_top_func.sdc --targets flow/cpr_top/targets.tcl --work $(TOP_FINAL_FAULTS) \
		--openroad $(OPENROAD) --threads $(TOP_CORES)

# supply bump points for the [power] table of signoff/cpr_top.toml, from the floorplan's grid
.PHONY: top-bumps

top-bumps: $(TOP_RESULTS)/2_floorplan.odb
	BUMP_ODB=$(TOP_RESULTS)/2_floorplan.odb $(OPENROAD) -no_splash -exit scripts/bump_sources.tcl | grep -v '^\[INFO'

# hand-off views of the final top, each Liberty corner in a session of its own
.PHONY: top-views

TOP_VIEWS = $(TOP_WORK)/views
TOP_VIEW_CORNERS = slow typical fast
TOP_VIEW_TYPICAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib $(TOP_TILE_VIEWS)/cpr_tile_typical.lib

top-views: $(TOP_ROUTE_OBJECTS)/vars.tcl
	@for file in $(TOP_FINAL_INPUTS) $(TOP_FINAL_RESULTS)/6_final.gds $(TOP_FINAL_RESULTS)/6_final.v; do \
		test -s $$file || { echo "top.mk: no $$file"; exit 1; }; done
	@rm -rf $(TOP_VIEWS); mkdir -p $(TOP_VIEWS)
	@for corner in $(TOP_VIEW_CORNERS); do \
		extra=; test $$corner = typical && extra='$(TOP_VIEW_TYPICAL_LIBS)'; \
		FLOW_HOME=$(FLOW_HOME) VIEW_VARS=$(TOP_ROUTE_OBJECTS)/vars.tcl VIEW_ODB=$(TOP_FINAL_RESULTS)/6_final.odb \
		VIEW_SPEF=$(TOP_FINAL_RESULTS)/6_final.spef VIEW_SDC=constraints/cpr_top_func.sdc VIEW_CORNER=$$corner \
		VIEW_CELL=cpr_top VIEW_EXTRA_LIBS="$$extra" VIEW_IDEAL_INPUTS=1 VIEW_DIR=$(TOP_VIEWS) \
		$(OPENROAD) -no_splash -exit scripts/tile_views.tcl > $(TOP_VIEWS)/views_$$corner.log 2>&1 \
		|| { tail -5 $(TOP_VIEWS)/views_$$corner.log; exit 1; }; \
		echo "$(TOP_VIEWS)/cpr_top_$$corner.lib"; \
	done
	cp $(TOP_FINAL_RESULTS)/6_final.v $(TOP_VIEWS)/cpr_top.v
	cp $(TOP_FINAL_RESULTS)/6_final.spef $(TOP_VIEWS)/cpr_top.spef
	cp $(TOP_FINAL_RESULTS)/6_final.gds $(TOP_VIEWS)/cpr_top.gds
	cp $(TOP_FINAL_RESULTS)/6_final.sdc $(TOP_VIEWS)/cpr_top.sdc
	$(PYTHON) scripts/scan_chains.py --netlist $(TOP_FINAL_RESULTS)/6_final.v --netlist $(TOP_TILE_NETLIST) \
		--top cpr_top --out $(TOP_VIEWS)/cpr_top_scan.txt
	echo "$(TOP_FINAL_RESULTS)" > $(TOP_VIEWS)/views.done

# tables of the hand-off views for the integration manual; they read both sign-off reports and both views
.PHONY: integration-tables integration-faults

INTEGRATION_SIGNOFF = build/signoff
INTEGRATION_FAULTS = build/integration/faults

integration-tables:
	$(PYTHON_EXE) scripts/integration_tables.py --top-views $(TOP_VIEWS) \
		--top-signoff $(INTEGRATION_SIGNOFF)/cpr_top/report.json --tile-views $(TILE_VIEWS) \
		--tile-signoff $(INTEGRATION_SIGNOFF)/cpr_tile/report.json --power-config signoff/cpr_top.toml \
		--out doc/integration_tables.rst

# each generator must stop on a planted fault in a copy of one of its inputs
integration-faults:
	$(PYTHON_EXE) scripts/integration_faults.py --top-netlist $(TOP_FINAL_RESULTS)/6_final.v \
		--tile-netlist $(TOP_TILE_NETLIST) --top-views $(TOP_VIEWS) \
		--top-signoff $(INTEGRATION_SIGNOFF)/cpr_top/report.json --tile-views $(TILE_VIEWS) \
		--tile-signoff $(INTEGRATION_SIGNOFF)/cpr_tile/report.json --power-config signoff/cpr_top.toml \
		--work $(INTEGRATION_FAULTS) --python $(PYTHON_EXE)

# clock latency by region of the final top at both corners, and the report's fault: the placed top, which has no
# taps yet, read with the final parasitics
.PHONY: top-clock-regions

top-clock-regions: $(TOP_ROUTE_OBJECTS)/vars.tcl
	@for file in $(TOP_FINAL_INPUTS); do test -s $$file || { echo "top.mk: no $$file"; exit 1; }; done
	@mkdir -p $(TOP_CHECKS); for corner in $(TOP_CHECK_CORNERS); do \
		FLOW_HOME=$(FLOW_HOME) REPORT_VARS=$(TOP_ROUTE_OBJECTS)/vars.tcl REPORT_ODB=$(TOP_FINAL_RESULTS)/6_final.odb \
		REPORT_SPEF=$(TOP_FINAL_RESULTS)/6_final.spef REPORT_SDC=constraints/cpr_top_func.sdc REPORT_CORNER=$$corner \
		REPORT_OUT=$(TOP_CHECKS)/clock_regions_$$corner.txt $(OPENROAD) -no_splash -threads $(TOP_CORES) -exit \
		scripts/report_clock_regions.tcl > $(TOP_CHECKS)/clock_regions_$$corner.log 2>&1 \
		|| { grep FAIL $(TOP_CHECKS)/clock_regions_$$corner.log; exit 1; }; \
		cat $(TOP_CHECKS)/clock_regions_$$corner.txt; \
	done
	@if FLOW_HOME=$(FLOW_HOME) REPORT_VARS=$(TOP_ROUTE_OBJECTS)/vars.tcl REPORT_ODB=$(TOP_ROUTE_RESULTS)/3_place.odb \
		REPORT_SPEF=$(TOP_FINAL_RESULTS)/6_final.spef REPORT_SDC=constraints/cpr_top_func.sdc REPORT_CORNER=slow \
		REPORT_OUT=$(TOP_CHECKS)/clock_regions_fault.txt $(OPENROAD) -no_splash -exit scripts/report_clock_regions.tcl \
		> $(TOP_CHECKS)/clock_regions_fault.log 2>&1; then \
		echo "FAULT MISSED report_clock_regions: a top without clock taps passed"; exit 1; \
	else echo "fault caught report_clock_regions: $$(grep -m1 FAIL $(TOP_CHECKS)/clock_regions_fault.log)"; fi

# picture of the clock nets on the final top, the trunk, spine and taps highlighted
.PHONY: top-clock-picture

top-clock-picture:
	@test -s $(TOP_FINAL_RESULTS)/6_final.odb || { echo "top.mk: no $(TOP_FINAL_RESULTS)/6_final.odb"; exit 1; }
	PICTURE_ODB=$(TOP_FINAL_RESULTS)/6_final.odb PICTURE_OUT=$(abspath runs/cpr_top_clock.png) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -gui scripts/clock_picture.tcl > $(TOP_WORK)/clock_picture.log 2>&1 \
		|| { tail -3 $(TOP_WORK)/clock_picture.log; exit 1; }
	@tail -1 $(TOP_WORK)/clock_picture.log

# the final top's layout against its recorded digest, and the check's fault: the same layout with one cell moved
.PHONY: top-digest top-digest-record digest-fault

TOP_DIGEST_NAME = cpr_top/$(notdir $(TOP_FINAL_RESULTS))

top-digest:
	$(PYTHON) scripts/layout_digest.py --def $(TOP_FINAL_RESULTS)/6_final.def --name $(TOP_DIGEST_NAME) \
		--record $(LAYOUT_DIGESTS)

top-digest-record:
	$(PYTHON) scripts/layout_digest.py --def $(TOP_FINAL_RESULTS)/6_final.def --name $(TOP_DIGEST_NAME) \
		--record $(LAYOUT_DIGESTS) --write

digest-fault: $(TILE_RESULTS)/6_final.odb
	@mkdir -p $(TILE_WORK)/faults/digest
	@sed '0,/PLACED ( \([0-9]*\) [0-9]* )/s//PLACED ( \1 0 )/' $(TILE_RESULTS)/6_final.def > $(TILE_WORK)/faults/digest/moved.def
	@if cmp -s $(TILE_RESULTS)/6_final.def $(TILE_WORK)/faults/digest/moved.def; then \
		echo "digest-fault: no cell was moved"; exit 1; fi
	@if $(PYTHON) scripts/layout_digest.py --def $(TILE_WORK)/faults/digest/moved.def --name cpr_tile/$(TILE_KEY) \
		--record $(LAYOUT_DIGESTS) > $(TILE_WORK)/faults/digest/check.log; then \
		echo "FAULT MISSED layout_digest: a tile with a moved cell passed"; exit 1; \
	else echo "fault caught layout_digest: $$(grep FAIL $(TILE_WORK)/faults/digest/check.log)"; fi

# the hand-off views read back against the layouts, setup at SS and hold at FF
.PHONY: views-readback views-readback-faults

READBACK_WORK = build/readback
READBACK_ALLOWANCE_PS = 10
readback_top = --level cpr_top --sdc constraints/cpr_top_func.sdc --allowance-ps $(READBACK_ALLOWANCE_PS) \
	--odb $(TOP_FINAL_RESULTS)/6_final.odb --spef $(TOP_FINAL_RESULTS)/6_final.spef --macro-views $(TOP_TILE_VIEWS) \
	--openroad $(OPENROAD) --jobs 2
readback_tile = --level cpr_tile --sdc constraints/cpr_top_func.sdc --allowance-ps $(READBACK_ALLOWANCE_PS) \
	--top-netlist $(TOP_FINAL_RESULTS)/6_final.v --spef $(TOP_FINAL_RESULTS)/6_final.spef \
	--tile-netlist $(TILE_RESULTS)/6_final.v --tile-spef $(TILE_RESULTS)/6_final.spef --openroad $(OPENROAD) --jobs 2

views-readback:
	@status=0; \
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/view_readback.py --views $(TOP_VIEWS) --work $(READBACK_WORK)/cpr_top \
		$(readback_top) || status=1; \
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/view_readback.py --views $(TILE_VIEWS) --work $(READBACK_WORK)/cpr_tile \
		$(readback_tile) || status=1; \
	exit $$status

# a copy of each level's views with one clock-to-output arc 20% slower at SS must fail on that port group, and the
# copy without that Liberty view must fail as missing; the top's views written with the SDC's driving cells, the
# clock port's among them, must fail as well
READBACK_DRIVER_FAULT = $(READBACK_WORK)/fault_cpr_top_drivers

views-readback-faults:
	@rm -rf $(READBACK_DRIVER_FAULT); mkdir -p $(READBACK_DRIVER_FAULT)/views
	@for corner in slow fast; do \
		FLOW_HOME=$(FLOW_HOME) VIEW_VARS=$(TOP_ROUTE_OBJECTS)/vars.tcl VIEW_ODB=$(TOP_FINAL_RESULTS)/6_final.odb \
		VIEW_SPEF=$(TOP_FINAL_RESULTS)/6_final.spef VIEW_SDC=constraints/cpr_top_func.sdc VIEW_CORNER=$$corner \
		VIEW_CELL=cpr_top VIEW_DIR=$(READBACK_DRIVER_FAULT)/views \
		$(OPENROAD) -no_splash -exit scripts/tile_views.tcl > $(READBACK_DRIVER_FAULT)/views_$$corner.log 2>&1 \
		|| { tail -5 $(READBACK_DRIVER_FAULT)/views_$$corner.log; exit 1; }; \
	done
	cp $(TOP_VIEWS)/cpr_top.v $(TOP_VIEWS)/views.done $(READBACK_DRIVER_FAULT)/views/
	@FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/view_readback.py --views $(READBACK_DRIVER_FAULT)/views \
		--work $(READBACK_DRIVER_FAULT)/work $(readback_top) > $(READBACK_DRIVER_FAULT)/readback.log 2>&1; \
		status=$$?; grep -E 'DISAGREE|VIEW READBACK' $(READBACK_DRIVER_FAULT)/readback.log; \
		if [ $$status -eq 1 ] && grep -q 'VIEW_GROUP cpr_top .*DISAGREE' $(READBACK_DRIVER_FAULT)/readback.log; then \
			echo "VIEW FAULT driving cells in the top's views: caught"; \
		else echo "VIEW FAULT driving cells in the top's views: not caught (status $$status)"; exit 1; fi
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/view_readback_fault.py --level cpr_top --views $(TOP_VIEWS) \
		--work $(READBACK_WORK)/fault_cpr_top --pin 'out_hard[47]' --group out -- $(readback_top) --corners slow
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/view_readback_fault.py --level cpr_tile --views $(TILE_VIEWS) \
		--work $(READBACK_WORK)/fault_cpr_tile --pin 'res_metric[0]' --group res_metric -- $(readback_tile) --corners slow

# cells by class, unit and stage of the final top: placement, route and both repair rounds' folders in order
.PHONY: top-cells top-cells-faults
TOP_CELLS = $(TOP_WORK)/cells/$(notdir $(TOP_FINAL_RESULTS))
TOP_CELLS_RESULTS = $(TOP_RESULTS) $(TOP_ROUTE_RESULTS) $(TOP_ECO_RESULTS) $(TOP_FINAL_RESULTS)
TOP_CELLS_LOGS = $(TOP_LOGS) $(TOP_ROUTE_LOGS) $(TOP_WORK)/logs/asap7/cpr_top/$(TOP_ECO_KEY) \
	$(TOP_WORK)/logs/asap7/cpr_top/$(notdir $(TOP_FINAL_RESULTS))

top-cells:
	$(PYTHON) scripts/report_cells.py --level cpr_top --results $(TOP_CELLS_RESULTS) --logs $(TOP_CELLS_LOGS) \
		--out $(TOP_CELLS) --openroad $(OPENROAD) --threads 3

top-cells-faults:
	$(PYTHON) scripts/report_cells_faults.py --level cpr_top --results $(TOP_CELLS_RESULTS) --logs $(TOP_CELLS_LOGS) \
		--work $(TOP_WORK)/faults/$(notdir $(TOP_FINAL_RESULTS))-cells --openroad $(OPENROAD) --threads 3
