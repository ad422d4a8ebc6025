# Verona-LLRF build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
WORK := $(CURDIR)/build/flow
RESULTS := $(WORK)/results/ihp-sg13g2/llrf/base
KEYS := $(WORK)/keys
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES)
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit
export TMPDIR ?= /tmp

# Files that each stage reads
SYNTH_FILES := constraints/llrf_flow.sdc $(sort $(wildcard rtl/*.sv))
FLOORPLAN_FILES := flow/netlist.tcl flow/tracks.tcl flow/fastroute.tcl flow/floorplan.tcl \
  flow/io.tcl flow/scan.tcl flow/pdn.tcl
CTS_FILES := flow/halos.tcl flow/cts_pre.tcl flow/skew.tcl flow/cts.tcl constraints/llrf_flow.sdc \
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

.PHONY: ci ci-model ci-function all synth floorplan global-place place cts route final gds eco signoff ci-flow \
  cases bench check-floorplan check-floorplan-fault

all: place

# Flow stages
synth:
	$(call stage,synth,,Verona-LLRF flow settings|Design|Macros|Corners|Constraints|Synthesis,$(SYNTH_FILES),$(RESULTS)/1_synth.odb,\
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call stage,floorplan,synth,Floorplan|Scan and power grid,$(FLOORPLAN_FILES),$(RESULTS)/2_floorplan.odb,\
	  $(ORFS) do-floorplan)

global-place: floorplan
	$(call stage,global-place,floorplan,Placement,flow/scan.tcl,$(RESULTS)/3_3_place_gp.odb,\
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place: global-place
	$(call stage,place,global-place,Placement|Legalization reach|Placement repair,,$(RESULTS)/3_place.odb,\
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing && \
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
eco: final
	$(call stage,eco,final,ECO,flow/eco.tcl,$(RESULTS)/7_eco.odb,\
	  ECO_INPUT=$(RESULTS)/6_final.odb ECO_OUTPUT=$(RESULTS)/7_eco.odb $(OPENROAD) flow/eco.tcl)

# Sign-off of the whole run
signoff: gds eco
	$(MAKE) --no-print-directory check-floorplan
	signoff run -j $(NUM_CORES) signoff/llrf.toml

# Floorplan and scan check on the placed database
check-floorplan:
	CHECK_DB=$(RESULTS)/3_place.odb CHECK_FLOORPLAN_DB=$(RESULTS)/2_1_floorplan.odb \
	  CHECK_CONFIG=flow/config.mk $(OPENROAD) scripts/check_floorplan.tcl

# Prove that the check fails on a macro turned the wrong way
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
	  CHECK_CONFIG=flow/config.mk $(OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "check-floorplan-fault: the check passed a rotated macro"; exit 1; \
	else \
	  echo "check-floorplan-fault: the check failed as it must"; \
	fi

# Flow through placement, as in CI
# Keep-outs are judged on the legalized cells, so the check waits for
# detailed placement.
ci-flow: place
	$(MAKE) --no-print-directory check-floorplan
	signoff run -j $(NUM_CORES) signoff/llrf.toml --early $(RESULTS)/3_place.odb

# Model and bench
cases:
	python3 model/gen_cases.py

bench:
	signoff run -j $(NUM_CORES) signoff/llrf.toml --only lock,design,bench --out build/signoff-bench

# Continuous integration
# The function checks and the flow run side by side; 'make -j3 ci'.
ci: ci-model ci-function ci-flow
	$(MAKE) --no-print-directory check-floorplan-fault
	@echo "ci: all checks passed"

ci-model:
	python3 model/test_model.py
	python3 model/gen_cases.py --out build/cases-check
	diff -r build/cases-check tests/cases
	for doc in doc/*.rst; do python3 -m docutils --halt=warning $$doc /dev/null || exit 1; done

ci-function:
	signoff run -j 4 signoff/llrf.toml --only lock,design,bench,mutants --out build/signoff-ci

# Placed timing by clock at the slow corner
placed-timing:
	TIMING_DB=$(RESULTS)/3_place.odb TIMING_SDC=constraints/llrf_func.sdc TIMING_PATHS=$(WORK)/placed_paths.rpt \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 $(OPENROAD) flow/placed_timing.tcl | grep "^placed timing"

# Layout picture
picture:
	openroad -python -exit flow/layout_image.py $(PICTURE_DB) $(PICTURE)
