# PROJECT CHECKS
# The checks read the layouts and never build them: a missing input fails the
# check. CHECK_STAGE=3_place runs the layout checks on the placed databases,
# with parasitics estimated from the placement, for trials before routing.
# CHECK_REVISION=B runs flat timing, scan shift and the four-state reset on
# revision B, whose top is the metal change and whose slice is revision A's.
CHECK_REVISION ?= A
CHECKS := $(BUILD)/checks$(if $(filter B,$(CHECK_REVISION)),/revision_b)
CHECK_STAGE ?= final
CHECK_TIMEOUT ?= 1800
CHECK_CELL_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)) \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v

ifeq ($(CHECK_STAGE),final)
check_folder = $(BUILD)/$(1)$(if $(and $(filter B,$(CHECK_REVISION)),$(filter opc_bridge,$(1))),_b)
check_netlist = $(call check_folder,$(1))/final.v
check_spef = $(call check_folder,$(1))/final.spef
CHECK_TREE := 1
else
check_netlist = $(CHECKS)/estimate/$(1)/$(CHECK_STAGE).v
check_spef = $(CHECKS)/estimate/$(1)/$(CHECK_STAGE).spef
CHECK_TREE := $(if $(filter 3_% 2_%,$(CHECK_STAGE)),0,1)
endif
check_def = $(BUILD)/$(1)/$(CHECK_STAGE).def
FLAT_DIR := $(CHECKS)/flat$(if $(filter final,$(CHECK_STAGE)),,-$(CHECK_STAGE))
check_env = LEVEL=$(1) RESULTS=$(BUILD)/$(1) FLOW_SDC=constraints/$(1)_flow.sdc THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME)

# Fails with a message naming each input that is not there
check_inputs = @for file in $(1); do test -s $$file || { echo "$@: missing input $$file"; exit 1; }; done

.PHONY: checks checks-bad checks-pending flat-timing flat-timing-bad scan-shift scan-shift-bad xprop xprop-bad \
  targets targets-bad check-estimates
checks: flat-timing scan-shift xprop targets
checks-bad: flat-timing-bad scan-shift-bad xprop-bad targets-bad

# ESTIMATED PARASITICS FOR TRIALS
check-estimates:
	$(if $(filter final,$(CHECK_STAGE)),$(error the final layouts carry their own parasitics),)
	@for level in opc_slice opc_bridge; do \
	  test -s $(BUILD)/$$level/$(CHECK_STAGE).odb || { echo "$@: missing input $(BUILD)/$$level/$(CHECK_STAGE).odb"; exit 1; }; \
	  mkdir -p $(CHECKS)/estimate/$$level; \
	  $(call check_env,$$level) CHECK_SPEF=$(CHECKS)/estimate/$$level/$(CHECK_STAGE).spef \
	    CHECK_NETLIST=$(CHECKS)/estimate/$$level/$(CHECK_STAGE).v CHECK_DB=$(CHECK_STAGE) \
	    timeout $(CHECK_TIMEOUT) $(PNR) -exit scripts/checks/estimate_spef.tcl > $(CHECKS)/estimate/$$level/estimate.log 2>&1 \
	    || { tail -n 20 $(CHECKS)/estimate/$$level/estimate.log; exit 1; }; \
	done

# FLAT TIMING
# Both levels' netlists linked into one design, the slice parasitics read
# under each instance, one session for each mode and corner. The skew limit
# is the one that the slice constraints take between the two trees, the
# spread the specification's limit at port registers. The timer's warning of
# nets timed without parasitics (STA-3366) fails the run.
FLAT_INPUTS = $(foreach level,opc_slice opc_bridge,$(call check_netlist,$(level)) $(call check_spef,$(level)))
FLAT_SKEW_LIMIT := 25
FLAT_SPREAD_LIMIT := 30
flat_run = $(call check_env,opc_slice) CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_OUT=$(3) CHECK_TREE=$(CHECK_TREE) \
  CHECK_SDC=constraints/opc_bridge_$(1).sdc CHECK_EXTRA_SDC="$(4)" \
  CHECK_TOP_NETLIST=$(call check_netlist,opc_bridge) CHECK_TOP_SPEF=$(call check_spef,opc_bridge) \
  CHECK_SLICE_NETLIST=$(call check_netlist,opc_slice) CHECK_SLICE_SPEF=$(call check_spef,opc_slice) \
  CHECK_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) CHECK_SPREAD_LIMIT=$(FLAT_SPREAD_LIMIT) \
  timeout $(CHECK_TIMEOUT) $(PNR) -exit scripts/checks/flat_timing.tcl > $(3).log 2>&1

flat-timing:
	$(call check_inputs,$(FLAT_INPUTS))
	@mkdir -p $(FLAT_DIR); rm -f $(FLAT_DIR)/*
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  start=$$(date +%s); \
	  $(call flat_run,$$mode,$$corner,$(FLAT_DIR)/$${mode}_$$corner,) || status=1; \
	  echo "== $$mode $$corner, $$(( $$(date +%s) - start )) s"; \
	  log=$(FLAT_DIR)/$${mode}_$$corner.log; \
	  sed -n 's/.*STA-3366\] \([0-9]*\) nets have no parasitics.*/FAIL parasitics: \1 nets timed without parasitics/p' $$log >> $$log; \
	  ! grep -q "^FAIL parasitics" $$log || status=1; \
	  grep -E "^(PASS|FAIL|INFO|flat_timing)" $$log || { echo "$$mode $$corner: no verdict"; status=1; }; \
	done; done; exit $$status

# Margins beyond the period must fail setup and hold, overall and across the
# partition pins
FLAT_BAD := tests/cases/flat_timing_bad
flat-timing-bad:
	$(call check_inputs,$(FLAT_INPUTS))
	@mkdir -p $(CHECKS)/flat_bad
	@if $(call flat_run,func,SS,$(CHECKS)/flat_bad/func_SS,$(FLAT_BAD)/margin.sdc); then \
	  echo "$@: the check passed a bad case"; exit 1; fi
	@grep -E "^FAIL" $(CHECKS)/flat_bad/func_SS.log | cut -c1-160
	@! grep -q "could not run" $(CHECKS)/flat_bad/func_SS.log || { echo "$@: the check did not run"; exit 1; }
	@for name in setup_worst setup_crossing hold_worst hold_crossing; do \
	  grep -q "^FAIL $$name:" $(CHECKS)/flat_bad/func_SS.log || { echo "$@: $$name not reported"; exit 1; }; \
	done
	@echo "$@: rejected as expected"

# SCAN SHIFT
# Chains are traced in each stitched netlist, and the simulator shifts a
# pattern through all of them with the kit's cell models and no delays.
SCAN_CHAINS_opc_slice := 3
SCAN_CHAINS_opc_bridge := 20
SCAN_BLOCKS_opc_slice :=
SCAN_BLOCKS_opc_bridge = $(call check_netlist,opc_slice)
SCAN_DEFINE_opc_bridge := +define+SCAN_BRIDGE
scan_run = python3 scripts/checks/scan_chains.py --netlist $(call check_netlist,$(1)) --top $(1) \
    $(foreach block,$(SCAN_BLOCKS_$(1)),--block-netlist $(block)) --models $(CHECK_CELL_MODELS) \
    --chains $(SCAN_CHAINS_$(1)) $(if $(3),--faults $(3)) --out $(2) > $(2)/trace.log 2>&1 \
  && timeout $(CHECK_TIMEOUT) $(SIM) sim -f $(2)/files.f $(SRAM_MODELS) scripts/checks/scan_shift_tb.sv +incdir+$(2) \
    $(SCAN_DEFINE_$(1)) --top scan_shift_tb -nospecify --threads $(THREADS) --seed 1 > $(2)/sim.log 2>&1

scan-shift:
	@status=0; for level in opc_slice opc_bridge; do \
	  dir=$(CHECKS)/scan/$$level; rm -rf $$dir; mkdir -p $$dir; start=$$(date +%s); \
	  for file in $(call check_netlist,opc_slice) $(call check_netlist,$$level); do \
	    test -s $$file || echo "scan_chains: could not run: missing input $$file" > $$dir/trace.log; done; \
	  if [ -s $$dir/trace.log ]; then status=1; \
	  elif [ $$level = opc_slice ]; then $(call scan_run,opc_slice,$$dir,) || status=1; \
	  else $(call scan_run,opc_bridge,$$dir,) || status=1; fi; \
	  echo "== $$level, $$(( $$(date +%s) - start )) s"; \
	  cat $$dir/trace.log; \
	  grep -E "^chain .* checked|SCAN (PASS|FAIL)" $$dir/sim.log 2>/dev/null || { tail -n 20 $$dir/sim.log 2>/dev/null; status=1; }; \
	  grep -q "^SCAN PASS" $$dir/sim.log || status=1; \
	done; exit $$status

SCAN_BAD := tests/cases/scan_shift_bad
scan-shift-bad:
	$(call check_inputs,$(call check_netlist,opc_slice))
	@dir=$(CHECKS)/scan_bad; rm -rf $$dir; mkdir -p $$dir; \
	if $(call scan_run,opc_slice,$$dir,$(SCAN_BAD)/faults.txt); then echo "$@: the check passed a bad case"; exit 1; fi; \
	grep "^fault:" $$dir/trace.log || { echo "$@: the fault was not applied"; cat $$dir/trace.log; exit 1; }; \
	grep -E "^chain .* checked|SCAN FAIL" $$dir/sim.log; \
	grep -Eq "^chain 1: .* [1-9][0-9]* wrong" $$dir/sim.log || { echo "$@: chain 1 not reported"; exit 1; }; \
	! grep -Eq "^chain [02]: .* [1-9][0-9]* wrong" $$dir/sim.log || { echo "$@: a sound chain reported"; exit 1; }
	@echo "$@: rejected as expected"

# FOUR-STATE RESET
XPROP_BENCH := tb/xprop/opc_bridge_xprop_tb.sv
xprop_run = timeout $(CHECK_TIMEOUT) $(SIM) sim $(1) $(SRAM_MODELS) $(XPROP_BENCH) --top opc_bridge_xprop_tb \
  --threads $(THREADS) --seed 1 > $(2) 2>&1

$(if $(filter B,$(CHECK_REVISION)),xprop: $(ECO_RTL)/patched.txt)
xprop:
	@mkdir -p $(CHECKS)/xprop
	@if $(call xprop_run,$(if $(filter B,$(CHECK_REVISION)),$(RTL_TOP_B),$(RTL_TOP)),$(CHECKS)/xprop/xprop.log) && grep -q "^XPROP PASS" $(CHECKS)/xprop/xprop.log; then \
	  grep "^XPROP" $(CHECKS)/xprop/xprop.log; \
	else tail -n 20 $(CHECKS)/xprop/xprop.log; echo "$@: failed"; exit 1; fi

# A copy of the RTL with the reset of d2d_link_active taken out must fail
XPROP_BAD := tests/cases/xprop_bad
xprop-bad:
	@rm -rf $(CHECKS)/xprop_bad; mkdir -p $(CHECKS)/xprop_bad
	@cp -r rtl $(CHECKS)/xprop_bad/rtl
	@for patch in $(XPROP_BAD)/*.patch; do patch -s -p1 -d $(CHECKS)/xprop_bad < $$patch || exit 1; done
	@if $(call xprop_run,$(addprefix $(CHECKS)/xprop_bad/,$(RTL_TOP)),$(CHECKS)/xprop_bad/xprop.log); then \
	  echo "$@: the check passed a bad case"; exit 1; fi
	@grep -m 3 "unknown control output\|XPROP FAIL" $(CHECKS)/xprop_bad/xprop.log || { \
	  tail -n 20 $(CHECKS)/xprop_bad/xprop.log; echo "$@: failed for another reason"; exit 1; }
	@echo "$@: rejected as expected"

# MEASURED TARGETS
# The floorplan check judges utilization, channels, pin sides and the keep-out's
# cells and supply wires on each final layout. The targets script adds the
# Vt mix, the spares and signal routing in the keep-out, and the flat timing
# runs give the clocks at the partition pins.
TARGET_SLVT_MAX := 35
TARGET_SPARE_MIN := 2
targets_run = $(call check_env,$(1)) CHECK_DEF=$(2) CHECK_EDIT=$(3) \
  CHECK_SLVT_MAX=$(TARGET_SLVT_MAX) CHECK_SPARE_MIN=$(TARGET_SPARE_MIN) \
  timeout $(CHECK_TIMEOUT) $(PNR) -exit scripts/checks/targets.tcl > $(4) 2>&1

targets:
	@mkdir -p $(CHECKS)/targets; rm -f $(CHECKS)/targets/*
	@status=0; for level in opc_slice opc_bridge; do \
	  echo "== $$level"; \
	  if [ ! -s $(BUILD)/$$level/$(CHECK_STAGE).def ]; then \
	    echo "FAIL targets: could not run: missing input $(BUILD)/$$level/$(CHECK_STAGE).def" | tee $(CHECKS)/targets/$$level.log; \
	    status=1; continue; fi; \
	  LEVEL=$$level RESULTS=$(BUILD)/$$level CHECK_DEF=$(BUILD)/$$level/$(CHECK_STAGE).def THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	    timeout $(CHECK_TIMEOUT) $(PNR) -exit flow/check_floorplan.tcl > $(CHECKS)/targets/$$level.floorplan.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|check_floorplan)" $(CHECKS)/targets/$$level.floorplan.log || { echo "$$level floorplan: no verdict"; status=1; }; \
	  $(call targets_run,$$level,$(BUILD)/$$level/$(CHECK_STAGE).def,,$(CHECKS)/targets/$$level.log) || status=1; \
	  grep -E "^(PASS|FAIL|targets)" $(CHECKS)/targets/$$level.log || { echo "$$level targets: no verdict"; status=1; }; \
	done; \
	echo "== clocks at the partition pins"; \
	for corner in SS FF; do \
	  summary=$(FLAT_DIR)/func_$$corner.summary; \
	  for file in $(foreach level,opc_slice opc_bridge,$(call check_netlist,$(level))); do \
	    [ $$summary -nt $$file ] || { echo "FAIL port_clock_$$corner: no flat timing result newer than $$file"; status=1; continue 2; }; \
	  done; \
	  grep -E "^(PASS|FAIL|INFO) port_clock" $$summary | sed "s/^/$$corner /" | grep . \
	    || { echo "FAIL port_clock_$$corner: no clock figures in $$summary"; status=1; }; \
	  ! grep -q "^FAIL port_clock" $$summary || status=1; \
	done; exit $$status

TARGETS_BAD := tests/cases/targets_bad
targets-bad:
	$(call check_inputs,$(call check_def,opc_bridge))
	@mkdir -p $(CHECKS)/targets_bad
	@if $(call targets_run,opc_bridge,$(call check_def,opc_bridge),$(TARGETS_BAD)/edit.tcl,$(CHECKS)/targets_bad/targets.log); then \
	  echo "$@: the check passed a bad case"; exit 1; fi
	@grep -E "^FAIL" $(CHECKS)/targets_bad/targets.log | cut -c1-160
	@! grep -q "could not run" $(CHECKS)/targets_bad/targets.log || { echo "$@: the check did not run"; exit 1; }
	@for name in $$(cat $(TARGETS_BAD)/expected_failures.txt); do \
	  grep -q "^FAIL $$name:" $(CHECKS)/targets_bad/targets.log || { echo "$@: $$name not reported"; exit 1; }; \
	done
	@echo "$@: rejected as expected"

# PENDING ROWS
# Each miss of the logs above becomes a row under a key of its own.
checks-pending:
	@python3 scripts/checks/pending_rows.py --out $(CHECKS)/pending_rows.txt \
	  $(foreach case,func_SS func_FF shift_SS shift_FF,flat-timing=$(FLAT_DIR)/$(case).log) \
	  $(foreach level,opc_slice opc_bridge,scan-shift=$(CHECKS)/scan/$(level)/trace.log scan-shift=$(CHECKS)/scan/$(level)/sim.log) \
	  xprop=$(CHECKS)/xprop/xprop.log \
	  targets=$(CHECKS)/targets/opc_slice.floorplan.log targets=$(CHECKS)/targets/opc_slice.log \
	  targets=$(CHECKS)/targets/opc_bridge.floorplan.log targets=$(CHECKS)/targets/opc_bridge.log
	@cat $(CHECKS)/pending_rows.txt
