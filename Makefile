TOOLS_DIR := tools
include $(TOOLS_DIR)/tools.mk

FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := build
THREADS ?= 8
# sign-off's own jobs; its DRC windows are the longest part of a top's run and gain from more
SIGNOFF_JOBS ?= $(THREADS)
PYTHON ?= python3

SLICE_NAME := eps_slice
TOP_NAME := daroca_eps

# RTL file lists from the design descriptions
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"] or []))' $(1))
SLICE_RTL ?= $(call design_files,designs/$(SLICE_NAME).json)
TOP_RTL ?= $(call design_files,design.json)

# slow corner of every threshold, then the memories
slow_cells = $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(1)_$(2)_SS_nldm_*.lib*))
SLOW_CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach kind,AO INVBUF OA SEQ SIMPLE,$(call slow_cells,$(kind),$(vt))))
SLICE_MEMORY_LIBS := $(foreach m,fakeram_256x128 fakeram7_256x32,$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
TOP_MEMORY_LIBS := $(foreach m,fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# a level's constraints, with the slice's port budgets that they read
sdc_files = constraints/$(1).func.sdc $(wildcard constraints/$(1).budgets.tcl)

# scripts behind each stage, per level
FLOORPLAN_COMMON := $(addprefix flow/common/,pins.tcl floorplan_util.tcl scan_swap.tcl tapcell.tcl write_def.tcl) $(TOOLS_DIR)/repair_settings.tcl
PLACE_COMMON := $(addprefix flow/common/,floorplan_util.tcl spares.tcl scan_stitch.tcl repair_placed.tcl report_placed.tcl write_def.tcl)
CTS_COMMON := $(addprefix flow/common/,floorplan_util.tcl cts_pre.tcl cts_post.tcl) $(TOOLS_DIR)/clock_trunk.tcl
level_budgets = $(if $(wildcard flow/$(1)/slice_budgets.tcl),flow/$(1)/slice_budgets.tcl $(call sdc_files,$(SLICE_NAME)))
floorplan_scripts = flow/$(1)/config.mk $(wildcard $(addprefix flow/$(1)/,outline.tcl pins.tcl macros.tcl pdn.tcl)) $(FLOORPLAN_COMMON) \
	$(call level_budgets,$(1))
place_scripts = flow/$(1)/config.mk flow/$(1)/scan.tcl flow/$(1)/spares.tcl $(PLACE_COMMON)
cts_scripts = flow/$(1)/config.mk $(CTS_COMMON) $(wildcard flow/$(1)/clock_balance.tcl) $(call sdc_files,$(1)) \
	$(call level_budgets,$(1))
route_scripts = flow/$(1)/config.mk flow/common/eco.tcl $(TOOLS_DIR)/global_route.tcl
finish_scripts = flow/$(1)/config.mk $(wildcard flow/$(1)/final.tcl) flow/common/write_def.tcl

.PHONY: all flow synth floorplan place cts grt route finish abstract check-floorplan images clean FORCE
.PHONY: signoff path-groups slice-budgets
.PHONY: $(foreach level,$(SLICE_NAME) $(TOP_NAME),$(foreach stage,synth floorplan place cts grt route finish,$(level)-$(stage)))
.PHONY: $(SLICE_NAME)-abstract

all: flow

# the flow that CI runs: both levels through detailed routing
flow: route
synth: $(SLICE_NAME)-synth $(TOP_NAME)-synth
floorplan: $(SLICE_NAME)-floorplan $(TOP_NAME)-floorplan
place: $(SLICE_NAME)-place $(TOP_NAME)-place
cts: $(SLICE_NAME)-cts $(TOP_NAME)-cts
grt: $(SLICE_NAME)-grt $(TOP_NAME)-grt
route: $(SLICE_NAME)-route $(TOP_NAME)-route
finish: $(SLICE_NAME)-finish $(TOP_NAME)-finish
abstract: $(SLICE_NAME)-abstract

# a stage runs again when the content of its inputs changes, not their dates: each key file holds the
# digests of a stage's inputs and is rewritten only when they change, so the stage behind it follows
# its content (the fourth argument is built before the inputs are read)
define content_key
$(1): FORCE | $(4)
	@mkdir -p $$(@D)
	@{ sha256sum $(2) && echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

# $(call layout_flow,LEVEL,TARGETS): stages of the layout flow for one level
layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(CURDIR)/$(BUILD)/$(1) RESULTS_DIR=$(CURDIR)/$(BUILD)/$(1)/results \
	LOG_DIR=$(CURDIR)/$(BUILD)/$(1)/logs REPORTS_DIR=$(CURDIR)/$(BUILD)/$(1)/reports \
	OBJECTS_DIR=$(CURDIR)/$(BUILD)/$(1)/objects NUM_CORES=$(THREADS) $(LAYOUT_TOOL) $(2)

# $(call write_defs,LEVEL,STAGES): a DEF beside each saved database
write_defs = for stage in $(2); do \
	LAYOUT_ODB=$(BUILD)/$(1)/results/$$$$stage.odb LAYOUT_DEF=$(BUILD)/$(1)/results/$$$$stage.def \
	$(call layout_script,flow/common/write_def.tcl) > $(BUILD)/$(1)/logs/$$$$stage.def.log 2>&1 || exit 1; done

FLOORPLAN_STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
PLACE_STAGES := 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

# synthesis
define synth_stage
$(eval $(call content_key,$(BUILD)/$(1)/synth.key,$(2) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk $(call sdc_files,$(1)) $(3),$(4)))
$(BUILD)/$(1)/synth.done: $(BUILD)/$(1)/synth.key
	@mkdir -p $(BUILD)/$(1)/synth $(BUILD)/$(1)/results
	printf '%s\n' $(abspath $(2)) > $(BUILD)/$(1)/synth/rtl.f
	$(call synthesize,$(1),$(BUILD)/$(1)/synth/rtl.f,constraints/$(1).func.sdc,$(BUILD)/$(1)/synth/$(1).v,$(BUILD)/$(1)/synth,$(4),$(3)) > $(BUILD)/$(1)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	cp $(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/synth.v
	cp $(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/results/1_2_yosys.v
	cp constraints/$(1).func.sdc $(BUILD)/$(1)/results/1_2_yosys.sdc
	$(if $(wildcard constraints/$(1).budgets.tcl),cp constraints/$(1).budgets.tcl $(BUILD)/$(1)/results/)
	touch $$@
$(1)-synth: $(BUILD)/$(1)/synth.done
endef

$(eval $(call synth_stage,$(SLICE_NAME),$(SLICE_RTL),$(SLOW_CELL_LIBS) $(SLICE_MEMORY_LIBS),))
$(eval $(call synth_stage,$(TOP_NAME),$(TOP_RTL),$(SLOW_CELL_LIBS) $(TOP_MEMORY_LIBS),$(SLICE_NAME)))

# floorplan: outline, pins, scan flops, macros, taps and power grid
define floorplan_stage
$(eval $(call content_key,$(BUILD)/$(1)/floorplan.key,$(BUILD)/$(1)/synth/$(1).v $(call sdc_files,$(1)) $(2) $(3),,$(BUILD)/$(1)/synth.done $(4)))
$(BUILD)/$(1)/floorplan.done: $(BUILD)/$(1)/floorplan.key
	$(call layout_flow,$(1),do-1_synth do-floorplan)
	$(call write_defs,$(1),$(FLOORPLAN_STAGES))
	touch $$@
$(1)-floorplan: $(BUILD)/$(1)/floorplan.done
endef

# placement: global placement, repair and detailed placement
define place_stage
$(eval $(call content_key,$(BUILD)/$(1)/place.key,$(BUILD)/$(1)/results/2_floorplan.odb $(2),,$(BUILD)/$(1)/floorplan.done))
$(BUILD)/$(1)/place.done: $(BUILD)/$(1)/place.key
	$(call layout_flow,$(1),do-place)
	$(call write_defs,$(1),$(PLACE_STAGES))
	cp $(BUILD)/$(1)/results/3_5_place_dp.def $(BUILD)/$(1)/results/3_place.def
	touch $$@
$(1)-place: $(BUILD)/$(1)/place.done
endef

# clock tree, with hold repair at both corners
define cts_stage
$(eval $(call content_key,$(BUILD)/$(1)/cts.key,$(BUILD)/$(1)/results/3_place.odb $(2),,$(BUILD)/$(1)/place.done))
$(BUILD)/$(1)/cts.done: $(BUILD)/$(1)/cts.key
	$(call layout_flow,$(1),do-cts)
	touch $$@
$(1)-cts: $(BUILD)/$(1)/cts.done
endef

# global route, with repair on its wires
define grt_stage
$(eval $(call content_key,$(BUILD)/$(1)/grt.key,$(BUILD)/$(1)/results/4_cts.odb $(2),,$(BUILD)/$(1)/cts.done))
$(BUILD)/$(1)/grt.done: $(BUILD)/$(1)/grt.key
	$(call layout_flow,$(1),do-grt)
	touch $$@
$(1)-grt: $(BUILD)/$(1)/grt.done
endef

# detailed route and filler cells
define route_stage
$(eval $(call content_key,$(BUILD)/$(1)/route.key,$(BUILD)/$(1)/results/5_1_grt.odb $(2),,$(BUILD)/$(1)/grt.done))
$(BUILD)/$(1)/route.done: $(BUILD)/$(1)/route.key
	$(call layout_flow,$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	cp $(BUILD)/$(1)/results/5_route.odb $(BUILD)/$(1)/results/5_route_router.odb
	$(call write_defs,$(1),5_route_router)
	cp $(BUILD)/$(1)/results/5_route_router.def $(BUILD)/$(1)/routed.def
	touch $$@
endef

# a repair round on the routed design, timed on sign-off's extraction of it; it writes 5_route.odb
# again from the router's 5_route_router.odb
define closure_stage
$(eval $(call content_key,$(BUILD)/$(1)/closure.key,$(BUILD)/$(1)/route.key flow/common/closure.tcl flow/common/closure_hold.tcl flow/common/closure_reference.tcl flow/common/closure_util.tcl flow/$(1)/config.mk,,$(BUILD)/$(1)/route.done))
$(BUILD)/$(1)/closure.done: $(BUILD)/$(1)/closure.key
	$(SIGNOFF) run signoff/$(1).toml --only parasitics -D layout=routed -j $(THREADS) --out $(BUILD)/$(1)/closure/signoff > $(BUILD)/$(1)/logs/closure_signoff.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/closure_signoff.log; exit 1; }
	for step in pick check; do for corner in slow fast; do \
	  $(call layout_flow,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/closure_reference.tcl RUN_LOG_NAME_STEM=closure_$$$${step}_$$$$corner CORNERS=$$$$corner CLOSURE_STEP=$$$$step CLOSURE_SPEF_DIR=$(CURDIR)/$(BUILD)/$(1)/closure/signoff/parasitics CLOSURE_REFERENCE_DIR=$(CURDIR)/$(BUILD)/$(1)/closure) || exit 1; done; done
	$(call layout_flow,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/closure.tcl RUN_LOG_NAME_STEM=closure CLOSURE_SPEF_DIR=$(CURDIR)/$(BUILD)/$(1)/closure/signoff/parasitics CLOSURE_REFERENCE_DIR=$(CURDIR)/$(BUILD)/$(1)/closure)
	for corner in slow fast; do \
	  $(call layout_flow,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/closure_hold.tcl RUN_LOG_NAME_STEM=closure_hold_$$$$corner CORNERS=$$$$corner CLOSURE_HOLD_CORNER=$$$$corner CLOSURE_SPEF_DIR=$(CURDIR)/$(BUILD)/$(1)/closure/signoff/parasitics CLOSURE_REFERENCE_DIR=$(CURDIR)/$(BUILD)/$(1)/closure) || exit 1; done
	touch $$@
$(1)-route: $(BUILD)/$(1)/closure.done
endef

# final database, netlist and SPEF, then the DEF and GDS that sign-off reads
define finish_stage
$(eval $(call content_key,$(BUILD)/$(1)/finish.key,$(BUILD)/$(1)/results/5_route.odb $(2) $(3),,$(BUILD)/$(1)/closure.done $(4)))
$(BUILD)/$(1)/finish.done: $(BUILD)/$(1)/finish.key
	$(call layout_flow,$(1),do-finish)
	$(call layout_flow,$(1),do-gds $(if $(filter $(TOP_NAME),$(1)),$(TOP_GDS_SETTINGS)))
	$(call write_defs,$(1),6_final)
	cp $(BUILD)/$(1)/results/6_final.def $(BUILD)/$(1)/final.def
	$(if $(filter $(TOP_NAME),$(1)),$(call merge_block_gds,$(BUILD)/$(1),$(BUILD)/$(SLICE_NAME)/final.gds),cp $(BUILD)/$(1)/results/6_final.gds $(BUILD)/$(1)/final.gds)
	cp $(BUILD)/$(1)/results/6_final.v $(BUILD)/$(1)/final.v
	touch $$@
$(1)-finish: $(BUILD)/$(1)/finish.done
endef

# the top's GDS is streamed with the slice's cell empty, and the slice's GDS is put in after: the
# flow's merge adds the slice's copies of the kit cells, and of via cells that share a name with
# the top's, to the cells already read, so that each kit cell held every shape twice
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
TOP_GDS_SETTINGS = 'GDS_ALLOW_EMPTY=fake.*|$(SLICE_NAME)' ADDITIONAL_GDS=
merge_block_gds = $(KLAYOUT_PYTHON) scripts/gds_merge_block.py --top-gds $(1)/results/6_final.gds --top $(TOP_NAME) \
	--block-gds $(2) --block $(SLICE_NAME) --work $(1)/results/block_for_merge.gds --output $(1)/final.gds

SLICE_VIEWS := $(BUILD)/$(SLICE_NAME)/$(SLICE_NAME).lef \
	$(foreach corner,slow typical fast,$(BUILD)/$(SLICE_NAME)/$(SLICE_NAME)_$(corner).lib) \
	$(BUILD)/$(SLICE_NAME)/$(SLICE_NAME)_clock_slow.txt \
	$(foreach corner,slow fast,$(BUILD)/$(SLICE_NAME)/$(SLICE_NAME)_port_slack_$(corner).txt)

$(eval $(call floorplan_stage,$(SLICE_NAME),$(call floorplan_scripts,$(SLICE_NAME))))
$(eval $(call place_stage,$(SLICE_NAME),$(call place_scripts,$(SLICE_NAME))))
$(eval $(call cts_stage,$(SLICE_NAME),$(call cts_scripts,$(SLICE_NAME))))
$(eval $(call grt_stage,$(SLICE_NAME),$(call route_scripts,$(SLICE_NAME))))
$(eval $(call route_stage,$(SLICE_NAME),$(call route_scripts,$(SLICE_NAME))))
$(eval $(call closure_stage,$(SLICE_NAME)))
$(eval $(call finish_stage,$(SLICE_NAME),$(call finish_scripts,$(SLICE_NAME))))
$(eval $(call floorplan_stage,$(TOP_NAME),$(call floorplan_scripts,$(TOP_NAME)),$(SLICE_VIEWS),$(BUILD)/$(SLICE_NAME)/abstract.done))
$(eval $(call place_stage,$(TOP_NAME),$(call place_scripts,$(TOP_NAME))))
$(eval $(call cts_stage,$(TOP_NAME),$(call cts_scripts,$(TOP_NAME))))
$(eval $(call grt_stage,$(TOP_NAME),$(call route_scripts,$(TOP_NAME))))
$(eval $(call route_stage,$(TOP_NAME),$(call route_scripts,$(TOP_NAME))))
$(eval $(call closure_stage,$(TOP_NAME)))
$(eval $(call finish_stage,$(TOP_NAME),$(call finish_scripts,$(TOP_NAME)),$(BUILD)/$(SLICE_NAME)/final.gds scripts/gds_merge_block.py,$(BUILD)/$(SLICE_NAME)/finish.done))

# slice views for the top, from the routed slice with extracted wires; SLICE_VIEW_STAGE=placed
# writes them from the placement instead, so that the top can start before the slice is routed
# each corner's timing model is written in a session of its own, or the fast model takes the slow
# clock-to-output
SLICE_VIEW_STAGE ?= routed
slice_view_source = $(if $(filter placed,$(SLICE_VIEW_STAGE)),3_place,6_final)
slice_view_done = $(if $(filter placed,$(SLICE_VIEW_STAGE)),place,finish)
$(eval $(call content_key,$(BUILD)/$(SLICE_NAME)/abstract.key,$(BUILD)/$(SLICE_NAME)/results/$(slice_view_source).odb flow/$(SLICE_NAME)/config.mk flow/$(SLICE_NAME)/abstract.tcl flow/$(SLICE_NAME)/port_slack.tcl flow/$(SLICE_NAME)/port_groups.tcl scripts/port_delays.tcl $(call sdc_files,$(SLICE_NAME)),$(SLICE_VIEW_STAGE),$(BUILD)/$(SLICE_NAME)/$(slice_view_done).done))
$(BUILD)/$(SLICE_NAME)/abstract.done: $(BUILD)/$(SLICE_NAME)/abstract.key
	for corner in slow typical fast; do \
	  $(call layout_flow,$(SLICE_NAME),run RUN_SCRIPT=$(CURDIR)/flow/$(SLICE_NAME)/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner VIEW_SOURCE=$(slice_view_source)) || exit 1; done
	for corner in slow fast; do \
	  $(call layout_flow,$(SLICE_NAME),run RUN_SCRIPT=$(CURDIR)/flow/$(SLICE_NAME)/port_slack.tcl RUN_LOG_NAME_STEM=port_slack_$$corner CORNERS=$$corner VIEW_SOURCE=$(slice_view_source)) || exit 1; done
	cp $(patsubst $(BUILD)/$(SLICE_NAME)/%,$(BUILD)/$(SLICE_NAME)/results/%,$(SLICE_VIEWS)) $(BUILD)/$(SLICE_NAME)/
	touch $@
$(SLICE_NAME)-abstract: $(BUILD)/$(SLICE_NAME)/abstract.done

# floorplan and scan targets: the starting utilization on the floorplan, the rest on the placement
check-floorplan: place
	for level in $(SLICE_NAME) $(TOP_NAME); do for stage in 2_floorplan 3_place; do \
	  CHECK_LEVEL=$$level CHECK_LAYOUT=$(BUILD)/$$level/results/$$stage.odb \
	  $(call layout_script,scripts/check_floorplan.tcl) || exit 1; done; done

# pictures of the placed layouts, drawn by openroad from their DEF
SLICE_IMAGE_LEFS := $(foreach m,fakeram_256x128 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(m).lef)
TOP_IMAGE_LEFS := $(foreach m,fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(m).lef) $(BUILD)/$(SLICE_NAME)/$(SLICE_NAME).lef
images: place
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_LEFS="$(SLICE_IMAGE_LEFS)" \
	  IMAGE_DEF=$(BUILD)/$(SLICE_NAME)/results/3_place.def IMAGE_PNG=$(BUILD)/$(SLICE_NAME)/reports/3_place.png \
	  openroad -exit -no_init flow/common/image.tcl > $(BUILD)/$(SLICE_NAME)/logs/image.log 2>&1
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_LEFS="$(TOP_IMAGE_LEFS)" \
	  IMAGE_DEF=$(BUILD)/$(TOP_NAME)/results/3_place.def IMAGE_PNG=$(BUILD)/$(TOP_NAME)/reports/3_place.png \
	  openroad -exit -no_init flow/common/image.tcl > $(BUILD)/$(TOP_NAME)/logs/image.log 2>&1

# sign-off of every level at both grades from a clean build, then flat timing across the hierarchy
# and the floorplan checks; the grades judge the same layouts, and a top's run needs its slice's
GRADES := 1050 1150
CLK_PERIOD_PS_1050 := 952
CLK_PERIOD_PS_1150 := 869
grade_suffix = $(if $(filter 1050,$(1)),,_$(1))
define signoff_grade
.PHONY: signoff-$(1) flat-timing-$(1) flat-timing-$(1)-eco
signoff-$(1): $(SLICE_NAME)-finish $(TOP_NAME)-finish
	status=0; \
	$(SIGNOFF) run signoff/$(SLICE_NAME)$(call grade_suffix,$(1)).toml -j $(SIGNOFF_JOBS) --record || status=1; \
	$(SIGNOFF) run signoff/$(TOP_NAME)$(call grade_suffix,$(1)).toml -j $(SIGNOFF_JOBS) --record || status=1; \
	exit $$$$status
signoff-$(1)-eco: $(SLICE_NAME)-eco-finish $(TOP_NAME)-eco-finish
	status=0; \
	$(SIGNOFF) run signoff/$(SLICE_NAME)$(call grade_suffix,$(1))_eco.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	$(SIGNOFF) run signoff/$(TOP_NAME)$(call grade_suffix,$(1))_eco.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	exit $$$$status
flat-timing-$(1):
	CLK_PERIOD_PS=$(CLK_PERIOD_PS_$(1)) \
	  FLAT_RUN_$(SLICE_NAME)=$(CURDIR)/$(BUILD)/signoff/$(SLICE_NAME)$(call grade_suffix,$(1)) \
	  FLAT_RUN_$(TOP_NAME)=$(CURDIR)/$(BUILD)/signoff/$(TOP_NAME)$(call grade_suffix,$(1)) \
	  $(call layout_script,scripts/flat_timing.tcl)
flat-timing-$(1)-eco:
	CLK_PERIOD_PS=$(CLK_PERIOD_PS_$(1)) \
	  FLAT_RUN_$(SLICE_NAME)=$(CURDIR)/$(BUILD)/signoff/$(SLICE_NAME)$(call grade_suffix,$(1))_eco \
	  FLAT_RUN_$(TOP_NAME)=$(CURDIR)/$(BUILD)/signoff/$(TOP_NAME)$(call grade_suffix,$(1))_eco \
	  $(call layout_script,scripts/flat_timing.tcl)
endef
$(foreach grade,$(GRADES),$(eval $(call signoff_grade,$(grade))))

# worst slack of each path group at a grade, on the sign-off runs of that grade (GRADE=1050 or 1150,
# read at PERIOD_PS when given; GROUPS_REVISION=_eco for the ECO revision)
GRADE ?= 1150
path-groups:
	@mkdir -p $(BUILD)/reports
	CLK_PERIOD_PS=$(or $(PERIOD_PS),$(CLK_PERIOD_PS_$(GRADE))) GROUPS_SLICE_VIEWS=$(CURDIR)/$(BUILD)$(if $(GROUPS_REVISION),/eco)/$(SLICE_NAME) \
	  GROUPS_RUN_$(SLICE_NAME)=$(CURDIR)/$(BUILD)/signoff/$(SLICE_NAME)$(call grade_suffix,$(GRADE))$(GROUPS_REVISION) \
	  GROUPS_RUN_$(TOP_NAME)=$(CURDIR)/$(BUILD)/signoff/$(TOP_NAME)$(call grade_suffix,$(GRADE))$(GROUPS_REVISION) \
	  $(call layout_script,scripts/path_groups.tcl) | tee $(BUILD)/reports/path_groups_$(GRADE)$(GROUPS_REVISION).txt

# the slice's port delays from flat timing of the sign-off runs of both levels at both grades, in both
# modes, against the committed budgets; it fails on a bound outside them, and writes an envelope of the
# committed budgets and the measured bounds with a margin of BUDGET_MARGIN ps for the next layout
BUDGET_MARGIN ?= 10
BUDGET_SOURCE ?= the sign-off runs in $(BUILD)/signoff
slice-budgets:
	@mkdir -p $(BUILD)/reports
	BUDGET_GRADES="$(GRADES)" $(foreach grade,$(GRADES),BUDGET_PERIOD_$(grade)=$(CLK_PERIOD_PS_$(grade)) \
	  $(foreach level,$(SLICE_NAME) $(TOP_NAME),BUDGET_RUN_$(level)_$(grade)=$(CURDIR)/$(BUILD)/signoff/$(level)$(call grade_suffix,$(grade)))) \
	  BUDGET_MARGIN=$(BUDGET_MARGIN) BUDGET_OUTPUT=$(CURDIR)/$(BUILD)/reports/slice_budgets.tcl BUDGET_SOURCE="$(BUDGET_SOURCE)" \
	  $(call layout_script,scripts/slice_budgets.tcl) > $(BUILD)/reports/slice_budgets.txt 2>&1; \
	  status=$$?; grep -E '^(budget|slice budgets|FAIL)' $(BUILD)/reports/slice_budgets.txt; exit $$status

# power of each level on the workload, split by part of the design, from the sign-off runs of a grade
# (POWER_GRADE) and the build that they judged (POWER_BUILD); POWER_RUN_<level> names another run
POWER_GRADE ?= 1150
POWER_BUILD ?= $(BUILD)
typical_cells = $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(1)_$(2)_TT_nldm_*.lib*))
TYPICAL_CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach kind,AO INVBUF OA SEQ SIMPLE,$(call typical_cells,$(kind),$(vt))))
power_run = $(or $(POWER_RUN_$(1)),$(POWER_BUILD)/signoff/$(1)$(call grade_suffix,$(POWER_GRADE)))
POWER_REPORT := $(BUILD)/power/power_breakdown_$(POWER_GRADE).txt
power_split = $(PYTHON) scripts/power_breakdown.py --level $(1) --power $(BUILD)/power/$(1).tsv --run $(call power_run,$(1)) \
	--synth $(POWER_BUILD)/$(1)/synth.v --def $(POWER_BUILD)/$(1)/final.def \
	--limits signoff/$(1)$(call grade_suffix,$(POWER_GRADE)).limits.toml --cells $(TYPICAL_CELL_LIBS) $(SLICE_MEMORY_LIBS) $(TOP_MEMORY_LIBS) \
	--layout-report $(POWER_BUILD)/signoff/$(1)$(call grade_suffix,$(POWER_GRADE))/report.json
.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(BUILD)/power
	POWER_RUN=$(call power_run,$(SLICE_NAME)) POWER_LEVEL=$(SLICE_NAME) POWER_OUTPUT=$(BUILD)/power/$(SLICE_NAME).tsv \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(call layout_script,scripts/power_breakdown.tcl) > $(BUILD)/power/$(SLICE_NAME).log 2>&1 \
	  || { tail -20 $(BUILD)/power/$(SLICE_NAME).log; exit 1; }
	POWER_RUN=$(call power_run,$(TOP_NAME)) POWER_LEVEL=$(TOP_NAME) POWER_OUTPUT=$(BUILD)/power/$(TOP_NAME).tsv \
	  POWER_SLICE_LIB=$(POWER_BUILD)/$(SLICE_NAME)/$(SLICE_NAME)_typical.lib POWER_SLICE_LEF=$(POWER_BUILD)/$(SLICE_NAME)/$(SLICE_NAME).lef \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(call layout_script,scripts/power_breakdown.tcl) > $(BUILD)/power/$(TOP_NAME).log 2>&1 \
	  || { tail -20 $(BUILD)/power/$(TOP_NAME).log; exit 1; }
	$(call power_split,$(SLICE_NAME)) > $(POWER_REPORT)
	$(call power_split,$(TOP_NAME)) --slice-lib $(POWER_BUILD)/$(SLICE_NAME)/$(SLICE_NAME)_typical.lib \
	  --slice-run $(call power_run,$(SLICE_NAME)) >> $(POWER_REPORT)
	cat $(POWER_REPORT)

# both revisions from a clean build: the base, then the ECO revision on the base's routed slice
signoff: clean
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory eco-sources
	$(MAKE) --no-print-directory eco-synth eco-finish
	status=0; \
	for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory signoff-$$grade || status=1; \
	  $(MAKE) --no-print-directory signoff-$$grade-eco || status=1; \
	  $(MAKE) --no-print-directory flat-timing-$$grade || status=1; \
	  $(MAKE) --no-print-directory flat-timing-$$grade-eco || status=1; \
	done; \
	$(MAKE) --no-print-directory slice-budgets || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory eco-check-scan || status=1; \
	$(MAKE) --no-print-directory eco-check-top-layout || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/$(SLICE_NAME) $(BUILD)/$(TOP_NAME) $(BUILD)/eco

include ci.mk
include scripts/checks.mk
include handoff.mk
include eco.mk

# judges of the top's outline before detailed routing, on its global-routed database: the global
# route's demand at the middle of the strip (a window 240 um wide from the south edge to above the
# strip) and the static-drop estimate, with each slice at its sign-off power in runs/signoff.csv
SLICE_POWER_MW ?= $(shell awk -F, '$$1 == "$(SLICE_NAME)" && $$2 == "power_mw" {print $$3}' runs/signoff.csv)
TOP_DIE_WIDTH = $(word 3,$(shell sed -n 's/^export DIE_AREA = //p' flow/$(TOP_NAME)/config.mk))
.PHONY: outline-judges
outline-judges: $(BUILD)/$(TOP_NAME)/grt.done
	@test -n "$(SLICE_POWER_MW)" || { echo "FAIL outline judges: no power_mw of $(SLICE_NAME) in runs/signoff.csv"; exit 1; }
	LAYOUT_ODB=$(BUILD)/$(TOP_NAME)/results/5_1_grt.odb LAYOUT_DEF=$(BUILD)/$(TOP_NAME)/results/5_1_grt.def \
	  $(call layout_script,flow/common/write_def.tcl) > $(BUILD)/$(TOP_NAME)/logs/5_1_grt.def.log 2>&1
	$(PYTHON) scripts/congestion_map.py $(BUILD)/$(TOP_NAME)/results/route.guide $(BUILD)/$(TOP_NAME)/results/5_1_grt.def \
	  $(BUILD)/$(TOP_NAME)/reports/congestion_middle.png \
	  $$($(PYTHON) -c 'print($(TOP_DIE_WIDTH) / 2 - 120)') 0 $$($(PYTHON) -c 'print($(TOP_DIE_WIDTH) / 2 + 120)') 90 \
	  $(TOP_IMAGE_LEFS) | tee $(BUILD)/$(TOP_NAME)/reports/congestion_middle.txt
	$(call layout_flow,$(TOP_NAME),run RUN_SCRIPT=$(CURDIR)/flow/$(TOP_NAME)/ir_estimate.tcl RUN_LOG_NAME_STEM=ir_estimate \
	  IR_CONFIG=$(CURDIR)/signoff/$(TOP_NAME).common.toml IR_SLICE_MW=$(SLICE_POWER_MW)) > $(BUILD)/$(TOP_NAME)/logs/ir_estimate.make.log 2>&1
	cat $(BUILD)/$(TOP_NAME)/reports/ir_estimate.txt

# the pictures in the README and the documents, generated by scripts/layout_picture.sh from the
# routed layouts
doc-images:
	@mkdir -p doc/images
	scripts/layout_picture.sh $(BUILD)/$(TOP_NAME)/final.def doc/images/daroca_eps.png 900 $(TOP_IMAGE_LEFS)
	scripts/layout_picture.sh $(BUILD)/$(SLICE_NAME)/final.def doc/images/eps_slice.png 500 $(SLICE_IMAGE_LEFS)
