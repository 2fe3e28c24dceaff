# --------------------------------------------------------------------------
# checks.mk   The project's own checks of a layout run
# --------------------------------------------------------------------------

-include tools/checks.mk

CHECK_BUILD     ?= $(or $(BUILD),build)/checks
CHECK_FLOW      ?= $(or $(FLOW_BUILD),build/flow)
CHECK_FINAL     ?= $(CHECK_FLOW)/final
CHECK_PLACE     ?= $(CHECK_FLOW)/place
CHECK_NETLIST   ?= $(CHECK_FINAL)/gaida_dnc.v
CHECK_SPEF      ?= $(CHECK_FINAL)/gaida_dnc.spef
CHECK_DEF       ?= $(firstword $(wildcard $(CHECK_FINAL)/gaida_dnc.def) $(CHECK_PLACE)/placed.def)
CHECK_CHAINS    ?= $(CHECK_FLOW)/cts/chains.tsv
CHECK_SDC       ?= constraints/gaida_dnc_func.sdc
CHECK_EXTRA_SDC ?=
RESET_NETLIST   ?= $(SYNTH_NETLIST)

INSERTION_LIMIT := 380
TIMER           := sta -no_init -no_splash -threads $(THREADS) -exit

TIMER_ENV = LIB_SS="$(LIB_SS)" MACRO_LIB="$(MACRO_LIB)" CHECK_NETLIST=$(CHECK_NETLIST) \
    CHECK_SPEF=$(CHECK_SPEF) CHECK_SDC=$(CHECK_SDC) CHECK_EXTRA_SDC="$(CHECK_EXTRA_SDC)"

CELL_MODEL_DIR  := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS     := $(addprefix $(CELL_MODEL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
                   OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v) $(CELL_MODEL_DIR)/empty.v
CHECK_CELLS     := $(CHECK_BUILD)/cells/asap7_cells.v

.PHONY: checks check-bank-timing check-insertion check-outline check-scan-shift check-reset-x \
        check-reset-x-netlist check-refusals

checks: check-bank-timing check-insertion check-outline check-scan-shift check-reset-x check-reset-x-netlist \
        check-equiv

# --------------------------------------------------------------------------
# Kit cell models
# --------------------------------------------------------------------------

# The kit models RVT only. Every threshold has the same function, so a
# run-time copy repeats each model under its LVT and SLVT names.
$(CHECK_CELLS): $(CELL_MODELS)
	@mkdir -p $(@D)
	@for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(CELL_MODELS); done > $@

# --------------------------------------------------------------------------
# Directory read pipeline of every bank
# --------------------------------------------------------------------------

BANK_DIR ?= $(CHECK_BUILD)/bank_timing
RUN_NAME ?= release

.PHONY: e2 e3 drawing check-view-pins

check-bank-timing:
	@mkdir -p $(BANK_DIR)
	@echo "bank timing: $(CHECK_NETLIST), log in $(BANK_DIR)/timer.log"
	@$(PYTHON) scripts/bank_places.py --def $(CHECK_DEF) --out $(BANK_DIR)/places.tsv
	@rm -f $(BANK_DIR)/report.txt $(BANK_DIR)/slacks.tsv
	@$(TIMER_ENV) CHECK_PLACES=$(BANK_DIR)/places.tsv CHECK_REPORT=$(BANK_DIR)/report.txt \
	    CHECK_SLACKS=$(BANK_DIR)/slacks.tsv \
	    $(TIMER) scripts/bank_timing.tcl > $(BANK_DIR)/timer.log 2>&1; \
	    status=$$?; \
	    { echo "E2 directory read latency, run $(RUN_NAME)"; \
	      echo "Written by scripts/bank_timing.tcl (make e2) from $(CHECK_NETLIST)"; echo; \
	      cat $(BANK_DIR)/report.txt 2>/dev/null; } > $(BANK_DIR)/e2_bank_latency.txt; \
	    cat $(BANK_DIR)/report.txt 2>/dev/null || tail -20 $(BANK_DIR)/timer.log; \
	    [ $$status = 0 ] && grep -q '^BANK TIMING PASS' $(BANK_DIR)/report.txt

e2: check-bank-timing

# --------------------------------------------------------------------------
# Clock insertion delay
# --------------------------------------------------------------------------

INSERTION_DIR ?= $(CHECK_BUILD)/insertion

# Each corner is timed in a session of its own. The limit is judged at SS.
check-insertion:
	@mkdir -p $(INSERTION_DIR)
	@rm -f $(INSERTION_DIR)/ss.tsv $(INSERTION_DIR)/ff.tsv
	@status=0; \
	for corner in ss ff; do \
	  limit=$$([ $$corner = ss ] && echo $(INSERTION_LIMIT) || echo none); \
	  echo "insertion delay at $$corner: $(CHECK_NETLIST), log in $(INSERTION_DIR)/timer_$$corner.log"; \
	  $(TIMER_ENV) LIB_FF="$(LIB_FF)" CHECK_CORNER=$$corner CHECK_REPORT=$(INSERTION_DIR)/report_$$corner.txt \
	    CHECK_TABLE=$(INSERTION_DIR)/$$corner.tsv CHECK_INSERTION_LIMIT=$$limit \
	    CHECK_LIMITED_CLOCKS="clk hclk" CHECK_MACROS="$(MACROS)" \
	    $(TIMER) scripts/insertion.tcl > $(INSERTION_DIR)/timer_$$corner.log 2>&1 || status=1; \
	  grep -h '^  \|^INSERTION' $(INSERTION_DIR)/report_$$corner.txt 2>/dev/null || tail -20 $(INSERTION_DIR)/timer_$$corner.log; \
	done; \
	$(PYTHON) scripts/e3_table.py --ss $(INSERTION_DIR)/ss.tsv --ff $(INSERTION_DIR)/ff.tsv --limit $(INSERTION_LIMIT) \
	    --title "E3 clock insertion delay, run $(RUN_NAME)" --source $(CHECK_NETLIST) \
	    --out $(INSERTION_DIR)/e3_insertion.txt || status=1; \
	cat $(INSERTION_DIR)/e3_insertion.txt 2>/dev/null; exit $$status

e3: check-insertion

# --------------------------------------------------------------------------
# Bank placement drawing
# --------------------------------------------------------------------------

DRAWING       ?= $(CHECK_BUILD)/bank_placement.png
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The slacks come from the last e2 run on the same layout.
drawing:
	@test -f $(BANK_DIR)/slacks.tsv || { echo "drawing: no $(BANK_DIR)/slacks.tsv, run make e2 first"; exit 1; }
	@$(LAYOUT_PYTHON) -B scripts/bank_drawing.py --def $(CHECK_DEF) --lef $(MACRO_LEF) --slacks $(BANK_DIR)/slacks.tsv \
	    --title "Gaida-DNC bank placement, run $(RUN_NAME)" --out $(DRAWING)
	@echo "drawing: $(DRAWING)"

# --------------------------------------------------------------------------
# Pins of the hand-off views
# --------------------------------------------------------------------------

VIEWS_DIR ?= $(BUILD)/views
VIEW_LEF  ?= $(VIEWS_DIR)/gaida_dnc.lef
VIEW_LIBS ?= $(wildcard $(VIEWS_DIR)/gaida_dnc_*.lib)
RTL_PORTS := $(CHECK_BUILD)/rtl_ports.txt

# The RTL is elaborated with the macros' models only to list the top's ports
$(RTL_PORTS): $(RTL_LIST) $(FLOW_SOURCES) $(MODEL_FILES)
	@mkdir -p $(@D)
	@yosys -q -p "read_slang --ignore-assertions -G DIR_BANKS=$(DIR_BANKS) --top gaida_dnc $(FLOW_SOURCES) $(MODEL_FILES); \
	    tee -q -o $@.new portlist gaida_dnc" && mv $@.new $@

check-view-pins: $(RTL_PORTS)
	@test -n "$(VIEW_LIBS)" || { echo "VIEW PINS FAIL: no Liberty models in $(VIEWS_DIR)"; exit 1; }
	@$(PYTHON) scripts/view_pins.py --ports $(RTL_PORTS) --lef $(VIEW_LEF) --lib $(VIEW_LIBS)

# --------------------------------------------------------------------------
# SS model against flat routed timing, and the pin map
# --------------------------------------------------------------------------

ARC_DIR ?= $(CHECK_BUILD)/view_arcs

.PHONY: view-arcs pin-map

view-arcs: $(RTL_PORTS)
	@mkdir -p $(ARC_DIR)
	@test -f $(VIEWS_DIR)/gaida_dnc_ss.lib || { echo "view-arcs: no $(VIEWS_DIR)/gaida_dnc_ss.lib, run make views first"; exit 1; }
	@$(PYTHON) scripts/model_wrapper.py --ports $(RTL_PORTS) --out $(ARC_DIR)/model_top.v
	@echo "port arcs: flat and model sessions, logs in $(ARC_DIR)"
	@ARC_LIBS="$(LIB_SS)" MACRO_LIB="$(MACRO_LIB)" ARC_NETLIST=$(CHECK_NETLIST) ARC_TOP=gaida_dnc \
	    ARC_SPEF=$(CHECK_SPEF) ARC_SDC=$(CHECK_SDC) ARC_TABLE=$(ARC_DIR)/flat.tsv \
	    $(TIMER) scripts/view_arcs.tcl > $(ARC_DIR)/flat.log 2>&1 || { tail -20 $(ARC_DIR)/flat.log; exit 1; }
	@ARC_LIBS="$(VIEWS_DIR)/gaida_dnc_ss.lib" MACRO_LIB="$(MACRO_LIB)" ARC_NETLIST=$(ARC_DIR)/model_top.v \
	    ARC_TOP=gaida_dnc_model ARC_SPEF= ARC_SDC=$(CHECK_SDC) ARC_TABLE=$(ARC_DIR)/model.tsv \
	    $(TIMER) scripts/view_arcs.tcl > $(ARC_DIR)/model.log 2>&1 || { tail -20 $(ARC_DIR)/model.log; exit 1; }
	@$(PYTHON) scripts/arc_table.py --flat $(ARC_DIR)/flat.tsv --model $(ARC_DIR)/model.tsv --run $(RUN_NAME) \
	    --out $(ARC_DIR)/arcs.rst

pin-map:
	@mkdir -p $(CHECK_BUILD)
	@$(PYTHON) scripts/pin_map.py --def $(CHECK_DEF) --run $(RUN_NAME) --out $(CHECK_BUILD)/pin_map.rst

# --------------------------------------------------------------------------
# Utilization, aspect ratio and SLVT share
# --------------------------------------------------------------------------

check-outline:
	@$(PYTHON) scripts/check_outline.py --def $(CHECK_DEF) --lef $(LEF_ALL) \
	    --utilization $(UTILIZATION) --max-aspect $(ASPECT_MAX) --max-slvt $(SLVT_SHARE)

# --------------------------------------------------------------------------
# Scan shift through every chain
# --------------------------------------------------------------------------

SCAN_DIR ?= $(CHECK_BUILD)/scan_shift

check-scan-shift: $(CHECK_CELLS)
	@mkdir -p $(SCAN_DIR)
	@echo "scan shift: $(CHECK_NETLIST), log in $(SCAN_DIR)/sim.log"
	@$(PYTHON) scripts/scan_trace.py --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAINS) --order $(CHECK_CHAINS) \
	    --header $(SCAN_DIR)/chains.svh --table $(SCAN_DIR)/trace.txt; trace=$$?; \
	    $(call netlist_sim,scan_shift_tb,$(SCAN_DIR),scripts/scan_shift_tb.sv $(CHECK_NETLIST) $(CHECK_CELLS) $(MODEL_FILES),$(SCAN_DIR)/sim.log); \
	    status=$$?; sed -n '/^chain  length/,$$p' $(SCAN_DIR)/sim.log; \
	    [ $$trace = 0 ] && [ $$status = 0 ] && grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/sim.log

# --------------------------------------------------------------------------
# Four-state reset
# --------------------------------------------------------------------------

RESET_DIR ?= $(CHECK_BUILD)/reset_x
RESET_RTL ?= $(RTL_FILES) $(MODEL_FILES)

check-reset-x:
	@mkdir -p $(RESET_DIR)
	@echo "reset from unknown: RTL, log in $(RESET_DIR)/rtl.log"
	@$(call rtl_sim,reset_x_tb,scripts/reset_x_tb.sv $(RESET_RTL),$(RESET_DIR)/rtl.log); \
	    status=$$?; sed -n '/^output /,$$p' $(RESET_DIR)/rtl.log; \
	    [ $$status = 0 ] && grep -q '^RESET X PASS' $(RESET_DIR)/rtl.log

check-reset-x-netlist: $(CHECK_CELLS)
	@mkdir -p $(RESET_DIR)
	@echo "reset from unknown: $(RESET_NETLIST), log in $(RESET_DIR)/netlist.log"
	@$(call netlist_sim,reset_x_tb,$(RESET_DIR),scripts/reset_x_tb.sv $(RESET_NETLIST) $(CHECK_CELLS) $(MODEL_FILES),$(RESET_DIR)/netlist.log); \
	    status=$$?; sed -n '/^output /,$$p' $(RESET_DIR)/netlist.log; \
	    [ $$status = 0 ] && grep -q '^RESET X PASS' $(RESET_DIR)/netlist.log

# --------------------------------------------------------------------------
# Bad inputs that each check must refuse
# --------------------------------------------------------------------------

REFUSAL_DIR := $(CHECK_BUILD)/refusals
CHECK_MAKE   = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# $(call refused,NAME,TARGET AND SETTINGS,FAIL LINE): passes only where the
# check fails with its own verdict, so a crash is no refusal
define refused
	@mkdir -p $(REFUSAL_DIR)
	@echo "refusal $(1): make $(firstword $(2)) on a bad input"
	@if $(CHECK_MAKE) $(2) > $(REFUSAL_DIR)/$(1).log 2>&1; then \
	    cat $(REFUSAL_DIR)/$(1).log; echo "REFUSAL MISSING: $(1) passed"; exit 1; fi
	@grep -E '$(3)' $(REFUSAL_DIR)/$(1).log || { tail -20 $(REFUSAL_DIR)/$(1).log; \
	    echo "REFUSAL MISSING: $(1) failed without its verdict"; exit 1; }
	@echo "refused: $(1)"
endef

REFUSALS := refuse-bank-cut refuse-bank-slow refuse-insertion refuse-outline-tall refuse-outline-slvt \
            refuse-scan-broken refuse-reset-removed refuse-equiv refuse-equiv-golden refuse-view-pins \
            refuse-release-hash

.PHONY: $(REFUSALS)

check-refusals: $(REFUSALS)

refuse-bank-cut:
	$(call refused,bank_cut,check-bank-timing CHECK_EXTRA_SDC=tests/checks/bank_cut.sdc BANK_DIR=$(REFUSAL_DIR)/bank_cut,requester 3: no request path)

refuse-bank-slow:
	$(call refused,bank_slow,check-bank-timing CHECK_EXTRA_SDC=tests/checks/bank_slow.sdc BANK_DIR=$(REFUSAL_DIR)/bank_slow,BANK TIMING FAIL)

refuse-insertion:
	$(call refused,insertion,check-insertion CHECK_EXTRA_SDC=tests/checks/insertion_slow.sdc INSERTION_DIR=$(REFUSAL_DIR)/insertion,INSERTION FAIL)

refuse-outline-tall:
	$(call refused,outline_tall,check-outline CHECK_DEF=tests/checks/outline_tall.def,aspect ratio .* MISSED)

refuse-outline-slvt:
	$(call refused,outline_slvt,check-outline CHECK_DEF=tests/checks/outline_slvt.def,SLVT share .* MISSED)

refuse-scan-broken:
	@mkdir -p $(REFUSAL_DIR)/scan_broken
	@$(PYTHON) tests/checks/break_chain.py --netlist $(CHECK_NETLIST) --order $(CHECK_CHAINS) \
	    --chain 5 --out $(REFUSAL_DIR)/scan_broken/gaida_dnc.v
	$(call refused,scan_broken,check-scan-shift CHECK_NETLIST=$(REFUSAL_DIR)/scan_broken/gaida_dnc.v SCAN_DIR=$(REFUSAL_DIR)/scan_broken,SCAN SHIFT FAIL)

refuse-reset-removed:
	@rm -rf $(REFUSAL_DIR)/reset_removed
	@mkdir -p $(REFUSAL_DIR)/reset_removed
	@cp -r rtl $(REFUSAL_DIR)/reset_removed/
	@patch -s -p1 -d $(REFUSAL_DIR)/reset_removed < tests/checks/reset_removed.patch
	$(call refused,reset_removed,check-reset-x RESET_DIR=$(REFUSAL_DIR)/reset_removed RESET_RTL="$(addprefix $(REFUSAL_DIR)/reset_removed/,$(RTL_FILES)) $(MODEL_FILES)",RESET X FAIL)

# The fault is put into the synthesized netlist, where the check finds it
# in minutes. In the routed netlist the same fault took 42 minutes.
REFUSAL_EQUIV_NETLIST ?= $(SYNTH_NETLIST)

refuse-equiv:
	@mkdir -p $(REFUSAL_DIR)/equiv_tied
	@$(PYTHON) tests/checks/tie_pin.py --netlist $(REFUSAL_EQUIV_NETLIST) --instance 'u_ahb.ahb_hreadyout$$' --pin D \
	    --out $(REFUSAL_DIR)/equiv_tied/gaida_dnc.v
	$(call refused,equiv_tied,check-equiv EQUIV_NETLIST=$(REFUSAL_DIR)/equiv_tied/gaida_dnc.v EQUIV_DIR=$(REFUSAL_DIR)/equiv_tied/run,EQUIVALENCE FAIL: the netlist differs)

# The same tie, against the untied netlist as the golden
refuse-equiv-golden:
	@mkdir -p $(REFUSAL_DIR)/equiv_golden
	@$(PYTHON) tests/checks/tie_pin.py --netlist $(REFUSAL_EQUIV_NETLIST) --instance 'u_ahb.ahb_hreadyout$$' --pin D \
	    --out $(REFUSAL_DIR)/equiv_golden/gaida_dnc.v
	$(call refused,equiv_golden,check-equiv EQUIV_NETLIST=$(REFUSAL_DIR)/equiv_golden/gaida_dnc.v EQUIV_GOLDEN=$(REFUSAL_EQUIV_NETLIST) EQUIV_DIR=$(REFUSAL_DIR)/equiv_golden/run,EQUIVALENCE FAIL: the netlist differs)

# A copy of the built LEF without one signal pin
refuse-view-pins:
	@mkdir -p $(REFUSAL_DIR)/view_pins
	@test -f $(VIEW_LEF) || { echo "refusal view_pins: no $(VIEW_LEF), run make views first"; exit 1; }
	@sed '/^  PIN mc_cmd_valid$$/,/^  END mc_cmd_valid$$/d' $(VIEW_LEF) > $(REFUSAL_DIR)/view_pins/gaida_dnc.lef
	$(call refused,view_pins,check-view-pins VIEW_LEF=$(REFUSAL_DIR)/view_pins/gaida_dnc.lef,missing from the view .1.: mc_cmd_valid)

# --------------------------------------------------------------------------
# Releases 1.0, 1.1 and 2.0, built again
# --------------------------------------------------------------------------

# The routed DEFs of run release-2 (1.0) and run eco1 (1.1) from a clean
# build of commit 1c3e517, and of run v2 (2.0) from a clean build of commit
# 46e864d, by SHA-256, relative to the build folder
RELEASE_SUMS  := runs/release-2.def.sha256 runs/eco1.def.sha256 runs/v2.def.sha256
HASH_BUILD    ?= $(or $(BUILD),build)

.PHONY: check-release-hashes refuse-release-hash

check-release-hashes:
	@failed=0; for sums in $(RELEASE_SUMS); do \
	  ( cd $(HASH_BUILD) && sha256sum --check --strict $(abspath $$sums) ) || failed=1; \
	done; \
	if [ $$failed = 0 ]; then echo "RELEASE HASHES PASS"; else echo "RELEASE HASHES FAIL"; exit 1; fi

# One cell of the 1.0 DEF flipped
refuse-release-hash:
	@rm -rf $(REFUSAL_DIR)/release_hash
	@mkdir -p $(REFUSAL_DIR)/release_hash/flow/final $(REFUSAL_DIR)/release_hash/eco1/final \
	    $(REFUSAL_DIR)/release_hash/v2/final
	@sed '0,/+ PLACED \(.*\) N ;/s//+ PLACED \1 FN ;/' $(HASH_BUILD)/flow/final/gaida_dnc.def \
	    > $(REFUSAL_DIR)/release_hash/flow/final/gaida_dnc.def
	@cp $(HASH_BUILD)/eco1/final/gaida_dnc.def $(REFUSAL_DIR)/release_hash/eco1/final/
	@cp $(HASH_BUILD)/v2/final/gaida_dnc.def $(REFUSAL_DIR)/release_hash/v2/final/
	$(call refused,release_hash,check-release-hashes HASH_BUILD=$(REFUSAL_DIR)/release_hash,flow/final/gaida_dnc.def: FAILED)
