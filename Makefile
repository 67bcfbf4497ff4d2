TOOLS_DIR := tools
include $(TOOLS_DIR)/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := build
THREADS ?= 8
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

# scripts behind each stage, per level
FLOORPLAN_COMMON := $(addprefix flow/common/,pins.tcl floorplan_util.tcl scan_swap.tcl tapcell.tcl write_def.tcl)
PLACE_COMMON := $(addprefix flow/common/,repair_placed.tcl report_placed.tcl write_def.tcl)
floorplan_scripts = flow/$(1)/config.mk $(wildcard $(addprefix flow/$(1)/,outline.tcl pins.tcl macros.tcl pdn.tcl)) $(FLOORPLAN_COMMON)
place_scripts = flow/$(1)/config.mk $(PLACE_COMMON)

.PHONY: all flow synth floorplan place abstract check-floorplan images clean FORCE
.PHONY: $(SLICE_NAME)-synth $(SLICE_NAME)-floorplan $(SLICE_NAME)-place $(SLICE_NAME)-abstract
.PHONY: $(TOP_NAME)-synth $(TOP_NAME)-floorplan $(TOP_NAME)-place
.PHONY: cts route finish

all: flow

flow: place
synth: $(SLICE_NAME)-synth $(TOP_NAME)-synth
floorplan: $(SLICE_NAME)-floorplan $(TOP_NAME)-floorplan
place: $(SLICE_NAME)-place $(TOP_NAME)-place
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
$(eval $(call content_key,$(BUILD)/$(1)/synth.key,$(2) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk constraints/$(1).func.sdc $(3),$(4)))
$(BUILD)/$(1)/synth.done: $(BUILD)/$(1)/synth.key
	@mkdir -p $(BUILD)/$(1)/synth $(BUILD)/$(1)/results
	printf '%s\n' $(abspath $(2)) > $(BUILD)/$(1)/synth/rtl.f
	$(call synthesize,$(1),$(BUILD)/$(1)/synth/rtl.f,constraints/$(1).func.sdc,$(BUILD)/$(1)/synth/$(1).v,$(BUILD)/$(1)/synth,$(4),$(3)) > $(BUILD)/$(1)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	cp $(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/synth.v
	cp $(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/results/1_2_yosys.v
	cp constraints/$(1).func.sdc $(BUILD)/$(1)/results/1_2_yosys.sdc
	touch $$@
$(1)-synth: $(BUILD)/$(1)/synth.done
endef

$(eval $(call synth_stage,$(SLICE_NAME),$(SLICE_RTL),$(SLOW_CELL_LIBS) $(SLICE_MEMORY_LIBS),))
$(eval $(call synth_stage,$(TOP_NAME),$(TOP_RTL),$(SLOW_CELL_LIBS) $(TOP_MEMORY_LIBS),$(SLICE_NAME)))

# floorplan: outline, pins, scan flops, macros, taps and power grid
define floorplan_stage
$(eval $(call content_key,$(BUILD)/$(1)/floorplan.key,$(BUILD)/$(1)/synth/$(1).v constraints/$(1).func.sdc $(2) $(3),,$(BUILD)/$(1)/synth.done $(4)))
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

SLICE_VIEWS := $(BUILD)/$(SLICE_NAME)/$(SLICE_NAME).lef \
	$(foreach corner,slow typical fast,$(BUILD)/$(SLICE_NAME)/$(SLICE_NAME)_$(corner).lib)

$(eval $(call floorplan_stage,$(SLICE_NAME),$(call floorplan_scripts,$(SLICE_NAME))))
$(eval $(call place_stage,$(SLICE_NAME),$(call place_scripts,$(SLICE_NAME))))
$(eval $(call floorplan_stage,$(TOP_NAME),$(call floorplan_scripts,$(TOP_NAME)),$(SLICE_VIEWS),$(BUILD)/$(SLICE_NAME)/abstract.done))
$(eval $(call place_stage,$(TOP_NAME),$(call place_scripts,$(TOP_NAME))))

# slice views for the top
# each corner's timing model is written in a session of its own, or the fast model takes the slow
# clock-to-output
$(eval $(call content_key,$(BUILD)/$(SLICE_NAME)/abstract.key,$(BUILD)/$(SLICE_NAME)/results/3_place.odb flow/$(SLICE_NAME)/config.mk flow/$(SLICE_NAME)/abstract.tcl constraints/$(SLICE_NAME).func.sdc,,$(BUILD)/$(SLICE_NAME)/place.done))
$(BUILD)/$(SLICE_NAME)/abstract.done: $(BUILD)/$(SLICE_NAME)/abstract.key
	for corner in slow typical fast; do \
	  $(call layout_flow,$(SLICE_NAME),run RUN_SCRIPT=$(CURDIR)/flow/$(SLICE_NAME)/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner) || exit 1; done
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

# later stages of the layout flow
cts route finish: place
	$(call layout_flow,$(SLICE_NAME),do-$@)
	$(call layout_flow,$(TOP_NAME),do-$@)

clean:
	rm -rf $(BUILD)/$(SLICE_NAME) $(BUILD)/$(TOP_NAME)
