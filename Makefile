# Bridge build: RTL to placed layout, bench, models and sign-off
SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4
TRACKER_ENTRIES ?= 8

LEVELS := opc_slice opc_bridge

RTL_COMMON := rtl/common/opc_pkg.sv $(filter-out rtl/common/opc_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_SLICE  := $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv))
RTL_TOP    := $(RTL_SLICE) $(sort $(wildcard rtl/top/*.sv))
SRAM_MODELS := sim/macros/sram_fault_pkg.sv $(filter-out sim/macros/sram_fault_pkg.sv,$(sort $(wildcard sim/macros/*.sv)))

.PHONY: all bench synth floorplan place model signoff clean
all: place

# REVISION B
# The revision B changes stand in eco/ as patches, which make applies to a
# copy of the RTL. The top's metal change is laid out in a folder of its own.
ECO_PATCHES_TOP := eco/top_b.patch
ECO_RTL := $(BUILD)/eco/rtl_b
RTL_TOP_B := $(addprefix $(ECO_RTL)/,$(RTL_TOP))
ECO_B := $(BUILD)/opc_bridge_b

$(ECO_RTL)/patched.txt: $(RTL_TOP) $(ECO_PATCHES_TOP)
	@rm -rf $(ECO_RTL)
	@mkdir -p $(ECO_RTL)
	@cp -r rtl $(ECO_RTL)/rtl
	@for patch in $(ECO_PATCHES_TOP); do patch -s -p1 -d $(ECO_RTL) < $$patch || exit 1; done
	@echo "$(ECO_PATCHES_TOP)" > $@
$(RTL_TOP_B): $(ECO_RTL)/patched.txt

# Revision B's design descriptions for sign-off take the patched RTL
ECO_DESIGNS := $(BUILD)/eco/designs
ECO_BENCH_DEFINES := OPC_CHANGE_B
$(ECO_DESIGNS)/%_b.json: designs/%.json scripts/design_b.py Makefile $(ECO_RTL)/patched.txt
	@mkdir -p $(@D)
	@python3 scripts/design_b.py --design $< --rtl $(ECO_RTL) $(addprefix --define ,$(ECO_BENCH_DEFINES)) --out $@

# CHECKSUMS
# Stages depend on checksum files, which are rewritten only when the
# checksum changes, so a stage is redone when an input's content changes and
# not when only its date does.
FLOW_SUMS := $(BUILD)/flow/sums
flow_sum = $(patsubst %,$(FLOW_SUMS)/%.md5,$(1))
$(FLOW_SUMS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

.PHONY: FORCE
FORCE:

# No file is intermediate. With every file secondary instead, make 4.4 took
# a checksum file that did not exist yet as cause to remake the whole chain
# of stages above it.
.NOTINTERMEDIATE:

-include tools/tools.mk
-include flow/flow.mk
-include tb/tb.mk
-include model/model.mk
-include tools/checks.mk

clean:
	rm -rf $(BUILD)/*

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: ci
ci:
	scripts/ci.sh
