# ---------------------------------------------------------------------------
# bench.mk  Lint, model self-test and bench runs of ECO 1
# ---------------------------------------------------------------------------

ECO1_BENCH  := $(ECO1_BUILD)/bench
ECO1_VL_DIR := $(ECO1_BENCH)/verilator
ECO1_VL_BIN := $(ECO1_VL_DIR)/$(BENCH_TOP)

# The runs start in the project's root, as sign-off runs them, so the
# bench is told where the copy's generated cases are
ECO1_DEFINES := +define+CASE_DIR='"$(ECO1_SRC)/tests/cases"'

# File lists of the copy, expanded by the shell because the copy does not
# exist yet when make reads this file
ECO1_RTL    := $$(sed 's|^|$(ECO1_SRC)/|' $(ECO1_SRC)/rtl/files.f)
ECO1_MODELS := $$(sed 's|^|$(ECO1_SRC)/|' $(ECO1_SRC)/tb/models.f)
ECO1_FILES  := $(ECO1_RTL) $(ECO1_MODELS) $(addprefix $(ECO1_SRC)/,$(BENCH_TB))

.PHONY: eco1-lint eco1-bench-model eco1-bench eco1-bench-sim

# RTL lint at every accepted size
eco1-lint: eco1-src
	for banks in 8 12 16; do \
	  $(LINT) -GDIR_BANKS=$$banks --top-module gaida_dnc $(ECO1_RTL) $(ECO1_MODELS) || exit 1; \
	done

# Reference model self-test
eco1-bench-model: eco1-src
	python3 $(ECO1_SRC)/model/ref_model.py --selftest

# Every run in Verilator
$(ECO1_VL_BIN): $(ECO1_SRC)/done
	@mkdir -p $(ECO1_VL_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps $(ECO1_DEFINES) \
	  --top-module $(BENCH_TOP) -Mdir $(ECO1_VL_DIR) -o $(BENCH_TOP) \
	  -j $(THREADS) $(ECO1_FILES) > $(ECO1_BENCH)/verilator.build.log 2>&1 \
	  || (tail -n 30 $(ECO1_BENCH)/verilator.build.log; exit 1)

eco1-bench: eco1-bench-model $(ECO1_VL_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD)"; \
	  log=$(ECO1_BENCH)/verilator.$$run.log; \
	  start=$$(date +%s.%N); \
	  $(ECO1_VL_BIN) $$args > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  $(call bench_verdict,$$log,$$run); \
	  awk "BEGIN { printf \"  %.2f s\\n\", $$end - $$start }"; \
	done; \
	exit $$failed

# Every run in the simulator
eco1-bench-sim: eco1-bench-model
	@mkdir -p $(ECO1_BENCH)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD)"; \
	  log=$(ECO1_BENCH)/sim.$$run.log; \
	  $(SIM) $(SIM_OPTS) $(ECO1_DEFINES) --top $(BENCH_TOP) $(ECO1_FILES) $$args \
	    > $$log 2>&1; \
	  $(call bench_verdict,$$log,$$run); \
	done; \
	exit $$failed

# The AHB side's outputs during hresetn from random start states. The unit
# bench runs once for each seed, and every register of the reset tree and
# the AHB slave starts from a value drawn from that seed.
ECO1_HRESET       := $(ECO1_BENCH)/hreset
ECO1_HRESET_SEEDS ?= 1000
ECO1_HRESET_FILES := rtl/dnc_pkg.sv rtl/cg_reg.sv rtl/sync_2ff.sv rtl/rst_tree.sv rtl/ahb_slave.sv \
                     tb/unit/periph_hreset_tb.sv

.PHONY: eco1-hreset eco1-unit

eco1-hreset: eco1-src
	@rm -rf $(ECO1_HRESET)
	@mkdir -p $(ECO1_HRESET)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --x-initial unique --x-assign unique \
	  --top-module periph_hreset_tb -Mdir $(ECO1_HRESET)/obj -o periph_hreset_tb \
	  $(addprefix $(ECO1_SRC)/,$(ECO1_HRESET_FILES)) > $(ECO1_HRESET)/build.log 2>&1 \
	  || (tail -n 30 $(ECO1_HRESET)/build.log; exit 1)
	@failed=0; \
	for seed in $$(seq 1 $(ECO1_HRESET_SEEDS)); do \
	  log=$(ECO1_HRESET)/seed$$seed.log; \
	  if $(ECO1_HRESET)/obj/periph_hreset_tb +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1 \
	     && grep -q '^PASS periph_hreset_tb' $$log; then rm $$log; \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "hresetn from random starts: $$failed of $(ECO1_HRESET_SEEDS) seeds failed (logs of the failed seeds in $(ECO1_HRESET))"; \
	[ $$failed = 0 ]

# The periphery's unit benches and lint in the copy, whose ports the patch
# changes
eco1-unit: eco1-src
	@$(MAKE) --no-print-directory -C $(ECO1_SRC) unit-periph BUILD=$(abspath $(ECO1_BUILD))/unit THREADS=$(THREADS)
