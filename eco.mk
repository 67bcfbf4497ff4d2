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
$(eval $(call content_key,$(ECO_BUILD)/$(1)/synth.key,$$(call design_files,$(2)) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk constraints/$(1).func.sdc $(3),$(4),eco-sources))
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
