FLOW_LEVELS := opc_slice opc_bridge
VIEWER ?= openroad
FLOW_CORNERS := SS TT FF

# Stage name, script and the stage it starts from
FLOW_STAGES := \
  2_1_floorplan:floorplan: \
  2_2_macros:macros:2_1_floorplan \
  2_3_pins:pins:2_2_macros \
  2_4_pdn:pdn:2_3_pins \
  2_5_scan:scan_swap:2_4_pdn \
  3_1_gplace:global_place:2_5_scan \
  3_2_spares:spares:3_1_gplace \
  3_3_stitch:scan_stitch:3_2_spares \
  3_place:detail_place:3_3_stitch \
  4_cts:clock_tree:3_place \
  5_1_grt:global_route:4_cts \
  5_2_route:detail_route:5_1_grt \
  6_final:finish:5_2_route

# Inputs that every stage of a level reads
FLOW_SCRIPTS_opc_slice :=
FLOW_SCRIPTS_opc_bridge := flow/scripts/port_clocks.tcl
flow_common = flow/scripts/load.tcl $(FLOW_SCRIPTS_$(1)) flow/settings/$(1).tcl constraints/$(1)_flow.sdc constraints/$(1)_func.sdc $(PNR_SETUP)
FLOW_BLOCK_VIEWS_opc_slice :=
FLOW_BLOCK_VIEWS_opc_bridge := $(foreach corner,$(FLOW_CORNERS),$(BUILD)/opc_slice/opc_slice_$(corner).lib) \
  $(BUILD)/opc_slice/opc_slice.lef $(BUILD)/opc_slice/opc_slice_port_latency_SS.txt

flow_env = LEVEL=$(1) RESULTS=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/1_synth.v \
  FLOW_SDC=constraints/$(1)_flow.sdc THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) PNR_SETUP=$(PNR_SETUP)

# Runs one script of the flow; its log and run time go to LEVEL/logs
define flow_run
	$(if $(PNR),,$(error PNR names the layout tool and is set in tools/tools.mk))
	@mkdir -p $(BUILD)/$(1)/logs
	@start=$$(date +%s); \
	$(call flow_env,$(1)) $(3) $(PNR) -exit flow/scripts/$(2).tcl > $(BUILD)/$(1)/logs/$(4).log 2>&1 \
	  || { tail -n 25 $(BUILD)/$(1)/logs/$(4).log; exit 1; }; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(1) $(4): $$seconds s"; \
	sed -i "/^$(4) /d" $(BUILD)/$(1)/logs/times.txt 2>/dev/null; echo "$(4) $$seconds" >> $(BUILD)/$(1)/logs/times.txt
endef

define flow_stage
$$(BUILD)/$(1)/$(2).odb: $$(call flow_sum,flow/scripts/$(3).tcl $$(call flow_common,$(1)) \
    $$(if $(4),$$(BUILD)/$(1)/$(4).odb,$$(BUILD)/$(1)/1_synth.v) $$(FLOW_BLOCK_VIEWS_$(1)))
	$$(call flow_run,$(1),$(3),,$(2))
endef
$(foreach level,$(FLOW_LEVELS),$(foreach stage,$(FLOW_STAGES), \
  $(eval $(call flow_stage,$(level),$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage)))))))

# The placed DEF and netlist come with the placed database
$(BUILD)/%/3_place.def $(BUILD)/%/3_place.v: $(BUILD)/%/3_place.odb
	@test -f $@

# BLOCK VIEWS
# Abstract and one timing view a corner, each corner in a session of its
# own, from the routed level and its extracted parasitics, under the
# functional constraints. The top builds on the slice's, and hands its own
# over with the layout.
define flow_view
$$(BUILD)/$(1)/$(1)_$(2).lib: $$(call flow_sum,$$(BUILD)/$(1)/6_final.odb flow/scripts/views.tcl $$(call flow_common,$(1)))
	$$(call flow_run,$(1),views,CORNER=$(2) VIEW_SDC=constraints/$(1)_func.sdc,views_$(2))
endef
$(foreach level,$(FLOW_LEVELS),$(foreach corner,$(FLOW_CORNERS),$(eval $(call flow_view,$(level),$(corner)))))
define flow_view_files
$$(BUILD)/$(1)/$(1).lef $$(BUILD)/$(1)/$(1)_port_latency_SS.txt: $$(BUILD)/$(1)/$(1)_SS.lib
	@test -f $$@
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_view_files,$(level))))

# The routed DEF, netlist and parasitics come with the final database
$(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.spef: $(BUILD)/%/6_final.odb
	@test -f $@

# GDS
# The routed DEF streamed with the platform's layer map, cells kept as
# instances, the slice's own GDS standing in for its abstract at the top.
# The fakeram macros have no layout in the kit and stay black boxes.
KIT_LEF = $(PLATFORM_DIR)/lef
STREAM_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
STREAM_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_LEFS_opc_slice = $(foreach macro,fakeram_256x128 fakeregfile_64x64 fakeram7_64x256,$(KIT_LEF)/$(macro).lef)
STREAM_LEFS_opc_bridge = $(KIT_LEF)/fakeram7_64x256.lef $(BUILD)/opc_slice/opc_slice.lef
STREAM_BLOCKS_opc_slice =
STREAM_BLOCKS_opc_bridge = opc_slice=$(BUILD)/opc_slice/final.gds
PYTHON_EXE ?= /opt/eda/bin/python3

FLOW_GDS := $(foreach level,$(FLOW_LEVELS),$(BUILD)/$(level)/final.gds) $(ECO_B)/final.gds
$(FLOW_GDS): $(BUILD)/%/final.gds: $(call flow_sum,$(BUILD)/%/final.def flow/scripts/stream.py)
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/scripts/stream.py --def $(BUILD)/$*/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(STREAM_LEFS) $(STREAM_LEFS_$*) --cells $(STREAM_CELLS) \
	  $(if $(STREAM_BLOCKS_$*),--block $(STREAM_BLOCKS_$*)) --empty 'fake.*' --out $@.tmp \
	  > $(BUILD)/$*/logs/stream.log 2>&1 || { tail -n 20 $(BUILD)/$*/logs/stream.log; exit 1; }; \
	mv $@.tmp $@; \
	seconds=$$(( $$(date +%s) - start )); echo "$* stream: $$seconds s"; \
	sed -i "/^stream /d" $(BUILD)/$*/logs/times.txt; echo "stream $$seconds" >> $(BUILD)/$*/logs/times.txt
$(BUILD)/opc_bridge/final.gds: $(BUILD)/opc_slice/final.gds

# The merge must refuse a layout with a macro that has no GDS and is not
# allowed to stay empty
STREAM_BAD := tests/cases/stream_bad
.PHONY: stream-bad
stream-bad:
	@mkdir -p $(BUILD)/flow
	@if $(PYTHON_EXE) flow/scripts/stream.py --def $(STREAM_BAD)/stream_bad.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(STREAM_LEFS) $(KIT_LEF)/fakeram_256x128.lef --cells $(STREAM_CELLS) --out $(BUILD)/flow/stream_bad.gds \
	    > $(BUILD)/flow/stream_bad.log 2>&1; then \
	  echo "stream-bad: the merge passed a macro without layout"; exit 1; fi
	@grep -q "no layout for 1 cells, such as fakeram_256x128" $(BUILD)/flow/stream_bad.log \
	  || { tail -n 5 $(BUILD)/flow/stream_bad.log; echo "stream-bad: fakeram_256x128 not reported"; exit 1; }
	@echo "stream-bad: rejected as expected"

# NAMED PATHS
$(foreach level,$(FLOW_LEVELS),$(BUILD)/$(level)/reports/3_place_paths.rpt): $(BUILD)/%/reports/3_place_paths.rpt: $(call flow_sum,$(BUILD)/%/3_place.odb flow/scripts/report_paths.tcl)
	$(call flow_run,$*,report_paths,,report_paths)

# CONGESTION
# A trial global route of the placed design; nothing of it is kept.
$(foreach level,$(FLOW_LEVELS),$(BUILD)/$(level)/reports/3_place_congestion.rpt): $(BUILD)/%/reports/3_place_congestion.rpt: $(call flow_sum,$(BUILD)/%/3_place.odb flow/scripts/congestion.tcl)
	$(call flow_run,$*,congestion,,congestion)
	@grep -E "GRT-9011|GRT-9012" $(BUILD)/$*/logs/congestion.log || true

# PICTURES
# The placed and the routed layout of each level. The routed one is drawn at
# about 1000 pixels across, and the documents take a copy cut to 64 colours.
$(foreach level,$(FLOW_LEVELS),$(BUILD)/$(level)/3_place.png): $(BUILD)/%/3_place.png: $(call flow_sum,$(BUILD)/%/3_place.def flow/scripts/picture.tcl)
	@mkdir -p $(BUILD)/$*/logs
	$(call flow_env,$*) PICTURE=3_place QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_splash flow/scripts/picture.tcl \
	  > $(BUILD)/$*/logs/picture.log 2>&1 || { tail -n 20 $(BUILD)/$*/logs/picture.log; exit 1; }
	@test -f $@
$(foreach level,$(FLOW_LEVELS),$(BUILD)/$(level)/final.png): $(BUILD)/%/final.png: $(call flow_sum,$(BUILD)/%/final.def flow/scripts/picture.tcl)
	@mkdir -p $(BUILD)/$*/logs
	$(call flow_env,$*) PICTURE=final QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_splash flow/scripts/picture.tcl \
	  > $(BUILD)/$*/logs/picture_final.log 2>&1 || { tail -n 20 $(BUILD)/$*/logs/picture_final.log; exit 1; }
	@test -f $@
doc/images/%.png: $(BUILD)/%/final.png
	@mkdir -p $(@D)
	convert $< -resize 1000x -colors 64 PNG8:$@

# TARGETS
.PHONY: floorplan place place-slice place-bridge views pictures check-floorplan check-floorplan-bad ci-place \
  route route-slice route-bridge gds images
floorplan: $(foreach level,$(FLOW_LEVELS),$(BUILD)/$(level)/2_5_scan.odb)
FLOW_PLACED := 3_place.odb 3_place.png reports/3_place_paths.rpt reports/3_place_congestion.rpt
place-slice: $(foreach file,$(FLOW_PLACED),$(BUILD)/opc_slice/$(file))
place-bridge: $(foreach file,$(FLOW_PLACED),$(BUILD)/opc_bridge/$(file))
place: place-slice place-bridge
views: $(FLOW_BLOCK_VIEWS_opc_bridge)
pictures: $(foreach level,$(FLOW_LEVELS),$(BUILD)/$(level)/3_place.png $(BUILD)/$(level)/final.png)
FLOW_ROUTED := 6_final.odb final.def final.v final.spef final.gds final.png
route-slice: $(foreach file,$(FLOW_ROUTED),$(BUILD)/opc_slice/$(file)) views
route-bridge: $(foreach file,$(FLOW_ROUTED),$(BUILD)/opc_bridge/$(file))
route: route-slice route-bridge
gds: $(foreach level,$(FLOW_LEVELS),$(BUILD)/$(level)/final.gds)
images: $(foreach level,$(FLOW_LEVELS),doc/images/$(level).png)

# HAND-OFF
# What chip integration takes of each level: layout, abstract, one timing
# view a corner, netlist, parasitics, constraints by mode and the map of
# spare cells, with a list of checksums. Revision B's top is the metal
# change laid out in a folder of its own, and its slice is revision A's.
HANDOFF_REVISION ?= A
HANDOFF := $(BUILD)/handoff/$(HANDOFF_REVISION)
HANDOFF_FOLDER_A = $(BUILD)/$(1)
HANDOFF_FOLDER_B = $(BUILD)/$(1)$(if $(filter opc_bridge,$(1)),_b)
handoff_folder = $(call HANDOFF_FOLDER_$(HANDOFF_REVISION),$(1))
handoff_inputs = $(foreach file,final.gds $(1).lef $(foreach corner,$(FLOW_CORNERS),$(1)_$(corner).lib) final.v final.spef spare_map.csv,$(call handoff_folder,$(1))/$(file))

$(foreach level,$(FLOW_LEVELS),$(BUILD)/$(level)/spare_map.csv): $(BUILD)/%/spare_map.csv: $(call flow_sum,$(BUILD)/%/6_final.odb flow/scripts/spare_map.tcl)
	$(call flow_run,$*,spare_map,,spare_map)
	@grep "^spare_map:" $(BUILD)/$*/logs/spare_map.log

.PHONY: handoff
handoff: $(foreach level,$(FLOW_LEVELS),$(call handoff_inputs,$(level)))
	$(if $(HANDOFF_FOLDER_$(HANDOFF_REVISION)),,$(error HANDOFF_REVISION is A or B))
	@rm -rf $(HANDOFF)
	@$(foreach level,$(FLOW_LEVELS),set -e; \
	  source=$(call handoff_folder,$(level)); folder=$(HANDOFF)/$(level); mkdir -p $$folder; \
	  cp $$source/final.gds $$folder/$(level).gds; \
	  cp $$source/$(level).lef $$source/$(level)_*.lib $$folder/; \
	  cp $$source/final.v $$folder/$(level).v; \
	  cp $$source/final.spef $$folder/$(level).spef; \
	  cp constraints/$(level)_func.sdc constraints/$(level)_shift.sdc $$folder/; \
	  cp $$source/spare_map.csv $$folder/$(level)_spare_map.csv;)
	@cd $(HANDOFF) && find . -type f ! -name checksums.md5 | sort | xargs md5sum > checksums.md5
	@echo "handoff: revision $(HANDOFF_REVISION) in $(HANDOFF), $$(($$(wc -l < $(HANDOFF)/checksums.md5))) files"

# SIGN-OFF
# Every level of both revisions rebuilt to GDS, then the sign-off command on
# each, the slice before the top, since the top's run reads the slice's. All
# run even when one fails, and the target fails if any does. Each run renews
# its figures in runs/signoff.csv. Revision B's own checks hold its layout to
# revision A's and prove it against its RTL, and flat timing, scan shift and
# the four-state reset run on it as on revision A.
SIGNOFF_JOBS ?= 8
SIGNOFF_A := opc_slice opc_bridge
SIGNOFF_B := opc_bridge_b
SIGNOFF_INPUTS_B = eco-b $(ECO_DESIGNS)/opc_bridge_b.json $(SYNTH_B)/1_synth.v

.PHONY: signoff signoff-a signoff-b
signoff: signoff-a signoff-b

signoff-a: route-slice route-bridge
	@status=0; \
	for config in $(SIGNOFF_A); do signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) --record || status=1; done; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory checks-bad || status=1; \
	exit $$status

signoff-b: $(SIGNOFF_INPUTS_B)
	@status=0; \
	for config in $(SIGNOFF_B); do signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) --record || status=1; done; \
	$(MAKE) --no-print-directory equiv-b equiv-b-bad check-eco-b check-eco-b-bad || status=1; \
	$(MAKE) --no-print-directory flat-timing scan-shift xprop CHECK_REVISION=B || status=1; \
	exit $$status

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(foreach level,$(FLOW_LEVELS),$(BUILD)/$(level)/3_place.def)
	$(if $(PNR),,$(error PNR names the layout tool and is set in tools/tools.mk))
	@status=0; for level in $(FLOW_LEVELS); do \
	  LEVEL=$$level RESULTS=$(BUILD)/$$level CHECK_DEF=$(BUILD)/$$level/3_place.def THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	    $(PNR) -exit flow/check_floorplan.tcl > $(BUILD)/$$level/logs/check_floorplan.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|check_floorplan)" $(BUILD)/$$level/logs/check_floorplan.log; \
	done; exit $$status

# The check must reject the bad case, and name each of its faults
FLOOR_BAD := tests/cases/check_floorplan_bad
check-floorplan-bad:
	$(if $(PNR),,$(error PNR names the layout tool and is set in tools/tools.mk))
	@mkdir -p $(BUILD)/flow
	@if LEVEL=opc_slice RESULTS=$(BUILD)/opc_slice CHECK_DEF=$(FLOOR_BAD)/opc_slice.def THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	    $(PNR) -exit flow/check_floorplan.tcl > $(BUILD)/flow/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a bad layout"; exit 1; fi
	@grep -E "^(PASS|FAIL)" $(BUILD)/flow/check_floorplan_bad.log
	@for name in $$(cat $(FLOOR_BAD)/expected_failures.txt); do \
	  grep -q "^FAIL $$name:" $(BUILD)/flow/check_floorplan_bad.log || { echo "check-floorplan-bad: $$name not reported"; exit 1; }; \
	done
	@echo "check-floorplan-bad: rejected as expected"

FLOW_CI_STAGE := 3_3_stitch
FLOW_CI_NETLIST := $(BUILD)/opc_slice/ci_place.v

# The placement checks must reject constraints that match nothing or leave
# endpoints open
CI_BAD := tests/cases/ci_checks_bad
.PHONY: ci-place-bad
ci-place-bad: $(BUILD)/opc_slice/$(FLOW_CI_STAGE).odb
	$(if $(PNR),,$(error PNR names the layout tool and is set in tools/tools.mk))
	@mkdir -p $(BUILD)/flow
	@if $(call flow_env,opc_slice) CI_STAGE=$(FLOW_CI_STAGE) CHECK_SDC=$(CI_BAD)/opc_slice_bad.sdc \
	    $(PNR) -exit flow/scripts/ci_checks.tcl > $(BUILD)/flow/ci_checks_bad.log 2>&1; then \
	  echo "ci-place-bad: the checks passed bad constraints"; exit 1; fi
	@grep -E "^FAIL" $(BUILD)/flow/ci_checks_bad.log | cut -c1-160
	@for name in sdc constrained; do \
	  grep -q "^FAIL $$name:" $(BUILD)/flow/ci_checks_bad.log || { echo "ci-place-bad: $$name not reported"; exit 1; }; \
	done
	@echo "ci-place-bad: rejected as expected"

# CI PLACEMENT
# The slice from synthesis through global placement, spares and stitched
# chains, held to its constraints in every mode, to legal macros, to a
# connected grid and to the floorplan targets. It leaves the DEF for the
# early sign-off run and the netlist for equivalence.
ci-place: $(BUILD)/opc_slice/$(FLOW_CI_STAGE).odb
	$(if $(PNR),,$(error PNR names the layout tool and is set in tools/tools.mk))
	@status=0; for mode in shift func flow; do \
	  $(call flow_env,opc_slice) CI_STAGE=$(FLOW_CI_STAGE) CHECK_SDC=constraints/opc_slice_$$mode.sdc \
	    $(PNR) -exit flow/scripts/ci_checks.tcl > $(BUILD)/opc_slice/logs/ci_checks_$$mode.log 2>&1 || status=1; \
	  grep -E "^(FAIL|ci_checks)" $(BUILD)/opc_slice/logs/ci_checks_$$mode.log || { echo "ci_checks $$mode: no verdict"; status=1; }; \
	done; exit $$status
	@LEVEL=opc_slice RESULTS=$(BUILD)/opc_slice CHECK_DEF=$(BUILD)/opc_slice/ci_place.def THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	  $(PNR) -exit flow/check_floorplan.tcl > $(BUILD)/opc_slice/logs/ci_check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|check_floorplan)" $(BUILD)/opc_slice/logs/ci_check_floorplan.log; exit $$status

# REVISION B
# Change b of the top as a metal-only change on the routed revision A. The
# spares are rewired by script and only the touched nets are routed again.
# Revision B goes to a folder of its own, and revision A's files are only read.
# ECO_B_BASE names the revision A files that the change starts from. Left
# empty, the change takes revision A as it stands, without asking make to
# bring it up to date first.
ECO_B_BASE ?= $(BUILD)/opc_bridge/6_final.odb $(FLOW_BLOCK_VIEWS_opc_bridge)
ECO_B_NETS := $(ECO_B)/eco_b_nets.txt
ECO_B_ENV := LEVEL=opc_bridge BASE_RESULTS=$(BUILD)/opc_bridge FLOW_SDC=constraints/opc_bridge_flow.sdc ECO_B_NETS=$(ECO_B_NETS)

# The finder names the counter flops, the pins where the changed terms
# enter the rest of the logic, the snoop line select and the helper nets in
# revision A's netlist, by their logic function. With ECO_B_BASE empty it
# runs each time on the netlist as it stands, and the stage follows only a
# change of its list.
ECO_B_FIND_LIBS = $(SYNTH_LIBS) $(MACRO_LIBS)
eco_b_find = python3 scripts/eco_b_find.py --netlist $(1) --libs "$(ECO_B_FIND_LIBS)" --out $(2) > $(3) 2>&1

$(ECO_B_NETS): $(call flow_sum,scripts/eco_b_find.py) $(if $(ECO_B_BASE),$(call flow_sum,$(BUILD)/opc_bridge/final.v),FORCE)
	@mkdir -p $(ECO_B)/logs
	@$(call eco_b_find,$(BUILD)/opc_bridge/final.v,$@.tmp,$(ECO_B)/logs/eco_b_find.log) \
	  || { cat $(ECO_B)/logs/eco_b_find.log; rm -f $@.tmp; exit 1; }
	@grep -E "^eco_b_find: .*(enters|line select|helper|pins to move)" $(ECO_B)/logs/eco_b_find.log
	@mv $@.tmp $@

$(ECO_B)/6_final.odb: $(call flow_sum,flow/scripts/eco_top_b.tcl $(ECO_B_NETS) $(call flow_common,opc_bridge) $(ECO_B_BASE))
	$(call flow_run,opc_bridge_b,eco_top_b,$(ECO_B_ENV),6_final)
	@grep -E "^eco: [0-9]+ spare gates|^eco: .* setup .* hold |^router violations|^(setup|hold) " $(ECO_B)/logs/6_final.log

$(ECO_B)/spare_map.csv: $(call flow_sum,$(ECO_B)/6_final.odb flow/scripts/spare_map.tcl)
	$(call flow_run,opc_bridge_b,spare_map,LEVEL=opc_bridge,spare_map)
	@grep "^spare_map:" $(ECO_B)/logs/spare_map.log

STREAM_LEFS_opc_bridge_b = $(STREAM_LEFS_opc_bridge)
STREAM_BLOCKS_opc_bridge_b = $(STREAM_BLOCKS_opc_bridge)
$(ECO_B)/final.gds: $(if $(ECO_B_BASE),$(BUILD)/opc_slice/final.gds)

.PHONY: eco-b
eco-b: $(foreach file,6_final.odb final.def final.v final.spef final.gds spare_map.csv,$(ECO_B)/$(file))

# Revision B's views of the top, written as revision A's, one corner a session
define flow_view_b
$$(BUILD)/$(1)_b/$(1)_$(2).lib: $$(call flow_sum,$$(BUILD)/$(1)_b/6_final.odb flow/scripts/views.tcl $$(call flow_common,$(1)))
	$$(call flow_run,$(1)_b,views,LEVEL=$(1) FLOW_SDC=constraints/$(1)_flow.sdc CORNER=$(2) VIEW_SDC=constraints/$(1)_func.sdc,views_$(2))
endef
$(foreach corner,$(FLOW_CORNERS),$(eval $(call flow_view_b,opc_bridge,$(corner))))
define flow_view_files_b
$$(BUILD)/$(1)_b/$(1).lef $$(BUILD)/$(1)_b/$(1)_port_latency_SS.txt: $$(BUILD)/$(1)_b/$(1)_SS.lib
	@test -f $$@
endef
$(eval $(call flow_view_files_b,opc_bridge))

# REVISION B CHECKS
# Each reads both revisions and builds neither: a missing input fails. The
# layer comparison holds every layer below V1 (front-end layers, V0, M1) to
# revision A, and the cell comparison every instance's master and place.
ECO_B_CHECKS := $(BUILD)/checks/eco_b
ECO_B_BAD := $(BUILD)/checks/eco_b_bad
ECO_B_DEFS := $(BUILD)/opc_bridge/final.def $(ECO_B)/final.def
ECO_B_GDS := $(BUILD)/opc_bridge/final.gds $(ECO_B)/final.gds

.PHONY: check-eco-b check-eco-b-bad final-report-b final-report-bad eco-cells eco-cells-bad gds-layers gds-layers-bad \
  eco-b-find-bad
check-eco-b: final-report-b eco-cells gds-layers
check-eco-b-bad: final-report-bad eco-cells-bad gds-layers-bad eco-b-find-bad

# An empty router report is a clean route, and a missing one fails the check
final-report-b:
	@python3 scripts/checks/final_report.py --summary $(ECO_B)/reports/6_final_summary.rpt --drc $(ECO_B)/reports/6_final_drc.rpt

FINAL_REPORT_BAD := tests/cases/final_report_bad
final-report-bad:
	@mkdir -p $(ECO_B_BAD)
	@if python3 scripts/checks/final_report.py --summary $(FINAL_REPORT_BAD)/6_final_summary.rpt \
	    --drc $(FINAL_REPORT_BAD)/6_final_drc.rpt > $(ECO_B_BAD)/final_report.log 2>&1; then \
	  echo "$@: the check passed a bad case"; exit 1; fi
	@grep "^FAIL" $(ECO_B_BAD)/final_report.log
	@test "$$(grep -c '^FAIL' $(ECO_B_BAD)/final_report.log)" = 2 \
	  && grep -q "^FAIL hold_FF:" $(ECO_B_BAD)/final_report.log && grep -q "^FAIL router:" $(ECO_B_BAD)/final_report.log \
	  || { echo "$@: failed for another reason"; exit 1; }
	@echo "$@: rejected as expected"

eco-cells:
	$(call check_inputs,$(ECO_B_DEFS))
	@mkdir -p $(ECO_B_CHECKS)
	@python3 scripts/checks/eco_cells.py --before $(word 1,$(ECO_B_DEFS)) --after $(word 2,$(ECO_B_DEFS)) \
	  > $(ECO_B_CHECKS)/eco_cells.log 2>&1; status=$$?; cat $(ECO_B_CHECKS)/eco_cells.log; exit $$status

ECO_CELLS_BAD := tests/cases/eco_cells_bad
eco-cells-bad:
	$(call check_inputs,$(ECO_B_DEFS))
	@mkdir -p $(ECO_B_BAD)
	@python3 $(ECO_CELLS_BAD)/edit_def.py --def $(word 2,$(ECO_B_DEFS)) --out $(ECO_B_BAD)/cells_bad.def
	@if python3 scripts/checks/eco_cells.py --before $(word 1,$(ECO_B_DEFS)) --after $(ECO_B_BAD)/cells_bad.def \
	    > $(ECO_B_BAD)/eco_cells.log 2>&1; then \
	  echo "$@: the check passed a bad case"; exit 1; fi
	@grep -A1 "^FAIL" $(ECO_B_BAD)/eco_cells.log
	@grep -q "^FAIL master: 1 instances" $(ECO_B_BAD)/eco_cells.log && grep -q "^FAIL placement: 1 instances" $(ECO_B_BAD)/eco_cells.log \
	  && test "$$(grep -c '^FAIL' $(ECO_B_BAD)/eco_cells.log)" = 2 || { echo "$@: failed for another reason"; exit 1; }
	@echo "$@: rejected as expected"

gds_layers_run = $(PYTHON_EXE) scripts/checks/gds_layers.py --before $(word 1,$(ECO_B_GDS)) --after $(1) \
  --top opc_bridge --threads $(THREADS) > $(2) 2>&1

gds-layers:
	$(call check_inputs,$(ECO_B_GDS))
	@mkdir -p $(ECO_B_CHECKS)
	@$(call gds_layers_run,$(word 2,$(ECO_B_GDS)),$(ECO_B_CHECKS)/gds_layers.log); status=$$?; \
	  grep -E "^ +[0-9]+/[0-9]+ +metal +[1-9]|^FAIL|^gds_layers|^GDS LAYERS" $(ECO_B_CHECKS)/gds_layers.log \
	  || tail -n 20 $(ECO_B_CHECKS)/gds_layers.log; exit $$status

# One M1 shape moved must fail on M1 and on no other layer
GDS_LAYERS_BAD := tests/cases/gds_layers_bad
gds-layers-bad:
	$(call check_inputs,$(word 1,$(ECO_B_GDS)))
	@mkdir -p $(ECO_B_BAD)
	@$(PYTHON_EXE) $(GDS_LAYERS_BAD)/move_m1.py --gds $(word 1,$(ECO_B_GDS)) --top opc_bridge --out $(ECO_B_BAD)/moved_m1.gds
	@if $(call gds_layers_run,$(ECO_B_BAD)/moved_m1.gds,$(ECO_B_BAD)/gds_layers.log); then \
	  echo "$@: the check passed a bad case"; exit 1; fi
	@grep -E "^FAIL|^gds_layers" $(ECO_B_BAD)/gds_layers.log
	@grep -q "^FAIL 19/0:" $(ECO_B_BAD)/gds_layers.log && test "$$(grep -c '^FAIL' $(ECO_B_BAD)/gds_layers.log)" = 1 \
	  || { echo "$@: failed for another reason"; exit 1; }
	@echo "$@: rejected as expected"

# With two request counter bits swapped the request line term no longer
# exists, and the finder must say so and fail on nothing else
ECO_B_FIND_BAD := tests/cases/eco_b_find_bad
eco-b-find-bad:
	$(call check_inputs,$(BUILD)/opc_bridge/final.v)
	@mkdir -p $(ECO_B_BAD)
	@rm -f $(ECO_B_BAD)/eco_b_nets.txt
	@python3 $(ECO_B_FIND_BAD)/swap_bits.py --netlist $(BUILD)/opc_bridge/final.v --out $(ECO_B_BAD)/final_swapped.v
	@if $(call eco_b_find,$(ECO_B_BAD)/final_swapped.v,$(ECO_B_BAD)/eco_b_nets.txt,$(ECO_B_BAD)/eco_b_find.log); then \
	  echo "$@: the finder passed a bad case"; exit 1; fi
	@grep -E "^FAIL|^ECO B FIND" $(ECO_B_BAD)/eco_b_find.log
	@grep -q "^FAIL ok_line\[VC_REQ\]: not found" $(ECO_B_BAD)/eco_b_find.log \
	  && test "$$(grep -c '^FAIL' $(ECO_B_BAD)/eco_b_find.log)" = 1 || { echo "$@: failed for another reason"; exit 1; }
	@test ! -e $(ECO_B_BAD)/eco_b_nets.txt || { echo "$@: the finder wrote a list"; exit 1; }
	@echo "$@: rejected as expected"
