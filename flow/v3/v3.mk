# --------------------------------------------------------------------------
# v3.mk   Release 3.0 of gaida_dnc: an all-layer layout (run v3)
# --------------------------------------------------------------------------

# Release 3.0 lays out the release 3.0 sources (eco/v3) with the stages and
# settings of release 2.0: the 1.0 scripts in flow/, the 2.0 scripts in
# flow/v2, unchanged. It builds in $(BUILD)/v3. The netlist is that of the
# patched copy, synthesized with the 1.0 script and settings.

V3_BUILD       ?= $(BUILD)/v3
V3_NETLIST     := $(V3_SYNTH)
V3_FLOORPLAN   := $(V3_BUILD)/floorplan
V3_PLACE       := $(V3_BUILD)/place
V3_CTS         := $(V3_BUILD)/cts
V3_ROUTE       := $(V3_BUILD)/route
V3_ECO         := $(V3_BUILD)/eco
V3_ECO2        := $(V3_BUILD)/eco2
V3_LEAKAGE     := $(V3_BUILD)/leakage
V3_FINAL       := $(V3_BUILD)/final
V3_DEF         := $(V3_FINAL)/gaida_dnc.def

# The pins of releases 1.1 to 2.1, which release 3.0 keeps
V3_PINS        := flow/v2/pins.tsv

# --------------------------------------------------------------------------
# Settings: those of release 2.0, where 1.0's differ
# --------------------------------------------------------------------------

# Spare clusters: no row site more than V3_SPARE_RADIUS (Manhattan) from one
V3_SPARE_RADIUS     := 28
V3_SPARE_TIE_FANOUT := 16

# Macro clock taps: the lead is set at FF, where the macros' 50 ps of hold
# bind, with the arrivals of that corner
V3_MACRO_CORNER     := ff
V3_MACRO_LEAD       := 55
V3_MACRO_DELAY      := 12

# The ECO rounds' port buffers: an input port whose first loads are
# buffers, delay cells or scan flops keeps them as its buffer
V3_PORT_LOADS       := ^(BUF|SDF|DFF|HB)

# Hold margin in ps
V3_HOLD_MARGIN      := 10
V3_ROUTE_SETTINGS    = $(ROUTE_SETTINGS) HOLD_MARGIN=$(V3_HOLD_MARGIN)

# Stock tree, no lock-up latches, chains with each family of leaves
# together
V3_TREE             := stock
V3_LOCKUP_MARGIN    :=
V3_CHAIN_ORDER      := family

V3_CTS_SETTINGS = $(CTS_SETTINGS) MACRO_CORNER=$(V3_MACRO_CORNER) MACRO_LEAD=$(V3_MACRO_LEAD) \
    MACRO_DELAY=$(V3_MACRO_DELAY) V2_TREE=$(V3_TREE) LOCKUP_MARGIN=$(V3_LOCKUP_MARGIN) CHAIN_ORDER=$(V3_CHAIN_ORDER) HOLD_MARGIN=$(V3_HOLD_MARGIN) SCAN_FLOPS=$(V3_PLACE)/flops.tsv SCAN_PLAN=$(V3_FLOORPLAN)/plan.json \
    SCAN_ORDER=$(V3_PLACE)/chains.tsv

V3_FLOORPLAN_SCRIPTS := flow/floorplan.py flow/pins.py flow/units.py flow/setup.tcl flow/floorplan.tcl \
    flow/scan_swap.tcl flow/pdn.tcl
V3_GLOBAL_SCRIPTS := flow/setup.tcl flow/v2/place_global.tcl flow/scan_dump.tcl flow/v2/spare_plan.py flow/v2/spares.tcl
V3_PLACE_SCRIPTS := flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/timing_report.tcl flow/picture.tcl
V3_CTS_SCRIPTS := flow/scan_chains.py flow/v2/scan_chains.py flow/scan_stitch.tcl flow/setup.tcl flow/v2/cts.tcl flow/timing_report.tcl \
    flow/clock_report.tcl flow/v2/macro_taps.tcl flow/v2/htree.tcl flow/v2/lockup.tcl
V3_ROUTE_SCRIPTS := flow/setup.tcl flow/route.tcl flow/timing_report.tcl
V3_ECO_SCRIPTS := flow/setup.tcl flow/v2/eco.tcl flow/timing_report.tcl
V3_FINAL_SCRIPTS := flow/setup.tcl flow/final.tcl flow/timing_report.tcl flow/clock_report.tcl flow/gds_merge.py \
    flow/picture.tcl flow/v2/spare_picture.tcl

.PHONY: v3-floorplan v3-global v3-place v3-cts v3-route v3-eco v3-eco2 v3-leakage v3-final v3

# --------------------------------------------------------------------------
# Floorplan: the 1.0 floorplan
# --------------------------------------------------------------------------

$(V3_FLOORPLAN)/inputs.sha: $(V3_NETLIST) $(V3_UNITS) $(MACRO_LEF) $(V3_FLOORPLAN_SCRIPTS) $(SDC_FILES) FORCE
	$(call stamp, $(FLOORPLAN_SETTINGS) $(SCAN_CHAINS) $(FLOW_ENV) $(TOOL_VERSIONS))

$(V3_FLOORPLAN)/done: $(V3_FLOORPLAN)/inputs.sha
	@rm -f $@
	@$(PYTHON) flow/floorplan.py --units $(V3_UNITS) --lef $(MACRO_LEF) $(FLOORPLAN_SETTINGS) --out $(V3_FLOORPLAN)
	@$(PYTHON) flow/pins.py --plan $(V3_FLOORPLAN)/plan.json --netlist $(V3_NETLIST) \
	    --chains $(SCAN_CHAINS) --out $(V3_FLOORPLAN)/pins.tcl
	@echo "v3 floorplan: $(V3_FLOORPLAN)/floorplan.log"
	@$(FLOW_ENV) SYNTH_NETLIST=$(V3_NETLIST) FLOORPLAN_DIR=$(V3_FLOORPLAN) \
	    $(call layout,flow/floorplan.tcl,$(V3_FLOORPLAN)/floorplan.log) || $(call fail_log,$(V3_FLOORPLAN)/floorplan.log)
	@touch $@

v3-floorplan: $(V3_FLOORPLAN)/done

$(V3_FLOORPLAN)/floorplan.odb $(V3_FLOORPLAN)/plan.json: $(V3_FLOORPLAN)/done ;

# --------------------------------------------------------------------------
# Placement: kept pins, global placement, spares, then the 1.0 stage
# --------------------------------------------------------------------------

$(V3_PLACE)/global.sha: $(V3_FLOORPLAN)/floorplan.odb $(V3_PINS) $(CELL_LEF) $(V3_GLOBAL_SCRIPTS) $(SDC_FILES) FORCE
	$(call stamp, $(PLACE_DENSITY) $(V3_SPARE_RADIUS) $(V3_SPARE_TIE_FANOUT) $(FLOW_ENV) $(TOOL_VERSIONS))

$(V3_PLACE)/global.done: $(V3_PLACE)/global.sha
	@rm -f $@
	@echo "v3 global placement: $(V3_PLACE)/global.log"
	@$(FLOW_ENV) FLOORPLAN_DB=$(V3_FLOORPLAN)/floorplan.odb FLOORPLAN_DIR=$(V3_FLOORPLAN) PLACE_DIR=$(V3_PLACE) \
	    PLACE_DENSITY=$(PLACE_DENSITY) V2_PINS=$(V3_PINS) SPARE_RADIUS=$(V3_SPARE_RADIUS) \
	    SPARE_TIE_FANOUT=$(V3_SPARE_TIE_FANOUT) PYTHON="$(PYTHON)" \
	    $(call layout,flow/v2/place_global.tcl,$(V3_PLACE)/global.log) || $(call fail_log,$(V3_PLACE)/global.log)
	@touch $@

v3-global: $(V3_PLACE)/global.done

$(V3_PLACE)/global.odb $(V3_PLACE)/flops.tsv: $(V3_PLACE)/global.done ;

$(V3_PLACE)/chains.sha: $(V3_PLACE)/flops.tsv $(V3_FLOORPLAN)/plan.json flow/scan_chains.py FORCE
	$(call stamp, $(SCAN_CHAINS))

$(V3_PLACE)/chains.tsv: $(V3_PLACE)/chains.sha
	@$(PYTHON) flow/scan_chains.py --flops $(V3_PLACE)/flops.tsv --plan $(V3_FLOORPLAN)/plan.json \
	    --chains $(SCAN_CHAINS) --out $@ --report $(V3_PLACE)/chains.txt

$(V3_PLACE)/inputs.sha: $(V3_PLACE)/global.odb $(V3_PLACE)/chains.tsv $(V3_PLACE_SCRIPTS) $(SDC_FILES) FORCE
	$(call stamp, $(MAX_FANOUT) $(PORT_BUFFER) $(SLVT_SHARE) $(FLOW_ENV) $(TOOL_VERSIONS))

$(V3_PLACE)/done: $(V3_PLACE)/inputs.sha
	@rm -f $@
	@echo "v3 placement: $(V3_PLACE)/place.log"
	@$(FLOW_ENV) GLOBAL_DB=$(V3_PLACE)/global.odb SCAN_ORDER=$(V3_PLACE)/chains.tsv PLACE_DIR=$(V3_PLACE) \
	    MAX_FANOUT=$(MAX_FANOUT) PORT_BUFFER=$(PORT_BUFFER) \
	    $(call layout,flow/place.tcl,$(V3_PLACE)/place.log) || $(call fail_log,$(V3_PLACE)/place.log)
	@$(PYTHON) flow/units.py --lef $(LEF_ALL) --def $(V3_PLACE)/placed.def \
	    --plan $(V3_FLOORPLAN)/plan.json --tsv $(V3_PLACE)/units.tsv --text $(V3_PLACE)/units.txt \
	    --max-slvt $(SLVT_SHARE)
	@touch $@

v3-place: $(V3_PLACE)/done

$(V3_PLACE)/placed.odb $(V3_PLACE)/placed.def: $(V3_PLACE)/done ;

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

$(V3_CTS)/inputs.sha: $(V3_PLACE)/placed.odb $(V3_PLACE)/chains.tsv $(V3_PLACE)/flops.tsv $(V3_CTS_SCRIPTS) $(SDC_FILES) FORCE
	$(call stamp, $(V3_CTS_SETTINGS) $(FLOW_ENV) $(TOOL_VERSIONS))

$(V3_CTS)/done: $(V3_CTS)/inputs.sha
	@rm -f $@
	@echo "v3 clock tree: $(V3_CTS)/cts.log"
	@$(FLOW_ENV) $(V3_CTS_SETTINGS) PLACED_DB=$(V3_PLACE)/placed.odb CTS_DIR=$(V3_CTS) \
	    $(call layout,flow/v2/cts.tcl,$(V3_CTS)/cts.log) || $(call fail_log,$(V3_CTS)/cts.log)
	@touch $@

v3-cts: $(V3_CTS)/done

$(V3_CTS)/cts.odb $(V3_CTS)/chains.tsv: $(V3_CTS)/done ;

# --------------------------------------------------------------------------
# Routing and the two ECO rounds, with the 1.0 scripts
# --------------------------------------------------------------------------

$(V3_ROUTE)/inputs.sha: $(V3_CTS)/cts.odb $(V3_ROUTE_SCRIPTS) $(SDC_FILES) FORCE
	$(call stamp, $(V3_ROUTE_SETTINGS) $(FLOW_ENV) $(TOOL_VERSIONS))

$(V3_ROUTE)/done: $(V3_ROUTE)/inputs.sha
	@rm -f $@
	@echo "v3 routing: $(V3_ROUTE)/route.log"
	@$(FLOW_ENV) $(V3_ROUTE_SETTINGS) CTS_DB=$(V3_CTS)/cts.odb ROUTE_DIR=$(V3_ROUTE) \
	    $(call layout,flow/route.tcl,$(V3_ROUTE)/route.log) || $(call fail_log,$(V3_ROUTE)/route.log)
	@touch $@

v3-route: $(V3_ROUTE)/done

$(V3_ROUTE)/route.odb: $(V3_ROUTE)/done ;

$(V3_ECO)/inputs.sha: $(V3_ROUTE)/route.odb $(V3_ECO_SCRIPTS) $(SDC_FILES) FORCE
	$(call stamp, $(V3_ROUTE_SETTINGS) $(PORT_BUFFER) $(V3_PORT_LOADS) $(FLOW_ENV) $(TOOL_VERSIONS))

$(V3_ECO)/done: $(V3_ECO)/inputs.sha
	@rm -f $@
	@echo "v3 eco: $(V3_ECO)/eco.log"
	@$(FLOW_ENV) $(V3_ROUTE_SETTINGS) ROUTE_DB=$(V3_ROUTE)/route.odb ECO_DIR=$(V3_ECO) PORT_BUFFER=$(PORT_BUFFER) PORT_LOADS='$(V3_PORT_LOADS)' \
	    $(call layout,flow/v2/eco.tcl,$(V3_ECO)/eco.log) || $(call fail_log,$(V3_ECO)/eco.log)
	@touch $@

$(V3_ECO2)/inputs.sha: $(V3_ECO)/eco.odb $(V3_ECO_SCRIPTS) $(SDC_FILES) FORCE
	$(call stamp, $(V3_ROUTE_SETTINGS) $(PORT_BUFFER) $(V3_PORT_LOADS) $(FLOW_ENV) $(TOOL_VERSIONS))

$(V3_ECO2)/done: $(V3_ECO2)/inputs.sha
	@rm -f $@
	@echo "v3 eco2: $(V3_ECO2)/eco.log"
	@$(FLOW_ENV) $(V3_ROUTE_SETTINGS) ROUTE_DB=$(V3_ECO)/eco.odb ECO_DIR=$(V3_ECO2) PORT_BUFFER=$(PORT_BUFFER) PORT_LOADS='$(V3_PORT_LOADS)' \
	    $(call layout,flow/v2/eco.tcl,$(V3_ECO2)/eco.log) || $(call fail_log,$(V3_ECO2)/eco.log)
	@touch $@

v3-eco: $(V3_ECO)/done
v3-eco2: $(V3_ECO2)/done

$(V3_ECO)/eco.odb: $(V3_ECO)/done ;
$(V3_ECO2)/eco.odb: $(V3_ECO2)/done ;

# --------------------------------------------------------------------------
# Leakage recovery on the routed database
# --------------------------------------------------------------------------

# Data-path cells go to the next higher threshold of the same footprint
# where setup at SS keeps LEAKAGE_SLACK ps, and are put back until setup
# stays above LEAKAGE_FLOOR ps (or its value before) and hold at FF is no
# worse, and until no output slew passes LEAKAGE_SLEW ps (the 320 ps limit
# less the ECO rounds' 10%). No cell moves and no wire changes.
V3_LEAKAGE_SLACK  := 40
V3_LEAKAGE_FLOOR  := 15
V3_LEAKAGE_SLEW   := 288

$(V3_LEAKAGE)/inputs.sha: $(V3_ECO2)/eco.odb flow/setup.tcl flow/v2/leakage.tcl flow/timing_report.tcl $(SDC_FILES) FORCE
	$(call stamp, $(V3_LEAKAGE_SLACK) $(V3_LEAKAGE_FLOOR) $(V3_LEAKAGE_SLEW) $(CORNERS) $(FLOW_ENV) $(TOOL_VERSIONS))

$(V3_LEAKAGE)/done: $(V3_LEAKAGE)/inputs.sha
	@rm -f $@
	@echo "v3 leakage: $(V3_LEAKAGE)/leakage.log"
	@$(FLOW_ENV) CORNERS="$(CORNERS)" ROUTE_DB=$(V3_ECO2)/eco.odb LEAKAGE_DIR=$(V3_LEAKAGE) \
	    LEAKAGE_SLACK=$(V3_LEAKAGE_SLACK) LEAKAGE_FLOOR=$(V3_LEAKAGE_FLOOR) LEAKAGE_SLEW=$(V3_LEAKAGE_SLEW) \
	    $(call layout,flow/v2/leakage.tcl,$(V3_LEAKAGE)/leakage.log) || $(call fail_log,$(V3_LEAKAGE)/leakage.log)
	@touch $@

v3-leakage: $(V3_LEAKAGE)/done

$(V3_LEAKAGE)/eco.odb: $(V3_LEAKAGE)/done ;

# --------------------------------------------------------------------------
# Final views
# --------------------------------------------------------------------------

V3_FINAL_FROM ?= $(V3_LEAKAGE)

$(V3_FINAL)/inputs.sha: $(V3_FINAL_FROM)/eco.odb $(V3_FINAL_SCRIPTS) $(SDC_FILES) FORCE
	$(call stamp, $(FINAL_SETTINGS) $(CELL_GDS) $(MACROS) $(FLOW_ENV) $(TOOL_VERSIONS))

$(V3_FINAL)/done: $(V3_FINAL)/inputs.sha
	@rm -f $@
	@echo "v3 final: $(V3_FINAL)/final.log"
	@$(FLOW_ENV) $(FINAL_SETTINGS) ROUTE_DB=$(V3_FINAL_FROM)/eco.odb FINAL_DIR=$(V3_FINAL) \
	    $(call layout,flow/final.tcl,$(V3_FINAL)/final.log) || $(call fail_log,$(V3_FINAL)/final.log)
	@echo "v3 stream: $(V3_FINAL)/stream.log"
	@$(call stream,flow/gds_merge.py,-rd tech=$(LAYOUT_TECH) -rd lefs='$(abspath $(LEF_ALL))' -rd gds='$(CELL_GDS)' \
	    -rd macros='$(MACROS)' -rd design=$(abspath $(V3_DEF)) \
	    -rd out=$(abspath $(V3_FINAL)/gaida_dnc.gds),$(V3_FINAL)/stream.log) || $(call fail_log,$(V3_FINAL)/stream.log)
	@test -s $(V3_FINAL)/gaida_dnc.gds || $(call fail_log,$(V3_FINAL)/stream.log)
	@$(FLOW_ENV) PICTURE_DEF=$(V3_DEF) PICTURE_PNG=$(V3_FINAL)/gaida_dnc.png \
	    $(call picture,flow/picture.tcl,$(V3_FINAL)/picture.log) || $(call fail_log,$(V3_FINAL)/picture.log)
	@$(FLOW_ENV) PICTURE_DEF=$(V3_DEF) PICTURE_PNG=$(V3_FINAL)/spares.png \
	    $(call picture,flow/v2/spare_picture.tcl,$(V3_FINAL)/spare_picture.log) || $(call fail_log,$(V3_FINAL)/spare_picture.log)
	@touch $@

v3-final: $(V3_FINAL)/done

$(V3_DEF) $(V3_FINAL)/gaida_dnc.gds $(V3_FINAL)/gaida_dnc.v: $(V3_FINAL)/done ;
v3: v3-final

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

.PHONY: v3-flow-check v3-checks v3-hold-classes v3-spares

v3-flow-check: v3-place
	@$(PYTHON) flow/check_floorplan.py --def $(V3_PLACE)/placed.def --lef $(LEF_ALL) --plan $(V3_FLOORPLAN)/plan.json \
	    --chains $(SCAN_CHAINS) --utilization $(UTILIZATION) --halo $(MACRO_HALO) \
	    --routing-layers $(ROUTING_LAYERS) --clock-layers $(CLOCK_LAYERS) --spares spare_

# Hold delay cells and lock-up latches by class
v3-hold-classes: v3
	@mkdir -p $(V3_BUILD)/checks
	@$(PYTHON) scripts/hold_classes.py --netlist $(V3_FINAL)/gaida_dnc.v --report $(V3_BUILD)/checks/hold_classes.txt

v3-spares: v3
	@$(MAKE) --no-print-directory check-spares SPARE_DEF=$(V3_DEF) SPARE_LIST=$(V3_PLACE)/spares.tsv \
	    SPARE_PLAN_JSON=$(V3_FLOORPLAN)/plan.json SPARE_CHECK_DIR=$(V3_BUILD)/checks/spares

# The project's own checks run in the patched copy, so that the reset and
# equivalence checks read the release 3.0 RTL
v3-checks: v3 v3-src v3-synth
	@$(MAKE) --no-print-directory -C $(V3_SRC) checks BUILD=$(V3_WORK) THREADS=$(THREADS) RUN_NAME=v3 \
	    CHECK_BUILD=$(abspath $(V3_BUILD))/checks CHECK_FINAL=$(abspath $(V3_FINAL)) \
	    CHECK_CHAINS=$(abspath $(V3_CTS))/chains.tsv EQUIV_NETLIST=$(abspath $(V3_FINAL))/gaida_dnc.v
	@$(MAKE) --no-print-directory v3-spares v3-hold-classes
