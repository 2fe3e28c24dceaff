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
-include flow/eco2/eco2.mk

clean:
	rm -rf $(BUILD)/*

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# Steps joined by '+' run side by side. The release 2.0 layout runs to its
# final database with its early sign-off and floorplan checks, and ECO 2's
# layout stage on it; the 1.0 layout is built for ECO 1, and the hashes of
# all three release DEFs are compared by make signoff.
CI_STEPS := lint ucode-check unit-dir+unit-disp+unit-issue+unit-periph \
            bench-model bench-verilator signoff-bench+final+v2-place \
            signoff-v2-early+v2-flow-check+meco+checks \
            eco1-lint eco1-bench-model+eco1-bench+eco1-unit+eco1-hreset signoff-eco1-bench+eco1+signoff-v2-design \
            meco-lint meco-bench-model+meco-bench+meco-unit+signoff-meco-bench

SIGNOFF_CONFIG := signoff/gaida_dnc.toml
SIGNOFF_ECO1   := signoff/gaida_dnc_eco1.toml
SIGNOFF_V2     := signoff/gaida_dnc_v2.toml
SIGNOFF_ECO2   := signoff/gaida_dnc_eco2.toml

# Cores for the sign-off of the sources, whose runs do not depend on the
# layout's pinned thread count
SIGNOFF_JOBS   ?= $(THREADS)

.PHONY: unit signoff-bench signoff-eco1-bench signoff-early signoff release drc-draws drc-windows

unit: unit-dir unit-disp unit-issue unit-periph

# Sign-off of the sources: lock, design, the bench, its coverage and mutants
signoff-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

# The same for the patched sources of ECO 1 and ECO 2
signoff-eco1-bench: eco1-src
	signoff run $(SIGNOFF_ECO1) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/eco1_bench

signoff-meco-bench: meco-src
	signoff run $(SIGNOFF_ECO2) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/eco2_bench

# Constraints and taps of the placed layout, before routing
signoff-early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# Release 2.1: the 1.0, 1.1 and 2.0 layouts built again and compared with
# the hashes of their release runs, ECO 2 on the 2.0 layout, then the whole
# sign-off of 2.1 and the project's own checks on it. SIGNOFF_FLAGS=--record
# writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

.PHONY: signoff-all signoff-v2-early signoff-v2-design signoff-meco-bench

signoff: final eco1 eco1-src v2 meco meco-src meco-synth
	@mkdir -p $(BUILD)/signoff
	@$(MAKE) --no-print-directory check-release-hashes; hashes=$$?; \
	 echo "sign-off: $(BUILD)/signoff/eco2.log"; \
	 signoff run $(SIGNOFF_ECO2) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/eco2 \
	    > $(BUILD)/signoff/eco2.log 2>&1; run=$$?; \
	 tail -n 2 $(BUILD)/signoff/eco2.log; [ $$hashes = 0 ] && [ $$run = 0 ]
	$(MAKE) --no-print-directory meco-checks

# The whole sign-offs of releases 2.0, 1.1 and 1.0 as well, one after the
# other (two runs side by side need more than this machine's 47 GB), each
# followed by its own checks
signoff-all: signoff
	@signoff run $(SIGNOFF_V2) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/v2 \
	    > $(BUILD)/signoff/v2.log 2>&1; three=$$?; \
	 signoff run $(SIGNOFF_ECO1) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/eco1 \
	    > $(BUILD)/signoff/eco1.log 2>&1; two=$$?; \
	 signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full \
	    > $(BUILD)/signoff/full.log 2>&1; one=$$?; \
	 tail -n 2 $(BUILD)/signoff/v2.log $(BUILD)/signoff/eco1.log $(BUILD)/signoff/full.log; \
	 [ $$one = 0 ] && [ $$two = 0 ] && [ $$three = 0 ]
	$(MAKE) --no-print-directory v2-checks
	$(MAKE) --no-print-directory checks
	$(MAKE) --no-print-directory eco1-checks

# Constraints and taps of the release 2.0 placement, and its sources
signoff-v2-early: v2-place
	signoff run $(SIGNOFF_V2) -j $(SIGNOFF_JOBS) --early $(V2_PLACE)/placed.def --out $(BUILD)/signoff/v2_early

signoff-v2-design: eco1-src
	signoff run $(SIGNOFF_V2) -j $(SIGNOFF_JOBS) --only lock,design --out $(BUILD)/signoff/v2_design

# The release bars on release 2.1, then the hand-off views and reports
# from its database, titled run eco2, and its LEF against release 2.0's pin
# by pin. Run it after make signoff, not beside it: two sign-off runs side
# by side need more than this machine's 47 GB.
release: meco v2
	signoff run $(SIGNOFF_ECO2) -j $(SIGNOFF_JOBS) --release --out $(BUILD)/signoff/release
	$(MAKE) --no-print-directory views e2 e3 drawing RUN_NAME=eco2 VIEWS_FROM=$(MECO_FINAL) CHECK_FINAL=$(MECO_FINAL) \
	    CHECK_BUILD=$(MECO_BUILD)/checks
	$(MAKE) --no-print-directory $(V2_BUILD)/views/gaida_dnc.lef
	$(PYTHON) flow/eco2/lef_pins.py --old $(V2_BUILD)/views/gaida_dnc.lef --new $(BUILD)/views/gaida_dnc.lef \
	    --report $(MECO_BUILD)/checks/lef_pins.txt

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
