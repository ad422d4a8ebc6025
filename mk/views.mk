# Verona-LLRF hand-off views

# Prerequisites are expanded as this file is read, so it must be included
# after the main Makefile has set SIGNOFF_DB.
ifeq ($(SIGNOFF_DB),)
$(error mk/views.mk is included before SIGNOFF_DB is set)
endif

HANDOFF ?= $(BUILD)/handoff
SIGNOFF_OUT ?= build/signoff/$(RELEASE_NAME)
SIGNOFF_GDS ?= $(basename $(SIGNOFF_DB)).gds
VIEWS_WORK ?= $(BUILD)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
VIEW_SPEF = $(SIGNOFF_OUT)/parasitics/$(1).spef

# Libraries of one corner
# The SRAM views are characterized at -55 C where the cells' fast corner is -40 C.
view_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
  $(foreach macro,$(VIEW_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_$(subst m40C,m55C,$(1)).lib)

VIEW_FILES := llrf.gds llrf.lef llrf.v llrf.pg.v $(foreach corner,$(VIEW_CORNERS),llrf_$(corner).lib) \
  llrf_slow_1p08V_125C.spef llrf_fast_1p32V_m40C.spef llrf_func.sdc llrf_shift.sdc \
  skew_schedule.csv skew_arrivals.csv

.PHONY: views view-files timing-model-check timing-model-check-fault

view-files: $(addprefix $(HANDOFF)/,$(VIEW_FILES))

# Every view and its manifest
# The views are built afresh each time, since file dates don't tell whether
# a checkout's inputs changed.
views:
	rm -rf $(HANDOFF) $(VIEWS_WORK)
	$(MAKE) --no-print-directory view-files
	@cd $(HANDOFF) && { echo "file,bytes,sha256"; \
	  for view in $(VIEW_FILES); do \
	    echo "$$view,$$(stat -c %s $$view),$$(sha256sum $$view | cut -d' ' -f1)"; \
	  done; } > manifest.csv
	@echo "views: $(words $(VIEW_FILES)) views and manifest.csv in $(HANDOFF)"

# Layout
$(HANDOFF)/llrf.gds: $(SIGNOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/llrf.lef: $(SIGNOFF_DB) flow/views_lef.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)
	VIEW_DB=$(SIGNOFF_DB) VIEW_LEF=$@ $(OPENROAD) flow/views_lef.tcl > $(VIEWS_WORK)/lef.log 2>&1 || \
	  { tail -20 $(VIEWS_WORK)/lef.log; rm -f $@; exit 1; }
	@grep "^views:" $(VIEWS_WORK)/lef.log

# Netlists with and without supply pins
$(HANDOFF)/llrf.v $(HANDOFF)/llrf.pg.v &: $(SIGNOFF_DB) flow/views_netlist.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)
	VIEW_DB=$(SIGNOFF_DB) VIEW_NETLIST=$(HANDOFF)/llrf.v VIEW_PG_NETLIST=$(HANDOFF)/llrf.pg.v \
	  $(OPENROAD) flow/views_netlist.tcl > $(VIEWS_WORK)/netlist.log 2>&1 || \
	  { tail -20 $(VIEWS_WORK)/netlist.log; rm -f $(HANDOFF)/llrf.v $(HANDOFF)/llrf.pg.v; exit 1; }

# Timing models
# write_timing_model counts the driving cell of the clock port into every
# arc, and an output load set by the SDC stays in the reduced parasitics
# that the arcs are taken from, where the chip's own load would add to it.
# The model is therefore written from a copy of the func SDC without either,
# with the func-mode additions of constraints/llrf_func_model.sdc after it.
MODEL_ADDITIONS := constraints/llrf_func_model.sdc
$(VIEWS_WORK)/llrf_func_model.sdc: constraints/llrf_func.sdc $(MODEL_ADDITIONS)
	@mkdir -p $(@D)
	{ sed -e '/^set_driving_cell /d' -e '/^set_load /d' $<; cat $(MODEL_ADDITIONS); } > $@

$(HANDOFF)/llrf_%.lib: $(SIGNOFF_DB) $(call VIEW_SPEF,%) $(VIEWS_WORK)/llrf_func_model.sdc flow/views_liberty.tcl
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_DB=$(SIGNOFF_DB) VIEW_SPEF=$(call VIEW_SPEF,$*) VIEW_LIBS="$(call view_libs,$*)" \
	  VIEW_SDC=$(VIEWS_WORK)/llrf_func_model.sdc VIEW_LIBERTY=$@ \
	  $(OPENROAD) flow/views_liberty.tcl > $(VIEWS_WORK)/liberty_$*.log 2>&1 || \
	  { tail -20 $(VIEWS_WORK)/liberty_$*.log; rm -f $@; exit 1; }
	@grep -E "^views:|^worst slack" $(VIEWS_WORK)/liberty_$*.log

# Parasitics of the sign-off run
$(HANDOFF)/llrf_%.spef: $(call VIEW_SPEF,%)
	@mkdir -p $(@D)
	cp $< $@

# Constraints, resolved at the slow corner, and skew schedule
$(HANDOFF)/llrf_%.sdc: constraints/llrf_%.sdc $(SIGNOFF_DB) $(call VIEW_SPEF,slow_1p08V_125C) flow/views_sdc.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)
	VIEW_MODE=$* VIEW_DB=$(SIGNOFF_DB) VIEW_SPEF=$(call VIEW_SPEF,slow_1p08V_125C) \
	  VIEW_LIBS="$(call view_libs,slow_1p08V_125C)" VIEW_SDC=$< VIEW_OUTPUT=$@ \
	  $(OPENROAD) flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 || \
	  { tail -20 $(VIEWS_WORK)/sdc_$*.log; rm -f $@; exit 1; }
	@grep "^views:" $(VIEWS_WORK)/sdc_$*.log

$(HANDOFF)/skew_schedule.csv: constraints/skew_schedule.csv
	@mkdir -p $(@D)
	cp $< $@

# Arrivals that the schedule check reads, from the signed-off database
$(HANDOFF)/skew_arrivals.csv: $(SIGNOFF_DB) $(call VIEW_SPEF,slow_1p08V_125C) constraints/skew_schedule.csv \
  scripts/check_schedule.tcl
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory check-schedule SCHEDULE_DB=$(SIGNOFF_DB) \
	  SCHEDULE_SPEF=$(call VIEW_SPEF,slow_1p08V_125C) SCHEDULE_ARRIVALS=$(abspath $@.part)
	mv $@.part $@

# Timing model against the block
# The block side times the flat netlist with the corner's own parasitics.
# The model side wraps the Liberty view in a one-instance top and compares.
MODEL_CHECK := $(VIEWS_WORK)/model-check

.PRECIOUS: $(MODEL_CHECK)/%_block.tsv
$(MODEL_CHECK)/%_block.tsv: $(SIGNOFF_DB) $(call VIEW_SPEF,%) constraints/llrf_func.sdc $(MODEL_ADDITIONS) scripts/check_timing_model.tcl
	@mkdir -p $(@D)
	MODEL_CORNER=$* MODEL_DB=$(SIGNOFF_DB) MODEL_SPEF=$(call VIEW_SPEF,$*) MODEL_LIBS="$(call view_libs,$*)" \
	  MODEL_SDC=constraints/llrf_func.sdc MODEL_ADDITIONS=$(MODEL_ADDITIONS) MODEL_BLOCK_TIMING=$@ \
	  $(OPENROAD) scripts/check_timing_model.tcl > $(MODEL_CHECK)/$*_block.log 2>&1 || \
	  { tail -20 $(MODEL_CHECK)/$*_block.log; exit 1; }
	@grep "^model check:" $(MODEL_CHECK)/$*_block.log

# $(1) corner of the block, $(2) corner of the model
model_check = MODEL_CORNER=$(1) MODEL_SDC=constraints/llrf_func.sdc MODEL_ADDITIONS=$(MODEL_ADDITIONS) MODEL_BLOCK_TIMING=$(MODEL_CHECK)/$(1)_block.tsv \
  MODEL_LIBERTY=$(HANDOFF)/llrf_$(2).lib MODEL_NETLIST=$(HANDOFF)/llrf.v sta -no_init -no_splash -exit scripts/check_timing_model.tcl

timing-model-check: $(addprefix timing-model-check-,$(VIEW_CORNERS))
	@echo "timing-model-check: all corners passed"

timing-model-check-%: $(MODEL_CHECK)/%_block.tsv $(HANDOFF)/llrf_%.lib $(HANDOFF)/llrf.v
	@$(call model_check,$*,$*)

# Prove that the check fails on the slow model against the fast block
timing-model-check-fault: $(MODEL_CHECK)/fast_1p32V_m40C_block.tsv $(HANDOFF)/llrf_slow_1p08V_125C.lib $(HANDOFF)/llrf.v
	@echo "timing-model-check-fault: the slow model against the fast block"
	@if $(call model_check,fast_1p32V_m40C,slow_1p08V_125C) > $(MODEL_CHECK)/fault.log 2>&1; then \
	  tail -8 $(MODEL_CHECK)/fault.log; \
	  echo "timing-model-check-fault: the check passed the slow model"; exit 1; \
	fi
	@grep -q "FAIL: [0-9]* misses" $(MODEL_CHECK)/fault.log || \
	  { tail -8 $(MODEL_CHECK)/fault.log; echo "timing-model-check-fault: the check failed for another reason"; exit 1; }
	@grep -m4 "MISS" $(MODEL_CHECK)/fault.log; grep "largest\|FAIL" $(MODEL_CHECK)/fault.log
	@echo "timing-model-check-fault: the check failed as it must"
