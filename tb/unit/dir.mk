# ---------------------------------------------------------------------------
# dir.mk  Unit benches and lint of the directory units
# ---------------------------------------------------------------------------

DIR_BUILD := $(BUILD)/dir

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

DIR_BASE := rtl/dnc_pkg.sv rtl/cg_reg.sv
DIR_CODE := rtl/secded_pkg.sv rtl/secded_enc.sv rtl/secded_dec.sv
DIR_BANK := rtl/sram_dir_way.sv tb/macros/fakeram_256x64.sv rtl/dir_bank.sv
DIR_RTL  := $(DIR_BASE) $(DIR_CODE) $(DIR_BANK) rtl/dir_xbar.sv
DIR_REF  := tb/unit/dir_ref_pkg.sv

DIR_secded := $(DIR_BASE) $(DIR_CODE) $(DIR_REF) tb/unit/dir_secded_tb.sv
DIR_bank   := $(DIR_BASE) $(DIR_CODE) $(DIR_BANK) $(DIR_REF) tb/unit/dir_bank_tb.sv
DIR_bank12 := $(DIR_bank) tb/unit/dir_bank12_tb.sv
DIR_bank8  := $(DIR_bank) tb/unit/dir_bank8_tb.sv
DIR_xbar   := $(DIR_RTL) $(DIR_REF) tb/unit/dir_xbar_tb.sv
DIR_xbar12 := $(DIR_xbar) tb/unit/dir_xbar12_tb.sv
DIR_xbar8  := $(DIR_xbar) tb/unit/dir_xbar8_tb.sv

DIR_BENCHES := secded bank bank12 bank8 xbar xbar12 xbar8

.PHONY: unit-dir lint-dir

# ---------------------------------------------------------------------------
# Unit benches
# ---------------------------------------------------------------------------

# Each bench prints PASS or FAIL and exits nonzero on a failure. A bench
# passes only when its log holds its PASS line.
unit-dir: lint-dir $(addprefix dir-bench-,$(DIR_BENCHES))

dir-bench-%:
	$(if $(sim_bench),,$(error tools/sim.mk defines no sim_bench))
	@mkdir -p $(DIR_BUILD)
	$(call sim_bench,dir_$*_tb,$(DIR_$*),$(DIR_BUILD)/$*.log) || { tail -20 $(DIR_BUILD)/$*.log; exit 1; }
	@grep "^PASS dir_" $(DIR_BUILD)/$*.log || { tail -20 $(DIR_BUILD)/$*.log; exit 1; }

# ---------------------------------------------------------------------------
# Lint
# ---------------------------------------------------------------------------

# The hub at every accepted size, and the first and last bank of each
lint-dir:
	for unit in secded_enc secded_dec sram_dir_way; do \
	  $(LINT) --top-module $$unit $(DIR_RTL) || exit 1; \
	done
	for banks in 8 12 16; do \
	  $(LINT) -GDIR_BANKS=$$banks --top-module dir_xbar $(DIR_RTL) || exit 1; \
	  for bank in 0 $$((banks - 1)); do \
	    $(LINT) -GDIR_BANKS=$$banks -GBANK=$$bank --top-module dir_bank $(DIR_RTL) || exit 1; \
	  done; \
	done
