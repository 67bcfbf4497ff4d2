# views for chip integration, by revision and level, in build/handoff/REVISION/LEVEL; the base takes
# its layouts from build/LEVEL, any other revision from build/REVISION/LEVEL once REVISION-finish is made
REVISION ?= base $(if $(wildcard $(BUILD)/eco/$(TOP_NAME)/final.gds),eco)
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := $(SLICE_NAME) $(TOP_NAME)
HANDOFF_CORNERS := slow typical fast

.PHONY: handoff

handoff_dir = $(HANDOFF)/$(1)/$(2)
handoff_layout = $(if $(filter base,$(1)),$(BUILD)/$(2),$(BUILD)/$(1)/$(2))
handoff_files = $(addprefix $(call handoff_dir,$(1),$(2))/$(2),.gds .def .lef .v _power.v .func_1050.sdc .func_1150.sdc .shift.sdc _pins.txt \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))

# the base's layouts come from the stages above; the slice's views are part of them
handoff_finished = $(if $(filter base,$(1)),$(if $(filter $(SLICE_NAME),$(2)),$(BUILD)/$(2)/abstract.done,$(BUILD)/$(2)/finish.done),$(1)-finish)

# standard cells of one corner at every threshold, the files that the flow reads
handoff_code_slow := SS
handoff_code_typical := TT
handoff_code_fast := FF
handoff_cells = $(foreach vt,LVT RVT SLVT,$(foreach kind,AO INVBUF OA SEQ SIMPLE, \
	$(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_$(handoff_code_$(1))_nldm_2*.lib*)))))

# $(call handoff_level,REVISION,LEVEL)
define handoff_level
$(addprefix $(call handoff_layout,$(1),$(2))/,final.gds final.v final.def results/6_final.odb): $(call handoff_finished,$(1),$(2)) ;

$(call handoff_dir,$(1),$(2))/$(2).gds: $(call handoff_layout,$(1),$(2))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_dir,$(1),$(2))/$(2).v: $(call handoff_layout,$(1),$(2))/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_dir,$(1),$(2))/$(2).def: $(call handoff_layout,$(1),$(2))/final.def
	@mkdir -p $$(@D)
	cp $$< $$@

# constraints of each grade in one file each, with the slice's port budgets written in
$(foreach grade,$(GRADES),$(call handoff_dir,$(1),$(2))/$(2).func_$(grade).sdc): $(call handoff_dir,$(1),$(2))/$(2).func_%.sdc: \
		$(call sdc_files,$(2)) scripts/grade_sdc.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/grade_sdc.py --period-ps $$(CLK_PERIOD_PS_$$*) constraints/$(2).func.sdc $$@
$(call handoff_dir,$(1),$(2))/$(2).shift.sdc: constraints/$(2).shift.sdc $(wildcard constraints/$(2).budgets.tcl) scripts/grade_sdc.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/grade_sdc.py constraints/$(2).shift.sdc $$@

$(call handoff_dir,$(1),$(2))/$(2)_pins.txt: $(call handoff_layout,$(1),$(2))/final.def scripts/pin_order.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/pin_order.py --def $$< --output $$@

# every cell with its supply pins, the physical ones included
$(call handoff_dir,$(1),$(2))/$(2)_power.v: $(call handoff_layout,$(1),$(2))/results/6_final.odb \
		flow/common/power_netlist.tcl flow/common/supply_pins.tcl
	@mkdir -p $$(@D)/logs
	LAYOUT_ODB=$$< LAYOUT_NETLIST=$$@ $$(call layout_script,flow/common/power_netlist.tcl) > $$(@D)/logs/power_netlist.log 2>&1

# one extraction, copied to each corner
$(call handoff_dir,$(1),$(2))/work/$(2).spef: $(call handoff_layout,$(1),$(2))/results/6_final.odb flow/common/extract.tcl
	@mkdir -p $$(@D) $(call handoff_dir,$(1),$(2))/logs
	LAYOUT_ODB=$$< LAYOUT_SPEF=$$@ RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  $$(call layout_script,flow/common/extract.tcl) > $(call handoff_dir,$(1),$(2))/logs/extract.log 2>&1

$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_dir,$(1),$(2))/$(2)_$(corner).spef): $(call handoff_dir,$(1),$(2))/work/$(2).spef
	cp $$< $$@
endef

# the slice's abstract and timing models are the ones that the top was built with
define slice_views
$(addprefix $(call handoff_layout,$(1),$(SLICE_NAME))/,$(SLICE_NAME).lef $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_NAME)_$(corner).lib)): \
	$(call handoff_finished,$(1),$(SLICE_NAME)) ;

$(addprefix $(call handoff_dir,$(1),$(SLICE_NAME))/,$(SLICE_NAME).lef $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_NAME)_$(corner).lib)): \
		$(call handoff_dir,$(1),$(SLICE_NAME))/%: $(call handoff_layout,$(1),$(SLICE_NAME))/%
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# the top's own views, one corner to a session; the abstract comes with the slow corner
# $(call top_views,REVISION,CORNER)
define top_views
$(call handoff_dir,$(1),$(TOP_NAME))/$(TOP_NAME)_$(2).lib $(if $(filter slow,$(2)),$(call handoff_dir,$(1),$(TOP_NAME))/$(TOP_NAME).lef) &: \
		$(call handoff_layout,$(1),$(TOP_NAME))/results/6_final.odb $(call handoff_dir,$(1),$(TOP_NAME))/work/$(TOP_NAME).spef \
		$(call handoff_dir,$(1),$(SLICE_NAME))/$(SLICE_NAME)_$(2).lib constraints/$(TOP_NAME).func.sdc \
		flow/common/abstract.tcl flow/common/supply_pins.tcl
	@mkdir -p $(call handoff_dir,$(1),$(TOP_NAME))/work $(call handoff_dir,$(1),$(TOP_NAME))/logs
	VIEW_CORNER=$(2) VIEW_LIBERTY="$(call handoff_cells,$(2)) $(TOP_MEMORY_LIBS) $(call handoff_dir,$(1),$(SLICE_NAME))/$(SLICE_NAME)_$(2).lib" \
	  LAYOUT_ODB=$(call handoff_layout,$(1),$(TOP_NAME))/results/6_final.odb LAYOUT_SPEF=$(call handoff_dir,$(1),$(TOP_NAME))/work/$(TOP_NAME).spef \
	  VIEW_SDC=constraints/$(TOP_NAME).func.sdc VIEW_WORK=$(call handoff_dir,$(1),$(TOP_NAME))/work \
	  VIEW_LIB=$(call handoff_dir,$(1),$(TOP_NAME))/$(TOP_NAME)_$(2).lib \
	  $(if $(filter slow,$(2)),VIEW_LEF=$(call handoff_dir,$(1),$(TOP_NAME))/$(TOP_NAME).lef) \
	  $$(call layout_script,flow/common/abstract.tcl) > $(call handoff_dir,$(1),$(TOP_NAME))/logs/views_$(2).log 2>&1
endef

$(foreach revision,$(REVISION),$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(revision),$(level)))))
$(foreach revision,$(REVISION),$(eval $(call slice_views,$(revision))))
$(foreach revision,$(REVISION),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_views,$(revision),$(corner)))))

# every view of every revision and level, then each read back
handoff: $(foreach revision,$(REVISION),$(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(revision),$(level))))
	@status=0; \
	for revision in $(REVISION); do for level in $(HANDOFF_LEVELS); do \
	  mkdir -p $(HANDOFF)/$$revision/$$level/logs; \
	  HANDOFF_DIR=$(HANDOFF)/$$revision/$$level HANDOFF_LEVEL=$$level PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call layout_script,scripts/check_handoff.tcl) > $(HANDOFF)/$$revision/$$level/logs/check.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|  )' $(HANDOFF)/$$revision/$$level/logs/check.log; \
	done; done; \
	exit $$status
