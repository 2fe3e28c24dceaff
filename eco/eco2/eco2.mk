# --------------------------------------------------------------------------
# eco2.mk   ECO 2 (release 2.1): ERR_LOG's more bit, made in metal only on
#           the release 2.0 layout
# --------------------------------------------------------------------------

# The change stands as patches in eco/eco2, applied in name order to a
# copy of ECO 1's patched copy under $(BUILD)/eco2. Nothing in the
# checkout is patched. Targets and variables take the prefix meco (metal
# ECO), since the 1.0 flow already has a target eco2 with ECO2_DIR and
# ECO2_DB, and release 2.0 has v2-eco2; those are left as they are.

MECO_BUILD   := $(BUILD)/eco2
MECO_SRC     := $(MECO_BUILD)/src
MECO_PATCHES := $(sort $(wildcard eco/eco2/*.patch))

.PHONY: meco-src

meco-src: $(MECO_SRC)/done

$(MECO_BUILD)/src.sha: $(ECO1_BUILD)/src.sha $(MECO_PATCHES) eco/eco2/eco2.mk FORCE
	$(call stamp, $(MECO_PATCHES))

# ECO 1's copy, then ECO 2's patches; generated cases are written again
# from the patched reference model.
$(MECO_SRC)/done: $(MECO_BUILD)/src.sha $(ECO1_SRC)/done
	@rm -rf $(MECO_SRC)
	@mkdir -p $(MECO_SRC)
	@cd $(ECO1_SRC) && tar cf - --exclude=./done . | tar xf - -C $(abspath $(MECO_SRC))
	@for patch in $(MECO_PATCHES); do \
	  echo "eco2: applying $$patch"; \
	  patch -s -p1 -d $(MECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@cd $(MECO_SRC) && python3 tests/gen_cases.py > /dev/null && python3 tests/gen_model_cases.py > /dev/null
	@touch $@

-include eco/eco2/bench.mk

# --------------------------------------------------------------------------
# Synthesis of the patched RTL, with the 1.0 synthesis script and settings
# --------------------------------------------------------------------------

MECO_WORK    := $(abspath $(MECO_BUILD))/work
MECO_SYNTH   := $(MECO_WORK)/flow/synth/gaida_dnc.v

.PHONY: meco-synth

meco-synth: meco-src
	@$(MAKE) --no-print-directory -C $(MECO_SRC) synth BUILD=$(MECO_WORK) THREADS=$(THREADS)

$(MECO_SYNTH): meco-synth ;
