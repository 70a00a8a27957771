export FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 8
PYTHON ?= python3
PYTHON_EXE ?= python3
OPENROAD ?= openroad

# The platform sets DONT_USE_CELLS with '=', so the list only takes effect from make's command line. Yosys maps
# every flip-flop to DFFHQx4 otherwise, and that one has no scan equivalent.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# ABC takes SLVT wherever it is faster, which gave half of the tile's cells in SLVT against a limit of 32%. Synthesis
# maps to LVT and RVT only, and timing repair swaps critical cells to SLVT afterwards.
SYNTH_DONT_USE = $(FLOW_DONT_USE) *_ASAP7_75t_SL

# tile sources: the design file once it exists, else every RTL file but the models
design_list = $(shell $(PYTHON) -c 'import glob, json; print(" ".join(sorted(name for pattern in json.load(open("$(1)"))["$(2)"] for name in glob.glob(pattern))))')
CPR_TILE_RTL ?= $(if $(wildcard designs/cpr_tile.json),$(call design_list,designs/cpr_tile.json,files),$(filter-out %_model.v,$(wildcard rtl/*.v)))
CPR_TILE_INC ?= $(if $(wildcard designs/cpr_tile.json),$(call design_list,designs/cpr_tile.json,inc),rtl)

# OpenSTA's Verilog reader stops at 'signed', which Yosys keeps on the signed ports of modules that stay in the
# hierarchy. The netlist only connects cells bit by bit, so the keyword can be dropped.
unsign_expression = s/^(\s*(input|output|inout|wire))\s+signed\b/\1/
unsign = sed -i -E '$(unsign_expression)' $(1)

# Each result folder is named by a hash of the content of its inputs, the tool versions and the settings given on
# the command line, so a stage is built again when one of them changes and never because of a file date. Synthesis
# has its own key, so that a change to a floorplan or placement script reuses the netlist.
TOOL_VERSIONS = $(eval TOOL_VERSIONS := $(shell $(OPENROAD) -version 2>&1; yosys -V 2>&1))$(TOOL_VERSIONS)
content_key = $(shell { echo '$(TOOL_VERSIONS) $(SYNTH_DONT_USE) $(FLOW_DONT_USE) $(unsign_expression)'; for file in $(1); do echo "== $$file"; cat $$file; done; } | sha256sum | cut -c1-12)

TILE_SYNTH_INPUTS = $(CPR_TILE_RTL) $(wildcard $(addsuffix /*.vh,$(CPR_TILE_INC))) flow/cpr_tile/config.mk \
	$(wildcard constraints/cpr_tile*.sdc)
TILE_LAYOUT_INPUTS = $(TILE_SYNTH_INPUTS) $(filter-out %/targets.tcl,$(wildcard flow/common/*.tcl flow/cpr_tile/*.tcl))
TILE_SYNTH_KEY = $(eval TILE_SYNTH_KEY := synth-$(call content_key,$(TILE_SYNTH_INPUTS)))$(TILE_SYNTH_KEY)
TILE_KEY = $(eval TILE_KEY := $(call content_key,$(TILE_LAYOUT_INPUTS)))$(TILE_KEY)

TILE_WORK = build/flow/cpr_tile
TILE_SYNTH = $(TILE_WORK)/results/asap7/cpr_tile/$(TILE_SYNTH_KEY)
TILE_RESULTS = $(TILE_WORK)/results/asap7/cpr_tile/$(TILE_KEY)
TILE_LOGS = $(TILE_WORK)/logs/asap7/cpr_tile/$(TILE_KEY)
TILE_REPORTS = $(TILE_WORK)/reports/asap7/cpr_tile/$(TILE_KEY)
TILE_OBJECTS = $(TILE_WORK)/objects/asap7/cpr_tile/$(TILE_KEY)

# ORFS do- targets run a stage without its own date checks. They must run one after another, hence -j1.
orfs_tile = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/cpr_tile/config.mk WORK_HOME=$(TILE_WORK) FLOW_VARIANT=$(1) \
	NUM_CORES=$(FLOW_CORES) CPR_TILE_RTL='$(CPR_TILE_RTL)' CPR_TILE_INC='$(CPR_TILE_INC)' \
	DONT_USE_CELLS='$(if $(2),$(2),$(FLOW_DONT_USE))'

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-final-links tile-signoff \
	tile-views tile-picture tile-report-route tile-final-check tile-final-faults tile-check tile-faults tile-report \
	tile-early tile-where

tile-where:
	@echo "synthesis $(TILE_SYNTH)"
	@echo "layout    $(TILE_RESULTS)"

tile-synth: $(TILE_SYNTH)/synth.done
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place: $(TILE_RESULTS)/3_place.odb

$(TILE_WORK)/results/asap7/cpr_tile/synth-%/synth.done:
	@test -n "$(CPR_TILE_RTL)" || { echo "flow.mk: no tile RTL found"; exit 1; }
	$(call orfs_tile,synth-$*,$(SYNTH_DONT_USE)) do-yosys-canonicalize do-yosys
	$(call unsign,$(@D)/1_2_yosys.v)
	$(call orfs_tile,synth-$*,$(SYNTH_DONT_USE)) do-1_synth
	touch $@

$(TILE_RESULTS)/1_synth.odb: $(TILE_SYNTH)/synth.done
	mkdir -p $(@D)
	cp $(TILE_SYNTH)/1_synth.odb $(TILE_SYNTH)/1_synth.sdc $(TILE_SYNTH)/1_2_yosys.v $(@D)/

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb
	$(call orfs_tile,$(TILE_KEY)) do-floorplan

# the settings that the flow ran with, for the checks
$(TILE_OBJECTS)/vars.tcl: $(TILE_RESULTS)/1_synth.odb
	$(call orfs_tile,$(TILE_KEY)) vars

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb
	$(call orfs_tile,$(TILE_KEY)) do-place

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb
	$(call orfs_tile,$(TILE_KEY)) do-cts

tile-cts: $(TILE_RESULTS)/4_cts.odb

# Global routing stops with an error while any overflow remains, so a 5_1_grt.odb is free of overflow.
$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb
	$(call orfs_tile,$(TILE_KEY)) do-5_1_grt

# Detailed routing takes a quarter of an hour, so it starts only from a global route that is nearly met. On the
# tile, setup came out 19 ps better once routed and extracted than at global route.
TILE_GRT_SETUP_FLOOR = -10
TILE_GRT_HOLD_FLOOR = 0

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_1_grt.odb
	$(PYTHON) scripts/check_global_route.py $(TILE_LOGS)/5_1_grt.json --setup-floor $(TILE_GRT_SETUP_FLOOR) \
		--hold-floor $(TILE_GRT_HOLD_FLOOR)
	$(call orfs_tile,$(TILE_KEY)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TILE_RESULTS)/6_final.odb: $(TILE_RESULTS)/5_route.odb
	$(call orfs_tile,$(TILE_KEY)) do-finish

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/6_final.odb
	$(call orfs_tile,$(TILE_KEY)) do-gds

tile-grt: $(TILE_RESULTS)/5_1_grt.odb
tile-route: $(TILE_RESULTS)/5_route.odb
tile-final: $(TILE_RESULTS)/6_final.gds

# Sign-off reads the final files by stable names, which point into the current run's folder.
TILE_FINAL = $(TILE_WORK)/final
TILE_FINAL_FILES = 1_2_yosys.v 6_final.odb 6_final.gds 6_final.v 6_final.spef 6_final.sdc

tile-final-links: $(TILE_RESULTS)/6_final.gds
	@mkdir -p $(TILE_FINAL)
	@for file in $(TILE_FINAL_FILES); do \
		test -s $(TILE_RESULTS)/$$file || { echo "flow.mk: $(TILE_RESULTS)/$$file is missing"; exit 1; }; \
		ln -sfn ../results/asap7/cpr_tile/$(TILE_KEY)/$$file $(TILE_FINAL)/$$file; \
	done
	@echo "$(TILE_FINAL) -> $(TILE_RESULTS)"

tile-signoff: tile-final-links
	signoff run signoff/cpr_tile.toml --release -j $(FLOW_CORES)

# hand-off views for the top, each Liberty corner in a session of its own
TILE_VIEWS = $(TILE_WORK)/views
TILE_VIEW_CORNERS = slow typical fast

$(TILE_VIEWS)/views.done: $(TILE_RESULTS)/6_final.odb $(TILE_OBJECTS)/vars.tcl scripts/tile_views.tcl \
		constraints/cpr_tile.sdc constraints/cpr_tile_views.sdc scripts/scan_chains.py scripts/scan_shift.py
	@mkdir -p $(@D); rm -f $@
	@for corner in $(TILE_VIEW_CORNERS); do \
		FLOW_HOME=$(FLOW_HOME) VIEW_VARS=$(TILE_OBJECTS)/vars.tcl VIEW_ODB=$(TILE_RESULTS)/6_final.odb \
		VIEW_SPEF=$(TILE_RESULTS)/6_final.spef VIEW_SDC=constraints/cpr_tile_views.sdc VIEW_CORNER=$$corner \
		VIEW_DIR=$(@D) $(OPENROAD) -no_splash -exit scripts/tile_views.tcl > $(@D)/views_$$corner.log 2>&1 \
		|| { tail -5 $(@D)/views_$$corner.log; exit 1; }; \
		echo "$(@D)/cpr_tile_$$corner.lib"; \
	done
	cp $(TILE_RESULTS)/6_final.v $(@D)/cpr_tile.v
	cp $(TILE_RESULTS)/6_final.spef $(@D)/cpr_tile.spef
	cp $(TILE_RESULTS)/6_final.gds $(@D)/cpr_tile.gds
	cp $(TILE_RESULTS)/6_final.sdc $(@D)/cpr_tile.sdc
	$(PYTHON) scripts/scan_chains.py --netlist $(TILE_RESULTS)/6_final.v --top cpr_tile --out $(@D)/cpr_tile_scan.txt
	echo "$(TILE_RESULTS)" > $@

tile-views: $(TILE_VIEWS)/views.done

runs/cpr_tile_final.png: $(TILE_RESULTS)/6_final.gds scripts/tile_picture.py
	$(PYTHON_EXE) scripts/tile_picture.py --gds $< --out $@

tile-picture: runs/cpr_tile_final.png

# figures of the routed tile with one corner loaded, at global route and from the final extraction
tile-report-route: $(TILE_RESULTS)/6_final.odb $(TILE_OBJECTS)/vars.tcl
	@mkdir -p $(TILE_EXCERPT); for run in 5_1_grt:global_routing:slow 5_1_grt:global_routing:fast \
		6_final:spef:slow 6_final:spef:typical 6_final:spef:fast; do \
		stage=$${run%%:*}; corner=$${run##*:}; parasitics=$${run#*:}; parasitics=$${parasitics%:*}; \
		test $$parasitics = spef && parasitics=$(TILE_RESULTS)/6_final.spef; \
		FLOW_HOME=$(FLOW_HOME) REPORT_VARS=$(TILE_OBJECTS)/vars.tcl REPORT_ODB=$(TILE_RESULTS)/$$stage.odb \
		REPORT_SDC=constraints/cpr_tile_func.sdc REPORT_CORNER=$$corner REPORT_PARASITICS=$$parasitics \
		REPORT_OUT=$(TILE_EXCERPT)/$${stage}_$$corner \
		$(OPENROAD) -no_splash -exit scripts/report_stage.tcl > $(TILE_EXCERPT)/$${stage}_$$corner.log 2>&1 \
		|| { tail -5 $(TILE_EXCERPT)/$${stage}_$$corner.log; exit 1; }; \
		cat $(TILE_EXCERPT)/$${stage}_$$corner/summary.txt; \
	done

# The targets that sign-off doesn't measure, on the final database: the floorplan and scan targets, the cell count,
# and the clock tree at each corner. The target fails after all of them have reported.
tile-final-check: $(TILE_RESULTS)/6_final.odb $(TILE_OBJECTS)/vars.tcl
	@mkdir -p $(TILE_CHECKS); status=0; \
	FLOW_HOME=$(FLOW_HOME) CHECK_VARS=$(TILE_OBJECTS)/vars.tcl CHECK_ODB=$(TILE_RESULTS)/6_final.odb \
	CHECK_TARGETS=flow/cpr_tile/targets.tcl CHECK_STAGE=final \
	$(OPENROAD) -no_splash -exit scripts/check_targets.tcl > $(TILE_CHECKS)/check_targets_final.log 2>&1 || status=1; \
	grep -E '^(FAIL|check_targets|utilization|scan)' $(TILE_CHECKS)/check_targets_final.log; \
	for corner in slow typical fast; do \
		FLOW_HOME=$(FLOW_HOME) CHECK_VARS=$(TILE_OBJECTS)/vars.tcl CHECK_ODB=$(TILE_RESULTS)/6_final.odb \
		CHECK_SPEF=$(TILE_RESULTS)/6_final.spef CHECK_SDC=constraints/cpr_tile_func.sdc CHECK_CORNER=$$corner \
		CHECK_TARGETS=flow/cpr_tile/targets.tcl \
		$(OPENROAD) -no_splash -exit scripts/check_clock_tree.tcl > $(TILE_CHECKS)/check_clock_tree_$$corner.log 2>&1 \
		|| status=1; \
		grep -E '^(FAIL|check_clock_tree|clock at)' $(TILE_CHECKS)/check_clock_tree_$$corner.log; \
	done; \
	exit $$status

# each planted fault in a copy of the final tile must make one of those checks fail
tile-final-faults: $(TILE_RESULTS)/6_final.odb $(TILE_OBJECTS)/vars.tcl
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/check_faults.py --stage final --vars $(TILE_OBJECTS)/vars.tcl \
		--odb $(TILE_RESULTS)/6_final.odb --spef $(TILE_RESULTS)/6_final.spef --sdc constraints/cpr_tile_func.sdc \
		--shift-sdc constraints/cpr_tile_shift.sdc --targets flow/cpr_tile/targets.tcl \
		--work $(TILE_WORK)/faults/$(TILE_KEY)-final --openroad $(OPENROAD)

# Both checks run on the placed tile in every mode, and the target fails after all of them have reported.
TILE_CHECKS = $(TILE_WORK)/checks/$(TILE_KEY)
TILE_MODES = func shift flow

tile-check: $(TILE_RESULTS)/3_place.odb $(TILE_OBJECTS)/vars.tcl
	@mkdir -p $(TILE_CHECKS); status=0; \
	for mode in $(TILE_MODES); do \
		FLOW_HOME=$(FLOW_HOME) CHECK_VARS=$(TILE_OBJECTS)/vars.tcl CHECK_ODB=$(TILE_RESULTS)/3_place.odb \
		CHECK_SDC=constraints/cpr_tile_$$mode.sdc CHECK_REPORT=$(TILE_CHECKS)/$$mode \
		$(OPENROAD) -no_splash -exit scripts/check_placed.tcl > $(TILE_CHECKS)/check_placed_$$mode.log 2>&1 || status=1; \
		grep -E '^(FAIL|check_placed)' $(TILE_CHECKS)/check_placed_$$mode.log; \
	done; \
	FLOW_HOME=$(FLOW_HOME) CHECK_VARS=$(TILE_OBJECTS)/vars.tcl CHECK_ODB=$(TILE_RESULTS)/3_place.odb \
	CHECK_TARGETS=flow/cpr_tile/targets.tcl \
	$(OPENROAD) -no_splash -exit scripts/check_targets.tcl > $(TILE_CHECKS)/check_targets.log 2>&1 || status=1; \
	grep -E '^(FAIL|check_targets|utilization|scan)' $(TILE_CHECKS)/check_targets.log; \
	exit $$status

# each planted fault must make one of the checks fail
tile-faults: $(TILE_RESULTS)/3_place.odb $(TILE_OBJECTS)/vars.tcl
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/check_faults.py --vars $(TILE_OBJECTS)/vars.tcl \
		--odb $(TILE_RESULTS)/3_place.odb --sdc constraints/cpr_tile_func.sdc \
		--shift-sdc constraints/cpr_tile_shift.sdc --targets flow/cpr_tile/targets.tcl \
		--work $(TILE_WORK)/faults/$(TILE_KEY) --openroad $(OPENROAD)

# figures of the placed tile at the slow corner, after global placement and after the whole placement stage
TILE_EXCERPT = $(TILE_WORK)/reports_excerpt

tile-report: $(TILE_RESULTS)/3_place.odb $(TILE_OBJECTS)/vars.tcl
	@mkdir -p $(TILE_EXCERPT); for stage in 3_3_place_gp 3_place; do \
		FLOW_HOME=$(FLOW_HOME) REPORT_VARS=$(TILE_OBJECTS)/vars.tcl REPORT_ODB=$(TILE_RESULTS)/$$stage.odb \
		REPORT_SDC=constraints/cpr_tile_flow.sdc REPORT_OUT=$(TILE_EXCERPT)/$$stage \
		$(OPENROAD) -no_splash -exit scripts/report_placed.tcl > $(TILE_EXCERPT)/$$stage.log 2>&1 \
		|| { tail -5 $(TILE_EXCERPT)/$$stage.log; exit 1; }; \
		cat $(TILE_EXCERPT)/$$stage/summary.txt; \
	done

# sign-off's early run on the placed tile: constraints, exceptions and taps in every mode
tile-early: $(TILE_RESULTS)/3_place.odb
	signoff run signoff/cpr_tile.toml --early $(TILE_RESULTS)/3_place.odb

# The tile's routed layout against the digest recorded for its run in runs/layout_digests.txt, so that a rebuild
# from the same inputs is seen to give the same layout. 'make tile-digest-record' writes the digest.
LAYOUT_DIGESTS = runs/layout_digests.txt

.PHONY: tile-digest tile-digest-record

tile-digest: $(TILE_RESULTS)/6_final.odb
	$(PYTHON) scripts/layout_digest.py --def $(TILE_RESULTS)/6_final.def --name cpr_tile/$(TILE_KEY) \
		--record $(LAYOUT_DIGESTS)

tile-digest-record: $(TILE_RESULTS)/6_final.odb
	$(PYTHON) scripts/layout_digest.py --def $(TILE_RESULTS)/6_final.def --name cpr_tile/$(TILE_KEY) \
		--record $(LAYOUT_DIGESTS) --write

# cells by class, unit and stage of the current tile run, and the report's planted faults
.PHONY: tile-cells tile-cells-faults
TILE_CELLS = $(TILE_WORK)/cells/$(TILE_KEY)

tile-cells: $(TILE_RESULTS)/6_final.odb
	$(PYTHON) scripts/report_cells.py --level cpr_tile --results $(TILE_RESULTS) --logs $(TILE_LOGS) \
		--out $(TILE_CELLS) --openroad $(OPENROAD) --threads 3

tile-cells-faults: $(TILE_RESULTS)/6_final.odb
	$(PYTHON) scripts/report_cells_faults.py --level cpr_tile --results $(TILE_RESULTS) --logs $(TILE_LOGS) \
		--work $(TILE_WORK)/faults/$(TILE_KEY)-cells --openroad $(OPENROAD) --threads 3

# routed length by layer and driver-to-sink resistance of the tile's clock leaves; each report fails on a pattern
# that matches no net
.PHONY: tile-clock-leaves
TILE_LEAVES = $(TILE_WORK)/checks/$(TILE_KEY)

tile-clock-leaves: $(TILE_RESULTS)/6_final.odb
	@mkdir -p $(TILE_LEAVES)
	LEAF_ODB=$(TILE_RESULTS)/6_final.odb LEAF_PATTERN='clknet_leaf_*_clk_regs' $(OPENROAD) -no_splash -threads 1 \
		-exit scripts/report_leaf_wires.tcl > $(TILE_LEAVES)/leaf_wires.txt 2>&1 \
		|| { grep FAIL $(TILE_LEAVES)/leaf_wires.txt; exit 1; }
	grep '^LEAF' $(TILE_LEAVES)/leaf_wires.txt
	$(PYTHON) scripts/spef_leaf_resistance.py --spef $(TILE_RESULTS)/6_final.spef --nets 'clknet_leaf_\d+_clk_regs' \
		> $(TILE_LEAVES)/leaf_resistance.txt
	cat $(TILE_LEAVES)/leaf_resistance.txt
