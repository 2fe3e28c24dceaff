# --------------------------------------------------------------------------
# v2.mk   Release 2.0 of gaida_dnc: an all-layer layout (run v2) of the
#         release 1.1 sources, with spare cells
# --------------------------------------------------------------------------

# The stages of releases 1.0 and 1.1 read flow/*.tcl, flow/flow.mk,
# eco/eco.mk and constraints/*.sdc. Release 2.0's own stages and settings
# stand in flow/v2 and build in $(BUILD)/v2, so that no edit here changes
# a stage of the earlier releases. The shared scripts that it runs
# unchanged are named below; the stamps read them as they read 1.0's.
#
# The netlist is that of the release 1.1 sources (the patched copy that
# make eco1 builds), synthesized with the 1.0 script and settings.

V2_BUILD       := $(BUILD)/v2
V2_NETLIST     := $(ECO1_SYNTH)
V2_UNITS       := $(ECO1_WORK)/flow/synth/units.tsv
V2_FLOORPLAN   := $(V2_BUILD)/floorplan
V2_PLACE       := $(V2_BUILD)/place
V2_CTS         := $(V2_BUILD)/cts
V2_ROUTE       := $(V2_BUILD)/route
V2_ECO         := $(V2_BUILD)/eco
V2_ECO2        := $(V2_BUILD)/eco2
V2_LEAKAGE     := $(V2_BUILD)/leakage
V2_FINAL       := $(V2_BUILD)/final
V2_DEF         := $(V2_FINAL)/gaida_dnc.def

# The pins of release 1.1, written by flow/v2/frozen_pins.py from the
# routed DEF of run eco1 (make v2-pins) and committed
V2_PINS        := flow/v2/pins.tsv

# --------------------------------------------------------------------------
# Settings: those of release 1.0 unless named here
# --------------------------------------------------------------------------

# Spare clusters: no row site more than SPARE_RADIUS (Manhattan) from one
SPARE_RADIUS   := 28
SPARE_TIE_FANOUT := 16

# Macro clock taps: the lead is set at FF, where the macros' 50 ps of hold
# bind, with the arrivals of that corner. 1.0 set 60 ps at SS, which
# shrinks to about half at FF.
V2_MACRO_CORNER := ff
V2_MACRO_LEAD  := 55
V2_MACRO_DELAY := 12

# The ECO rounds' port buffers: an input port whose first loads are
# buffers, delay cells or scan flops keeps them as its buffer. The
# sign-off's electrical check took a delay cell as the port's buffer on
# candidate v2_ports (13 of 13 items passed).
V2_PORT_LOADS  := ^(BUF|SDF|DFF|HB)

# Hold margin in ps, as in release 1.0. On this layout the sign-off read
# hold at FF 3.2 ps below the flow (+6.8 ps, at a macro input). A margin
# of 11.5 ps took 4,110 delay cells against 3,056 (1,881 of them on scan
# steps), so it was not kept.
V2_HOLD_MARGIN := 10
V2_ROUTE_SETTINGS = $(ROUTE_SETTINGS) HOLD_MARGIN=$(V2_HOLD_MARGIN)

# The tree: stock, or htree (the planned H-tree at the hub, run tree-h)
V2_TREE        := stock

# Lock-up latches on scan steps between clock leaves whose hold at FF is
# below this many ps before repair; none when empty
LOCKUP_MARGIN  :=

# Scan chains after the tree: by leaf as in release 1.0 (leaf), or with
# each family of leaves together (family)
CHAIN_ORDER    := family

V2_CTS_SETTINGS = $(CTS_SETTINGS) MACRO_CORNER=$(V2_MACRO_CORNER) MACRO_LEAD=$(V2_MACRO_LEAD) \
    MACRO_DELAY=$(V2_MACRO_DELAY) V2_TREE=$(V2_TREE) LOCKUP_MARGIN=$(LOCKUP_MARGIN) CHAIN_ORDER=$(CHAIN_ORDER) HOLD_MARGIN=$(V2_HOLD_MARGIN) SCAN_FLOPS=$(V2_PLACE)/flops.tsv SCAN_PLAN=$(V2_FLOORPLAN)/plan.json \
    SCAN_ORDER=$(V2_PLACE)/chains.tsv

V2_FLOORPLAN_SCRIPTS := flow/floorplan.py flow/pins.py flow/units.py flow/setup.tcl flow/floorplan.tcl \
    flow/scan_swap.tcl flow/pdn.tcl
V2_GLOBAL_SCRIPTS := flow/setup.tcl flow/v2/place_global.tcl flow/scan_dump.tcl flow/v2/spare_plan.py flow/v2/spares.tcl
V2_PLACE_SCRIPTS := flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/timing_report.tcl flow/picture.tcl
V2_CTS_SCRIPTS := flow/scan_chains.py flow/v2/scan_chains.py flow/scan_stitch.tcl flow/setup.tcl flow/v2/cts.tcl flow/timing_report.tcl \
    flow/clock_report.tcl flow/v2/macro_taps.tcl flow/v2/htree.tcl flow/v2/lockup.tcl
V2_ROUTE_SCRIPTS := flow/setup.tcl flow/route.tcl flow/timing_report.tcl
V2_ECO_SCRIPTS := flow/setup.tcl flow/v2/eco.tcl flow/timing_report.tcl
V2_FINAL_SCRIPTS := flow/setup.tcl flow/final.tcl flow/timing_report.tcl flow/clock_report.tcl flow/gds_merge.py \
    flow/picture.tcl flow/v2/spare_picture.tcl

.PHONY: v2-synth v2-floorplan v2-global v2-place v2-cts v2-route v2-eco v2-eco2 v2-leakage v2-final v2 v2-pins

v2-synth: eco1-synth

# --------------------------------------------------------------------------
# Floorplan: the 1.0 floorplan of the 1.1 netlist
# --------------------------------------------------------------------------

$(V2_FLOORPLAN)/inputs.sha: $(V2_NETLIST) $(V2_UNITS) $(MACRO_LEF) $(V2_FLOORPLAN_SCRIPTS) $(SDC_FILES) FORCE
	$(call stamp, $(FLOORPLAN_SETTINGS) $(SCAN_CHAINS) $(FLOW_ENV) $(TOOL_VERSIONS))

$(V2_FLOORPLAN)/done: $(V2_FLOORPLAN)/inputs.sha
	@rm -f $@
	@$(PYTHON) flow/floorplan.py --units $(V2_UNITS) --lef $(MACRO_LEF) $(FLOORPLAN_SETTINGS) --out $(V2_FLOORPLAN)
	@$(PYTHON) flow/pins.py --plan $(V2_FLOORPLAN)/plan.json --netlist $(V2_NETLIST) \
	    --chains $(SCAN_CHAINS) --out $(V2_FLOORPLAN)/pins.tcl
	@echo "v2 floorplan: $(V2_FLOORPLAN)/floorplan.log"
	@$(FLOW_ENV) SYNTH_NETLIST=$(V2_NETLIST) FLOORPLAN_DIR=$(V2_FLOORPLAN) \
	    $(call layout,flow/floorplan.tcl,$(V2_FLOORPLAN)/floorplan.log) || $(call fail_log,$(V2_FLOORPLAN)/floorplan.log)
	@touch $@

v2-floorplan: $(V2_FLOORPLAN)/done

$(V2_FLOORPLAN)/floorplan.odb $(V2_FLOORPLAN)/plan.json: $(V2_FLOORPLAN)/done ;

# --------------------------------------------------------------------------
# Placement: kept pins, global placement, spares, then the 1.0 stage
# --------------------------------------------------------------------------

$(V2_PLACE)/global.sha: $(V2_FLOORPLAN)/floorplan.odb $(V2_PINS) $(CELL_LEF) $(V2_GLOBAL_SCRIPTS) $(SDC_FILES) FORCE
	$(call stamp, $(PLACE_DENSITY) $(SPARE_RADIUS) $(SPARE_TIE_FANOUT) $(FLOW_ENV) $(TOOL_VERSIONS))

$(V2_PLACE)/global.done: $(V2_PLACE)/global.sha
	@rm -f $@
	@echo "v2 global placement: $(V2_PLACE)/global.log"
	@$(FLOW_ENV) FLOORPLAN_DB=$(V2_FLOORPLAN)/floorplan.odb FLOORPLAN_DIR=$(V2_FLOORPLAN) PLACE_DIR=$(V2_PLACE) \
	    PLACE_DENSITY=$(PLACE_DENSITY) V2_PINS=$(V2_PINS) SPARE_RADIUS=$(SPARE_RADIUS) \
	    SPARE_TIE_FANOUT=$(SPARE_TIE_FANOUT) PYTHON="$(PYTHON)" \
	    $(call layout,flow/v2/place_global.tcl,$(V2_PLACE)/global.log) || $(call fail_log,$(V2_PLACE)/global.log)
	@touch $@

v2-global: $(V2_PLACE)/global.done

$(V2_PLACE)/global.odb $(V2_PLACE)/flops.tsv: $(V2_PLACE)/global.done ;

$(V2_PLACE)/chains.sha: $(V2_PLACE)/flops.tsv $(V2_FLOORPLAN)/plan.json flow/scan_chains.py FORCE
	$(call stamp, $(SCAN_CHAINS))

$(V2_PLACE)/chains.tsv: $(V2_PLACE)/chains.sha
	@$(PYTHON) flow/scan_chains.py --flops $(V2_PLACE)/flops.tsv --plan $(V2_FLOORPLAN)/plan.json \
	    --chains $(SCAN_CHAINS) --out $@ --report $(V2_PLACE)/chains.txt

$(V2_PLACE)/inputs.sha: $(V2_PLACE)/global.odb $(V2_PLACE)/chains.tsv $(V2_PLACE_SCRIPTS) $(SDC_FILES) FORCE
	$(call stamp, $(MAX_FANOUT) $(PORT_BUFFER) $(SLVT_SHARE) $(FLOW_ENV) $(TOOL_VERSIONS))

$(V2_PLACE)/done: $(V2_PLACE)/inputs.sha
	@rm -f $@
	@echo "v2 placement: $(V2_PLACE)/place.log"
	@$(FLOW_ENV) GLOBAL_DB=$(V2_PLACE)/global.odb SCAN_ORDER=$(V2_PLACE)/chains.tsv PLACE_DIR=$(V2_PLACE) \
	    MAX_FANOUT=$(MAX_FANOUT) PORT_BUFFER=$(PORT_BUFFER) \
	    $(call layout,flow/place.tcl,$(V2_PLACE)/place.log) || $(call fail_log,$(V2_PLACE)/place.log)
	@$(PYTHON) flow/units.py --lef $(LEF_ALL) --def $(V2_PLACE)/placed.def \
	    --plan $(V2_FLOORPLAN)/plan.json --tsv $(V2_PLACE)/units.tsv --text $(V2_PLACE)/units.txt \
	    --max-slvt $(SLVT_SHARE)
	@touch $@

v2-place: $(V2_PLACE)/done

$(V2_PLACE)/placed.odb $(V2_PLACE)/placed.def: $(V2_PLACE)/done ;

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

$(V2_CTS)/inputs.sha: $(V2_PLACE)/placed.odb $(V2_PLACE)/chains.tsv $(V2_PLACE)/flops.tsv $(V2_CTS_SCRIPTS) $(SDC_FILES) FORCE
	$(call stamp, $(V2_CTS_SETTINGS) $(FLOW_ENV) $(TOOL_VERSIONS))

$(V2_CTS)/done: $(V2_CTS)/inputs.sha
	@rm -f $@
	@echo "v2 clock tree: $(V2_CTS)/cts.log"
	@$(FLOW_ENV) $(V2_CTS_SETTINGS) PLACED_DB=$(V2_PLACE)/placed.odb CTS_DIR=$(V2_CTS) \
	    $(call layout,flow/v2/cts.tcl,$(V2_CTS)/cts.log) || $(call fail_log,$(V2_CTS)/cts.log)
	@touch $@

v2-cts: $(V2_CTS)/done

$(V2_CTS)/cts.odb $(V2_CTS)/chains.tsv: $(V2_CTS)/done ;

# --------------------------------------------------------------------------
# Routing and the two ECO rounds, with the 1.0 scripts
# --------------------------------------------------------------------------

$(V2_ROUTE)/inputs.sha: $(V2_CTS)/cts.odb $(V2_ROUTE_SCRIPTS) $(SDC_FILES) FORCE
	$(call stamp, $(V2_ROUTE_SETTINGS) $(FLOW_ENV) $(TOOL_VERSIONS))

$(V2_ROUTE)/done: $(V2_ROUTE)/inputs.sha
	@rm -f $@
	@echo "v2 routing: $(V2_ROUTE)/route.log"
	@$(FLOW_ENV) $(V2_ROUTE_SETTINGS) CTS_DB=$(V2_CTS)/cts.odb ROUTE_DIR=$(V2_ROUTE) \
	    $(call layout,flow/route.tcl,$(V2_ROUTE)/route.log) || $(call fail_log,$(V2_ROUTE)/route.log)
	@touch $@

v2-route: $(V2_ROUTE)/done

$(V2_ROUTE)/route.odb: $(V2_ROUTE)/done ;

$(V2_ECO)/inputs.sha: $(V2_ROUTE)/route.odb $(V2_ECO_SCRIPTS) $(SDC_FILES) FORCE
	$(call stamp, $(V2_ROUTE_SETTINGS) $(PORT_BUFFER) $(V2_PORT_LOADS) $(FLOW_ENV) $(TOOL_VERSIONS))

$(V2_ECO)/done: $(V2_ECO)/inputs.sha
	@rm -f $@
	@echo "v2 eco: $(V2_ECO)/eco.log"
	@$(FLOW_ENV) $(V2_ROUTE_SETTINGS) ROUTE_DB=$(V2_ROUTE)/route.odb ECO_DIR=$(V2_ECO) PORT_BUFFER=$(PORT_BUFFER) PORT_LOADS='$(V2_PORT_LOADS)' \
	    $(call layout,flow/v2/eco.tcl,$(V2_ECO)/eco.log) || $(call fail_log,$(V2_ECO)/eco.log)
	@touch $@

$(V2_ECO2)/inputs.sha: $(V2_ECO)/eco.odb $(V2_ECO_SCRIPTS) $(SDC_FILES) FORCE
	$(call stamp, $(V2_ROUTE_SETTINGS) $(PORT_BUFFER) $(V2_PORT_LOADS) $(FLOW_ENV) $(TOOL_VERSIONS))

$(V2_ECO2)/done: $(V2_ECO2)/inputs.sha
	@rm -f $@
	@echo "v2 eco2: $(V2_ECO2)/eco.log"
	@$(FLOW_ENV) $(V2_ROUTE_SETTINGS) ROUTE_DB=$(V2_ECO)/eco.odb ECO_DIR=$(V2_ECO2) PORT_BUFFER=$(PORT_BUFFER) PORT_LOADS='$(V2_PORT_LOADS)' \
	    $(call layout,flow/v2/eco.tcl,$(V2_ECO2)/eco.log) || $(call fail_log,$(V2_ECO2)/eco.log)
	@touch $@

v2-eco: $(V2_ECO)/done
v2-eco2: $(V2_ECO2)/done

$(V2_ECO)/eco.odb: $(V2_ECO)/done ;
$(V2_ECO2)/eco.odb: $(V2_ECO2)/done ;

# --------------------------------------------------------------------------
# Leakage recovery on the routed database
# --------------------------------------------------------------------------

# Data-path cells go to the next higher threshold of the same footprint
# where setup at SS keeps LEAKAGE_SLACK ps, and are put back until setup
# stays above LEAKAGE_FLOOR ps (or its value before) and hold at FF is no
# worse, and until no output slew passes LEAKAGE_SLEW ps (the 320 ps limit
# less the ECO rounds' 10%). No cell moves and no wire changes.
LEAKAGE_SLACK  := 40
LEAKAGE_FLOOR  := 15
LEAKAGE_SLEW   := 288

$(V2_LEAKAGE)/inputs.sha: $(V2_ECO2)/eco.odb flow/setup.tcl flow/v2/leakage.tcl flow/timing_report.tcl $(SDC_FILES) FORCE
	$(call stamp, $(LEAKAGE_SLACK) $(LEAKAGE_FLOOR) $(LEAKAGE_SLEW) $(CORNERS) $(FLOW_ENV) $(TOOL_VERSIONS))

$(V2_LEAKAGE)/done: $(V2_LEAKAGE)/inputs.sha
	@rm -f $@
	@echo "v2 leakage: $(V2_LEAKAGE)/leakage.log"
	@$(FLOW_ENV) CORNERS="$(CORNERS)" ROUTE_DB=$(V2_ECO2)/eco.odb LEAKAGE_DIR=$(V2_LEAKAGE) \
	    LEAKAGE_SLACK=$(LEAKAGE_SLACK) LEAKAGE_FLOOR=$(LEAKAGE_FLOOR) LEAKAGE_SLEW=$(LEAKAGE_SLEW) \
	    $(call layout,flow/v2/leakage.tcl,$(V2_LEAKAGE)/leakage.log) || $(call fail_log,$(V2_LEAKAGE)/leakage.log)
	@touch $@

v2-leakage: $(V2_LEAKAGE)/done

$(V2_LEAKAGE)/eco.odb: $(V2_LEAKAGE)/done ;

# --------------------------------------------------------------------------
# Final views
# --------------------------------------------------------------------------

V2_FINAL_FROM ?= $(V2_LEAKAGE)

$(V2_FINAL)/inputs.sha: $(V2_FINAL_FROM)/eco.odb $(V2_FINAL_SCRIPTS) $(SDC_FILES) FORCE
	$(call stamp, $(FINAL_SETTINGS) $(CELL_GDS) $(MACROS) $(FLOW_ENV) $(TOOL_VERSIONS))

$(V2_FINAL)/done: $(V2_FINAL)/inputs.sha
	@rm -f $@
	@echo "v2 final: $(V2_FINAL)/final.log"
	@$(FLOW_ENV) $(FINAL_SETTINGS) ROUTE_DB=$(V2_FINAL_FROM)/eco.odb FINAL_DIR=$(V2_FINAL) \
	    $(call layout,flow/final.tcl,$(V2_FINAL)/final.log) || $(call fail_log,$(V2_FINAL)/final.log)
	@echo "v2 stream: $(V2_FINAL)/stream.log"
	@$(call stream,flow/gds_merge.py,-rd tech=$(LAYOUT_TECH) -rd lefs='$(abspath $(LEF_ALL))' -rd gds='$(CELL_GDS)' \
	    -rd macros='$(MACROS)' -rd design=$(abspath $(V2_DEF)) \
	    -rd out=$(abspath $(V2_FINAL)/gaida_dnc.gds),$(V2_FINAL)/stream.log) || $(call fail_log,$(V2_FINAL)/stream.log)
	@test -s $(V2_FINAL)/gaida_dnc.gds || $(call fail_log,$(V2_FINAL)/stream.log)
	@$(FLOW_ENV) PICTURE_DEF=$(V2_DEF) PICTURE_PNG=$(V2_FINAL)/gaida_dnc.png \
	    $(call picture,flow/picture.tcl,$(V2_FINAL)/picture.log) || $(call fail_log,$(V2_FINAL)/picture.log)
	@$(FLOW_ENV) PICTURE_DEF=$(V2_DEF) PICTURE_PNG=$(V2_FINAL)/spares.png \
	    $(call picture,flow/v2/spare_picture.tcl,$(V2_FINAL)/spare_picture.log) || $(call fail_log,$(V2_FINAL)/spare_picture.log)
	@touch $@

v2-final: $(V2_FINAL)/done

$(V2_DEF) $(V2_FINAL)/gaida_dnc.gds $(V2_FINAL)/gaida_dnc.v: $(V2_FINAL)/done ;
v2: v2-final

# The pin list, written again from the routed DEF of ECO 1
v2-pins: eco1
	@$(PYTHON) flow/v2/frozen_pins.py --def $(ECO1_FINAL)/gaida_dnc.def --out $(V2_PINS)

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

.PHONY: v2-flow-check v2-checks v2-hold-classes

v2-flow-check: v2-place
	@$(PYTHON) flow/check_floorplan.py --def $(V2_PLACE)/placed.def --lef $(LEF_ALL) --plan $(V2_FLOORPLAN)/plan.json \
	    --chains $(SCAN_CHAINS) --utilization $(UTILIZATION) --halo $(MACRO_HALO) \
	    --routing-layers $(ROUTING_LAYERS) --clock-layers $(CLOCK_LAYERS) --spares spare_

# Hold delay cells and lock-up latches by class
v2-hold-classes: v2
	@mkdir -p $(V2_BUILD)/checks
	@$(PYTHON) scripts/hold_classes.py --netlist $(V2_FINAL)/gaida_dnc.v --report $(V2_BUILD)/checks/hold_classes.txt

# The project's own checks run in the patched copy, so that the reset and
# equivalence checks read the release 1.1 RTL. The spare check reads the
# checkout's plan of the clusters.
v2-checks: v2 eco1-src
	@$(MAKE) --no-print-directory -C $(ECO1_SRC) checks BUILD=$(ECO1_WORK) THREADS=$(THREADS) RUN_NAME=v2 \
	    CHECK_BUILD=$(abspath $(V2_BUILD))/checks CHECK_FINAL=$(abspath $(V2_FINAL)) \
	    CHECK_CHAINS=$(abspath $(V2_CTS))/chains.tsv EQUIV_NETLIST=$(abspath $(V2_FINAL))/gaida_dnc.v
	@$(MAKE) --no-print-directory check-spares v2-hold-classes
