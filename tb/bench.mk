# ---------------------------------------------------------------------------
# bench.mk  Top-level testbench runs in the simulator and Verilator
# ---------------------------------------------------------------------------

BENCH_BUILD  := $(BUILD)/bench
BENCH_TOP    := gaida_dnc_tb
BENCH_PERIOD := 0.8333
BENCH_TB     := tb/gaida_dnc_tb_pkg.sv tb/gaida_dnc_tb.sv tb/gaida_dnc_probes.sv
BENCH_FILES  := $(RTL_FILES) $(MODEL_FILES) $(BENCH_TB)
BENCH_DATA   := microcode/jump_table.hex microcode/store.hex \
                $(wildcard tests/cases/*.hex)

# Each run is named by its plusargs, commas standing for spaces
BENCH_RUNS   := test=workload \
                test=workload,mem_latency=80 \
                test=directed \
                test=stress \
                test=reset_core \
                test=fabric

BENCH_VL_DIR := $(BENCH_BUILD)/verilator
BENCH_VL_BIN := $(BENCH_VL_DIR)/$(BENCH_TOP)

# A run passes when its last line, the simulator's own report aside, is
# BENCH PASS and no line says BENCH FAIL
define bench_verdict
  last=$$(grep -v '^- ' $(1) | tail -n 1); \
  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1); then \
    echo "PASS $(2)"; \
  else \
    echo "FAIL $(2) (see $(1))"; failed=1; \
  fi
endef

.PHONY: bench bench-verilator bench-cases bench-model

# Reference model self-test
bench-model:
	python3 model/ref_model.py --selftest

# Generated inputs, committed with their generators
bench-cases:
	python3 tests/gen_load.py
	python3 tests/gen_cases.py --list
	python3 tests/gen_model_cases.py --list

# Every run in the simulator
bench: bench-model
	@mkdir -p $(BENCH_BUILD)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD)"; \
	  log=$(BENCH_BUILD)/sim.$$run.log; \
	  $(SIM) $(SIM_OPTS) --top $(BENCH_TOP) $(BENCH_FILES) $$args \
	    > $$log 2>&1; \
	  $(call bench_verdict,$$log,$$run); \
	done; \
	exit $$failed

# Every run in Verilator, as sign-off builds and runs it
$(BENCH_VL_BIN): $(BENCH_FILES)
	@mkdir -p $(BENCH_VL_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_VL_DIR) -o $(BENCH_TOP) \
	  -j $(THREADS) $(BENCH_FILES) > $(BENCH_BUILD)/verilator.build.log 2>&1 \
	  || (tail -n 30 $(BENCH_BUILD)/verilator.build.log; exit 1)

bench-verilator: bench-model $(BENCH_VL_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD)"; \
	  log=$(BENCH_BUILD)/verilator.$$run.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_VL_BIN) $$args > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  $(call bench_verdict,$$log,$$run); \
	  awk "BEGIN { printf \"  %.2f s\\n\", $$end - $$start }"; \
	done; \
	exit $$failed
