# ---------------------------------------------------------------------------
# Makefile  Gaida-DNC build, test and implementation
# ---------------------------------------------------------------------------

DIR_BANKS ?= 8
BUILD     ?= build
THREADS   ?= 4

RTL_FILES := $(shell cat rtl/files.f)
MODEL_FILES := $(shell cat tb/models.f)

.PHONY: all lint test ci model ucode signoff clean

all: test

include tools/sim.mk
-include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
-include microcode/microcode.mk
-include tb/bench.mk
-include $(wildcard tb/unit/*.mk)

clean:
	rm -rf $(BUILD)/*
