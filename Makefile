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
-include scripts/spares.mk
-include model/model.mk
-include microcode/microcode.mk
-include tb/bench.mk
-include $(wildcard tb/unit/*.mk)
-include eco/eco.mk
-include flow/v2/v2.mk
-include eco/eco2/eco2.mk
-include eco/v3/v3.mk
-include flow/v3/v3.mk
-include flow/eco2/eco2.mk

clean:
	rm -rf $(BUILD)/*

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# Steps joined by '+' run side by side: the 1.0 sources with the 1.0
# testbench, the release 3.0 sources with theirs, and the release 3.0
# layout to its GDS with its early sign-off, floorplan check and own checks.
CI_STEPS := lint ucode-check unit-dir+unit-disp+unit-issue+unit-periph \
            bench-model bench-verilator signoff-bench+v3-place \
            signoff-v3-early+v3-flow-check+v3 \
            v3-lint v3-bench-model+v3-bench+v3-unit+v3-hreset+signoff-v3-bench v3-bench-old+v3-checks

SIGNOFF_CONFIG := signoff/gaida_dnc.toml
SIGNOFF_ECO1   := signoff/gaida_dnc_eco1.toml
SIGNOFF_V2     := signoff/gaida_dnc_v2.toml
SIGNOFF_ECO2   := signoff/gaida_dnc_eco2.toml
SIGNOFF_V3     := signoff/gaida_dnc_v3.toml

# Cores for the sign-off of the sources, whose runs do not depend on the
# layout's pinned thread count
SIGNOFF_JOBS   ?= $(THREADS)

.PHONY: unit signoff-bench signoff-early signoff release drc-draws drc-windows

unit: unit-dir unit-disp unit-issue unit-periph

# Sign-off of the sources: lock, design, the bench, its coverage and mutants
signoff-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

# The same for the release 3.0 sources, with the faults of its cases
signoff-v3-bench: v3-src
	signoff run $(SIGNOFF_V3) -j $(SIGNOFF_JOBS) --only lock,design,bench,faults --out $(BUILD)/signoff/v3_bench

# Constraints and taps of the placed layout, before routing
signoff-early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# Release 3.0: its layout, the whole sign-off and the project's own checks.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

.PHONY: signoff-v3-early signoff-v3-bench

signoff: v3 v3-src v3-synth
	@mkdir -p $(BUILD)/signoff
	@echo "sign-off: $(BUILD)/signoff/v3.log"
	@signoff run $(SIGNOFF_V3) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/v3 \
	    > $(BUILD)/signoff/v3.log 2>&1; run=$$?; tail -n 2 $(BUILD)/signoff/v3.log; [ $$run = 0 ]
	$(MAKE) --no-print-directory v3-checks

# Constraints and taps of the release 3.0 placement
signoff-v3-early: v3-place
	signoff run $(SIGNOFF_V3) -j $(SIGNOFF_JOBS) --early $(V3_PLACE)/placed.def --out $(BUILD)/signoff/v3_early

# The release bars on release 3.0, then the hand-off views and reports from
# its database, titled run v3. Run it after make signoff, not beside it: two
# sign-off runs side by side need more than this machine's 47 GB.
release: v3
	signoff run $(SIGNOFF_V3) -j $(SIGNOFF_JOBS) --release --out $(BUILD)/signoff/release
	$(MAKE) --no-print-directory views e2 e3 drawing RUN_NAME=v3 VIEWS_FROM=$(V3_FINAL) CHECK_FINAL=$(V3_FINAL) \
	    CHECK_BUILD=$(V3_BUILD)/checks

# The drc check samples a fifth of the die's windows. Further draws on the
# same build, then the windows that these and the whole run's draw covered.
DRC_SEEDS ?= 1 2 3 4

drc-draws: final
	@mkdir -p $(BUILD)/signoff
	@for seed in $(DRC_SEEDS); do \
	  signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only drc --seed $$seed --out $(BUILD)/signoff/drc_seed$$seed \
	    > $(BUILD)/signoff/drc_seed$$seed.log 2>&1 & \
	done; wait

drc-windows:
	$(LAYOUT_PYTHON) -B scripts/drc_windows.py --out runs/drc-draws.txt --run default=$(BUILD)/signoff/full/drc \
	  $(foreach seed,$(DRC_SEEDS),seed$(seed)=$(BUILD)/signoff/drc_seed$(seed)/drc)

ci:
	scripts/ci_steps.sh $(CI_STEPS)

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

VIEWS_DIR    ?= $(BUILD)/views
VIEWS_FROM   ?= $(FINAL_DIR)
VIEW_CORNERS := ss tt ff
LIB_TT       := $(call cell_libs,TT)

.PHONY: views

# Each corner is written in a session of its own. A folder other than the
# flow's own final stage is taken as it stands.
views: $(if $(filter $(FINAL_DIR),$(VIEWS_FROM)),final)
	@mkdir -p $(VIEWS_DIR)
	@for corner in $(VIEW_CORNERS); do \
	  case $$corner in ss) libs="$(LIB_SS)" ;; tt) libs="$(LIB_TT)" ;; ff) libs="$(LIB_FF)" ;; esac; \
	  echo "views $$corner: $(VIEWS_DIR)/views_$$corner.log"; \
	  $(FLOW_ENV) VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEWS_DIR=$(VIEWS_DIR) \
	    VIEWS_DB=$(VIEWS_FROM)/gaida_dnc.odb VIEWS_SPEF=$(VIEWS_FROM)/gaida_dnc.spef \
	    $(call layout,flow/views.tcl,$(VIEWS_DIR)/views_$$corner.log) || $(call fail_log,$(VIEWS_DIR)/views_$$corner.log); \
	done
	@cp $(VIEWS_FROM)/gaida_dnc.gds $(VIEWS_FROM)/gaida_dnc.v $(VIEWS_FROM)/gaida_dnc.spef $(VIEWS_DIR)/
	@$(MAKE) --no-print-directory check-view-pins VIEWS_DIR=$(VIEWS_DIR)
