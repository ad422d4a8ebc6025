# Verona-LLRF flow settings
export LLRF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export DESIGN_NAME = llrf
export DESIGN_NICKNAME = llrf
export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 4

# Macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
# The flow reads copies of the SRAM views whose input slew limits are 60%
# of the kit's (flow/sram_margin.py, run by make). Repair before routing
# judges these nets on estimated wire, and the routed wire from the pin edge
# took some to 140% of the limit that repair had met (0.833 ns against
# 0.595 ns, run r08). Sign-off and the ECO read the kit's own views.
export LLRF_SRAM_LIBS ?= $(LLRF_ROOT)/build/flow/sram_lib
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(LLRF_SRAM_LIBS)/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)

# Corners
# Setup is repaired at the slow corner and hold at both, with the macros'
# views at each.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SRAM_MACROS),$(LLRF_SRAM_LIBS)/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(SRAM_MACROS),$(LLRF_SRAM_LIBS)/$(m)_fast_1p32V_m55C.lib)

# Constraints
# One file closes both modes. The flow writes its own copy at each stage,
# so the clock tree stage reads the original again under its own name.
export SDC_FILE = $(LLRF_ROOT)/constraints/llrf_flow.sdc
export LLRF_FLOW_SDC = $(SDC_FILE)
export SKIP_REPORT_METRICS = 1

# Synthesis
# The ABC area script gives faster logic on this kit than the speed script.
# The RTL instantiates its clock gates and test multiplexers, and flattening
# keeps them.
export VERILOG_FILES ?= $(sort $(wildcard $(LLRF_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export SYNTH_ARGS = -booth

# Floorplan
# Each outline has its own file of coordinates, named by LLRF_OUTLINE, so
# that a change of the RTL moves neither the die, the macros nor the supply
# feed.
export PRE_FLOORPLAN_TCL = $(LLRF_ROOT)/flow/netlist.tcl
export LLRF_OUTLINE ?= base
include $(LLRF_ROOT)/flow/outline_$(LLRF_OUTLINE).mk
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(LLRF_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(LLRF_ROOT)/flow/fastroute.tcl
export POST_FLOORPLAN_TCL = $(LLRF_ROOT)/flow/floorplan.tcl
export IO_CONSTRAINTS = $(LLRF_ROOT)/flow/io.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# Scan and power grid
# Flops are swapped for scan flops before the grid is built.
export PRE_PDN_TCL = $(LLRF_ROOT)/flow/scan.tcl
export PDN_TCL = $(LLRF_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(LLRF_ROOT)/flow/pdn.tcl

# Placement
# The input and output stages are placed at their pins and the chains are
# stitched once the cells have a place. The target density is set with the
# outline.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LLRF_ROOT)/flow/global_place.tcl

# Placement repair
# Setup is repaired once on the legal placement, with parasitics estimated
# from it, before the tree is built; this took clk_dsp from -0.298 ns to
# -0.076 ns at 0.2% more area. The repaired database becomes 3_place.odb.
export TNS_END_PERCENT = 100

# Legalization reach
# Global placement leaves some tie cells of macro inputs inside the macros
# and their pin halos, up to 260 um from the nearest free row. The buffers
# of SRAM inputs that repair leaves on blocked ground are moved to the free
# row nearest their pin instead, and their nets repaired again, before the
# legalizer can take them to the row nearest the buffer (flow/sram_buffers.tcl).
export DETAIL_PLACEMENT_ARGS = -max_displacement {300 100}
export POST_RESIZE_TCL = $(LLRF_ROOT)/flow/sram_buffers.tcl

# Clock tree
# The kit's fanout limit of 8 binds the tree too, so clusters hold eight
# sinks at most. Nothing else asks for the largest buffer: left to choose,
# the builder made all 1,215 cells sg13g2_buf_16, 29.9 mW of the 120.5 mW
# of run r18. Leaves are sg13g2_buf_2, whose clock pins stay under the
# 150 ps slew limit at the typical corner (128 ps estimated after the tree),
# and the trunk takes up to sg13g2_buf_8 with a repeater every 200 um. A
# longer spacing made the registers' tree faster than the SRAM clock branch
# can lead it by the planned 0.8 ns. Dummy loads are left out, since their
# 321 cells only balanced levels and drew 1.5 mW.
# The SRAM clock pins are taken off before the tree is built and driven
# afterwards by a branch of their own, early by the offsets of
# constraints/skew_schedule.csv (flow/skew.tcl). The constraints are read
# again once the tree is built, and timing is repaired at global routing
# (see flow/cts.tcl).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_2 -dont_use_dummy_load
export PRE_CTS_TCL = $(LLRF_ROOT)/flow/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LLRF_ROOT)/flow/cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# Routing
# Global routing repairs setup at the slow corner and hold at both.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(LLRF_ROOT)/flow/route.tcl

# Fill
# Decap cells placed after routing break spacing to the wires.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
