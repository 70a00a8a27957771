# power of both levels from gate-level activity of the routed netlists on the sustained workload, one corner a
# session
.PHONY: power-gate power-gate-activity power-gate-report power-gate-fault power-gate-glitch power-gate-fill \
	power-gate-1.0 power-gate-fault-1.0 power-gate-glitch-1.0 power-gate-fill-1.0

# the layouts, current by default
POWER_GATE_WORK ?= build/power-gate/current
POWER_GATE_TOP ?= $(TOP_FINAL_RESULTS)
POWER_GATE_TOP_VARS ?= $(TOP_ROUTE_OBJECTS)/vars.tcl
POWER_GATE_TILE ?= $(TILE_RESULTS)
POWER_GATE_TILE_VARS ?= $(TILE_OBJECTS)/vars.tcl
POWER_GATE_TILE_VIEWS ?= $(TOP_TILE_VIEWS)
POWER_GATE_SIGNOFF_TOP ?= build/signoff/cpr_top/report.json
POWER_GATE_SIGNOFF_TILE ?= build/signoff/cpr_tile/report.json
POWER_GATE_CORNERS = TT SS
POWER_GATE_SIGNOFF_CORNER = TT
POWER_GATE_TILES = u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7
POWER_GATE_SRAM_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
POWER_GATE_PDK ?= /opt/pdk/asap7

# release 1.0
POWER_GATE_1.0 = POWER_GATE_WORK=build/power-gate/release-1.0 \
	POWER_GATE_TOP=build/flow/cpr_top/results/asap7/cpr_top/b714098595a6-54f336df7485-eco-56c9f55b5ceb-trim-e4f271c4171b \
	POWER_GATE_TOP_VARS=build/flow/cpr_top/objects/asap7/cpr_top/b714098595a6-54f336df7485/vars.tcl \
	POWER_GATE_TILE=build/flow/cpr_tile/results/asap7/cpr_tile/728921ea89ce \
	POWER_GATE_TILE_VARS=build/flow/cpr_tile/objects/asap7/cpr_tile/728921ea89ce/vars.tcl \
	POWER_GATE_TILE_VIEWS=build/flow/cpr_top/tile_views/results/asap7/cpr_tile/views-83e4cd0bd82d \
	POWER_GATE_SIGNOFF_TOP=build/signoff/cpr_top.release/report.json \
	POWER_GATE_SIGNOFF_TILE=build/signoff/cpr_tile.release/report.json

# The whole run, sign-off's window, is annotated at sign-off's corner only.
gate_power_files = $(foreach window,sustained $(if $(filter $(POWER_GATE_SIGNOFF_CORNER),$(2)),run),\
	$(foreach scope,$(1),$(POWER_GATE_WORK)/activity/$(window)/$(scope).activity))
gate_power_top = GATE_POWER_LEVEL=cpr_top GATE_POWER_CORNER=$(1) GATE_POWER_VARS=$(POWER_GATE_TOP_VARS) \
	GATE_POWER_ODB=$(POWER_GATE_TOP)/6_final.odb GATE_POWER_SPEF=$(POWER_GATE_TOP)/6_final.spef \
	GATE_POWER_SDC=constraints/cpr_top_func.sdc GATE_POWER_WORK=$(POWER_GATE_WORK)/views_$(1) \
	GATE_POWER_MACRO_LIBS="$(POWER_GATE_SRAM_LIBS) $(POWER_GATE_TILE_VIEWS)/cpr_tile_$(if $(filter SS,$(1)),slow,typical).lib" \
	GATE_POWER_ACTIVITY="$(call gate_power_files,top,$(1))"
gate_power_tile = GATE_POWER_LEVEL=cpr_tile GATE_POWER_CORNER=$(1) GATE_POWER_VARS=$(POWER_GATE_TILE_VARS) \
	GATE_POWER_ODB=$(POWER_GATE_TILE)/6_final.odb GATE_POWER_SPEF=$(POWER_GATE_TILE)/6_final.spef \
	GATE_POWER_SDC=constraints/cpr_tile_func.sdc GATE_POWER_MACRO_LIBS= \
	GATE_POWER_ACTIVITY="$(call gate_power_files,$(POWER_GATE_TILES),$(1))"
gate_power_session = FLOW_HOME=$(FLOW_HOME) $(call gate_power_$(1),$(2)) \
	$(OPENROAD) -no_splash -threads 1 -exit scripts/gate_power_report.tcl > $(POWER_GATE_WORK)/$(1)_$(2).log 2>&1

power-gate: power-gate-activity
	$(MAKE) --no-print-directory power-gate-report

power-gate-activity:
	@mkdir -p $(POWER_GATE_WORK)
	scripts/gate_power_activity.sh --work $(POWER_GATE_WORK)/activity \
		--top-netlist $(POWER_GATE_TOP)/6_final.v --tile-netlist $(POWER_GATE_TILE)/6_final.v

# The four sessions run side by side, one thread each. Every one runs, and the target fails at the end if one did.
power-gate-report:
	@pids=""; \
	$(foreach corner,$(POWER_GATE_CORNERS),$(foreach level,top tile,\
		$(call gate_power_session,$(level),$(corner)) & pids="$$pids $$!";)) \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(POWER_GATE_CORNERS); do for level in top tile; do \
		grep -h '^GATE_POWER FAIL\|^GATE_POWER_NETS\|^GATE_POWER PASS' $(POWER_GATE_WORK)/$${level}_$$corner.log || true; \
	done; done; \
	$(PYTHON) scripts/gate_power_summary.py --work $(POWER_GATE_WORK) --corners "$(POWER_GATE_CORNERS)" \
		--signoff-top $(POWER_GATE_SIGNOFF_TOP) --signoff-tile $(POWER_GATE_SIGNOFF_TILE) \
		--signoff-limits signoff/cpr_top.limits.toml --signoff-corner $(POWER_GATE_SIGNOFF_CORNER) \
		| tee $(POWER_GATE_WORK)/summary.txt; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	exit $$status

# Each planted fault must make the flow fail for the reason named. The target passes when all of them do, and it
# takes the files of power-gate and power-gate-glitch.
power-gate-fault:
	scripts/gate_power_fault.sh --activity $(POWER_GATE_WORK)/activity --glitch $(POWER_GATE_WORK)/glitch \
		--work $(POWER_GATE_WORK)/fault --pdk $(POWER_GATE_PDK) --openroad $(OPENROAD) \
		-- FLOW_HOME=$(FLOW_HOME) $(call gate_power_tile,TT)

# Glitches of u_tile_0 over 500 sustained cycles at TT: an Icarus run with the layout's SDF against one without
# delays, each annotated as above.
power-gate-glitch:
	scripts/gate_power_glitch.sh --work $(POWER_GATE_WORK)/glitch --record $(POWER_GATE_WORK)/activity/workload \
		--tile-netlist $(POWER_GATE_TILE)/6_final.v --openroad $(OPENROAD) -- FLOW_HOME=$(FLOW_HOME) $(call gate_power_tile,TT)

# upper bound of the decaps' leakage, which has no Liberty view, from the cells' transistors in the kit
power-gate-fill:
	$(PYTHON) scripts/gate_power_fill.py --def top=$(POWER_GATE_TOP)/6_final.def tile=$(POWER_GATE_TILE)/6_final.def \
		--pdk $(POWER_GATE_PDK) --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --corners "$(POWER_GATE_CORNERS)"

power-gate-1.0:
	$(MAKE) --no-print-directory power-gate $(POWER_GATE_1.0)

power-gate-fault-1.0:
	$(MAKE) --no-print-directory power-gate-fault $(POWER_GATE_1.0)

power-gate-glitch-1.0:
	$(MAKE) --no-print-directory power-gate-glitch $(POWER_GATE_1.0)

power-gate-fill-1.0:
	$(MAKE) --no-print-directory power-gate-fill $(POWER_GATE_1.0)
