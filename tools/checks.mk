# --------------------------------------------------------------------------
# checks.mk   Simulator and eqcheck command lines of the checks
# --------------------------------------------------------------------------

# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

# $(call rtl_sim,TOP,FILES,LOG): four-state run from all-unknown registers
rtl_sim = $(SIM) $(SIM_OPTS) --seed 1 --top $(1) $(2) > $(3) 2>&1

# $(call netlist_sim,TOP,INCLUDE,FILES,LOG): the same on a netlist with the
# kit's cell models, at zero delay
netlist_sim = $(SIM) $(SIM_OPTS) --seed 1 -nospecify --top $(1) -I $(2) $(3) > $(4) 2>&1

# --------------------------------------------------------------------------
# Equivalence of the last netlist of the flow
# --------------------------------------------------------------------------

# The routed netlist is taken where it exists, else the synthesized one.
# Scan is held off (scan_en 0) and scan_out is taken off both sides, since
# the RTL ties it low. eqcheck refuses paths through links and inputs in its
# working folder, so it runs in the real folder with its inputs one below.
# EQUIV_GOLDEN names a netlist to compare against in place of the RTL (the
# RTL's reference is still written, for its list of macro boxes), and
# EQUIV_HINTS may name several folders of synthesis stages.
EQUIV_DIR      ?= $(or $(CHECK_BUILD),$(BUILD)/checks)/equiv
EQUIV_NETLIST  ?= $(firstword $(wildcard $(FINAL_DIR)/gaida_dnc.v) $(SYNTH_NETLIST))
EQUIV_GOLDEN   ?=
EQUIV_HINTS    ?= $(SYNTH_DIR)/stages
EQUIV_BUDGET   ?= 3600
EQUIV_SETTLE   ?= 8

.PHONY: check-equiv

check-equiv:
	@test -f $(EQUIV_NETLIST) || { echo "equivalence: no netlist at $(EQUIV_NETLIST)"; exit 1; }
	$(if $(EQUIV_GOLDEN),@test -f $(EQUIV_GOLDEN) || { echo "equivalence: no golden netlist at $(EQUIV_GOLDEN)"; exit 1; })
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@echo "equivalence: $(EQUIV_NETLIST) against $(or $(EQUIV_GOLDEN),the RTL), log in $(EQUIV_DIR)/equiv.log"
	@$(SYNTH_TOOL) ref --top gaida_dnc -G DIR_BANKS=$(DIR_BANKS) $(foreach lib,$(LIB_SS) $(MACRO_LIB),--lib $(lib)) \
	    --threads $(THREADS) --remove-port scan_out --findings $(EQUIV_DIR)/in/reference.findings \
	    -o $(EQUIV_DIR)/in/reference.v $(FLOW_SOURCES) > $(EQUIV_DIR)/reference.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	$(if $(EQUIV_GOLDEN),@$(PYTHON) tools/equiv.py --netlist $(EQUIV_GOLDEN) --out $(EQUIV_DIR)/in/golden.v --remove-port scan_out)
	@$(PYTHON) tools/equiv.py --netlist $(EQUIV_NETLIST) --out $(EQUIV_DIR)/in/gaida_dnc.v --remove-port scan_out
	@{ echo "input_paths:"; \
	   echo "  - ['in/$(if $(EQUIV_GOLDEN),golden,reference).v', 'in/reference.v.boxes']"; \
	   echo "  - ['in/gaida_dnc.v', 'in/reference.v.boxes']"; \
	   echo "verilog_design1_top: 'gaida_dnc'"; \
	   echo "verilog_design2_top: 'gaida_dnc'"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LIB_SS) $(MACRO_LIB),'$(lib)'))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: dont_care"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [clk, hclk]"; \
	   echo "reset: {rst_n: 0, hresetn: 0}"; \
	   echo "reset_cycles: $(EQUIV_SETTLE)"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "control_rule: off"; \
	   $(if $(wildcard $(EQUIV_HINTS)),echo "hints: [$(subst $(space),$(comma) ,$(foreach hint,$(wildcard $(EQUIV_HINTS)),'$(realpath $(hint))'))]";) \
	   echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	   echo "threads: $(THREADS)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: equiv.log"; } > $(EQUIV_DIR)/job.yaml
	@cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -E "Verdict|diagnosis" equiv.log | cut -c1-400; \
	    case $$status in \
	      0) echo "EQUIVALENCE PASS" ;; \
	      1) echo "EQUIVALENCE FAIL: the netlist differs from $(or $(EQUIV_GOLDEN),the RTL)" ;; \
	      2) echo "EQUIVALENCE FAIL: no answer within $(EQUIV_BUDGET) s" ;; \
	      *) echo "EQUIVALENCE FAIL: the check could not run (exit $$status)" ;; \
	    esac; exit $$status
