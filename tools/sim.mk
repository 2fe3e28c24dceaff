# ---------------------------------------------------------------------------
# sim.mk  Simulator and linter command lines
# ---------------------------------------------------------------------------

LINT     := verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM
SIM      := poppy sim
SIM_OPTS := --threads 1

# RTL lint of the whole top at every accepted size it must build at
lint:
	for banks in 8 12 16; do \
	  $(LINT) -GDIR_BANKS=$$banks --top-module gaida_dnc $(RTL_FILES) $(MODEL_FILES) || exit 1; \
	done

# $(call sim_bench,TOP,FILES,LOG): compile and run one unit bench
sim_bench = $(SIM) $(SIM_OPTS) --top $(1) $(2) > $(3) 2>&1
