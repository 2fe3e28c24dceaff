# ----------------------------------------------------------------------------
# microcode.mk  Handler images and the assembler's checks
# ----------------------------------------------------------------------------

BUILD        ?= build
PYTHON       ?= python3
UCODE_IMAGES := jump_table.hex store.hex handlers.lst handlers.json
UCODE_BUILD  := $(BUILD)/disp/ucode

.PHONY: ucode ucode-refusals ucode-check

# Regenerate the committed images and run them against the handler table
ucode: ucode-refusals
	$(PYTHON) microcode/asm.py microcode/handlers.uc -o microcode
	$(PYTHON) microcode/tests/check_handlers.py microcode

# Bad sources that the assembler must refuse
ucode-refusals:
	$(PYTHON) microcode/tests/check_refusals.py

# The committed images must equal those generated from the source
ucode-check: ucode-refusals
	rm -rf $(UCODE_BUILD)
	$(PYTHON) microcode/asm.py microcode/handlers.uc -o $(UCODE_BUILD)
	for image in $(UCODE_IMAGES); do cmp microcode/$$image $(UCODE_BUILD)/$$image || exit 1; done
	@echo "PASS committed images equal the generated ones"
	$(PYTHON) microcode/tests/check_handlers.py microcode
