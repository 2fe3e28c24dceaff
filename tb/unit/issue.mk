# ---------------------------------------------------------------------------
# issue.mk  Unit benches and lint of issue and the context file
# ---------------------------------------------------------------------------

ISSUE_BUILD := $(BUILD)/issue

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

ISSUE_BASE  := rtl/dnc_pkg.sv rtl/cg_reg.sv
ISSUE_STORE := tb/macros/fakeram_256x128.sv rtl/sram_ucode.sv
ISSUE_UNIT  := rtl/issue_field.sv rtl/issue_decode.sv rtl/issue_slot.sv \
               rtl/issue_branch.sv rtl/issue.sv
ISSUE_RTL   := $(ISSUE_BASE) $(ISSUE_STORE) $(ISSUE_UNIT) rtl/context_file.sv

ISSUE_issue_tb     := $(ISSUE_RTL) tb/unit/issue_tb.sv
ISSUE_issue_ctx_tb := $(ISSUE_BASE) rtl/context_file.sv tb/unit/issue_ctx_tb.sv

ISSUE_BENCHES := issue_tb issue_ctx_tb

.PHONY: unit-issue lint-issue

# ---------------------------------------------------------------------------
# Unit benches
# ---------------------------------------------------------------------------

# Each bench runs in the four-state simulator and as a Verilator binary,
# the simulator that the sign-off bench uses. A run passes only with a
# clean exit and its PASS line.
unit-issue: lint-issue $(addprefix issue-sim-,$(ISSUE_BENCHES)) $(addprefix issue-verilate-,$(ISSUE_BENCHES))

issue-sim-%:
	$(if $(sim_bench),,$(error tools/sim.mk defines no sim_bench))
	@mkdir -p $(ISSUE_BUILD)
	$(call sim_bench,$*,$(ISSUE_$*),$(ISSUE_BUILD)/$*.log) || { tail -20 $(ISSUE_BUILD)/$*.log; exit 1; }
	@grep "^PASS $*:" $(ISSUE_BUILD)/$*.log || { tail -20 $(ISSUE_BUILD)/$*.log; exit 1; }

issue-verilate-%:
	@mkdir -p $(ISSUE_BUILD)
	verilator --binary --timing -j $(THREADS) --top-module $* --Mdir $(ISSUE_BUILD)/$*.obj -o $* \
	  $(ISSUE_$*) > $(ISSUE_BUILD)/$*.build.log 2>&1 || { tail -20 $(ISSUE_BUILD)/$*.build.log; exit 1; }
	$(ISSUE_BUILD)/$*.obj/$* > $(ISSUE_BUILD)/$*.vl.log 2>&1 || { tail -20 $(ISSUE_BUILD)/$*.vl.log; exit 1; }
	@grep "^PASS $*:" $(ISSUE_BUILD)/$*.vl.log || { tail -20 $(ISSUE_BUILD)/$*.vl.log; exit 1; }

# ---------------------------------------------------------------------------
# Lint
# ---------------------------------------------------------------------------

lint-issue:
	$(LINT) --top-module issue $(ISSUE_RTL)
	$(LINT) --top-module context_file $(ISSUE_RTL)
