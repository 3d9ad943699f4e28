# Guillemot-RPE flow settings

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow

# Design
export DESIGN_NAME = guillemot_rpe
export DESIGN_NICKNAME = guillemot_rpe
export PLATFORM = asap7
export FLOW_VARIANT = base
# Every stage runs on 12 threads, pinned, since the router's result depends
# on the count. The ECO stage runs after the base, never beside it.
export NUM_CORES = 12

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export FLOW_SDC_FILE := $(PROJECT_ROOT)/constraints/func.sdc
export CONSTRAINTS_DIR = $(PROJECT_ROOT)/constraints

# Let the flow time shift paths too; sign-off holds scan_en by case analysis
export SCAN_ENABLE_FREE = 1

# Macros
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
MACRO_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
# The fakerams lie on their side, and their run-time abstracts keep a strip
# along the pin edge clear (flow/macro_abstracts.tcl, made by the Makefile)
MACRO_LEF_DIR ?= $(PROJECT_ROOT)/build/macro_lef
export ADDITIONAL_LEFS = $(MACRO_LEF_DIR)/fakeram_256x128.lef $(MACRO_LEF_DIR)/fakeram_256x64.lef \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Libraries and corners
# RVT comes first, so flops and clock buffers are RVT; synthesis maps to RVT
# alone and repair swaps LVT and SLVT in on failing paths.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 1000
# Map with ABC's classic delay mapper (the platform calls it the area
# script). The default script left the accumulator add as a carry chain
# 255 ps short at SS; this one gives the array 142 ps of slack before
# placement, for 16 % more array area.
export ABC_AREA = 1

# Floorplan
export FLOORPLAN_UTILIZATION = 0.52
export FLOORPLAN_ASPECT = 5
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/blockages.tcl
# The keep-out comes from the row cut below; the macro placer is not used
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export TNS_END_PERCENT = 100

# Placement
# The strip is 5:1 and the macros take half of it, so keep the density
# modest and let the routability pass spread the channels.
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_connect.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/detail_place_repair.tcl

# Repair margins
# Hold repair runs after the tree and again after global route, each time
# on its own call after design and setup repair (repair_hold.tcl). The
# margins cover the sign-off floor of 5 ps and the tail of the estimate's
# error against the extraction near the margin, as the specification
# derives them by endpoint class (Clock tree, Hold repair).
export SETUP_SLACK_MARGIN = 0
export CTS_HOLD_MARGIN = 18
export GRT_HOLD_MARGIN = 18

# Only the hold repair call may use the RVT delay cells
export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Clock tree
# LVT buffers keep the insertion near the specification's 300 ps at SS;
# RVT flops and gates stay as synthesized.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl

# Global route
# The hook repairs design, setup and then hold in place of the flow's
# incremental repair
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_repair.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Stop detailed routing after 20 passes; the router converges well before
# that on a clean global route, and a run that hasn't is looked at instead
export DETAILED_ROUTE_END_ITERATION = 20
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/layer_rc.tcl

# Reports
export SKIP_REPORT_METRICS = 1
