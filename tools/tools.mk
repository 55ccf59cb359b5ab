# TOOLS
SYNTH ?= gatesyn
PNR   ?= laypnr
SIM   ?= poppy
EQUIV ?= eqcheck
TOOLS := $(SYNTH) $(PNR) $(SIM) $(EQUIV)

# Options of the layout tool's own, which every stage of the flow sources
# once the design is loaded
PNR_SETUP ?= tools/pnr_setup.tcl

FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_SDC_DIR ?= /opt/signoff

.PHONY: tools-check
tools-check:
	@for tool in $(TOOLS); do \
	  if ! command -v $$tool >/dev/null; then echo "missing tool: $$tool"; exit 1; fi; \
	  echo "$$tool: $$($$tool --version 2>&1 | head -n 1)"; \
	done

# LIBERTY AT THE SLOW CORNER
# RVT stays loaded because the port drivers of the limits are RVT buffers.
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS ?= RVT LVT SLVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS), \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := \
  $(ASAP7_LIB)/fakeram_256x128.lib \
  $(ASAP7_LIB)/fakeram7_64x256.lib \
  $(ASAP7_LIB)/fakeregfile_64x64.lib

# CELLS KEPT OUT OF SYNTHESIS
# DFFHQx4 has no scan twin, so every plain flop must be a DFFHQN that the scan
# swap can replace with SDFH. Negative-edge flops, latches, clock gates and scan
# flops are left out, as are the kit's smallest drive strengths.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICG* SDF*
SYNTH_SLVT_MAX ?= 35

# CLOCK GATES
# The top's wide staging registers load on enables, so it takes clock gates;
# the slice keeps its multiplexers.
SYNTH_CLOCK_GATE_opc_slice  =
SYNTH_CLOCK_GATE_opc_bridge = ICGx1_ASAP7_75t_R
SYNTH_GATE_BITS ?= 16
synth_dont_use = $(if $(SYNTH_CLOCK_GATE_$(1)),$(filter-out ICG*,$(SYNTH_DONT_USE)),$(SYNTH_DONT_USE))

# SYNTHESIS
# The top is built with the slice as a black box, since the slice is placed as
# a hardened block and is timed at the top by its own Liberty view.
SYNTH_SDC_opc_slice  ?= constraints/opc_slice_func.sdc
SYNTH_SDC_opc_bridge ?= constraints/opc_bridge_func.sdc
SYNTH_RTL_opc_slice  = $(RTL_SLICE)
SYNTH_RTL_opc_bridge = $(RTL_TOP)
SYNTH_PARAMS_opc_slice = TRACKER_ENTRIES=$(TRACKER_ENTRIES)
SYNTH_PARAMS_opc_bridge =
SYNTH_BLACKBOX_opc_slice =
SYNTH_BLACKBOX_opc_bridge = opc_slice
SYNTH_RESETS_opc_slice = core_rst_n
SYNTH_RESETS_opc_bridge = core_rst_n ring_rst_n

.PHONY: synth synth-counts
synth: $(BUILD)/opc_slice/1_synth.v $(BUILD)/opc_bridge/1_synth.v

# The parameter file changes only when its text does, so a new TRACKER_ENTRIES or clock gate
# rebuilds the slice and nothing else does.
$(BUILD)/synth/%.params: FORCE
	@mkdir -p $(@D)
	@echo "$(SYNTH_PARAMS_$*) $(SYNTH_CLOCK_GATE_$*) $(SYNTH_GATE_BITS)" | cmp -s - $@ \
	  || echo "$(SYNTH_PARAMS_$*) $(SYNTH_CLOCK_GATE_$*) $(SYNTH_GATE_BITS)" > $@

define synth_rule
$$(BUILD)/$(1)/1_synth.v: $$(call flow_sum,$$(SYNTH_RTL_$(1)) $$(SYNTH_SDC_$(1)) tools/synth.tcl) $$(BUILD)/synth/$(1).params
	@mkdir -p $$(@D) $$(BUILD)/synth/$(1)
	@start=$$$$(date +%s); \
	$$(SYNTH) tools/synth.tcl \
	  top $(1) \
	  rtl "$$(SYNTH_RTL_$(1))" \
	  params "$$(SYNTH_PARAMS_$(1))" \
	  blackbox "$$(SYNTH_BLACKBOX_$(1))" \
	  resets "$$(SYNTH_RESETS_$(1))" \
	  libs "$$(SYNTH_LIBS)" \
	  macro_libs "$$(MACRO_LIBS)" \
	  dont_use "$$(call synth_dont_use,$(1))" \
	  clock_gate "$$(SYNTH_CLOCK_GATE_$(1))" \
	  gate_bits $$(SYNTH_GATE_BITS) \
	  slvt_max $$(SYNTH_SLVT_MAX) \
	  sdc $$(SYNTH_SDC_$(1)) \
	  sdc_dir $$(SIGNOFF_SDC_DIR) \
	  threads $$(THREADS) \
	  stages $$(BUILD)/synth/$(1)/stages \
	  reports $$(BUILD)/synth/$(1) \
	  out $$@.tmp \
	  > $$(BUILD)/synth/$(1)/synth.log 2>&1 \
	  || { tail -n 20 $$(BUILD)/synth/$(1)/synth.log; rm -f $$@.tmp; exit 1; }; \
	echo "$$$$(( $$$$(date +%s) - start )) s" > $$(BUILD)/synth/$(1)/synth_time.txt
	@cp $$(SYNTH_SDC_$(1)) $$(@D)/1_synth.sdc
	@mv $$@.tmp $$@
	@grep -E "FLOW-04[012]" $$(BUILD)/synth/$(1)/synth.log || true
	@cat $$(BUILD)/synth/$(1)/synth_vt.txt
endef
$(foreach level,opc_slice opc_bridge,$(eval $(call synth_rule,$(level))))

# Slice size against the tracker depth, for setting TRACKER_ENTRIES
SYNTH_COUNT_ENTRIES ?= 8 16 24
synth-counts:
	@for entries in $(SYNTH_COUNT_ENTRIES); do \
	  $(MAKE) --no-print-directory $(BUILD)/synth/counts/te$$entries/opc_slice/1_synth.v \
	    BUILD=$(BUILD)/synth/counts/te$$entries TRACKER_ENTRIES=$$entries \
	    SYNTH_SDC_opc_slice=$(SYNTH_SDC_opc_slice) || exit 1; \
	done
	@printf "%-16s %8s %8s %10s %8s %6s\n" entries cells flops area slvt time
	@for entries in $(SYNTH_COUNT_ENTRIES); do \
	  dir=$(BUILD)/synth/counts/te$$entries/synth/opc_slice; \
	  printf "%-16s %8s %8s %10s %8s %6s\n" $$entries \
	    $$(awk '$$1 == "cells" {print $$2}' $$dir/synth_results.txt) \
	    $$(awk '$$1 == "registers" {print $$2}' $$dir/synth_results.txt) \
	    $$(awk '$$1 == "area" {print $$2}' $$dir/synth_results.txt) \
	    $$(awk '$$1 == "SL" {print $$3}' $$dir/synth_vt.txt) \
	    $$(cut -d' ' -f1 $$dir/synth_time.txt); \
	done

# EQUIVALENCE
# The checker refuses paths through symbolic links, so the job runs in the
# resolved build folder, with its inputs one folder below.
EQUIV_TOP ?= opc_slice
EQUIV_NETLIST ?= $(BUILD)/$(EQUIV_TOP)/1_synth.v
EQUIV_NAME ?= $(EQUIV_TOP)-$(basename $(notdir $(EQUIV_NETLIST)))
EQUIV_SCAN ?= 0
EQUIV_WALL ?= 3600
EQUIV_RTL ?= $(SYNTH_RTL_$(EQUIV_TOP))
EQUIV_HINTS ?= $(BUILD)/synth/$(EQUIV_TOP)/stages
EQUIV_CLOCKS_opc_slice = core_clk
EQUIV_CLOCKS_opc_bridge = core_clk ring_clk

.PHONY: equiv equiv-ci
equiv: $(EQUIV_NETLIST)
	@python3 tools/equiv.py \
	  --synth "$(SYNTH)" --equiv "$(EQUIV)" \
	  --top $(EQUIV_TOP) \
	  --netlist $(EQUIV_NETLIST) \
	  --rtl "$(EQUIV_RTL)" \
	  --params "$(SYNTH_PARAMS_$(EQUIV_TOP))" \
	  --blackbox "$(SYNTH_BLACKBOX_$(EQUIV_TOP))" \
	  --libs "$(SYNTH_LIBS) $(MACRO_LIBS)" \
	  --clocks "$(EQUIV_CLOCKS_$(EQUIV_TOP))" \
	  --hints $(EQUIV_HINTS) \
	  --scan $(EQUIV_SCAN) \
	  --threads $(THREADS) \
	  --wall $(EQUIV_WALL) \
	  --dir $(BUILD)/equiv/$(EQUIV_NAME)

# CI proves the slice netlist that the flow's CI placement leaves, with the
# scan chains stitched.
EQUIV_CI_NETLIST = $(FLOW_CI_NETLIST)
equiv-ci:
	$(if $(EQUIV_CI_NETLIST),,$(error the flow names no CI netlist (FLOW_CI_NETLIST)))
	$(MAKE) --no-print-directory equiv EQUIV_TOP=opc_slice EQUIV_NETLIST=$(EQUIV_CI_NETLIST) EQUIV_SCAN=1

# REVISION B
# The checker takes its hints from a synthesis of the RTL that it proves: the
# hints of revision A left it without an answer (exit 2). So the patched copy
# of the top's RTL is synthesized for them, and that netlist is not laid out.
SYNTH_B := $(BUILD)/synth/opc_bridge_b
$(SYNTH_B)/1_synth.v: $(ECO_RTL)/patched.txt tools/synth.tcl $(SYNTH_SDC_opc_bridge)
	@mkdir -p $(SYNTH_B)
	@start=$$(date +%s); \
	$(SYNTH) tools/synth.tcl \
	  top opc_bridge \
	  rtl "$(RTL_TOP_B)" \
	  params "$(SYNTH_PARAMS_opc_bridge)" \
	  blackbox "$(SYNTH_BLACKBOX_opc_bridge)" \
	  resets "$(SYNTH_RESETS_opc_bridge)" \
	  libs "$(SYNTH_LIBS)" \
	  macro_libs "$(MACRO_LIBS)" \
	  dont_use "$(call synth_dont_use,opc_bridge)" \
	  clock_gate "$(SYNTH_CLOCK_GATE_opc_bridge)" \
	  gate_bits $(SYNTH_GATE_BITS) \
	  slvt_max $(SYNTH_SLVT_MAX) \
	  sdc $(SYNTH_SDC_opc_bridge) \
	  sdc_dir $(SIGNOFF_SDC_DIR) \
	  threads $(THREADS) \
	  stages $(SYNTH_B)/stages \
	  reports $(SYNTH_B) \
	  out $@.tmp \
	  > $(SYNTH_B)/synth.log 2>&1 \
	  || { tail -n 20 $(SYNTH_B)/synth.log; rm -f $@.tmp; exit 1; }; \
	echo "$$(( $$(date +%s) - start )) s" > $(SYNTH_B)/synth_time.txt
	@mv $@.tmp $@

# Revision B's routed netlist, scan handled as the CI proof of the slice does
equiv_b = $(MAKE) --no-print-directory equiv EQUIV_TOP=opc_bridge EQUIV_NETLIST=$(1) EQUIV_NAME=$(2) EQUIV_SCAN=1 \
  EQUIV_RTL="$(RTL_TOP_B)" EQUIV_HINTS=$(SYNTH_B)/stages

.PHONY: equiv-b equiv-b-bad
equiv-b: $(SYNTH_B)/1_synth.v
	@$(call equiv_b,$(ECO_B)/final.v,opc_bridge_b)

# The same netlist with the snoop change taken back must be found unequal
EQUIV_B_BAD := tests/cases/equiv_b_bad
equiv-b-bad: $(SYNTH_B)/1_synth.v
	@for file in $(ECO_B)/final.v $(ECO_B)/eco_b_nets.txt; do test -s $$file || { echo "$@: missing input $$file"; exit 1; }; done
	@mkdir -p $(BUILD)/checks/eco_b_bad
	@python3 $(EQUIV_B_BAD)/undo_snoop.py --netlist $(ECO_B)/final.v --nets $(ECO_B)/eco_b_nets.txt \
	  --out $(BUILD)/checks/eco_b_bad/final_bad.v
	@if $(call equiv_b,$(BUILD)/checks/eco_b_bad/final_bad.v,opc_bridge_b-bad) > $(BUILD)/checks/eco_b_bad/equiv.log 2>&1; then \
	  cat $(BUILD)/checks/eco_b_bad/equiv.log; echo "$@: the check passed a bad case"; exit 1; fi
	@cat $(BUILD)/checks/eco_b_bad/equiv.log
	@grep -q "NOT-EQUIVALENT (exit 1)" $(BUILD)/checks/eco_b_bad/equiv.log || { echo "$@: failed for another reason"; exit 1; }
	@echo "$@: rejected as expected"
