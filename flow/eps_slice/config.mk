export LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export COMMON_DIR := $(abspath $(LEVEL_DIR)/../common)
export PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = eps_slice
export DESIGN_NICKNAME = eps_slice
export SDC_FILE = $(PROJECT_DIR)/constraints/eps_slice.func.sdc

# libraries: every threshold, slow and fast corners, memories in both
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
MEMORY_NAMES = fakeram_256x128 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach m,$(MEMORY_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
MEMORY_LIBS = $(foreach m,$(MEMORY_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MEMORY_LIBS)
export ADDITIONAL_LIBS = $(MEMORY_LIBS)
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHLx* DLLx*

# floorplan
export SLICE_CORE_HEIGHT = 241.92
export SLICE_CORE_WIDTH = 126.144
export SLICE_UTILIZATION = 0.56
export SLICE_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(COMMON_DIR)/tapcell.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/scan.tcl
export POST_RESIZE_TCL = $(COMMON_DIR)/repair_placed.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/report_placed.tcl

# clock tree
export PRE_CTS_TCL = $(COMMON_DIR)/cts_pre.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/cts_post.tcl
export MEMORY_GATE_CELL = ICGx8DC_ASAP7_75t_L
export FREE_SCAN_MODE = 1
export LEVEL_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# routing: a repair round on extracted wires where the estimates missed
export POST_DETAIL_ROUTE_TCL = $(COMMON_DIR)/eco.tcl
export ECO_SETUP_MARGIN = 10
