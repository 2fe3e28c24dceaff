# --------------------------------------------------------------------------
# eco2.mk   ECO 2 layout: metal-only, on the release 2.0 spares
# --------------------------------------------------------------------------

# Starts from run v2's routed database as make v2 builds it, and builds in
# $(BUILD)/eco2. No cell is added, removed, moved or resized: spare cells
# are connected, and only the nets whose pins change are routed again.
# Targets and variables take the prefix meco (see eco/eco2/eco2.mk).

MECO_START     := $(V2_FINAL)
MECO_CONES     := $(MECO_BUILD)/cones
MECO_MAP       := $(MECO_BUILD)/map
MECO_EDIT      := $(MECO_BUILD)/edit
MECO_ROUTE     := $(MECO_BUILD)/route
MECO_FINAL     := $(MECO_BUILD)/final
MECO_DEF       := $(MECO_FINAL)/gaida_dnc.def

# The patch in the spare mix's types, and the routing layers of its nets
MECO_PATCH     := flow/eco2/patch.txt
MECO_LAYERS    := M2-M5

.PHONY: meco-cones meco-map meco-edit meco-route meco-final meco

# Files of run v2 that ECO 2 reads and flow/v2/v2.mk names no rule for, so
# that make meco also builds v2 when it runs first (as in CI)
$(V2_FINAL)/gaida_dnc.odb $(V2_FINAL)/gaida_dnc.spef: $(V2_FINAL)/done ;
$(V2_PLACE)/spares.tsv: $(V2_PLACE)/global.done ;

# --------------------------------------------------------------------------
# Changed cones: the patched synthesis against the release 1.1 synthesis
# --------------------------------------------------------------------------

# The comparison is ECO 1's script, run unchanged. Its edits file is not
# used: the cones are mapped onto spares below.
$(MECO_CONES)/inputs.sha: $(ECO1_SYNTH) $(MECO_SYNTH) flow/eco_cones.py $(LIB_SS) $(MACRO_LEF) FORCE
	$(call stamp, $(LIB_SS) $(MACRO_LEF))

$(MECO_CONES)/cones.json: $(MECO_CONES)/inputs.sha
	@echo "eco2 cones: $(MECO_CONES)/cones.txt"
	@$(PYTHON) flow/eco_cones.py --old $(ECO1_SYNTH) --new $(MECO_SYNTH) --lib $(LIB_SS) --lef $(MACRO_LEF) \
	    --edits $(MECO_CONES)/unused_edits.tcl --report $(MECO_CONES)/cones.txt --json $@.new \
	    > $(MECO_CONES)/cones.log 2>&1 || $(call fail_log,$(MECO_CONES)/cones.log)
	@mv $@.new $@

meco-cones: $(MECO_CONES)/cones.json

# --------------------------------------------------------------------------
# Spare mapping
# --------------------------------------------------------------------------

# First the nets that may carry each leaf of the patch, then their slack on
# the release 2.0 layout, then the mapping, which takes a leaf on a net of
# little slack through a spare buffer.
MECO_MAP_ARGS = --patch $(MECO_PATCH) --cones $(MECO_CONES)/cones.json --new $(MECO_SYNTH) \
    --netlist $(MECO_START)/gaida_dnc.v --def $(MECO_START)/gaida_dnc.def --spares $(V2_PLACE)/spares.tsv \
    --lib $(LIB_SS) --lef $(MACRO_LEF) --cell-lef $(CELL_LEF)

$(MECO_MAP)/inputs.sha: $(MECO_CONES)/cones.json $(MECO_SYNTH) $(MECO_START)/gaida_dnc.v $(MECO_START)/gaida_dnc.def \
        $(MECO_START)/gaida_dnc.odb $(MECO_START)/gaida_dnc.spef $(V2_PLACE)/spares.tsv $(MECO_PATCH) \
        flow/eco2/spare_map.py flow/eco_cones.py flow/setup.tcl flow/eco2/net_slack.tcl $(SDC_FILES) FORCE
	$(call stamp, $(LIB_SS) $(CELL_LEF) $(FLOW_ENV) $(TOOL_VERSIONS))

$(MECO_MAP)/done: $(MECO_MAP)/inputs.sha
	@rm -f $@
	@echo "eco2 map: $(MECO_MAP)/mapping.txt"
	@$(PYTHON) flow/eco2/spare_map.py $(MECO_MAP_ARGS) --out $(MECO_MAP) --candidates $(MECO_MAP)/candidates.txt \
	    > $(MECO_MAP)/candidates.log 2>&1 || $(call fail_log,$(MECO_MAP)/candidates.log)
	@$(FLOW_ENV) CORNERS="$(CORNERS)" START_DB=$(MECO_START)/gaida_dnc.odb START_SPEF=$(MECO_START)/gaida_dnc.spef \
	    NETS_FILE=$(MECO_MAP)/candidates.txt SLACK_FILE=$(MECO_MAP)/slack.tsv \
	    $(call layout,flow/eco2/net_slack.tcl,$(MECO_MAP)/slack.log) || $(call fail_log,$(MECO_MAP)/slack.log)
	@$(PYTHON) flow/eco2/spare_map.py $(MECO_MAP_ARGS) --out $(MECO_MAP) --slack $(MECO_MAP)/slack.tsv \
	    > $(MECO_MAP)/map.log 2>&1 || $(call fail_log,$(MECO_MAP)/map.log)
	@grep "^SPARE MAP PASS" $(MECO_MAP)/map.log > /dev/null || $(call fail_log,$(MECO_MAP)/map.log)
	@touch $@

meco-map: $(MECO_MAP)/done

$(MECO_MAP)/edits.tcl $(MECO_MAP)/used_spares.tsv $(MECO_MAP)/changed_nets.txt: $(MECO_MAP)/done ;

# --------------------------------------------------------------------------
# Connections, and the paths through the patch on placement estimates
# --------------------------------------------------------------------------

$(MECO_EDIT)/inputs.sha: $(MECO_START)/gaida_dnc.odb $(MECO_MAP)/edits.tcl $(MECO_MAP)/used_spares.tsv \
        flow/setup.tcl flow/eco2/edit.tcl $(SDC_FILES) FORCE
	$(call stamp, $(CORNERS) $(FLOW_ENV) $(TOOL_VERSIONS))

$(MECO_EDIT)/done: $(MECO_EDIT)/inputs.sha
	@rm -f $@
	@echo "eco2 edit: $(MECO_EDIT)/edit.log"
	@$(FLOW_ENV) CORNERS="$(CORNERS)" START_DB=$(MECO_START)/gaida_dnc.odb EDIT_DIR=$(MECO_EDIT) \
	    EDIT_FILE=$(MECO_MAP)/edits.tcl EDIT_CELLS="$$(awk -F'\t' '!/^#/ {print $$1}' $(MECO_MAP)/used_spares.tsv | sort -u)" \
	    $(call layout,flow/eco2/edit.tcl,$(MECO_EDIT)/edit.log) || $(call fail_log,$(MECO_EDIT)/edit.log)
	@touch $@

meco-edit: $(MECO_EDIT)/done

$(MECO_EDIT)/edit.def: $(MECO_EDIT)/done ;

# --------------------------------------------------------------------------
# Routing of the changed nets among held wires, spliced into the edit
# --------------------------------------------------------------------------

$(MECO_ROUTE)/inputs.sha: $(MECO_EDIT)/edit.def $(MECO_MAP)/changed_nets.txt flow/eco2/hold_nets.py \
        flow/eco2/route.tcl flow/eco2/splice.py flow/eco2/merge.tcl flow/setup.tcl FORCE
	$(call stamp, $(MECO_LAYERS) $(ROUTE_ITERATIONS) $(FLOW_ENV) $(TOOL_VERSIONS))

$(MECO_ROUTE)/done: $(MECO_ROUTE)/inputs.sha
	@rm -f $@
	@$(PYTHON) flow/eco2/hold_nets.py --def $(MECO_EDIT)/edit.def --changed $(MECO_MAP)/changed_nets.txt \
	    --out $(MECO_ROUTE)/scratch.def
	@echo "eco2 route: $(MECO_ROUTE)/route.log"
	@$(FLOW_ENV) SCRATCH_DEF=$(MECO_ROUTE)/scratch.def ROUTE_DIR=$(MECO_ROUTE) PATCH_LAYERS=$(MECO_LAYERS) \
	    ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	    $(call layout,flow/eco2/route.tcl,$(MECO_ROUTE)/route.log) || $(call fail_log,$(MECO_ROUTE)/route.log)
	@test ! -s $(MECO_ROUTE)/route.drc.rpt || { echo "eco2 route: violations left in $(MECO_ROUTE)/route.drc.rpt"; exit 1; }
	@$(PYTHON) flow/eco2/splice.py --edited $(MECO_EDIT)/edit.def --routed $(MECO_ROUTE)/route.def \
	    --out $(MECO_ROUTE)/spliced.def
	@$(FLOW_ENV) SPLICED_DEF=$(MECO_ROUTE)/spliced.def MERGE_DIR=$(MECO_ROUTE) \
	    $(call layout,flow/eco2/merge.tcl,$(MECO_ROUTE)/merge.log) || $(call fail_log,$(MECO_ROUTE)/merge.log)
	@rm -f $(MECO_ROUTE)/scratch.def
	@touch $@

meco-route: $(MECO_ROUTE)/done

$(MECO_ROUTE)/eco.odb: $(MECO_ROUTE)/done ;

# --------------------------------------------------------------------------
# Final views, with the 1.0 scripts
# --------------------------------------------------------------------------

$(MECO_FINAL)/inputs.sha: $(MECO_ROUTE)/eco.odb $(MECO_MAP)/used_spares.tsv $(V2_FINAL_SCRIPTS) flow/eco2/picture.tcl \
        $(SDC_FILES) FORCE
	$(call stamp, $(FINAL_SETTINGS) $(CELL_GDS) $(MACROS) $(FLOW_ENV) $(TOOL_VERSIONS))

$(MECO_FINAL)/done: $(MECO_FINAL)/inputs.sha
	@rm -f $@
	@echo "eco2 final: $(MECO_FINAL)/final.log"
	@$(FLOW_ENV) $(FINAL_SETTINGS) ROUTE_DB=$(MECO_ROUTE)/eco.odb FINAL_DIR=$(MECO_FINAL) \
	    $(call layout,flow/final.tcl,$(MECO_FINAL)/final.log) || $(call fail_log,$(MECO_FINAL)/final.log)
	@echo "eco2 stream: $(MECO_FINAL)/stream.log"
	@$(call stream,flow/gds_merge.py,-rd tech=$(LAYOUT_TECH) -rd lefs='$(abspath $(LEF_ALL))' -rd gds='$(CELL_GDS)' \
	    -rd macros='$(MACROS)' -rd design=$(abspath $(MECO_DEF)) \
	    -rd out=$(abspath $(MECO_FINAL)/gaida_dnc.gds),$(MECO_FINAL)/stream.log) || $(call fail_log,$(MECO_FINAL)/stream.log)
	@test -s $(MECO_FINAL)/gaida_dnc.gds || $(call fail_log,$(MECO_FINAL)/stream.log)
	@$(FLOW_ENV) PICTURE_DEF=$(MECO_DEF) PICTURE_PNG=$(MECO_FINAL)/gaida_dnc.png \
	    $(call picture,flow/picture.tcl,$(MECO_FINAL)/picture.log) || $(call fail_log,$(MECO_FINAL)/picture.log)
	@$(FLOW_ENV) PICTURE_DEF=$(MECO_DEF) PICTURE_PNG=$(MECO_FINAL)/eco2_spares.png PICTURE_CELLS=$(MECO_MAP)/used_spares.tsv \
	    $(call picture,flow/eco2/picture.tcl,$(MECO_FINAL)/eco_picture.log) || $(call fail_log,$(MECO_FINAL)/eco_picture.log)
	@touch $@

meco-final: $(MECO_FINAL)/done

$(MECO_DEF) $(MECO_FINAL)/gaida_dnc.gds $(MECO_FINAL)/gaida_dnc.v: $(MECO_FINAL)/done ;
meco: meco-final

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

.PHONY: meco-pins meco-checks meco-paths meco-spares meco-refusals

# Nets whose pin lists differ between the release 2.0 DEF and the ECO 2 DEF,
# the bound of the sign-off's nets_rerouted
meco-pins: meco
	@mkdir -p $(MECO_BUILD)/checks
	@$(PYTHON) flow/eco2/pin_changes.py --start $(V2_DEF) --final $(MECO_DEF) --report $(MECO_BUILD)/checks/pin_changes.txt \
	    --goal $(SIGNOFF_ECO2)

# The spare check with ECO 2's used spares
meco-spares: meco
	@$(MAKE) --no-print-directory check-spares SPARE_DEF=$(MECO_DEF) SPARE_USED=$(MECO_MAP)/used_spares.tsv \
	    SPARE_CHECK_DIR=$(MECO_BUILD)/checks/spares

# Worst paths through the used spares, at SS and FF, on extracted wires
meco-paths: meco
	@mkdir -p $(MECO_BUILD)/paths
	@for corner in ss ff; do \
	  $(TIMER_ENV) LIB_FF="$(LIB_FF)" CHECK_NETLIST=$(MECO_FINAL)/gaida_dnc.v CHECK_SPEF=$(MECO_FINAL)/gaida_dnc.spef \
	    CHECK_CORNER=$$corner CHECK_CELLS="$$(awk -F'\t' '!/^#/ {print $$1}' $(MECO_MAP)/used_spares.tsv | sort -u | tr '\n' ' ')" \
	    CHECK_REPORT=$(MECO_BUILD)/paths/$$corner.txt \
	    $(TIMER) scripts/eco_paths.tcl > $(MECO_BUILD)/paths/timer_$$corner.log 2>&1 \
	    || { tail -20 $(MECO_BUILD)/paths/timer_$$corner.log; exit 1; }; \
	  grep -E '^ +-?[0-9.]+ ps  |^(setup|hold) paths|cells, ' $(MECO_BUILD)/paths/$$corner.txt; \
	done

# The project's own checks run in ECO 2's patched copy, so that the reset
# and equivalence checks read the release 2.1 RTL. The new logic is made
# of spares and joins no chain, so the chains are those of release 2.0.
meco-checks: meco meco-src meco-synth
	@$(MAKE) --no-print-directory -C $(MECO_SRC) checks BUILD=$(MECO_WORK) THREADS=$(THREADS) RUN_NAME=eco2 \
	    CHECK_BUILD=$(abspath $(MECO_BUILD))/checks CHECK_FINAL=$(abspath $(MECO_FINAL)) \
	    CHECK_CHAINS=$(abspath $(V2_CTS))/chains.tsv EQUIV_NETLIST=$(abspath $(MECO_FINAL))/gaida_dnc.v
	@$(MAKE) --no-print-directory meco-spares meco-pins meco-paths meco-refusals

# Each of ECO 2's own checks seen to fail on a bad input: an unused spare's
# input floating, one more load on a net that the ECO leaves alone, and one
# pin shape moved in the LEF
MECO_REFUSALS := $(MECO_BUILD)/checks/refusals

meco-refusals: meco
	@$(MAKE) --no-print-directory refuse-spare-floating SPARE_DEF=$(MECO_DEF) SPARE_USED=$(MECO_MAP)/used_spares.tsv \
	    REFUSAL_DIR=$(MECO_REFUSALS)
	@mkdir -p $(MECO_REFUSALS)
	@sed '/^NETS /,/^END NETS/s/^\(    - _00001_ .*\) + USE SIGNAL/\1 ( spare_main_15_21 A ) + USE SIGNAL/' \
	    $(MECO_DEF) > $(MECO_REFUSALS)/extra_load.def
	@if $(PYTHON) flow/eco2/pin_changes.py --start $(V2_DEF) --final $(MECO_REFUSALS)/extra_load.def \
	    --report $(MECO_REFUSALS)/pin_changes.txt --goal $(SIGNOFF_ECO2) > $(MECO_REFUSALS)/pin_changes.log 2>&1; then \
	  cat $(MECO_REFUSALS)/pin_changes.log; echo "REFUSAL MISSING: pin_changes passed"; exit 1; fi
	@grep "PIN CHANGES FAIL" $(MECO_REFUSALS)/pin_changes.log && echo "refused: pin_changes"
	@$(MAKE) --no-print-directory $(V2_BUILD)/views/gaida_dnc.lef
	@awk 'done == 0 && /^ *RECT / { $$2 = $$2 + 0.036; done = 1 } { print }' $(V2_BUILD)/views/gaida_dnc.lef \
	    > $(MECO_REFUSALS)/moved_pin.lef
	@if $(PYTHON) flow/eco2/lef_pins.py --old $(V2_BUILD)/views/gaida_dnc.lef --new $(MECO_REFUSALS)/moved_pin.lef \
	    --report $(MECO_REFUSALS)/lef_pins.txt > $(MECO_REFUSALS)/lef_pins.log 2>&1; then \
	  cat $(MECO_REFUSALS)/lef_pins.log; echo "REFUSAL MISSING: lef_pins passed"; exit 1; fi
	@grep "shapes differs" $(MECO_REFUSALS)/lef_pins.log && echo "refused: lef_pins"

# Release 2.0's LEF abstract, against which 2.1's is compared pin by pin
$(V2_BUILD)/views/gaida_dnc.lef: $(V2_FINAL)/done
	@$(MAKE) --no-print-directory views VIEWS_FROM=$(V2_FINAL) VIEWS_DIR=$(V2_BUILD)/views VIEW_CORNERS=ss \
	    CHECK_BUILD=$(V2_BUILD)/checks
