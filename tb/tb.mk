# TESTBENCH
# Builds the bench with Verilator into $(BUILD)/tb and runs every run from the
# project's root. A run passes when its last line, before the simulator's own
# closing report, is BENCH PASS.
TB_TOP   := opc_bridge_tb
TB_FILES := tb/opc_tb_pkg.sv tb/opc_adapter_model.sv tb/opc_mesh_agents.sv tb/opc_ring_ctrl.sv tb/opc_bridge_tb.sv
TB_RUNS  := workload snoop_hit transactions core_reset ring_reset back_to_back snoop_burst resources \
            tag_ecc writeback_race registers random \
            wb_overtake snoop_shared_credits response_drain ring_core_reset stale_snoop_answer slice_rate \
            ring_reset_pass request_phase forward_slots miss_then_hit request_then_hit \
            hit_behind_read_hit two_hits_one_slice read_miss_snoop_miss_hit replay_odd_slot tag_soft_error \
            snoop_complete_writeback shared_credit_floor \
            peer_writeback_completion link_drop_mid_message both_resets_epoch \
            double_bit_other_way single_bit_beside_double mesh_request_rate ingress_pools ingress_credit_loop \
            allocation_tag_wait read_miss_turns ingress_writeback_stream one_slice_misses two_slice_miss_share
TB_SEED  ?= 1
TB_SEED_random ?= 7
CORE_PERIOD_NS ?= 1.176

# Runs ring_core_reset and slice_rate time or measure by signals inside the bridge, which
# only this build compiles in
TB_DEFINES := +define+OPC_TB_PROBES

# REVISION B
# TB_REVISION=B builds the bench for revision B, in a folder of its own, on a copy of the RTL
# with the patch of each change in TB_CHANGES applied and its define set. Revision B carries
# change b alone, since change a does not fit in its spare cells: TB_CHANGES="a b" adds
# change a. make bench-b runs every run there, and make bench-b-<run> one of them.
TB_REVISION ?= A
TB_CHANGES ?= b
TB_PATCH_a := eco/slice_b.patch
TB_PATCH_b := eco/top_b.patch
TB_B_PATCHES := $(foreach change,$(TB_CHANGES),$(TB_PATCH_$(change)))
TB_B_FOLDER := $(BUILD)/tb_b$(if $(filter a,$(TB_CHANGES)),_a)
TB_B_RTL := $(TB_B_FOLDER)/rtl_b

ifeq ($(TB_REVISION),B)
TB_DIR := $(TB_B_FOLDER)
TB_RTL := $(addprefix $(TB_B_RTL)/,$(RTL_TOP))
TB_DEFINES += $(if $(filter a,$(TB_CHANGES)),+define+OPC_CHANGE_A) $(if $(filter b,$(TB_CHANGES)),+define+OPC_CHANGE_B)
else
TB_DIR := $(BUILD)/tb
TB_RTL := $(RTL_TOP)
endif
TB_BIN := $(TB_DIR)/obj/V$(TB_TOP)

$(TB_B_RTL)/patched.txt: $(RTL_TOP) $(TB_B_PATCHES)
	@rm -rf $(TB_B_RTL)
	@mkdir -p $(TB_B_RTL)
	@cp -r rtl $(TB_B_RTL)/rtl
	@for patch in $(TB_B_PATCHES); do patch -s -p1 -d $(TB_B_RTL) < $$patch || exit 1; done
	@echo "$(TB_B_PATCHES)" > $@
$(addprefix $(TB_B_RTL)/,$(RTL_TOP)): $(TB_B_RTL)/patched.txt

.PHONY: bench-b
bench-b:
	@$(MAKE) -s --no-print-directory bench TB_REVISION=B

bench-b-%:
	@$(MAKE) -s --no-print-directory bench-$* TB_REVISION=B

# C++ optimisation of the bench; CI builds its one directed run at -O0, which
# compiles in about a minute instead of ten
TB_OPT ?=

TB_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module $(TB_TOP) --build-jobs $(THREADS) -Mdir $(TB_DIR)/obj $(TB_DEFINES) \
  $(if $(TB_OPT),-MAKEFLAGS "OPT_FAST=$(TB_OPT) OPT_SLOW=$(TB_OPT) OPT_GLOBAL=$(TB_OPT)")

.PHONY: bench bench-build FORCE
bench-build: $(TB_BIN)

# The file list, defines and optimisation are a prerequisite too, so that an added RTL file rebuilds the bench
$(TB_DIR)/files.txt: FORCE
	@mkdir -p $(TB_DIR)
	@echo "$(TB_RTL) $(SRAM_MODELS) $(TB_FILES) $(TB_DEFINES) $(TB_OPT)" | cmp -s - $@ \
	  || echo "$(TB_RTL) $(SRAM_MODELS) $(TB_FILES) $(TB_DEFINES) $(TB_OPT)" > $@

$(TB_BIN): $(TB_RTL) $(SRAM_MODELS) $(TB_FILES) tb/tb.mk $(TB_DIR)/files.txt
	verilator $(TB_VERILATOR_FLAGS) $(TB_RTL) $(SRAM_MODELS) $(TB_FILES) > $(TB_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(TB_DIR)/build.log; exit 1; }

bench: $(TB_BIN)
	@failed=0; \
	for run in $(TB_RUNS); do \
	  $(MAKE) -s --no-print-directory bench-$$run || failed=$$((failed + 1)); \
	done; \
	echo "bench: $$failed of $(words $(TB_RUNS)) runs failed"; \
	test $$failed -eq 0

bench-%: $(TB_BIN)
	@seed=$(if $(TB_SEED_$*),$(TB_SEED_$*),$(TB_SEED)); \
	start=$$(date +%s.%N); \
	$(TB_BIN) +test=$* +seed=$$seed +period_ns=$(CORE_PERIOD_NS) > $(TB_DIR)/$*.log 2>&1; \
	end=$$(date +%s.%N); \
	grep '^FIGURE' $(TB_DIR)/$*.log || true; \
	last=$$(grep -v '^- \|^FIGURE ' $(TB_DIR)/$*.log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $(TB_DIR)/$*.log; then \
	  printf '%-16s pass  %5.1f s\n' $* $$(echo "$$end - $$start" | bc); \
	else \
	  printf '%-16s FAIL  %5.1f s  (%s)\n' $* $$(echo "$$end - $$start" | bc) $(TB_DIR)/$*.log; \
	  grep -m 5 'BENCH ERROR\|%Error' $(TB_DIR)/$*.log; \
	  exit 1; \
	fi
