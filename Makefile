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
            bench-model signoff-bench final signoff-early flow-check checks

SIGNOFF_CONFIG := signoff/gaida_dnc.toml

.PHONY: unit signoff-bench signoff-early signoff

unit: unit-dir unit-disp unit-issue unit-periph

# Sign-off of the sources: lock, design, the bench, its coverage and mutants
signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

# Constraints and taps of the placed layout, before routing
signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# The whole sign-off of the routed layout, then the project's own checks
signoff: final
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/full
	$(MAKE) --no-print-directory checks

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
