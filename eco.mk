# ECO revision, built from a patched copy of the frozen sources
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src

# applied in this order
ECO_PATCHES = $(wildcard eco/rtl.patch eco/model.patch eco/bench.patch)
ECO_SLICE_DESIGN := $(ECO_SRC)/designs/$(SLICE_NAME).json
ECO_TOP_DESIGN := $(ECO_SRC)/design.json

.PHONY: eco-sources eco-synth eco-bench $(SLICE_NAME)-eco-synth $(TOP_NAME)-eco-synth

# patched copy, with generated design descriptions
# the copy is made afresh on every call, and the synthesis keys follow its content rather than its
# dates. The descriptions are patched with the sources, so that a patch can change the bench runs, and
# every rtl/ and tb/ path in them is then moved into the copy.
eco-sources:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/designs
	cp -r rtl tb $(ECO_SRC)/
	cp design.json $(ECO_SRC)/
	cp designs/$(SLICE_NAME).json $(ECO_SRC)/designs/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -i -e 's#"\(rtl\|tb\)/#"$(ECO_SRC)/\1/#g' $(ECO_TOP_DESIGN) $(ECO_SLICE_DESIGN)

# synthesis, by the recipe of the base
# the file lists are read from the generated descriptions when the recipes run, after eco-sources
define eco_synth
$(eval $(call content_key,$(ECO_BUILD)/$(1)/synth.key,$$(call design_files,$(2)) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk $(call sdc_files,$(1)) $(3),$(4),eco-sources))
$(ECO_BUILD)/$(1)/synth.done: $(ECO_BUILD)/$(1)/synth.key
	@mkdir -p $(ECO_BUILD)/$(1)/synth
	printf '%s\n' $$(abspath $$(call design_files,$(2))) > $(ECO_BUILD)/$(1)/synth/rtl.f
	grep -q . $(ECO_BUILD)/$(1)/synth/rtl.f
	$(call synthesize,$(1),$(ECO_BUILD)/$(1)/synth/rtl.f,constraints/$(1).func.sdc,$(ECO_BUILD)/$(1)/synth/$(1).v,$(ECO_BUILD)/$(1)/synth,$(4),$(3)) > $(ECO_BUILD)/$(1)/synth/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/$(1)/synth/synth.log; exit 1; }
	cp $(ECO_BUILD)/$(1)/synth/$(1).v $(ECO_BUILD)/$(1)/synth.v
	touch $$@
$(1)-eco-synth: $(ECO_BUILD)/$(1)/synth.done
endef

$(eval $(call eco_synth,$(SLICE_NAME),$(ECO_SLICE_DESIGN),$(SLOW_CELL_LIBS) $(SLICE_MEMORY_LIBS),))
$(eval $(call eco_synth,$(TOP_NAME),$(ECO_TOP_DESIGN),$(SLOW_CELL_LIBS) $(TOP_MEMORY_LIBS),$(SLICE_NAME)))

eco-synth: $(SLICE_NAME)-eco-synth $(TOP_NAME)-eco-synth

# testbench runs
# each level's sign-off configuration is generated from the base one, with the design description and
# the synthesized netlist of the ECO revision
ECO_BENCH_CHECKS ?= design,bench
eco-bench: eco-sources
	@mkdir -p $(ECO_SRC)/signoff
	status=0; \
	for level in $(SLICE_NAME) $(TOP_NAME); do \
	  if [ $$level = $(SLICE_NAME) ]; then design=$(ECO_SLICE_DESIGN); else design=$(ECO_TOP_DESIGN); fi; \
	  sed -e "s#^design = .*#design = \"$$design\"#" -e "s#\"$(BUILD)/$$level/synth.v\"#\"$(ECO_BUILD)/$$level/synth.v\"#" \
	    signoff/$$level.toml > $(ECO_SRC)/signoff/$$level.toml; \
	  $(SIGNOFF) run $(ECO_SRC)/signoff/$$level.toml --only $(ECO_BENCH_CHECKS) --out $(ECO_BUILD)/bench/$$level || status=1; \
	done; \
	exit $$status

# layout: the revision as a script on the routed base slice, then the flow's own finish
ECO_SLICE := $(ECO_BUILD)/$(SLICE_NAME)
ECO_TOP := $(ECO_BUILD)/$(TOP_NAME)

.PHONY: eco-finish eco-equivalence $(SLICE_NAME)-eco-finish $(TOP_NAME)-eco-finish

eco_layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(CURDIR)/$(ECO_BUILD)/$(1) RESULTS_DIR=$(CURDIR)/$(ECO_BUILD)/$(1)/results \
	LOG_DIR=$(CURDIR)/$(ECO_BUILD)/$(1)/logs REPORTS_DIR=$(CURDIR)/$(ECO_BUILD)/$(1)/reports \
	OBJECTS_DIR=$(CURDIR)/$(ECO_BUILD)/$(1)/objects NUM_CORES=$(THREADS) $(LAYOUT_TOOL) $(2)

# the base is copied in, never edited where it lies
$(eval $(call content_key,$(ECO_SLICE)/revision.key,$(BUILD)/$(SLICE_NAME)/results/5_route.odb $(BUILD)/$(SLICE_NAME)/results/5_route.sdc flow/$(SLICE_NAME)/eco_revision.tcl flow/$(SLICE_NAME)/config.mk,,$(BUILD)/$(SLICE_NAME)/closure.done))
$(ECO_SLICE)/revision.done: $(ECO_SLICE)/revision.key
	@mkdir -p $(ECO_SLICE)/results $(ECO_SLICE)/logs
	cp $(BUILD)/$(SLICE_NAME)/results/5_route.odb $(ECO_SLICE)/results/5_route_base.odb
	cp $(BUILD)/$(SLICE_NAME)/results/5_route.sdc $(ECO_SLICE)/results/5_route.sdc
	$(call eco_layout_flow,$(SLICE_NAME),run RUN_SCRIPT=$(CURDIR)/flow/$(SLICE_NAME)/eco_revision.tcl RUN_LOG_NAME_STEM=eco_revision) \
	  > $(ECO_SLICE)/logs/eco_revision.make.log 2>&1 || { tail -20 $(ECO_SLICE)/logs/eco_revision.make.log; exit 1; }
	grep '^eco:' $(ECO_SLICE)/logs/eco_revision.log
	touch $@

# final database, netlist, DEF and GDS, as the base's finish stage makes them
$(eval $(call content_key,$(ECO_SLICE)/finish.key,$(ECO_SLICE)/results/5_route.odb flow/$(SLICE_NAME)/config.mk flow/common/write_def.tcl,,$(ECO_SLICE)/revision.done))
$(ECO_SLICE)/finish.done: $(ECO_SLICE)/finish.key
	$(call eco_layout_flow,$(SLICE_NAME),do-finish) > $(ECO_SLICE)/logs/finish.make.log 2>&1 || { tail -20 $(ECO_SLICE)/logs/finish.make.log; exit 1; }
	$(call eco_layout_flow,$(SLICE_NAME),do-gds) > $(ECO_SLICE)/logs/gds.make.log 2>&1 || { tail -20 $(ECO_SLICE)/logs/gds.make.log; exit 1; }
	LAYOUT_ODB=$(ECO_SLICE)/results/6_final.odb LAYOUT_DEF=$(ECO_SLICE)/results/6_final.def \
	  $(call layout_script,flow/common/write_def.tcl) > $(ECO_SLICE)/logs/6_final.def.log 2>&1
	cp $(ECO_SLICE)/results/6_final.def $(ECO_SLICE)/final.def
	cp $(ECO_SLICE)/results/6_final.gds $(ECO_SLICE)/final.gds
	cp $(ECO_SLICE)/results/6_final.v $(ECO_SLICE)/final.v
	touch $@

# the slice's views for the top, one corner to a session
ECO_SLICE_VIEWS := $(ECO_SLICE)/$(SLICE_NAME).lef $(foreach corner,slow typical fast,$(ECO_SLICE)/$(SLICE_NAME)_$(corner).lib)
$(eval $(call content_key,$(ECO_SLICE)/abstract.key,$(ECO_SLICE)/results/6_final.odb flow/$(SLICE_NAME)/config.mk flow/$(SLICE_NAME)/abstract.tcl $(call sdc_files,$(SLICE_NAME)),,$(ECO_SLICE)/finish.done))
$(ECO_SLICE)/abstract.done: $(ECO_SLICE)/abstract.key
	for corner in slow typical fast; do \
	  $(call eco_layout_flow,$(SLICE_NAME),run RUN_SCRIPT=$(CURDIR)/flow/$(SLICE_NAME)/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner VIEW_SOURCE=6_final) \
	    > $(ECO_SLICE)/logs/abstract_$$corner.make.log 2>&1 || exit 1; done
	cp $(patsubst $(ECO_SLICE)/%,$(ECO_SLICE)/results/%,$(ECO_SLICE_VIEWS)) $(ECO_SLICE)/
	touch $@
$(SLICE_NAME)-eco-finish: $(ECO_SLICE)/abstract.done

# the top keeps its base layout and netlist; its GDS takes the revised slice
$(eval $(call content_key,$(ECO_TOP)/finish.key,$(addprefix $(BUILD)/$(TOP_NAME)/results/6_final.,odb def v sdc) $(ECO_SLICE)/final.gds $(ECO_SLICE)/$(SLICE_NAME).lef flow/$(TOP_NAME)/config.mk scripts/gds_merge_block.py,,$(BUILD)/$(TOP_NAME)/finish.done $(ECO_SLICE)/abstract.done))
$(ECO_TOP)/finish.done: $(ECO_TOP)/finish.key
	@mkdir -p $(ECO_TOP)/results $(ECO_TOP)/logs
	cp $(addprefix $(BUILD)/$(TOP_NAME)/results/6_final.,odb def v sdc) $(ECO_TOP)/results/
	$(call eco_layout_flow,$(TOP_NAME),do-gds SLICE_VIEWS_DIR=$(CURDIR)/$(ECO_SLICE) $(TOP_GDS_SETTINGS)) > $(ECO_TOP)/logs/gds.make.log 2>&1 || { tail -20 $(ECO_TOP)/logs/gds.make.log; exit 1; }
	cp $(ECO_TOP)/results/6_final.def $(ECO_TOP)/final.def
	$(call merge_block_gds,$(ECO_TOP),$(ECO_SLICE)/final.gds)
	cp $(ECO_TOP)/results/6_final.v $(ECO_TOP)/final.v
	touch $@
$(TOP_NAME)-eco-finish: $(ECO_TOP)/finish.done

eco-finish: $(SLICE_NAME)-eco-finish $(TOP_NAME)-eco-finish

# the revised slice's routed netlist against the patched RTL, as CI proves the base
ECO_EQUIVALENCE := $(ECO_BUILD)/equivalence
eco-equivalence: eco-sources $(ECO_SLICE)/revision.done
	@mkdir -p $(ECO_EQUIVALENCE)
	printf '%s\n' $(call design_files,$(ECO_SLICE_DESIGN)) > $(ECO_EQUIVALENCE)/rtl.f
	LAYOUT_ODB=$(ECO_SLICE)/results/5_route.odb LAYOUT_NETLIST=$(ECO_EQUIVALENCE)/last.v $(call layout_script,flow/common/write_netlist.tcl)
	EQUIVALENCE_REWIRE='$(CI_REWIRE_slice)' EQUIVALENCE_DROP='$(CI_DROP_slice)' $(call prove_equal,$(SLICE_NAME),$(ECO_EQUIVALENCE)/rtl.f,$(ECO_EQUIVALENCE)/last.v,$(ECO_EQUIVALENCE)/work,$(CI_MEMORIES_slice),$(CI_CLOCKS_slice),$(CI_BOXES_slice))

# the revised top's own layout must be the base's, byte for byte, since its sign-off holds no frozen
# check against the base
.PHONY: eco-check-top-layout
eco-check-top-layout: $(ECO_TOP)/finish.done
	$(PYTHON) scripts/same_layout.py --label "$(TOP_NAME) ECO layout" $(BUILD)/$(TOP_NAME)/final.def $(ECO_TOP)/final.def

# scan shift through every chain of the revised slice, whose chains took the new flip-flops
ECO_SCAN := $(ECO_BUILD)/scan
.PHONY: eco-check-scan
eco-check-scan: $(CELL_MODELS) $(ECO_SLICE)/finish.done
	@mkdir -p $(ECO_SCAN)
	LAYOUT_ODB=$(ECO_SLICE)/results/6_final.odb LAYOUT_NETLIST=$(ECO_SCAN)/$(SLICE_NAME).v \
	  $(call layout_script,flow/common/write_netlist.tcl) > $(ECO_SCAN)/netlist.log 2>&1
	$(PYTHON) scripts/scan_shift.py --top $(SLICE_NAME) --netlist $(ECO_SCAN)/$(SLICE_NAME).v \
	  --work $(ECO_SCAN)/work $(SCAN_ARGUMENTS)

# the revision tried on the base slice before detailed routing, on estimated wires, to judge the
# spares' places while they can still move
ECO_TRIAL := $(ECO_BUILD)/trial
.PHONY: eco-trial
eco-trial: $(BUILD)/$(SLICE_NAME)/grt.done
	@mkdir -p $(ECO_TRIAL)/results $(ECO_TRIAL)/logs $(ECO_TRIAL)/reports
	cp $(BUILD)/$(SLICE_NAME)/results/5_1_grt.odb $(BUILD)/$(SLICE_NAME)/results/5_1_grt.sdc $(ECO_TRIAL)/results/
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(SLICE_NAME)/config.mk \
	  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(CURDIR)/$(ECO_TRIAL) RESULTS_DIR=$(CURDIR)/$(ECO_TRIAL)/results \
	  LOG_DIR=$(CURDIR)/$(ECO_TRIAL)/logs REPORTS_DIR=$(CURDIR)/$(ECO_TRIAL)/reports OBJECTS_DIR=$(CURDIR)/$(ECO_TRIAL)/objects \
	  NUM_CORES=$(THREADS) $(LAYOUT_TOOL) run RUN_SCRIPT=$(CURDIR)/flow/$(SLICE_NAME)/eco_revision.tcl \
	  RUN_LOG_NAME_STEM=eco_trial ECO_TRIAL_STAGE=5_1_grt > $(ECO_TRIAL)/logs/eco_trial.make.log 2>&1 \
	  || { tail -20 $(ECO_TRIAL)/logs/eco_trial.make.log; exit 1; }
	grep '^eco: .*wires' $(ECO_TRIAL)/logs/eco_trial.log
	cat $(ECO_TRIAL)/reports/eco_spares.txt
