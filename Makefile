# ---------------------------------------------------------------------------
# Makefile  Gaida-DNC build, test and implementation
# ---------------------------------------------------------------------------

DIR_BANKS ?= 8
BUILD     ?= build
THREADS   ?= 4

RTL_FILES := $(shell cat rtl/files.f)
MODEL_FILES := $(shell cat tb/models.f)

.PHONY: all lint test ci model ucode signoff clean

all: ci

include tools/sim.mk
-include tools/tools.mk
-include flow/flow.mk
-include scripts/checks.mk
-include model/model.mk
-include microcode/microcode.mk
-include tb/bench.mk
-include $(wildcard tb/unit/*.mk)

clean:
	rm -rf $(BUILD)/*

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

CI_STEPS := lint ucode-check unit-dir unit-disp unit-issue unit-periph \
            bench-model signoff-bench

SIGNOFF_CONFIG := signoff/gaida_dnc.toml

.PHONY: unit signoff-bench

unit: unit-dir unit-disp unit-issue unit-periph

# Sign-off of the sources: lock, design, the bench and its mutants
signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/bench

ci:
	scripts/ci_steps.sh $(CI_STEPS)

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

VIEWS_DIR := $(BUILD)/views

.PHONY: views

# GDS, netlist and SPEF of the routed block, its LEF abstract, SDC, and a
# Liberty model for each corner written in a run of its own
views: final
	mkdir -p $(VIEWS_DIR)
	for corner in ss ff; do \
	  $(FLOW_ENV) VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) FINAL_DB=$(FINAL_DIR)/gaida_dnc.odb \
	    FINAL_SPEF=$(FINAL_DIR)/gaida_dnc.spef \
	    $(call layout,flow/views.tcl,$(VIEWS_DIR)/views_$$corner.log) || exit 1; \
	done
	cp $(FINAL_DIR)/gaida_dnc.gds $(FINAL_DIR)/gaida_dnc.v $(FINAL_DIR)/gaida_dnc.spef $(VIEWS_DIR)/
