# --------------------------------------------------------------------------
# spares.mk   Spare cell check of release 2.0
# --------------------------------------------------------------------------

SPARE_DEF       ?= $(BUILD)/v2/final/gaida_dnc.def
SPARE_LIST      ?= $(BUILD)/v2/place/spares.tsv
SPARE_PLAN_JSON ?= $(BUILD)/v2/floorplan/plan.json
SPARE_CHECK_DIR ?= $(BUILD)/v2/checks/spares
SPARE_DISTANCE  ?= 30

# An ECO's list of the spares that it uses, with their nets
SPARE_USED      ?=

.PHONY: check-spares refuse-spare-floating

check-spares:
	@mkdir -p $(SPARE_CHECK_DIR)
	@test -f $(SPARE_DEF) || { echo "SPARES FAIL: no $(SPARE_DEF)"; exit 1; }
	@echo "spares: $(SPARE_DEF) against $(SPARE_LIST), report in $(SPARE_CHECK_DIR)/spares.txt"
	@$(PYTHON) scripts/spare_check.py --def $(SPARE_DEF) --lef $(CELL_LEF) --plan $(SPARE_PLAN_JSON) \
	    --spares $(SPARE_LIST) --max-distance $(SPARE_DISTANCE) --clock-tree $(if $(SPARE_USED),--used $(SPARE_USED)) \
	    --report $(SPARE_CHECK_DIR)/spares.txt

# The first inverter of cluster main_0 loses its input
SPARE_FLOAT_CELL ?= spare_main_0_0
SPARE_FLOAT_PIN  ?= A

refuse-spare-floating:
	@mkdir -p $(REFUSAL_DIR)/spare_floating
	@test -f $(SPARE_DEF) || { echo "refusal spare_floating: no $(SPARE_DEF)"; exit 1; }
	@sed '/^NETS /,/^END NETS/s/ ( $(SPARE_FLOAT_CELL) $(SPARE_FLOAT_PIN) )//' $(SPARE_DEF) \
	    > $(REFUSAL_DIR)/spare_floating/gaida_dnc.def
	@! cmp -s $(SPARE_DEF) $(REFUSAL_DIR)/spare_floating/gaida_dnc.def || \
	    { echo "refusal spare_floating: no ( $(SPARE_FLOAT_CELL) $(SPARE_FLOAT_PIN) ) in the NETS of $(SPARE_DEF)"; exit 1; }
	$(call refused,spare_floating,check-spares SPARE_DEF=$(REFUSAL_DIR)/spare_floating/gaida_dnc.def SPARE_CHECK_DIR=$(REFUSAL_DIR)/spare_floating,FAULT \(b\) $(SPARE_FLOAT_CELL)/$(SPARE_FLOAT_PIN): input on no net)
