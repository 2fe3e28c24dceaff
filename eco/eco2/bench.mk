# ---------------------------------------------------------------------------
# bench.mk  Lint, self-test, bench and unit runs of ECO 2
# ---------------------------------------------------------------------------

MECO_BENCH   := $(MECO_BUILD)/bench
MECO_DEFINES := +define+CASE_DIR='"$(MECO_SRC)/tests/cases"'

# File lists of the copy, expanded by the shell because the copy does not
# exist yet when make reads this file
MECO_RTL     := $$(sed 's|^|$(MECO_SRC)/|' $(MECO_SRC)/rtl/files.f)
MECO_MODELS  := $$(sed 's|^|$(MECO_SRC)/|' $(MECO_SRC)/tb/models.f)
MECO_TB      := $(addprefix $(MECO_SRC)/,$(BENCH_TB))
MECO_TB_BARE := $(filter-out %/gaida_dnc_probes.sv,$(MECO_TB))

# $(call meco_build,FOLDER,RTL FILES,BENCH FILES): one Verilator bench
define meco_build
	@rm -rf $(1)
	@mkdir -p $(1)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps $(MECO_DEFINES) \
	  --top-module $(BENCH_TOP) -Mdir $(1)/obj -o $(BENCH_TOP) \
	  -j $(THREADS) $(2) $(MECO_MODELS) $(3) > $(1)/build.log 2>&1 \
	  || (tail -n 30 $(1)/build.log; exit 1)
endef

# $(call meco_runs,FOLDER,RUNS): every run of the list, with its verdict
define meco_runs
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

.PHONY: meco-lint meco-bench-model meco-bench meco-bench-noprobe meco-bench-old meco-unit

# RTL lint at every accepted size
meco-lint: meco-src
	for banks in 8 12 16; do \
	  $(LINT) -GDIR_BANKS=$$banks --top-module gaida_dnc $(MECO_RTL) $(MECO_MODELS) || exit 1; \
	done

# Reference model self-test
meco-bench-model: meco-src
	python3 $(MECO_SRC)/model/ref_model.py --selftest

# ---------------------------------------------------------------------------
# Bench runs
# ---------------------------------------------------------------------------

# Every run in Verilator with the probes bound
$(MECO_BENCH)/verilator/obj/$(BENCH_TOP): $(MECO_SRC)/done
	$(call meco_build,$(MECO_BENCH)/verilator,$(MECO_RTL),$(MECO_TB))

meco-bench: meco-bench-model $(MECO_BENCH)/verilator/obj/$(BENCH_TOP)
	$(call meco_runs,$(MECO_BENCH)/verilator,$(BENCH_RUNS))

# The bench as sign-off builds it, from the package and the bench alone,
# so that no probe is bound
$(MECO_BENCH)/noprobe/obj/$(BENCH_TOP): $(MECO_SRC)/done
	$(call meco_build,$(MECO_BENCH)/noprobe,$(MECO_RTL),$(MECO_TB_BARE))

meco-bench-noprobe: meco-bench-model $(MECO_BENCH)/noprobe/obj/$(BENCH_TOP)
	$(call meco_runs,$(MECO_BENCH)/noprobe,$(BENCH_RUNS))

# The ECO 2 bench and cases on the release 2.0 RTL, which is ECO 1's. Every
# new case except the guard must fail there, and the guard must pass. The
# first failing line of each case is printed.
MECO_OLD_RTL   ?= $(ECO1_SRC)/rtl
MECO_OLD_FAIL  := err_log two banks|err_log two banks at once|err_log both ways|err_log three banks|err_log clear two banks
MECO_OLD_PASS  := err_log one error

meco-bench-old: meco-src
	$(call meco_build,$(MECO_BENCH)/old,$$(sed 's|^rtl/|$(MECO_OLD_RTL)/|' $(MECO_SRC)/rtl/files.f),$(MECO_TB))
	-@$(MECO_BENCH)/old/obj/$(BENCH_TOP) +test=directed +period_ns=$(BENCH_PERIOD) > $(MECO_BENCH)/old/directed.log 2>&1
	@log=$(MECO_BENCH)/old/directed.log; failed=0; \
	echo "$(MECO_OLD_FAIL)" | tr '|' '\n' > $(MECO_BENCH)/old/cases.txt; \
	while read -r title; do \
	  if grep -qx "$$title: FAIL, [0-9]* errors" $$log; then \
	    echo "fails as it must: $$title"; \
	    grep -m 1 "^ERROR cycle [0-9]* ($$title): " $$log; \
	  else \
	    echo "does not fail: $$title"; failed=1; \
	  fi; \
	done < $(MECO_BENCH)/old/cases.txt; \
	if grep -qx "$(MECO_OLD_PASS): pass" $$log; then \
	  echo "passes as it must: $(MECO_OLD_PASS)"; \
	else \
	  echo "does not pass: $(MECO_OLD_PASS)"; failed=1; \
	fi; \
	exit $$failed

# ---------------------------------------------------------------------------
# Unit benches
# ---------------------------------------------------------------------------

# The directory and periphery unit benches and lint in the copy, whose
# ports the patch changes
meco-unit: meco-src
	@$(MAKE) --no-print-directory -C $(MECO_SRC) unit-dir unit-periph BUILD=$(abspath $(MECO_BUILD))/unit THREADS=$(THREADS)
