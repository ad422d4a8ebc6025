# Release 1.3: the drive mute, as a functional ECO on release 1.2

# RTL of release 1.3
# The RTL of release 1.2 stays as it is in rtl/, so that make rebuilds its
# database, and release 1.3's change is a patch applied to a copy.
MUTE_DIR := build/fault-mute
MUTE_RTL := $(MUTE_DIR)/rtl
MUTE_PATCH := eco/fault_mute.patch

.PHONY: mute-rtl mute-synth mute mute-gds
mute-rtl:
	@rm -rf $(MUTE_RTL) && mkdir -p $(MUTE_RTL)
	@cp rtl/*.sv $(MUTE_RTL)/
	patch -s -p1 -d $(MUTE_DIR) < $(MUTE_PATCH)

# Synthesis of release 1.3's RTL
# The settings are the flow's, so the registers keep release 1.2's names.
MUTE_WORK := $(CURDIR)/$(MUTE_DIR)/flow
MUTE_KEYS := $(MUTE_WORK)/keys
MUTE_SYNTH_RESULTS := $(MUTE_WORK)/results/ihp-sg13g2/llrf/base

mute-synth: mute-rtl sram-libs
	$(call stage,mute-synth,,Verona-LLRF flow settings|Design|Macros|Corners|Constraints|Synthesis,$(SYNTH_FILES) $(MUTE_PATCH),$(MUTE_SYNTH_RESULTS)/1_2_yosys.v,\
	  $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(MUTE_WORK) \
	    NUM_CORES=$(NUM_CORES) LLRF_SRAM_LIBS=$(SRAM_LIBS) LLRF_OUTLINE=$(OUTLINE) \
	    VERILOG_FILES="$(patsubst rtl/%,$(CURDIR)/$(MUTE_RTL)/%,$(sort $(wildcard rtl/*.sv)))" \
	    do-yosys-canonicalize do-yosys do-1_synth)
mute-synth: KEYS := $(MUTE_KEYS)

# Functional ECO on release 1.2's routed database
# eco/mute_netlist.py copies the fan-in cones of the changed registers from
# release 1.3's netlist into the database, sweeps the gates that drive
# nothing, and joins the new registers to clock leaves, resets and scan
# chains. eco/mute_eco.tcl then places the new cells on free sites, repairs
# the nets that they drive, routes what changed and checks timing. Each step
# writes a database, 8_1_netlist to 8_4_route, and 8_mute.odb is the result.
MUTE_FILES := eco/mute_netlist.py eco/fault_mute.registers eco/mute_eco.tcl constraints/llrf_func.sdc \
  constraints/llrf_shift.sdc $(MUTE_KEYS)/mute-synth.key

mute: eco-gds mute-synth
	$(call stage,mute,eco-gds,Drive mute,$(MUTE_FILES),$(RESULTS)/8_mute.odb,\
	  rm -f $(RESULTS)/8_*.odb && \
	  MUTE_INPUT=$(RESULTS)/7_eco.odb MUTE_OLD_NETLIST=$(RESULTS)/1_2_yosys.v MUTE_NEW_NETLIST=$(MUTE_SYNTH_RESULTS)/1_2_yosys.v \
	  MUTE_REGISTERS=eco/fault_mute.registers MUTE_OUTPUT=$(RESULTS)/8_1_netlist.odb MUTE_REPORT=$(RESULTS)/8_1_netlist.changes \
	  openroad -python -exit eco/mute_netlist.py 2>&1 | tee $(WORK)/mute.log; test $${PIPESTATUS[0]} -eq 0 && \
	  test -f $(RESULTS)/8_1_netlist.odb && \
	  MUTE_RESULTS=$(RESULTS) MUTE_REPORT=$(RESULTS)/8_1_netlist.changes MUTE_SDC=constraints/llrf_func.sdc \
	  MUTE_SHIFT_SDC=constraints/llrf_shift.sdc $(OPENROAD) eco/mute_eco.tcl 2>&1 | tee -a $(WORK)/mute.log; \
	  test $${PIPESTATUS[0]} -eq 0 && test -f $(RESULTS)/8_mute.odb)

# Stream the changed layout, as for the ECO of release 1.2
mute-gds: mute
	$(call stage,mute-gds,mute,Drive mute,,$(RESULTS)/8_mute.gds,\
	  printf '%s\n' 'read_db $(RESULTS)/8_mute.odb' 'write_def $(RESULTS)/8_mute.def' > $(WORK)/mute_def.tcl && \
	  $(OPENROAD) $(WORK)/mute_def.tcl && \
	  GDS_ALLOW_EMPTY='$(ECO_GDS_EMPTY)' klayout -zz -rd design_name=llrf -rd in_def=$(RESULTS)/8_mute.def -rd in_files="$(ECO_GDS_FILES)" \
	    -rd seal_file="" -rd out_file=$(RESULTS)/8_mute.gds \
	    -rd tech_file=$(WORK)/objects/ihp-sg13g2/llrf/base/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(WORK)/mute_gds.log; test $${PIPESTATUS[0]} -eq 0 && \
	  ! grep -q "^\[ERROR\]" $(WORK)/mute_gds.log)

# Hand-off views of release 1.2 beside release 1.3's
# The LEF must be release 1.2's byte for byte, and the timing models list
# every port whose timing moved. Release 1.2's LEF and Liberty are built
# again from its database and its own sign-off parasitics in this build
# folder, after make views has built release 1.3's.
VIEWS_1_2 := $(BUILD)/handoff-1.2
PARASITICS_1_2 := $(BUILD)/signoff-1.2-parasitics

.PHONY: views-compare
views-compare:
	signoff run -j $(NUM_CORES) $(SIGNOFF_CONFIG) --only parasitics --out $(PARASITICS_1_2)
	$(MAKE) --no-print-directory $(VIEWS_1_2)/llrf.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_1_2)/llrf_$(corner).lib) \
	  HANDOFF=$(VIEWS_1_2) SIGNOFF_DB=$(RESULTS)/7_eco.odb SIGNOFF_OUT=$(PARASITICS_1_2) VIEWS_WORK=$(BUILD)/views-1.2
	@test -f $(HANDOFF)/llrf.lef || { echo "views-compare: no LEF of release 1.3; run make views first"; exit 1; }
	@if cmp $(VIEWS_1_2)/llrf.lef $(HANDOFF)/llrf.lef; then \
	  echo "views-compare: the LEF of release 1.3 equals release 1.2's"; \
	else \
	  echo "views-compare: the LEF of release 1.3 differs from release 1.2's"; exit 1; \
	fi
	@for corner in $(VIEW_CORNERS); do \
	  python3 scripts/compare_models.py $(VIEWS_1_2)/llrf_$$corner.lib $(HANDOFF)/llrf_$$corner.lib || exit 1; \
	done

# Coverage and mutants of release 1.3
# The locked testbench's test=apb fails on CONTROL[5] (signoff/pending), so
# the release configuration can't draw mutants; this one leaves that run out.
.PHONY: mute-function
mute-function: mute-rtl
	signoff run -j $(NUM_CORES) signoff/llrf_mute_function.toml --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff-mute-function
