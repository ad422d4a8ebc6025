# Verona-LLRF build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

# Outline
# OUTLINE=compact builds the compact outline of release 1.1 in
# build/compact/, and OUTLINE=base the outline of release 1.0 in build/,
# each with its own flow settings and sign-off configuration.
OUTLINE ?= compact
ifeq ($(filter base compact,$(OUTLINE)),)
$(error OUTLINE is base or compact, not $(OUTLINE))
endif
BUILD := build$(if $(filter compact,$(OUTLINE)),/compact)
SIGNOFF_CONFIG := signoff/llrf$(if $(filter compact,$(OUTLINE)),_compact).toml
SIGNOFF_NAME := llrf$(if $(filter compact,$(OUTLINE)),-compact)

# Release
# Main builds release 1.5 on the compact outline, and OUTLINE=base builds
# release 1.0. Release 1.3's drive mute ECO (eco/) runs at its own commit.
RELEASE_CONFIG := $(SIGNOFF_CONFIG)
RELEASE_NAME := $(SIGNOFF_NAME)
RELEASE_STAGE := 7_eco
RELEASE_GOAL := eco-gds
OUTLINE_FILE := flow/outline_$(OUTLINE).mk

WORK := $(CURDIR)/$(BUILD)/flow
RESULTS := $(WORK)/results/ihp-sg13g2/llrf/base
KEYS := $(WORK)/keys
SRAM_LIBS := $(WORK)/sram_lib
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) LLRF_SRAM_LIBS=$(SRAM_LIBS) LLRF_OUTLINE=$(OUTLINE)
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit
export TMPDIR ?= /tmp
SHELL := /bin/bash

# Files that each stage reads
SYNTH_FILES := constraints/llrf_flow.sdc flow/sram_margin.py $(sort $(wildcard rtl/*.sv))
FLOORPLAN_FILES := $(OUTLINE_FILE) flow/netlist.tcl flow/tracks.tcl flow/fastroute.tcl flow/floorplan.tcl \
  flow/io.tcl flow/scan.tcl flow/pdn.tcl
GLOBAL_PLACE_FILES := flow/global_place.tcl flow/input_stage.tcl flow/output_stage.tcl flow/scan.tcl
LEGAL_FILES := flow/sram_buffers.tcl
CTS_FILES := flow/halos.tcl flow/cts_pre.tcl flow/skew.tcl flow/cts.tcl constraints/llrf_flow.sdc constraints/llrf_flow_tree.sdc \
  constraints/skew_schedule.csv
ROUTE_FILES := flow/route.tcl

# Run a stage unless its key matches
# ORFS runs its goals in order, so it gets no share of a parallel make.
# The key hashes the stage's own settings (paragraphs of flow/config.mk by
# heading), its files and the key of the stage before it, so a change
# restarts the flow at the first stage that reads it.
# $(1) stage, $(2) stage before, $(3) settings, $(4) files, $(5) result, $(6) commands
define stage
	@mkdir -p $(KEYS)
	@key=$$( (cat $(if $(2),$(KEYS)/$(2).key,/dev/null); \
	  awk -v RS= '$$0 ~ "^# ($(3))\n" { print }' flow/config.mk; \
	  cat /dev/null $(4)) | sha256sum | cut -c1-16 ); \
	if [ -f $(KEYS)/$(1).key ] && [ "$$(cat $(KEYS)/$(1).key)" = "$$key" ] && [ -f $(5) ]; then \
	  echo "$(1): up to date ($$key)"; \
	else \
	  rm -f $(KEYS)/$(1).key; \
	  echo "$(1): running ($$key)"; \
	  start=$$(date +%s); \
	  $(6) || exit 1; \
	  echo "$$key" > $(KEYS)/$(1).key; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: ci ci-model ci-function all synth floorplan global-place legal place cts route final gds eco signoff ci-flow \
  cases bench check-floorplan check-floorplan-fault

all: place

# SRAM views for the flow
# They are written again on every run, since the stage keys follow the
# script and not the copies.
.PHONY: sram-libs
sram-libs:
	@python3 flow/sram_margin.py --out $(SRAM_LIBS) \
	  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(foreach m,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,\
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_$(corner).lib))

# Flow stages
synth: sram-libs
	$(call stage,synth,,Verona-LLRF flow settings|Design|Macros|Corners|Constraints|Synthesis,$(SYNTH_FILES),$(RESULTS)/1_synth.odb,\
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call stage,floorplan,synth,Floorplan|Scan and power grid,$(FLOORPLAN_FILES),$(RESULTS)/2_floorplan.odb,\
	  $(ORFS) do-floorplan)

global-place: floorplan
	$(call stage,global-place,floorplan,Placement,$(GLOBAL_PLACE_FILES),$(RESULTS)/3_3_place_gp.odb,\
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

legal: global-place
	$(call stage,legal,global-place,Placement|Legalization reach,$(LEGAL_FILES),$(RESULTS)/3_5_place_dp.odb,\
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

place: legal
	$(call stage,place,legal,Placement repair,,$(RESULTS)/3_6_place_repair_timing.odb,\
	  $(ORFS) do-3_6_place_repair_timing && \
	  cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb)

cts: place
	$(call stage,cts,place,Clock tree,$(CTS_FILES),$(RESULTS)/4_cts.odb,\
	  $(ORFS) do-cts)

route: cts
	$(call stage,route,cts,Routing|Fill,$(ROUTE_FILES),$(RESULTS)/5_route.odb,\
	  $(ORFS) do-route)

final: route
	$(call stage,final,route,Final,,$(RESULTS)/6_final.odb,\
	  $(ORFS) do-finish)

gds: final
	$(call stage,gds,final,Final,,$(RESULTS)/6_final.gds,\
	  $(ORFS) do-gds)

# Engineering changes on the routed database
# The ECO judges the final database on sign-off's own constraints and
# extraction, so sign-off's parasitics group runs on it first.
ECO_PARASITICS := $(WORK)/eco-parasitics
ECO_FILES := flow/eco.tcl constraints/llrf_func.sdc constraints/llrf_shift.sdc

eco: final
	$(call stage,eco,final,ECO,$(ECO_FILES),$(RESULTS)/7_eco.odb,\
	  signoff run -j $(NUM_CORES) $(SIGNOFF_CONFIG) --only parasitics -D stage=6_final --out $(ECO_PARASITICS) && \
	  ECO_INPUT=$(RESULTS)/6_final.odb ECO_OUTPUT=$(RESULTS)/7_eco.odb ECO_SDC=constraints/llrf_func.sdc ECO_SHIFT_SDC=constraints/llrf_shift.sdc \
	  ECO_SPEF_SLOW=$$(ls $(ECO_PARASITICS)/parasitics/slow*.spef) ECO_SPEF_FAST=$$(ls $(ECO_PARASITICS)/parasitics/fast*.spef) \
	  $(OPENROAD) flow/eco.tcl 2>&1 | tee $(WORK)/eco.log; test $${PIPESTATUS[0]} -eq 0)

# Stream the changed layout
# The DEF is written beside 6_final.def, because the flow's layer file finds
# its LEFs relative to the DEF's folder. The cells' and macros' layouts are
# those that the flow's own GDS step merges, and the macros' sub-cells that
# the platform lets stay empty are let so here too.
ECO_GDS_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
ECO_GDS_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
  $(foreach m,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(m).gds)

.PHONY: eco-gds
eco-gds: eco gds
	$(call stage,eco-gds,eco,ECO,,$(RESULTS)/7_eco.gds,\
	  printf '%s\n' 'read_db $(RESULTS)/7_eco.odb' 'write_def $(RESULTS)/7_eco.def' > $(WORK)/eco_def.tcl && \
	  $(OPENROAD) $(WORK)/eco_def.tcl && \
	  GDS_ALLOW_EMPTY='$(ECO_GDS_EMPTY)' klayout -zz -rd design_name=llrf -rd in_def=$(RESULTS)/7_eco.def -rd in_files="$(ECO_GDS_FILES)" \
	    -rd seal_file="" -rd out_file=$(RESULTS)/7_eco.gds \
	    -rd tech_file=$(WORK)/objects/ihp-sg13g2/llrf/base/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(WORK)/eco_gds.log; test $${PIPESTATUS[0]} -eq 0 && \
	  ! grep -q "^\[ERROR\]" $(WORK)/eco_gds.log)

# Floorplan and scan check on the placed database
check-floorplan:
	CHECK_DB=$(RESULTS)/3_place.odb CHECK_FLOORPLAN_DB=$(RESULTS)/2_1_floorplan.odb \
	  CHECK_CONFIG=flow/config.mk CHECK_OUTLINE=$(OUTLINE_FILE) $(OPENROAD) scripts/check_floorplan.tcl

# Prove that the check fails on a macro turned the wrong way, on an outline
# that differs from the settings and on a drive or probe register away from
# its pin
check-floorplan-fault:
	@mkdir -p $(WORK)/fault
	@printf '%s\n' \
	  'read_db $$::env(FAULT_INPUT)' \
	  'set inst [[ord::get_db_block] findInst u_comb.u_error_hist.u_macro]' \
	  'set box [$$inst getBBox]' \
	  '$$inst setPlacementStatus PLACED' \
	  '$$inst setOrient R270' \
	  '$$inst setLocation [$$box xMin] [$$box yMin]' \
	  '$$inst setPlacementStatus FIRM' \
	  'puts "fault: u_comb.u_error_hist.u_macro turned to R270"' \
	  'write_db $$::env(FAULT_OUTPUT)' > $(WORK)/fault/rotate.tcl
	@FAULT_INPUT=$(RESULTS)/3_place.odb FAULT_OUTPUT=$(WORK)/fault/rotated.odb \
	  $(OPENROAD) $(WORK)/fault/rotate.tcl
	@if CHECK_DB=$(WORK)/fault/rotated.odb CHECK_FLOORPLAN_DB=$(RESULTS)/2_1_floorplan.odb \
	  CHECK_CONFIG=flow/config.mk CHECK_OUTLINE=$(OUTLINE_FILE) $(OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "check-floorplan-fault: the check passed a rotated macro"; exit 1; \
	else \
	  echo "check-floorplan-fault: the check failed as it must"; \
	fi
	@awk '/^export DIE_AREA = / { $$6 += 50 } { print }' $(OUTLINE_FILE) > $(WORK)/fault/moved_outline.mk
	@grep -q '^export DIE_AREA = ' $(WORK)/fault/moved_outline.mk || { echo "check-floorplan-fault: no DIE_AREA in $(OUTLINE_FILE)"; exit 1; }
	@echo "fault: DIE_AREA widened by 50 um in a copy of $(OUTLINE_FILE)"
	@if CHECK_DB=$(RESULTS)/3_place.odb CHECK_FLOORPLAN_DB=$(RESULTS)/2_1_floorplan.odb \
	  CHECK_CONFIG=flow/config.mk CHECK_OUTLINE=$(WORK)/fault/moved_outline.mk $(OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "check-floorplan-fault: the check passed a die off its planned outline"; exit 1; \
	else \
	  echo "check-floorplan-fault: the check failed on the outline as it must"; \
	fi
	@printf '%s\n' \
	  'read_db $$::env(FAULT_INPUT)' \
	  'set driver [[[[ord::get_db_block] findBTerm drive_valid] getNet] getFirstOutput]' \
	  'while {![string match sg13g2_sdf* [[[$$driver getInst] getMaster] getName]]} { set driver [[[[$$driver getInst] findITerm A] getNet] getFirstOutput] }' \
	  'set inst [$$driver getInst]' \
	  'set location [$$inst getLocation]' \
	  '$$inst setPlacementStatus PLACED' \
	  '$$inst setLocation [expr {[lindex $$location 0] - 300000}] [lindex $$location 1]' \
	  'puts "fault: register of drive_valid moved 300 um west"' \
	  'write_db $$::env(FAULT_OUTPUT)' > $(WORK)/fault/far_register.tcl
	@FAULT_INPUT=$(RESULTS)/3_place.odb FAULT_OUTPUT=$(WORK)/fault/far_register.odb \
	  $(OPENROAD) $(WORK)/fault/far_register.tcl
	@if CHECK_DB=$(WORK)/fault/far_register.odb CHECK_FLOORPLAN_DB=$(RESULTS)/2_1_floorplan.odb \
	  CHECK_CONFIG=flow/config.mk CHECK_OUTLINE=$(OUTLINE_FILE) $(OPENROAD) scripts/check_floorplan.tcl > $(WORK)/fault/far_register.log; then \
	  echo "check-floorplan-fault: the check passed a drive register far from its pin"; exit 1; \
	elif grep -q "MISS register of port drive_valid" $(WORK)/fault/far_register.log; then \
	  echo "check-floorplan-fault: the check failed on the drive register as it must"; \
	else \
	  echo "check-floorplan-fault: the check failed for another reason"; cat $(WORK)/fault/far_register.log; exit 1; \
	fi
	@printf '%s\n' \
	  'read_db $$::env(FAULT_INPUT)' \
	  'proc load_of {net} { foreach iterm [$$net getITerms] { if {[$$iterm isInputSignal]} { return [$$iterm getInst] } } }' \
	  'set inst [load_of [[[ord::get_db_block] findBTerm probe_valid] getNet]]' \
	  'while {![string match sg13g2_sdf* [[$$inst getMaster] getName]]} { set inst [load_of [[$$inst getFirstOutput] getNet]] }' \
	  'set location [$$inst getLocation]' \
	  '$$inst setPlacementStatus PLACED' \
	  '$$inst setLocation [expr {[lindex $$location 0] + 400000}] [lindex $$location 1]' \
	  'puts "fault: register of probe_valid moved 400 um east"' \
	  'write_db $$::env(FAULT_OUTPUT)' > $(WORK)/fault/far_probe.tcl
	@FAULT_INPUT=$(RESULTS)/3_place.odb FAULT_OUTPUT=$(WORK)/fault/far_probe.odb \
	  $(OPENROAD) $(WORK)/fault/far_probe.tcl
	@if CHECK_DB=$(WORK)/fault/far_probe.odb CHECK_FLOORPLAN_DB=$(RESULTS)/2_1_floorplan.odb \
	  CHECK_CONFIG=flow/config.mk CHECK_OUTLINE=$(OUTLINE_FILE) $(OPENROAD) scripts/check_floorplan.tcl > $(WORK)/fault/far_probe.log; then \
	  echo "check-floorplan-fault: the check passed a probe register far from its pin"; exit 1; \
	elif grep -q "MISS register of port probe_valid" $(WORK)/fault/far_probe.log; then \
	  echo "check-floorplan-fault: the check failed on the probe register as it must"; \
	else \
	  echo "check-floorplan-fault: the check failed for another reason"; cat $(WORK)/fault/far_probe.log; exit 1; \
	fi

# Flow through detailed placement, as in CI
# Keep-outs are judged on the legalized cells, so the check waits for
# detailed placement.
ci-flow: legal
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory sram-pins
	signoff run -j $(NUM_CORES) $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb

# Supply feed of the compact outline
.PHONY: power-sources
power-sources:
	python3 scripts/power_sources.py flow/outline_compact.mk --out signoff/llrf_compact.power.toml

# Model and bench
cases:
	python3 model/gen_cases.py

bench:
	signoff run -j $(NUM_CORES) $(RELEASE_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench

# Continuous integration
# The function checks and the flow run side by side; 'make -j3 ci'.
ci: ci-model ci-function ci-flow
	$(MAKE) --no-print-directory check-floorplan-fault
	$(MAKE) --no-print-directory sram-pins-fault
	@echo "ci: all checks passed"

ci-model:
	python3 model/test_model.py
	python3 scripts/power_sources.py flow/outline_compact.mk --out build/power-check.toml
	diff build/power-check.toml signoff/llrf_compact.power.toml
	python3 model/gen_cases.py --out build/cases-check
	diff -r build/cases-check tests/cases
	for doc in doc/*.rst; do python3 -m docutils --halt=warning $$doc /dev/null || exit 1; done

ci-function:
	signoff run -j 4 $(RELEASE_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci

# Power of a flow stage on the workload
# The activity is that of a sign-off run of the same RTL, since sign-off
# simulates only a routed netlist. Before the tree, only the combinational
# group compares with later stages.
STAGE_POWER_DB ?= $(RESULTS)/4_cts.odb
STAGE_POWER_SPEF ?=
STAGE_POWER_ACTIVITY ?= $(BUILD)/signoff-release/activity/activity.tcl
TYP_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)

.PHONY: stage-power
stage-power:
	@mkdir -p $(WORK)/power
	set -o pipefail; POWER_DB=$(STAGE_POWER_DB) POWER_SPEF=$(STAGE_POWER_SPEF) POWER_ACTIVITY=$(STAGE_POWER_ACTIVITY) \
	  POWER_LIBS="$(TYP_LIBS)" POWER_SDC=constraints/llrf_func.sdc POWER_RC=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
	  POWER_OUT=$(WORK)/power/$(basename $(notdir $(STAGE_POWER_DB))) $(OPENROAD) scripts/stage_power.tcl | grep "^stage power"

# Placed timing by clock at the slow corner
placed-timing:
	TIMING_DB=$(RESULTS)/3_place.odb TIMING_SDC=constraints/llrf_func.sdc TIMING_PATHS=$(WORK)/placed_paths.rpt \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 $(OPENROAD) flow/placed_timing.tcl | grep "^placed timing"

# SRAM input slew and buffer displacement on the placed databases
# Judged on the kit's own views, against the buffers' places before
# legalization. Every SRAM input must be within its limit.
SRAM_PINS_ENV = SRAM_REF_DB=$(RESULTS)/3_4_place_resized.odb SRAM_SDC=constraints/llrf_func.sdc \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2

.PHONY: sram-pins sram-pins-fault
sram-pins:
	@set -o pipefail; status=0; for stage in 3_5_place_dp 3_place; do \
	  $(SRAM_PINS_ENV) SRAM_DB=$(RESULTS)/$$stage.odb $(OPENROAD) scripts/sram_pins.tcl | grep "^sram pins" || status=1; \
	done; exit $$status

# Prove that the check fails on a weak buffer far from its SRAM pin
sram-pins-fault:
	@mkdir -p $(WORK)/fault
	@printf '%s\n' \
	  'read_db $$::env(FAULT_INPUT)' \
	  'set pin [[[ord::get_db_block] findInst u_capture.u_buffer0.u_macro] findITerm A_DIN\[2\]]' \
	  'set inst [[[$$pin getNet] getFirstOutput] getInst]' \
	  '$$inst swapMaster [[ord::get_db] findMaster sg13g2_buf_1]' \
	  '$$inst setLocation [expr {[[$$pin getBBox] xMin] + 900000}] [expr {[[$$pin getBBox] yMin] - 300000}]' \
	  'puts "fault: driver [$$inst getName] of A_DIN\[2\] made sg13g2_buf_1, 1200 um from its pin"' \
	  'write_db $$::env(FAULT_OUTPUT)' > $(WORK)/fault/far_sram_buffer.tcl
	@FAULT_INPUT=$(RESULTS)/3_place.odb FAULT_OUTPUT=$(WORK)/fault/far_sram_buffer.odb \
	  $(OPENROAD) $(WORK)/fault/far_sram_buffer.tcl
	@if $(SRAM_PINS_ENV) SRAM_DB=$(WORK)/fault/far_sram_buffer.odb $(OPENROAD) scripts/sram_pins.tcl > $(WORK)/fault/far_sram_buffer.log; then \
	  echo "sram-pins-fault: the check passed a weak buffer far from its pin"; exit 1; \
	elif grep -q "FAIL .* over their slew limit" $(WORK)/fault/far_sram_buffer.log; then \
	  echo "sram-pins-fault: the check failed as it must"; \
	else \
	  echo "sram-pins-fault: the check failed for another reason"; cat $(WORK)/fault/far_sram_buffer.log; exit 1; \
	fi

# Layout pictures
# The flops take their unit's colour, other cells are grey, and ImageMagick
# adds the macro names and a legend under the die.
PICTURE_DB ?= $(SIGNOFF_DB)
PICTURE ?= runs/layout.png

.PHONY: picture
picture:
	@mkdir -p $(WORK)
	$(if $(PICTURE_MARKS),cat $(PICTURE_MARKS) > $(WORK)/picture_marks.txt)
	openroad -python -exit flow/layout_image.py $(PICTURE_DB) $(WORK)/picture.png $(if $(PICTURE_MARKS),$(WORK)/picture_marks.txt)
	magick $(WORK)/picture.png -background white -gravity north -extent 1000x$(if $(PICTURE_MARKS),760,730) -gravity none \
	  -font DejaVu-Sans -draw "$$(cat $(WORK)/picture.png.mvg)" $(PICTURE)

# Draw the routed database as the layout viewer shows it
# The viewer's picture is reduced to 128 colours, about a fifth of its size.
.PHONY: routed-picture
routed-picture:
	@mkdir -p $(WORK)
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(SIGNOFF_DB) PICTURE=$(WORK)/routed.png \
	  openroad -no_init -exit flow/routed_image.tcl
	magick $(WORK)/routed.png -colors 128 runs/routed.png

# Skew schedule check
# The routed database and its parasitics are used once they exist, else the
# database after the clock tree with parasitics estimated from placement.
SCHEDULE_STAGE = $(firstword $(foreach stage,$(RELEASE_STAGE) 7_eco 6_final,$(if $(wildcard $(RESULTS)/$(stage).spef),$(stage))))
SCHEDULE_DB ?= $(if $(SCHEDULE_STAGE),$(RESULTS)/$(SCHEDULE_STAGE).odb,$(RESULTS)/4_cts.odb)
SCHEDULE_SPEF ?= $(if $(SCHEDULE_STAGE),$(RESULTS)/$(SCHEDULE_STAGE).spef)
SCHEDULE_ENV = SCHEDULE_DB=$(SCHEDULE_DB) SCHEDULE_SPEF=$(SCHEDULE_SPEF) \
  SCHEDULE_SDC=constraints/llrf_flow.sdc SCHEDULE_RC=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
  SCHEDULE_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)"

.PHONY: check-schedule check-schedule-fault

check-schedule:
	$(SCHEDULE_ENV) SCHEDULE_FILE=constraints/skew_schedule.csv $(OPENROAD) scripts/check_schedule.tcl

# Prove that the check fails on a changed plan and on a line it can't read
check-schedule-fault:
	@mkdir -p $(WORK)/fault
	sed '/u_buffer1/s/,-0.8,/,-0.4,/' constraints/skew_schedule.csv > $(WORK)/fault/plan_changed.csv
	sed '/u_table_q.u_macro.A_CLK/s/,-0.8,/,-0.8 ns,/' constraints/skew_schedule.csv > $(WORK)/fault/unparsed.csv
	@for fault in plan_changed unparsed; do \
	  if $(SCHEDULE_ENV) SCHEDULE_FILE=$(WORK)/fault/$$fault.csv $(OPENROAD) scripts/check_schedule.tcl; then \
	    echo "check-schedule-fault: the check passed $$fault.csv"; exit 1; \
	  fi; \
	  echo "check-schedule-fault: the check failed on $$fault.csv as it must"; \
	done

# Sign-off
# The own checks judge the database after the ECO; name another with
# SIGNOFF_DB, e.g. make scan-sim SIGNOFF_DB=$(RESULTS)/3_place.odb.
SIGNOFF_DB ?= $(RESULTS)/$(RELEASE_STAGE).odb
FAULTS := $(BUILD)/signoff-faults

.PHONY: scan-sim scan-sim-fault reset-xcheck reset-xcheck-fault hold-buffers checks

# Write the netlist of a database
# $(1) database, $(2) netlist
define write_netlist
	@mkdir -p $(dir $(2))
	@printf '%s\n' 'read_db $(1)' 'write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $(2)' > $(2).tcl
	@$(OPENROAD) $(2).tcl > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }
endef

# Shift a pattern through every scan chain
scan-sim:
	SCAN_DB=$(SIGNOFF_DB) SCAN_WORK=$(BUILD)/scan-sim scripts/scan_shift_sim.sh

# Prove that the simulation fails on a chain with one connection cut
scan-sim-fault:
	$(call write_netlist,$(SIGNOFF_DB),$(FAULTS)/scan/intact.v)
	@sed "0,/\.SCD(/s/\.SCD([^)]*)/.SCD(1'b0)/" $(FAULTS)/scan/intact.v > $(FAULTS)/scan/cut.v
	@if cmp -s $(FAULTS)/scan/intact.v $(FAULTS)/scan/cut.v; then \
	  echo "scan-sim-fault: no scan connection was cut"; exit 1; \
	fi
	@echo "scan-sim-fault: tied the first SCD pin of the netlist to 0"
	@if SCAN_DB=$(SIGNOFF_DB) SCAN_WORK=$(FAULTS)/scan SCAN_NETLIST=$(FAULTS)/scan/cut.v \
	  scripts/scan_shift_sim.sh; then \
	  echo "scan-sim-fault: the simulation passed a cut chain"; exit 1; \
	fi
	@grep -q 'SCAN FAIL: [0-9]* mismatches' $(FAULTS)/scan/sim.log || \
	  { echo "scan-sim-fault: the simulation failed for another reason"; exit 1; }
	@echo "scan-sim-fault: the simulation failed as it must"

# Apply each reset from an unknown state
reset-xcheck:
	RESET_DB=$(SIGNOFF_DB) RESET_WORK=$(BUILD)/reset-xcheck scripts/reset_xcheck.sh

# Prove that the simulation fails on an output flop without its reset
reset-xcheck-fault:
	$(call write_netlist,$(SIGNOFF_DB),$(FAULTS)/reset/intact.v)
	@awk -v flop=u_output.drive_valid -f tb/reset/cut_reset.awk $(FAULTS)/reset/intact.v > $(FAULTS)/reset/cut.v
	@echo "reset-xcheck-fault: tied RESET_B of u_output.drive_valid high"
	@if RESET_WORK=$(FAULTS)/reset RESET_NETLIST=$(FAULTS)/reset/cut.v scripts/reset_xcheck.sh; then \
	  echo "reset-xcheck-fault: the simulation passed a flop without reset"; exit 1; \
	fi
	@grep -q 'RESET FAIL: [0-9]* unknown samples' $(FAULTS)/reset/sim.log || \
	  { echo "reset-xcheck-fault: the simulation failed for another reason"; exit 1; }
	@echo "reset-xcheck-fault: the simulation failed as it must"

# Count the cells that hold repair added
hold-buffers:
	HOLD_DB=$(SIGNOFF_DB) $(OPENROAD) scripts/check_hold_buffers.tcl

# Run every own check, and report all that fail
checks:
	@failed=""; \
	for check in scan-sim scan-capture reset-xcheck hold-buffers check-schedule check-floorplan sram-pins timing-model-check; do \
	  echo "checks: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: failed:$$failed"; exit 1; fi; \
	echo "checks: all passed"

# Sign-off of the whole run
# The own checks run even when the signoff command fails, so that one run
# lists every miss. A release compares its figures with the record that an
# earlier run of the same database wrote (runs/signoff.csv), so RELEASE=1
# gives --release in place of --record.
SIGNOFF_FLAGS ?= $(if $(RELEASE),--release,--record)

signoff: $(RELEASE_GOAL)
	@status=0; \
	signoff run -j $(NUM_CORES) $(RELEASE_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# Power report
# Sign-off's folder is the release run's unless SIGNOFF_OUT names another,
# and RUN=r18 names the run in the title. The report takes the instance power
# and workload activity from that folder, and the clock network from the
# run's database.
POWER_FAULTS = $(FAULTS)/power
power_report = python3 scripts/power_report.py --instances $(1) --activity $(SIGNOFF_OUT)/activity/activity.tcl \
  --db $(SIGNOFF_DB)

.PHONY: power-report power-report-fault
power-report power-report-fault: SIGNOFF_OUT ?= $(BUILD)/signoff-release

power-report:
	$(call power_report,$(SIGNOFF_OUT)/power/instances.tsv) $(if $(RUN),--run $(RUN)) --out $(BUILD)/power_report.txt

# Prove that the report fails on an instance table cut within a line and on
# one cut after a line
power-report-fault:
	@mkdir -p $(POWER_FAULTS)
	head -c 5000000 $(SIGNOFF_OUT)/power/instances.tsv > $(POWER_FAULTS)/cut_line.tsv
	head -n 100000 $(SIGNOFF_OUT)/power/instances.tsv > $(POWER_FAULTS)/cut_table.tsv
	@for fault in cut_line:"cut short" cut_table:"table and .* differ"; do \
	  table=$(POWER_FAULTS)/$${fault%%:*}.tsv; \
	  if $(call power_report,$$table) --out $(POWER_FAULTS)/report.txt 2> $(POWER_FAULTS)/$${fault%%:*}.log; then \
	    echo "power-report-fault: the report passed $$table"; exit 1; \
	  fi; \
	  grep -E "FAIL .*$${fault#*:}" $(POWER_FAULTS)/$${fault%%:*}.log || \
	    { echo "power-report-fault: the report failed on $$table for another reason"; exit 1; }; \
	  echo "power-report-fault: the report failed on $$table as it must"; \
	done

# Hand-off views and further own checks
include $(wildcard mk/*.mk)
