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
CHECK_CHAINS    ?= $(CHECK_PLACE)/chains.tsv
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
# Request and return timing of every bank
# --------------------------------------------------------------------------

BANK_DIR ?= $(CHECK_BUILD)/bank_timing

check-bank-timing:
	@mkdir -p $(BANK_DIR)
	@echo "bank timing: $(CHECK_NETLIST), log in $(BANK_DIR)/timer.log"
	@$(PYTHON) scripts/bank_places.py --def $(CHECK_DEF) --out $(BANK_DIR)/places.tsv
	@$(TIMER_ENV) CHECK_PLACES=$(BANK_DIR)/places.tsv CHECK_REPORT=$(BANK_DIR)/report.txt \
	    $(TIMER) scripts/bank_timing.tcl > $(BANK_DIR)/timer.log 2>&1; \
	    status=$$?; cat $(BANK_DIR)/report.txt 2>/dev/null; \
	    [ $$status = 0 ] && grep -q '^BANK TIMING PASS' $(BANK_DIR)/report.txt

# --------------------------------------------------------------------------
# Clock insertion delay
# --------------------------------------------------------------------------

INSERTION_DIR ?= $(CHECK_BUILD)/insertion

check-insertion:
	@mkdir -p $(INSERTION_DIR)
	@echo "insertion delay: $(CHECK_NETLIST), log in $(INSERTION_DIR)/timer.log"
	@$(TIMER_ENV) CHECK_REPORT=$(INSERTION_DIR)/report.txt CHECK_INSERTION_LIMIT=$(INSERTION_LIMIT) \
	    CHECK_LIMITED_CLOCKS=clk CHECK_MACROS="$(MACROS)" \
	    $(TIMER) scripts/insertion.tcl > $(INSERTION_DIR)/timer.log 2>&1; \
	    status=$$?; cat $(INSERTION_DIR)/report.txt 2>/dev/null; \
	    [ $$status = 0 ] && grep -q '^INSERTION PASS' $(INSERTION_DIR)/report.txt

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
            refuse-scan-broken refuse-reset-removed refuse-equiv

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
