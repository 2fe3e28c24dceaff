# ---------------------------------------------------------------------------
# periph.mk  Unit benches and lint of the periphery units
# ---------------------------------------------------------------------------

PERIPH_BUILD := $(BUILD)/periph

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

PERIPH_BASE  := rtl/dnc_pkg.sv rtl/cg_reg.sv rtl/sync_2ff.sv
PERIPH_LBUF  := rtl/sram_lbuf.sv tb/macros/fakeregfile_64x64.sv rtl/line_buffer.sv
PERIPH_CODE  := rtl/secded_pkg.sv rtl/secded_enc.sv rtl/secded_dec.sv
PERIPH_CROSS := rtl/rst_tree.sv rtl/ahb_slave.sv rtl/cfg_bridge.sv rtl/cfg_regs.sv

PERIPH_line_buffer := $(PERIPH_BASE) $(PERIPH_LBUF)
PERIPH_mesh_rx     := $(PERIPH_BASE) $(PERIPH_LBUF) rtl/mesh_rx.sv
PERIPH_mesh_tx     := $(PERIPH_BASE) rtl/rst_tree.sv rtl/mesh_tx.sv
PERIPH_mc_if       := $(PERIPH_BASE) $(PERIPH_LBUF) rtl/mc_if.sv
PERIPH_cfg         := $(PERIPH_BASE) $(PERIPH_CODE) $(PERIPH_CROSS)

PERIPH_BENCHES := line_buffer mesh_rx mesh_tx mc_if cfg

PERIPH_UNITS := rst_tree mesh_rx mesh_tx line_buffer mc_if ahb_slave cfg_bridge cfg_regs
PERIPH_ALL   := $(PERIPH_BASE) $(PERIPH_LBUF) $(PERIPH_CODE) $(PERIPH_CROSS) rtl/mesh_rx.sv rtl/mesh_tx.sv rtl/mc_if.sv

.PHONY: unit-periph lint-periph

# ---------------------------------------------------------------------------
# Unit benches
# ---------------------------------------------------------------------------

# Each bench prints PASS or FAIL and exits nonzero on a failure. A bench
# passes only when its log holds its PASS line.
unit-periph: lint-periph $(addprefix periph-bench-,$(PERIPH_BENCHES))

periph-bench-%:
	$(if $(sim_bench),,$(error tools/sim.mk defines no sim_bench))
	@mkdir -p $(PERIPH_BUILD)
	$(call sim_bench,periph_$*_tb,$(PERIPH_$*) tb/unit/periph_$*_tb.sv,$(PERIPH_BUILD)/$*.log) || { tail -20 $(PERIPH_BUILD)/$*.log; exit 1; }
	@grep "^PASS periph_$*_tb" $(PERIPH_BUILD)/$*.log || { tail -20 $(PERIPH_BUILD)/$*.log; exit 1; }

# ---------------------------------------------------------------------------
# Lint
# ---------------------------------------------------------------------------

lint-periph:
	for unit in $(PERIPH_UNITS); do \
	  $(LINT) --top-module $$unit $(PERIPH_ALL) || exit 1; \
	done
	for banks in 8 12 16; do \
	  for unit in rst_tree cfg_bridge cfg_regs; do \
	    $(LINT) -GDIR_BANKS=$$banks --top-module $$unit $(PERIPH_ALL) || exit 1; \
	  done; \
	done
