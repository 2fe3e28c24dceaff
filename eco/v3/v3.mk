# --------------------------------------------------------------------------
# v3.mk   Release 3.0 sources: the release 2.1 sources with the transmit
#         credit counters and the configuration error flag mended
# --------------------------------------------------------------------------

# The change stands as patches in eco/v3, applied in name order to a copy
# of ECO 2's patched copy (the release 2.1 sources) under $(BUILD)/v3.
# Nothing in the checkout is patched. Release 3.0 is laid out anew by
# flow/v3.

V3_BUILD     := $(BUILD)/v3
V3_SRC       := $(V3_BUILD)/src
V3_PATCHES   := $(sort $(wildcard eco/v3/*.patch))

.PHONY: v3-src

v3-src: $(V3_SRC)/done

$(V3_BUILD)/src.sha: $(MECO_BUILD)/src.sha $(V3_PATCHES) eco/v3/v3.mk FORCE
	$(call stamp, $(V3_PATCHES))

# ECO 2's copy, then these patches; generated cases are written again from
# the reference model.
$(V3_SRC)/done: $(V3_BUILD)/src.sha $(MECO_SRC)/done
	@rm -rf $(V3_SRC)
	@mkdir -p $(V3_SRC)
	@cd $(MECO_SRC) && tar cf - --exclude=./done . | tar xf - -C $(abspath $(V3_SRC))
	@for patch in $(V3_PATCHES); do \
	  echo "v3: applying $$patch"; \
	  patch -s -p1 -d $(V3_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@cd $(V3_SRC) && python3 tests/gen_cases.py > /dev/null && python3 tests/gen_model_cases.py > /dev/null
	@touch $@

-include eco/v3/bench.mk

# --------------------------------------------------------------------------
# Synthesis of the patched RTL, with the 1.0 synthesis script and settings
# --------------------------------------------------------------------------

V3_WORK      := $(abspath $(V3_BUILD))/work
V3_SYNTH     := $(V3_WORK)/flow/synth/gaida_dnc.v
V3_UNITS     := $(V3_WORK)/flow/synth/units.tsv

.PHONY: v3-synth

v3-synth: v3-src
	@$(MAKE) --no-print-directory -C $(V3_SRC) synth BUILD=$(V3_WORK) THREADS=$(THREADS)

$(V3_SYNTH) $(V3_UNITS): v3-synth ;
