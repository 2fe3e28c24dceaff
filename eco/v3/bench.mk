# ---------------------------------------------------------------------------
# bench.mk  Lint, self-test, bench and unit runs of the release 3.0 sources
# ---------------------------------------------------------------------------

V3_BENCH   := $(V3_BUILD)/bench
V3_DEFINES := +define+CASE_DIR='"$(V3_SRC)/tests/cases"'

# File lists of the copy, expanded by the shell because the copy does not
# exist yet when make reads this file
V3_RTL     := $$(sed 's|^|$(V3_SRC)/|' $(V3_SRC)/rtl/files.f)
V3_MODELS  := $$(sed 's|^|$(V3_SRC)/|' $(V3_SRC)/tb/models.f)
V3_TB      := $(addprefix $(V3_SRC)/,$(BENCH_TB))
V3_TB_BARE := $(filter-out %/gaida_dnc_probes.sv,$(V3_TB))

# $(call v3_build,FOLDER,RTL FILES,BENCH FILES): one Verilator bench
define v3_build
	@rm -rf $(1)
	@mkdir -p $(1)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps $(V3_DEFINES) \
	  --top-module $(BENCH_TOP) -Mdir $(1)/obj -o $(BENCH_TOP) \
	  -j $(THREADS) $(2) $(V3_MODELS) $(3) > $(1)/build.log 2>&1 \
	  || (tail -n 30 $(1)/build.log; exit 1)
endef

# $(call v3_runs,FOLDER,RUNS): every run of the list, with its verdict
define v3_runs
	@failed=0; \
	for run in $(2); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD)"; \
	  log=$(1)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(1)/obj/$(BENCH_TOP) $$args > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  $(call bench_verdict,$$log,$$run); \
	  awk "BEGIN { printf \"  %.2f s\\n\", $$end - $$start }"; \
	done; \
	exit $$failed
endef

.PHONY: v3-lint v3-bench-model v3-bench v3-bench-noprobe v3-bench-old v3-unit

# RTL lint at every accepted size
v3-lint: v3-src
	for banks in 8 12 16; do \
	  $(LINT) -GDIR_BANKS=$$banks --top-module gaida_dnc $(V3_RTL) $(V3_MODELS) || exit 1; \
	done

# Reference model self-test
v3-bench-model: v3-src
	python3 $(V3_SRC)/model/ref_model.py --selftest

# ---------------------------------------------------------------------------
# Bench runs
# ---------------------------------------------------------------------------

# Every run in Verilator with the probes bound
$(V3_BENCH)/verilator/obj/$(BENCH_TOP): $(V3_SRC)/done
	$(call v3_build,$(V3_BENCH)/verilator,$(V3_RTL),$(V3_TB))

v3-bench: v3-bench-model $(V3_BENCH)/verilator/obj/$(BENCH_TOP)
	$(call v3_runs,$(V3_BENCH)/verilator,$(BENCH_RUNS))

# The bench as sign-off builds it, from the package and the bench alone,
# so that no probe is bound
$(V3_BENCH)/noprobe/obj/$(BENCH_TOP): $(V3_SRC)/done
	$(call v3_build,$(V3_BENCH)/noprobe,$(V3_RTL),$(V3_TB_BARE))

v3-bench-noprobe: v3-bench-model $(V3_BENCH)/noprobe/obj/$(BENCH_TOP)
	$(call v3_runs,$(V3_BENCH)/noprobe,$(BENCH_RUNS))

# The release 3.0 bench and cases on the release 2.1 RTL, which is ECO 2's.
# Every new case except the guard must fail there, and the guard must pass.
# The first failing line of each case is printed. The 2.1 credit counters'
# own bound assertion stops the run at the first 16-credit case, so the run
# goes on past assertion errors.
V3_OLD_RTL   ?= $(MECO_SRC)/rtl
V3_OLD_FAIL  := core reset during a refused read|transmit credits class 0 at 16|transmit credits class 1 at 16|transmit credits data at 16|transmit credits class 0 at 255|transmit credits class 1 at 255|transmit credits data at 255
V3_OLD_PASS  := transmit credits at 15

v3-bench-old: v3-src meco-src
	$(call v3_build,$(V3_BENCH)/old,$$(sed 's|^rtl/|$(V3_OLD_RTL)/|' $(V3_SRC)/rtl/files.f),$(V3_TB))
	-@$(V3_BENCH)/old/obj/$(BENCH_TOP) +test=directed +period_ns=$(BENCH_PERIOD) +verilator+error+limit+1000 \
	  > $(V3_BENCH)/old/directed.log 2>&1
	@log=$(V3_BENCH)/old/directed.log; failed=0; \
	echo "$(V3_OLD_FAIL)" | tr '|' '\n' > $(V3_BENCH)/old/cases.txt; \
	while read -r title; do \
	  if grep -qx "$$title: FAIL, [0-9]* errors" $$log; then \
	    echo "fails as it must: $$title"; \
	    grep -m 1 "^ERROR cycle [0-9]* ($$title): " $$log; \
	  else \
	    echo "does not fail: $$title"; failed=1; \
	  fi; \
	done < $(V3_BENCH)/old/cases.txt; \
	if grep -qx "$(V3_OLD_PASS): pass" $$log; then \
	  echo "passes as it must: $(V3_OLD_PASS)"; \
	else \
	  echo "does not pass: $(V3_OLD_PASS)"; failed=1; \
	fi; \
	exit $$failed

# ---------------------------------------------------------------------------
# Unit benches
# ---------------------------------------------------------------------------

# The directory and periphery unit benches and lint in the copy, whose
# ports the patch changes
v3-unit: v3-src
	@$(MAKE) --no-print-directory -C $(V3_SRC) unit-dir unit-periph BUILD=$(abspath $(V3_BUILD))/unit THREADS=$(THREADS)

# The AHB side's outputs during hresetn from random start states, as for
# ECO 1: every register of the reset tree and the AHB slave starts from a
# value drawn from the seed.
V3_HRESET       := $(V3_BENCH)/hreset
V3_HRESET_SEEDS ?= 1000

.PHONY: v3-hreset

v3-hreset: v3-src
	@rm -rf $(V3_HRESET)
	@mkdir -p $(V3_HRESET)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --x-initial unique --x-assign unique \
	  --top-module periph_hreset_tb -Mdir $(V3_HRESET)/obj -o periph_hreset_tb \
	  $(addprefix $(V3_SRC)/,$(ECO1_HRESET_FILES)) > $(V3_HRESET)/build.log 2>&1 \
	  || (tail -n 30 $(V3_HRESET)/build.log; exit 1)
	@failed=0; \
	for seed in $$(seq 1 $(V3_HRESET_SEEDS)); do \
	  log=$(V3_HRESET)/seed$$seed.log; \
	  if $(V3_HRESET)/obj/periph_hreset_tb +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1 \
	     && grep -q '^PASS periph_hreset_tb' $$log; then rm $$log; \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "hresetn from random starts: $$failed of $(V3_HRESET_SEEDS) seeds failed (logs of the failed seeds in $(V3_HRESET))"; \
	[ $$failed = 0 ]
