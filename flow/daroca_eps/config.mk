export LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export COMMON_DIR := $(abspath $(LEVEL_DIR)/../common)
export PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)
export SLICE_VIEWS_DIR = $(PROJECT_DIR)/build/eps_slice

export PLATFORM = asap7
export DESIGN_NAME = daroca_eps
export DESIGN_NICKNAME = daroca_eps
export SDC_FILE = $(PROJECT_DIR)/constraints/daroca_eps.func.sdc

# libraries: every threshold, slow and fast corners; memories and the slice's views in both
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
MEMORY_NAMES = fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach m,$(MEMORY_NAMES),$(PLATFORM_DIR)/lef/$(m).lef) $(SLICE_VIEWS_DIR)/eps_slice.lef
MEMORY_LIBS = $(foreach m,$(MEMORY_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(SLICE_VIEWS_DIR)/eps_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(SLICE_VIEWS_DIR)/eps_slice_fast.lib
export ADDITIONAL_LIBS = $(MEMORY_LIBS) $(SLICE_VIEWS_DIR)/eps_slice_slow.lib
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHLx* DLLx*

# floorplan
export DIE_AREA = 0 0 656 328
export CORE_AREA = 1.08 1.08 654.92 326.92
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(COMMON_DIR)/tapcell.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# routing layers; M8 and M9 carry only power
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/scan.tcl
export POST_RESIZE_TCL = $(COMMON_DIR)/repair_placed.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/report_placed.tcl

# clock tree
export PRE_CTS_TCL = $(COMMON_DIR)/cts_pre.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/cts_post.tcl
export MEMORY_GATE_CELL = ICGx8DC_ASAP7_75t_L
export MEMORY_GATE_DIRECT = u_reorder\.u_rob[0-9]+\.u_macro/wclk
export CLOCK_BALANCE_TCL = $(LEVEL_DIR)/clock_balance.tcl
export SLICE_CLOCK_LEAD = 22
export HEADER_GATE_DELAY = 25
export HEADER_GATE_LIMIT = 45
export HEADER_SPREAD = 12
# a header gate's delay step takes the first of these cells that keeps within its limit: one BUFx12f
# step took every gate past its limit in run r64, and none moved
export HEADER_GATE_DELAY_CELLS = BUFx12f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx2_ASAP7_75t_R
# the header gates, whose enables come from hdr_ready across the strip, take the SLVT cell of the same
# footprint, whose enable setup at SS is about 7 ps shorter than the RTL's LVT cell's
export FAST_GATE_CELL = ICGx2_ASAP7_75t_SL
export FAST_GATE_MATCH = u_output.*header*.u_gate.u_icg
export REORDER_WRITE_GOAL = 30
export HOLD_PORT_NETS = 1
export HOLD_BETWEEN_CLOCKS = reg_clk clk clk reg_clk
export LEVEL_SDC = $(SDC_FILE)
# the slice's budgets as requirements at its pins, kept 5 ps inside them
export LEVEL_BUDGETS_TCL = $(LEVEL_DIR)/slice_budgets.tcl
export SLICE_BUDGET_GUARD = 5
export HOLD_SLACK_MARGIN = 15
# the global route's estimate read hold at the header outputs and the reorder memories' data up to
# 60 ps shorter than the extracted wires, and its repair hung up to five buffers on paths that
# sign-off found 127 ps clear; that stage repairs only misses beyond 30 ps, and the round on the
# extracted wires after detailed routing repairs the rest
ifneq ($(filter do-grt,$(MAKECMDGOALS)),)
export HOLD_SLACK_MARGIN = -30
endif
export SKIP_REPORT_METRICS = 1
export CLOCK_TRUNK_LAYERS = M6-M7

# routing: a repair round on extracted wires where the estimates missed
export POST_DETAIL_ROUTE_TCL = $(COMMON_DIR)/eco.tcl
# hold at SS on sign-off's wires after the closure round, for the descriptor inputs, and at FF from
# the input ports, which flat timing reads about 30 ps shorter than the top's own timing
export CLOSURE_SLOW_HOLD_MARGIN = 30
export CLOSURE_PORT_HOLD_MARGIN = 40
export ECO_SETUP_MARGIN = 20

# finish
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final.tcl
export ADDITIONAL_GDS = $(SLICE_VIEWS_DIR)/final.gds
export GDS_ALLOW_EMPTY = fake.*
