# ----------------------------------------------------------------------------
# disp.mk  Unit tests of dispatch and send
# ----------------------------------------------------------------------------

DISP_BUILD  := $(BUILD)/disp
DISP_COMMON := rtl/dnc_pkg.sv rtl/cg_reg.sv

DISP_DISPATCH_FILES := $(DISP_COMMON) rtl/sram_jump.sv rtl/dispatch.sv tb/macros/fakeram7_256x32.sv \
                       tb/unit/disp_dispatch_bench.sv tb/unit/disp_dispatch_tb.sv
DISP_SEND_FILES     := $(DISP_COMMON) rtl/send.sv tb/unit/disp_send_tb.sv

.PHONY: unit-disp

# The dispatch bench loads the committed jump-table image, so that image is
# checked against its source first. A bench passes only with a clean exit
# and its PASS line.
unit-disp: ucode-check
	mkdir -p $(DISP_BUILD)
	$(SIM) $(SIM_OPTS) $(DISP_DISPATCH_FILES) > $(DISP_BUILD)/dispatch.log 2>&1 || { cat $(DISP_BUILD)/dispatch.log; exit 1; }
	grep -q "^PASS disp_dispatch_tb" $(DISP_BUILD)/dispatch.log || { cat $(DISP_BUILD)/dispatch.log; exit 1; }
	$(SIM) $(SIM_OPTS) $(DISP_SEND_FILES) > $(DISP_BUILD)/send.log 2>&1 || { cat $(DISP_BUILD)/send.log; exit 1; }
	grep -q "^PASS disp_send_tb" $(DISP_BUILD)/send.log || { cat $(DISP_BUILD)/send.log; exit 1; }
	@echo "PASS unit-disp"
