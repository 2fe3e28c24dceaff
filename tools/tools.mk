# --------------------------------------------------------------------------
# tools.mk   Command lines of the implementation tools
# --------------------------------------------------------------------------

SYNTH_TOOL   := gatesyn
LAYOUT_TOOL  := laypnr
EQUIV_TOOL   := eqcheck
SIM_TOOL     := poppy
VIEW_TOOL    := openroad
GDS_TOOL     := klayout
PYTHON       ?= python3 -B

# Versions enter every stage's stamp, so a new tool redoes the stages.
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(LAYOUT_TOOL) --version 2>&1 | head -1)

# --------------------------------------------------------------------------
# Stage commands
# --------------------------------------------------------------------------

# $(call synthesize,FOLDER): tools/synth.tcl with its run record in FOLDER
synthesize = $(SYNTH_TOOL) --run-record $(1)/synth.run.json tools/synth.tcl

# $(call layout,SCRIPT,LOG): one layout stage, its log kept
layout = $(LAYOUT_TOOL) -no_init -no_splash -exit -threads $(THREADS) -log $(2) $(1) > /dev/null

# $(call picture,SCRIPT,LOG): a layout picture, drawn without a display
picture = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -no_init -no_splash -exit -log $(2) $(1) > /dev/null

# $(call stream,SCRIPT,ARGS,LOG): the GDS merge
stream = $(GDS_TOOL) -zz -r $(1) $(2) > $(3) 2>&1

# --------------------------------------------------------------------------
# Equivalence of the synthesized netlist
# --------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its working folder, so
# it runs in the real synthesis folder with its inputs one folder below.
EQUIV_WALL ?= 3600
EQUIV_RESET_CYCLES ?= 8

synth-equiv: synth
	@rm -rf $(SYNTH_DIR)/equiv
	@mkdir -p $(SYNTH_DIR)/equiv/in
	@cp $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(SYNTH_NETLIST) $(SYNTH_DIR)/equiv/in/
	@{ echo "input_paths:"; \
	   echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	   echo "  - ['in/gaida_dnc.v', 'in/reference.v.boxes']"; \
	   echo "verilog_design1_top: 'gaida_dnc'"; \
	   echo "verilog_design2_top: 'gaida_dnc'"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LIB_SS) $(MACRO_LIB),'$(lib)'))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [clk, hclk]"; \
	   echo "reset: {rst_n: 0, hresetn: 0}"; \
	   echo "reset_cycles: $(EQUIV_RESET_CYCLES)"; \
	   echo "control_rule: off"; \
	   echo "hints: ['../stages']"; \
	   echo "budget_wall_s: $(EQUIV_WALL)"; \
	   echo "threads: $(THREADS)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: equiv.log"; } > $(SYNTH_DIR)/equiv/job.yaml
	@echo "equivalence: $(SYNTH_DIR)/equiv/equiv.log"
	@cd $$(realpath $(SYNTH_DIR)/equiv) && $(EQUIV_TOOL) --config job.yaml

comma := ,
space := $(subst ,, )
