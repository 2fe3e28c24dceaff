# --------------------------------------------------------------------------
# flow.mk   Stage rules and settings of the gaida_dnc layout flow
# --------------------------------------------------------------------------

DIR_BANKS      ?= 8
THREADS        ?= 4
FLOW_BUILD     ?= $(or $(BUILD),build)/flow
RTL_LIST       ?= rtl/files.f

FLOW_SOURCES    = $(shell grep -v '^\s*\(#\|//\|$$\)' $(RTL_LIST) 2>/dev/null)

# --------------------------------------------------------------------------
# Kit
# --------------------------------------------------------------------------

PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
LIB_DIR        := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR        := $(PLATFORM_DIR)/lef

# $(call cell_libs,CORNER) for LVT (flops and clock gates), RVT and SLVT
cell_libs = $(foreach vt,LVT RVT SLVT, \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

LIB_SS         := $(call cell_libs,SS)
LIB_FF         := $(call cell_libs,FF)
MACROS         := fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_64x64
MACRO_LIB      := $(MACROS:%=$(LIB_DIR)/%.lib)
MACRO_LEF      := $(MACROS:%=$(LEF_DIR)/%.lef)
TECH_LEF       := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEF       := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TAP_CELL       := TAPCELL_ASAP7_75t_L

# Flops without a scan twin, latches, and flops and clock gates of the
# slower thresholds are kept out, so every register is an LVT scan flop
# and every clock gate an LVT ICG.
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx* \
                  SDF* ICG*_R ICG*_SL *DFF*_R *DFF*_SL

# Layout may size scan flops and clock gates, in LVT only.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx* \
                   *DFF*_R *DFF*_SL SDF*_R SDF*_SL ICG*_R ICG*_SL

# --------------------------------------------------------------------------
# Settings by stage
# --------------------------------------------------------------------------

# synthesis
SYNTH_SDC      := constraints/gaida_dnc_func.sdc
SLVT_SHARE     := 0.32
SYNTH_KEEP     := 200
CLOCK_GATE     := ICGx1_ASAP7_75t_L
CLOCK_GATE_BITS := 8

# floorplan: the outline was fixed at RTL freeze, where the cells and
# macros filled 62% of the core
CORE_WIDTH     := 211.626
CORE_HEIGHT    := 252.990
UTILIZATION    := 0.62
REGION_DENSITY := 0.65
ASPECT_MAX     := 1.2
BANK_CHANNEL   := 20.0
LINE_CHANNEL   := 14.0
MACRO_HALO     := 1.08
MACRO_GAP      := 0.1
CORE_MARGIN    := 2.16
STRAP_WIDTH    := 1.7
M8_WIDTH       := 0.2
STRAP_PITCH    := 5.4
STRAP_OFFSET   := 2.7
ROUTING_LAYERS := M2-M7
CLOCK_LAYERS   := M5-M7
SCAN_CHAINS    := 16

# placement
PLACE_DENSITY  := 0.70
MAX_FANOUT     := 24
PORT_BUFFER    := BUFx4f_ASAP7_75t_R

# clock tree: a skew limit of 0 builds no skew on purpose, and repair then
# keeps the tree
CORNERS        := ss ff
CTS_BUFFERS    := BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
CTS_ROOT       := BUFx24_ASAP7_75t_L
CTS_CLUSTER    := 24
CTS_DIAMETER   := 30
MACRO_LEAD     := 60
MACRO_REACH    := 40
MACRO_BUFFER   := BUFx6f_ASAP7_75t_L
MACRO_DELAY    := 25
CTS_SKEW       := 0

# hold margin in ps: the 6 ps by which hold reads worse at the top, and 4 ps
# between the flow's timing and the sign-off's
HOLD_MARGIN    := 10

# hold repair: the delay cells, which synthesis never uses
HOLD_CELLS     := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# routing
LAYER_ADJUSTMENT := 0.25
ROUTE_ITERATIONS := 64

# ECO round: 10% of each slew limit kept in hand. With 3%, a delay cell's
# net that met the limit here reached 324 ps at SS in sign-off.
SLEW_MARGIN    := 10

# final
FILL_CELLS     := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt) \
                  DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                  DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
CELL_GDS       := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_TECH    := $(PLATFORM_DIR)/KLayout/asap7.lyt

# layout constraints: the functional SDC with scan_en timed
FLOW_SDC       := constraints/gaida_dnc_func.sdc
SDC_FILES      := $(wildcard constraints/*.sdc)

# --------------------------------------------------------------------------
# Folders and files
# --------------------------------------------------------------------------

SYNTH_DIR      := $(FLOW_BUILD)/synth
FLOORPLAN_DIR  := $(FLOW_BUILD)/floorplan
PLACE_DIR      := $(FLOW_BUILD)/place
CTS_DIR        := $(FLOW_BUILD)/cts
ROUTE_DIR      := $(FLOW_BUILD)/route
FINAL_DIR      := $(FLOW_BUILD)/final
ECO_DIR        := $(FLOW_BUILD)/eco
ECO2_DIR       := $(FLOW_BUILD)/eco2

SYNTH_NETLIST  := $(SYNTH_DIR)/gaida_dnc.v
SYNTH_UNITS    := $(SYNTH_DIR)/units.tsv
FLOORPLAN_DB   := $(FLOORPLAN_DIR)/floorplan.odb
GLOBAL_DB      := $(PLACE_DIR)/global.odb
SCAN_ORDER     := $(PLACE_DIR)/chains.tsv
PLACED_DB      := $(PLACE_DIR)/placed.odb
PLACED_DEF     := $(PLACE_DIR)/placed.def
CTS_DB         := $(CTS_DIR)/cts.odb
ROUTE_DB       := $(ROUTE_DIR)/route.odb
ECO_DB         := $(ECO_DIR)/eco.odb
ECO2_DB        := $(ECO2_DIR)/eco.odb
FINAL_DEF      := $(FINAL_DIR)/gaida_dnc.def
FINAL_GDS      := $(FINAL_DIR)/gaida_dnc.gds

FLOW_ENV = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
    TECH_LEF="$(TECH_LEF)" CELL_LEF="$(CELL_LEF)" MACRO_LEF="$(MACRO_LEF)" \
    LIB_SS="$(LIB_SS)" LIB_FF="$(LIB_FF)" MACRO_LIB="$(MACRO_LIB)" \
    DONT_USE="$(DONT_USE)" LAYOUT_DONT_USE="$(LAYOUT_DONT_USE)" HOLD_CELLS="$(HOLD_CELLS)" \
    TAP_CELL=$(TAP_CELL) FLOW_SDC=$(FLOW_SDC) \
    ROUTING_LAYERS=$(ROUTING_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) \
    STRAP_WIDTH=$(STRAP_WIDTH) STRAP_PITCH=$(STRAP_PITCH) STRAP_OFFSET=$(STRAP_OFFSET) M8_WIDTH=$(M8_WIDTH)

LEF_ALL        := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)

# --------------------------------------------------------------------------
# Stamps
# --------------------------------------------------------------------------

# A stage's stamp holds a hash of its inputs' content and of its settings.
# It is rewritten only when that hash changes, so make redoes a stage only
# when something that it reads has changed, whatever the file dates say.
# The new hash goes to a file of this shell's own, since CI runs several
# makes on one build folder side by side.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(filter-out FORCE %/done,$^); echo '$(strip $(1))'; } | sha256sum > $$new; \
	 if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@D): inputs changed"; fi
endef

# $(call fail_log,LOG): show the end of a failed stage's log
fail_log = { tail -30 $(1); exit 1; }

.PHONY: synth floorplan place cts route final eco eco2 flow-check synth-equiv FORCE

FORCE:

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

synth: $(SYNTH_DIR)/done

$(SYNTH_DIR)/inputs.sha: $(RTL_LIST) $(FLOW_SOURCES) tools/synth.tcl $(SDC_FILES) flow/units.py $(MACRO_LEF) FORCE
	$(call stamp, $(DIR_BANKS) $(SYNTH_KEEP) $(CLOCK_GATE) $(CLOCK_GATE_BITS) $(SLVT_SHARE) $(DONT_USE) $(LIB_SS) $(MACRO_LIB) $(THREADS) $(TOOL_VERSIONS))

$(SYNTH_DIR)/done: $(SYNTH_DIR)/inputs.sha
	@rm -f $@
	@echo "synthesis: $(SYNTH_DIR)/synth.log"
	@$(FLOW_ENV) SYNTH_DIR=$(SYNTH_DIR) RTL_LIST=$(RTL_LIST) DIR_BANKS=$(DIR_BANKS) \
	    SYNTH_SDC=$(SYNTH_SDC) SYNTH_KEEP=$(SYNTH_KEEP) CLOCK_GATE=$(CLOCK_GATE) CLOCK_GATE_BITS=$(CLOCK_GATE_BITS) \
	    $(call synthesize,$(SYNTH_DIR)) > $(SYNTH_DIR)/synth.log 2>&1 || $(call fail_log,$(SYNTH_DIR)/synth.log)
	@$(PYTHON) flow/units.py --lef $(LEF_ALL) --netlist $(SYNTH_NETLIST) \
	    --tsv $(SYNTH_UNITS) --text $(SYNTH_DIR)/reports/units.txt --max-slvt $(SLVT_SHARE)
	@touch $@

$(SYNTH_NETLIST) $(SYNTH_UNITS): $(SYNTH_DIR)/done ;

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

floorplan: $(FLOORPLAN_DIR)/done

FLOORPLAN_SETTINGS = --banks $(DIR_BANKS) --core-width $(CORE_WIDTH) --core-height $(CORE_HEIGHT) \
    --utilization $(UTILIZATION) --density $(REGION_DENSITY) \
    --aspect $(ASPECT_MAX) --channel $(BANK_CHANNEL) --line-channel $(LINE_CHANNEL) \
    --halo $(MACRO_HALO) --macro-gap $(MACRO_GAP) --margin $(CORE_MARGIN) \
    --strap-width $(STRAP_WIDTH) --strap-pitch $(STRAP_PITCH) --strap-offset $(STRAP_OFFSET)

$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_NETLIST) $(SYNTH_UNITS) $(MACRO_LEF) flow/floorplan.py flow/pins.py flow/units.py \
        flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl $(SDC_FILES) FORCE
	$(call stamp, $(FLOORPLAN_SETTINGS) $(SCAN_CHAINS) $(FLOW_ENV) $(TOOL_VERSIONS))

$(FLOORPLAN_DIR)/done: $(FLOORPLAN_DIR)/inputs.sha
	@rm -f $@
	@$(PYTHON) flow/floorplan.py --units $(SYNTH_UNITS) --lef $(MACRO_LEF) $(FLOORPLAN_SETTINGS) --out $(FLOORPLAN_DIR)
	@$(PYTHON) flow/pins.py --plan $(FLOORPLAN_DIR)/plan.json --netlist $(SYNTH_NETLIST) \
	    --chains $(SCAN_CHAINS) --out $(FLOORPLAN_DIR)/pins.tcl
	@echo "floorplan: $(FLOORPLAN_DIR)/floorplan.log"
	@$(FLOW_ENV) SYNTH_NETLIST=$(SYNTH_NETLIST) FLOORPLAN_DIR=$(FLOORPLAN_DIR) \
	    $(call layout,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log) || $(call fail_log,$(FLOORPLAN_DIR)/floorplan.log)
	@$(PYTHON) flow/units.py --lef $(LEF_ALL) --def $(FLOORPLAN_DIR)/floorplan.def \
	    --plan $(FLOORPLAN_DIR)/plan.json --tsv $(FLOORPLAN_DIR)/units.tsv --text $(FLOORPLAN_DIR)/units.txt
	@touch $@

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/done ;

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

place: $(PLACE_DIR)/done

$(PLACE_DIR)/global.sha: $(FLOORPLAN_DB) flow/setup.tcl flow/place_global.tcl flow/scan_dump.tcl $(SDC_FILES) FORCE
	$(call stamp, $(PLACE_DENSITY) $(FLOW_ENV) $(TOOL_VERSIONS))

$(PLACE_DIR)/global.done: $(PLACE_DIR)/global.sha
	@rm -f $@
	@echo "global placement: $(PLACE_DIR)/global.log"
	@$(FLOW_ENV) FLOORPLAN_DB=$(FLOORPLAN_DB) FLOORPLAN_DIR=$(FLOORPLAN_DIR) PLACE_DIR=$(PLACE_DIR) PLACE_DENSITY=$(PLACE_DENSITY) \
	    $(call layout,flow/place_global.tcl,$(PLACE_DIR)/global.log) || $(call fail_log,$(PLACE_DIR)/global.log)
	@touch $@

$(GLOBAL_DB) $(PLACE_DIR)/flops.tsv: $(PLACE_DIR)/global.done ;

$(PLACE_DIR)/chains.sha: $(PLACE_DIR)/flops.tsv $(FLOORPLAN_DIR)/plan.json flow/scan_chains.py FORCE
	$(call stamp, $(SCAN_CHAINS))

$(SCAN_ORDER): $(PLACE_DIR)/chains.sha
	@$(PYTHON) flow/scan_chains.py --flops $(PLACE_DIR)/flops.tsv --plan $(FLOORPLAN_DIR)/plan.json \
	    --chains $(SCAN_CHAINS) --out $@ --report $(PLACE_DIR)/chains.txt

$(PLACE_DIR)/inputs.sha: $(GLOBAL_DB) $(SCAN_ORDER) flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl \
        flow/timing_report.tcl flow/picture.tcl $(SDC_FILES) FORCE
	$(call stamp, $(MAX_FANOUT) $(PORT_BUFFER) $(SLVT_SHARE) $(FLOW_ENV) $(TOOL_VERSIONS))

$(PLACE_DIR)/done: $(PLACE_DIR)/inputs.sha
	@rm -f $@
	@echo "placement: $(PLACE_DIR)/place.log"
	@$(FLOW_ENV) GLOBAL_DB=$(GLOBAL_DB) SCAN_ORDER=$(SCAN_ORDER) PLACE_DIR=$(PLACE_DIR) MAX_FANOUT=$(MAX_FANOUT) \
	    PORT_BUFFER=$(PORT_BUFFER) $(call layout,flow/place.tcl,$(PLACE_DIR)/place.log) || $(call fail_log,$(PLACE_DIR)/place.log)
	@$(PYTHON) flow/units.py --lef $(LEF_ALL) --def $(PLACED_DEF) \
	    --plan $(FLOORPLAN_DIR)/plan.json --tsv $(PLACE_DIR)/units.tsv --text $(PLACE_DIR)/units.txt \
	    --max-slvt $(SLVT_SHARE)
	@$(FLOW_ENV) PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(PLACE_DIR)/placed.png \
	    $(call picture,flow/picture.tcl,$(PLACE_DIR)/picture.log) || $(call fail_log,$(PLACE_DIR)/picture.log)
	@touch $@

$(PLACED_DB) $(PLACED_DEF): $(PLACE_DIR)/done ;

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

cts: $(CTS_DIR)/done

CTS_SETTINGS = CORNERS="$(CORNERS)" CTS_BUFFERS="$(CTS_BUFFERS)" CTS_ROOT=$(CTS_ROOT) \
    CTS_CLUSTER=$(CTS_CLUSTER) CTS_DIAMETER=$(CTS_DIAMETER) CTS_SKEW=$(CTS_SKEW) HOLD_MARGIN=$(HOLD_MARGIN) \
    MACRO_LEAD=$(MACRO_LEAD) MACRO_REACH=$(MACRO_REACH) MACRO_BUFFER=$(MACRO_BUFFER) MACRO_DELAY=$(MACRO_DELAY) \
    SCAN_CHAINS=$(SCAN_CHAINS) SCAN_ORDER=$(SCAN_ORDER) SCAN_FLOPS=$(PLACE_DIR)/flops.tsv \
    SCAN_PLAN=$(FLOORPLAN_DIR)/plan.json PORT_BUFFER=$(PORT_BUFFER) PYTHON="$(PYTHON)"

$(CTS_DIR)/inputs.sha: $(PLACED_DB) $(SCAN_ORDER) $(PLACE_DIR)/flops.tsv flow/scan_chains.py flow/scan_stitch.tcl \
        flow/setup.tcl flow/cts.tcl flow/timing_report.tcl flow/clock_report.tcl flow/macro_taps.tcl \
        $(SDC_FILES) FORCE
	$(call stamp, $(CTS_SETTINGS) $(FLOW_ENV) $(TOOL_VERSIONS))

$(CTS_DIR)/done: $(CTS_DIR)/inputs.sha
	@rm -f $@
	@echo "clock tree: $(CTS_DIR)/cts.log"
	@$(FLOW_ENV) $(CTS_SETTINGS) PLACED_DB=$(PLACED_DB) CTS_DIR=$(CTS_DIR) \
	    $(call layout,flow/cts.tcl,$(CTS_DIR)/cts.log) || $(call fail_log,$(CTS_DIR)/cts.log)
	@touch $@

$(CTS_DB): $(CTS_DIR)/done ;

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

route: $(ROUTE_DIR)/done

ROUTE_SETTINGS = LAYER_ADJUSTMENT=$(LAYER_ADJUSTMENT) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) HOLD_MARGIN=$(HOLD_MARGIN) \
    SLEW_MARGIN=$(SLEW_MARGIN) CORNERS="$(CORNERS)"

$(ROUTE_DIR)/inputs.sha: $(CTS_DB) flow/setup.tcl flow/route.tcl flow/timing_report.tcl $(SDC_FILES) FORCE
	$(call stamp, $(ROUTE_SETTINGS) $(FLOW_ENV) $(TOOL_VERSIONS))

$(ROUTE_DIR)/done: $(ROUTE_DIR)/inputs.sha
	@rm -f $@
	@echo "routing: $(ROUTE_DIR)/route.log"
	@$(FLOW_ENV) $(ROUTE_SETTINGS) CTS_DB=$(CTS_DB) ROUTE_DIR=$(ROUTE_DIR) \
	    $(call layout,flow/route.tcl,$(ROUTE_DIR)/route.log) || $(call fail_log,$(ROUTE_DIR)/route.log)
	@touch $@

$(ROUTE_DB): $(ROUTE_DIR)/done ;

# --------------------------------------------------------------------------
# Final views
# --------------------------------------------------------------------------

final: $(FINAL_DIR)/done

FINAL_SETTINGS = FILL_CELLS="$(FILL_CELLS)" CORNERS="$(CORNERS)"

$(FINAL_DIR)/inputs.sha: $(ECO2_DB) flow/setup.tcl flow/final.tcl flow/timing_report.tcl flow/clock_report.tcl \
        flow/gds_merge.py flow/picture.tcl $(SDC_FILES) FORCE
	$(call stamp, $(FINAL_SETTINGS) $(CELL_GDS) $(MACROS) $(FLOW_ENV) $(TOOL_VERSIONS))

$(FINAL_DIR)/done: $(FINAL_DIR)/inputs.sha
	@rm -f $@
	@echo "final: $(FINAL_DIR)/final.log"
	@$(FLOW_ENV) $(FINAL_SETTINGS) ROUTE_DB=$(ECO2_DB) FINAL_DIR=$(FINAL_DIR) \
	    $(call layout,flow/final.tcl,$(FINAL_DIR)/final.log) || $(call fail_log,$(FINAL_DIR)/final.log)
	@echo "stream: $(FINAL_DIR)/stream.log"
	@$(call stream,flow/gds_merge.py,-rd tech=$(LAYOUT_TECH) -rd lefs='$(abspath $(LEF_ALL))' -rd gds='$(CELL_GDS)' \
	    -rd macros='$(MACROS)' -rd design=$(abspath $(FINAL_DEF)) -rd out=$(abspath $(FINAL_GDS)),$(FINAL_DIR)/stream.log) || $(call fail_log,$(FINAL_DIR)/stream.log)
	@test -s $(FINAL_GDS) || $(call fail_log,$(FINAL_DIR)/stream.log)
	@$(FLOW_ENV) PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(FINAL_DIR)/gaida_dnc.png \
	    $(call picture,flow/picture.tcl,$(FINAL_DIR)/picture.log) || $(call fail_log,$(FINAL_DIR)/picture.log)
	@touch $@

$(FINAL_DEF) $(FINAL_GDS): $(FINAL_DIR)/done ;

# --------------------------------------------------------------------------
# ECO round on the routed database
# --------------------------------------------------------------------------

ECO_EDITS ?=

eco: $(ECO_DIR)/done

$(ECO_DIR)/inputs.sha: $(ROUTE_DB) $(ECO_EDITS) flow/setup.tcl flow/eco.tcl flow/timing_report.tcl $(SDC_FILES) FORCE
	$(call stamp, $(ROUTE_SETTINGS) $(PORT_BUFFER) $(FLOW_ENV) $(TOOL_VERSIONS))

$(ECO_DIR)/done: $(ECO_DIR)/inputs.sha
	@rm -f $@
	@echo "eco: $(ECO_DIR)/eco.log"
	@$(FLOW_ENV) $(ROUTE_SETTINGS) ROUTE_DB=$(ROUTE_DB) ECO_DIR=$(ECO_DIR) ECO_EDITS=$(ECO_EDITS) PORT_BUFFER=$(PORT_BUFFER) \
	    $(call layout,flow/eco.tcl,$(ECO_DIR)/eco.log) || $(call fail_log,$(ECO_DIR)/eco.log)
	@touch $@

$(ECO_DB): $(ECO_DIR)/done ;

# A second round on the wires of the first. The first round times the nets
# that it routes again by estimate. In run abstracts-1 the first round
# ended at 10.1 ps of hold and the extracted layout read 3.9 ps.
eco2: $(ECO2_DIR)/done

$(ECO2_DIR)/inputs.sha: $(ECO_DB) flow/setup.tcl flow/eco.tcl flow/timing_report.tcl $(SDC_FILES) FORCE
	$(call stamp, $(ROUTE_SETTINGS) $(PORT_BUFFER) $(FLOW_ENV) $(TOOL_VERSIONS))

$(ECO2_DIR)/done: $(ECO2_DIR)/inputs.sha
	@rm -f $@
	@echo "eco2: $(ECO2_DIR)/eco.log"
	@$(FLOW_ENV) $(ROUTE_SETTINGS) ROUTE_DB=$(ECO_DB) ECO_DIR=$(ECO2_DIR) PORT_BUFFER=$(PORT_BUFFER) \
	    $(call layout,flow/eco.tcl,$(ECO2_DIR)/eco.log) || $(call fail_log,$(ECO2_DIR)/eco.log)
	@touch $@

$(ECO2_DB): $(ECO2_DIR)/done ;

# --------------------------------------------------------------------------
# Pictures
# --------------------------------------------------------------------------

%.png: %.def flow/picture.tcl
	@$(FLOW_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ $(call picture,flow/picture.tcl,$*.picture.log)

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

flow-check: $(PLACED_DEF)
	@$(PYTHON) flow/check_floorplan.py --def $(PLACED_DEF) --lef $(LEF_ALL) --plan $(FLOORPLAN_DIR)/plan.json \
	    --chains $(SCAN_CHAINS) --utilization $(UTILIZATION) --halo $(MACRO_HALO) \
	    --routing-layers $(ROUTING_LAYERS) --clock-layers $(CLOCK_LAYERS)
