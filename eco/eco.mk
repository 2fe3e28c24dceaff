# --------------------------------------------------------------------------
# eco.mk   Functional ECO 1 on the release 1.0 layout
# --------------------------------------------------------------------------

# The change stands as patches in eco/eco1, applied in name order to a
# copy of the project under the build folder. Nothing in the checkout is
# patched. The copy is rebuilt when a patch or a copied source changes.

ECO1_BUILD   := $(BUILD)/eco1
ECO1_SRC     := $(ECO1_BUILD)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_COPIED  := $(shell find rtl tb model tests microcode tools flow scripts constraints -type f 2>/dev/null) \
                Makefile design.json

.PHONY: eco1-src

eco1-src: $(ECO1_SRC)/done

$(ECO1_BUILD)/src.sha: $(ECO1_PATCHES) $(ECO1_COPIED) eco/eco.mk FORCE
	$(call stamp, $(ECO1_PATCHES))

# Generated cases are written again from the patched reference model.
$(ECO1_SRC)/done: $(ECO1_BUILD)/src.sha
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@tar cf - $(ECO1_COPIED) | tar xf - -C $(ECO1_SRC)
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -s -p1 -d $(ECO1_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@cd $(ECO1_SRC) && python3 tests/gen_cases.py > /dev/null && python3 tests/gen_model_cases.py > /dev/null
	@touch $@

-include $(wildcard eco/eco1/*.mk)

# --------------------------------------------------------------------------
# Synthesis of the patched RTL, with the 1.0 synthesis script and settings
# --------------------------------------------------------------------------

ECO1_WORK    := $(abspath $(ECO1_BUILD))/work
ECO1_SYNTH   := $(ECO1_WORK)/flow/synth/gaida_dnc.v

.PHONY: eco1-synth

eco1-synth: eco1-src
	@$(MAKE) --no-print-directory -C $(ECO1_SRC) synth BUILD=$(ECO1_WORK) THREADS=$(THREADS)

$(ECO1_SYNTH): eco1-synth ;

# --------------------------------------------------------------------------
# Changed cones
# --------------------------------------------------------------------------

ECO1_START   := $(FINAL_DIR)/gaida_dnc.odb
ECO1_CONES   := $(ECO1_BUILD)/cones
ECO1_EDITS   := $(ECO1_CONES)/edits.tcl
ECO1_ROUND1  := $(ECO1_BUILD)/round1
ECO1_ROUND2  := $(ECO1_BUILD)/round2
ECO1_FINAL   := $(ECO1_BUILD)/final
SEQ_SS       := $(filter %SEQ_LVT_SS_nldm_220123.lib %SEQ_RVT_SS_nldm_220123.lib %SEQ_SLVT_SS_nldm_220123.lib,$(LIB_SS))

.PHONY: eco1-cones eco1-round1 eco1-round2 eco1-final eco1

$(ECO1_CONES)/inputs.sha: $(SYNTH_NETLIST) $(ECO1_SYNTH) flow/eco_cones.py $(LIB_SS) $(MACRO_LEF) FORCE
	$(call stamp, $(LIB_SS) $(MACRO_LEF))

$(ECO1_EDITS): $(ECO1_CONES)/inputs.sha
	@echo "eco1 cones: $(ECO1_CONES)/cones.txt"
	@$(PYTHON) flow/eco_cones.py --old $(SYNTH_NETLIST) --new $(ECO1_SYNTH) --lib $(LIB_SS) --lef $(MACRO_LEF) \
	    --edits $@.new --report $(ECO1_CONES)/cones.txt --json $(ECO1_CONES)/cones.json > $(ECO1_CONES)/cones.log 2>&1 \
	    || $(call fail_log,$(ECO1_CONES)/cones.log)
	@mv $@.new $@

eco1-cones: $(ECO1_EDITS)

# --------------------------------------------------------------------------
# Layout: two rounds on the released database, then the final views
# --------------------------------------------------------------------------

# The first round copies the cones in, places the new cells with every
# cell of the released layout held, and repairs and routes the touched
# nets. The second repairs hold and slew again on the extracted wires of
# the first.
$(ECO1_ROUND1)/inputs.sha: $(ECO1_START) $(FINAL_DEF) $(ECO1_EDITS) flow/eco_apply.tcl flow/setup.tcl flow/eco_round.tcl \
        flow/timing_report.tcl $(SDC_FILES) FORCE
	$(call stamp, $(ROUTE_SETTINGS) $(PORT_BUFFER) $(FLOW_ENV) $(TOOL_VERSIONS))

$(ECO1_ROUND1)/done: $(ECO1_ROUND1)/inputs.sha
	@rm -f $@
	@echo "eco1 round 1: $(ECO1_ROUND1)/eco.log"
	@$(FLOW_ENV) $(ROUTE_SETTINGS) ROUTE_DB=$(ECO1_START) ECO_DIR=$(ECO1_ROUND1) ECO_EDITS=flow/eco_apply.tcl \
	    ECO_CONES=$(ECO1_EDITS) ECO_START_DEF=$(FINAL_DEF) PORT_BUFFER=$(PORT_BUFFER) \
	    $(call layout,flow/eco_round.tcl,$(ECO1_ROUND1)/eco.log) || $(call fail_log,$(ECO1_ROUND1)/eco.log)
	@touch $@

$(ECO1_ROUND1)/eco.odb: $(ECO1_ROUND1)/done ;

$(ECO1_ROUND2)/inputs.sha: $(ECO1_ROUND1)/eco.odb $(FINAL_DEF) flow/setup.tcl flow/eco_round.tcl flow/timing_report.tcl $(SDC_FILES) FORCE
	$(call stamp, $(ROUTE_SETTINGS) $(PORT_BUFFER) $(FLOW_ENV) $(TOOL_VERSIONS))

$(ECO1_ROUND2)/done: $(ECO1_ROUND2)/inputs.sha
	@rm -f $@
	@echo "eco1 round 2: $(ECO1_ROUND2)/eco.log"
	@$(FLOW_ENV) $(ROUTE_SETTINGS) ROUTE_DB=$(ECO1_ROUND1)/eco.odb ECO_DIR=$(ECO1_ROUND2) ECO_START_DEF=$(FINAL_DEF) \
	    PORT_BUFFER=$(PORT_BUFFER) \
	    $(call layout,flow/eco_round.tcl,$(ECO1_ROUND2)/eco.log) || $(call fail_log,$(ECO1_ROUND2)/eco.log)
	@touch $@

$(ECO1_ROUND2)/eco.odb: $(ECO1_ROUND2)/done ;

$(ECO1_FINAL)/inputs.sha: $(ECO1_ROUND2)/eco.odb flow/setup.tcl flow/final.tcl flow/timing_report.tcl flow/clock_report.tcl \
        flow/gds_merge.py flow/picture.tcl flow/eco_picture.tcl $(SDC_FILES) FORCE
	$(call stamp, $(FINAL_SETTINGS) $(CELL_GDS) $(MACROS) $(FLOW_ENV) $(TOOL_VERSIONS))

$(ECO1_FINAL)/done: $(ECO1_FINAL)/inputs.sha
	@rm -f $@
	@echo "eco1 final: $(ECO1_FINAL)/final.log"
	@$(FLOW_ENV) $(FINAL_SETTINGS) ROUTE_DB=$(ECO1_ROUND2)/eco.odb FINAL_DIR=$(ECO1_FINAL) \
	    $(call layout,flow/final.tcl,$(ECO1_FINAL)/final.log) || $(call fail_log,$(ECO1_FINAL)/final.log)
	@echo "eco1 stream: $(ECO1_FINAL)/stream.log"
	@$(call stream,flow/gds_merge.py,-rd tech=$(LAYOUT_TECH) -rd lefs='$(abspath $(LEF_ALL))' -rd gds='$(CELL_GDS)' \
	    -rd macros='$(MACROS)' -rd design=$(abspath $(ECO1_FINAL)/gaida_dnc.def) \
	    -rd out=$(abspath $(ECO1_FINAL)/gaida_dnc.gds),$(ECO1_FINAL)/stream.log) || $(call fail_log,$(ECO1_FINAL)/stream.log)
	@test -s $(ECO1_FINAL)/gaida_dnc.gds || $(call fail_log,$(ECO1_FINAL)/stream.log)
	@$(FLOW_ENV) PICTURE_DEF=$(ECO1_FINAL)/gaida_dnc.def PICTURE_PNG=$(ECO1_FINAL)/gaida_dnc.png \
	    $(call picture,flow/picture.tcl,$(ECO1_FINAL)/picture.log) || $(call fail_log,$(ECO1_FINAL)/picture.log)
	@$(FLOW_ENV) PICTURE_DEF=$(ECO1_FINAL)/gaida_dnc.def PICTURE_PNG=$(ECO1_FINAL)/eco1_cells.png PICTURE_CELLS='eco1_*' \
	    $(call picture,flow/eco_picture.tcl,$(ECO1_FINAL)/eco_picture.log) || $(call fail_log,$(ECO1_FINAL)/eco_picture.log)
	@touch $@

eco1-round1: $(ECO1_ROUND1)/done
eco1-round2: $(ECO1_ROUND2)/done
eco1-final: $(ECO1_FINAL)/done
eco1: eco1-final

# --------------------------------------------------------------------------
# The project's own checks on ECO 1
# --------------------------------------------------------------------------

# The checks run in the patched copy, so that the reset and equivalence
# checks read the patched RTL. The new register joins its chain right
# after the register that it was placed beside.
#
# The ECO's netlist is proved equal to the patched RTL in two steps: the
# patched synthesized netlist against the patched RTL, then the ECO's
# netlist against the patched synthesized netlist, guided by the stages of
# both syntheses (the ECO's netlist is the 1.0 netlist with the patched
# cones). The direct proof of the ECO's netlist against the RTL found no
# partner for 5,003 of the reference's registers and gave no answer within
# its hour (run eco1).
ECO1_CHAINS  := $(ECO1_BUILD)/chains.tsv

$(ECO1_CHAINS): $(CTS_DIR)/done $(ECO1_EDITS) flow/eco_chains.py
	@$(PYTHON) flow/eco_chains.py --order $(CTS_DIR)/chains.tsv --edits $(ECO1_EDITS) --out $@

.PHONY: eco1-checks

eco1-checks: eco1 eco1-src $(ECO1_CHAINS)
	@$(MAKE) --no-print-directory -C $(ECO1_SRC) checks BUILD=$(ECO1_WORK) THREADS=$(THREADS) RUN_NAME=eco1 \
	    CHECK_BUILD=$(abspath $(ECO1_BUILD))/checks CHECK_FINAL=$(abspath $(ECO1_FINAL)) \
	    CHECK_CHAINS=$(abspath $(ECO1_CHAINS)) EQUIV_NETLIST=$(ECO1_SYNTH)
	@$(MAKE) --no-print-directory -C $(ECO1_SRC) check-equiv BUILD=$(ECO1_WORK) THREADS=$(THREADS) \
	    CHECK_BUILD=$(abspath $(ECO1_BUILD))/checks EQUIV_DIR=$(abspath $(ECO1_BUILD))/checks/equiv_final \
	    EQUIV_NETLIST=$(abspath $(ECO1_FINAL))/gaida_dnc.v EQUIV_GOLDEN=$(ECO1_SYNTH) \
	    EQUIV_HINTS="$(ECO1_WORK)/flow/synth/stages $(abspath $(SYNTH_DIR))/stages"

# Worst paths through the cells of the patch, at SS and FF
.PHONY: eco1-paths

eco1-paths: eco1
	@mkdir -p $(ECO1_BUILD)/paths
	@for corner in ss ff; do \
	  $(TIMER_ENV) LIB_FF="$(LIB_FF)" CHECK_NETLIST=$(ECO1_FINAL)/gaida_dnc.v CHECK_SPEF=$(ECO1_FINAL)/gaida_dnc.spef \
	    CHECK_CORNER=$$corner CHECK_CELLS='eco1_*' CHECK_REPORT=$(ECO1_BUILD)/paths/$$corner.txt \
	    $(TIMER) scripts/eco_paths.tcl > $(ECO1_BUILD)/paths/timer_$$corner.log 2>&1 \
	    || { tail -20 $(ECO1_BUILD)/paths/timer_$$corner.log; exit 1; }; \
	  grep -E '^ +-?[0-9.]+ ps  |^(setup|hold) paths|cells, ' $(ECO1_BUILD)/paths/$$corner.txt; \
	done
