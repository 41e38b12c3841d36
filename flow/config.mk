# rxfe flow settings

export DESIGN_NAME = rxfe
export DESIGN_NICKNAME = rxfe
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(abspath $(DESIGN_CONFIG)))/..)
export WORK_HOME = $(PROJECT_DIR)/build/flow
export NUM_CORES ?= 8

# Sources
# The RTL list comes from design.json. Macro models are left out for the Liberty views,
# and the clock gate and clock mux are replaced by the cell wrappers in flow/cells.
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json 2>/dev/null)
ifeq ($(strip $(DESIGN_FILES)),)
DESIGN_FILES := $(patsubst $(PROJECT_DIR)/%,%,$(wildcard $(PROJECT_DIR)/rtl/*.sv))
endif
CELL_WRAPPERS := $(wildcard $(PROJECT_DIR)/flow/cells/*.sv)
REPLACED_FILES := $(addprefix rtl/,$(notdir $(CELL_WRAPPERS)))
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(filter-out rtl/macro_models/% $(REPLACED_FILES),$(DESIGN_FILES))) \
                       $(CELL_WRAPPERS)

# MF_TAPS overrides the top's default matched filter length when it is given
export VERILOG_TOP_PARAMS = $(if $(MF_TAPS),MF_TAPS $(MF_TAPS))

# Constraints
# The flow mode leaves scan_mode and scan_en free, so one run times both modes.
export SDC_FILE = $(PROJECT_DIR)/constraints/rxfe.sdc

# Macros
MACROS = fakeram7_256x32 fakeram_256x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Hook scripts
# A hook is set only when its script exists, so that a missing one leaves the stock step.
define hook
$(if $(wildcard $(PROJECT_DIR)/flow/$(2)),$(eval export $(1) = $(PROJECT_DIR)/flow/$(2)))
endef

# Synthesis
# The first threshold voltage named gives the flops and clock buffers. Mapping against
# the slow corner with Booth multipliers and without the stock adder map keeps the
# multipliers' paths short.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export SYNTH_ARGS = -noabc -booth
export ADDER_MAP_FILE =
export ABC_AREA = 0
$(call hook,POST_SYNTH_TCL,synth_odb.tcl)

# Floorplan
# The floorplan script derives the die from the synthesized area and sets the outline itself.
# SDC_FILE is gone after synthesis, so the hooks that read the constraints again find them
# under a name of their own.
export FLOW_SDC_FILE = $(SDC_FILE)
$(call hook,PRE_FLOORPLAN_TCL,floorplan.tcl)
$(call hook,FOOTPRINT_TCL,pin_placement.tcl)
$(call hook,POST_FLOORPLAN_TCL,scan_insert.tcl)
$(call hook,MACRO_PLACEMENT_TCL,macro_placement.tcl)
$(call hook,PDN_TCL,pdn.tcl)
export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
$(call hook,PRE_GLOBAL_PLACE_TCL,placement.tcl)
$(call hook,POST_GLOBAL_PLACE_TCL,scan_stitch.tcl)
$(call hook,POST_RESIZE_TCL,placement_repair.tcl)
$(call hook,POST_DETAIL_PLACE_TCL,placement_pictures.tcl)
export GPL_TIMING_DRIVEN = 1
# Repair slew to 10% inside the Liberty limit of 320 ps
# Run r06 left up to 0.341 ns on 2 to 41 pins after routing, where repair aimed at the limit itself.
export SLEW_MARGIN = 10

# Corners
# Repair sees the slow and the fast corner together. The SRAM views are typical only, so
# both corners read the same ones.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/cts_wire_rc.tcl
export HOLD_SLACK_MARGIN = 15
export SKIP_REPORT_METRICS = 1

# Clock tree
# Timing repair runs in the post-tree hook, after the SRAM clock pins are back and the
# constraints are read again with the built tree, so the stock repair is skipped.
# SLVT tree buffers and longer buffer spacing take about 50 ps and one or two levels
# off the insertion delay, which the LVT tree left far above 350 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_SL \
  -sink_clustering_size 30 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 100 -branching_point_buffers_distance 100
export SKIP_CTS_REPAIR_TIMING = 1
# The matched filter's gate clocks 3,916 flops across the upper half of the die and the frame
# sync's reaches 19 flops 200 um from the rest. On the tree's estimates those two branches lay
# about 30 ps deeper than any other, and the builder padded every branch to them, so both gates
# are split at their sink clusters before the tree is built.
export CTS_GATE_CLONES = u_timing_recovery/u_matched_filter 4 u_frame_buffer/u_sync 3
$(call hook,PRE_CTS_TCL,cts_pre.tcl)
$(call hook,POST_CTS_TCL,cts_post.tcl)

# Routing
# Clock nets stay on M5 and above, where the tree's wire estimate was made. Global routing
# repairs slew, setup and hold again with its own parasitics, then fixes antennas, and filler
# cells close the rows after detailed routing. ASAP7 gives no metal fill rules to the flow.
export MIN_CLK_ROUTING_LAYER = M5
$(call hook,PRE_GLOBAL_ROUTE_TCL,route_pre.tcl)
export SKIP_INCREMENTAL_REPAIR = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed routing
# The router runs in steps (flow/route_detail.tcl, flow/route_steps.tcl): its passes that route
# every region use regions of ROUTE_ALL_SIZE gcells instead of its own 7, so that its memory
# stays within the machine's. The ECO stage's route runs the same steps.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION = 64
export ROUTE_ALL_SIZE = 14
$(call hook,PRE_DETAIL_ROUTE_TCL,route_detail.tcl)
