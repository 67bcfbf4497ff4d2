# checks run on every landing: the README's test command is `make ci`
SIGNOFF ?= signoff
CI_OUT := $(BUILD)/ci
CI_STEPS := ci-function-slice ci-function-top ci-gate-checks ci-regport-checks ci-flow ci-early-slice ci-early-top \
	ci-equivalence-slice ci-equivalence-top ci-floorplan ci-checks-selftest ci-mutant-proofs ci-eco-bench ci-eco-equivalence

.PHONY: ci $(CI_STEPS)

ci:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; then \
	    echo "PASS $$step ($$(( $$(date +%s) - start )) s)"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$step ($$(( $$(date +%s) - start )) s), last lines of $(CI_OUT)/$$step.log:"; \
	    tail -25 $(CI_OUT)/$$step.log | sed 's/^/    /'; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# function: bench, mutants and the lock, on the RTL of each level
ci-function-slice:
	$(SIGNOFF) run signoff/$(SLICE_NAME).toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/$(SLICE_NAME)-function

ci-function-top:
	$(SIGNOFF) run signoff/$(TOP_NAME).toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/$(TOP_NAME)-function

CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# every bench run of both revisions with the memory gate checker bound into the RTL
ci-gate-checks:
	$(MAKE) --no-print-directory gate-checks

# the register port's reset and crossing benches on the RTL
ci-regport-checks:
	$(MAKE) --no-print-directory regport-checks

# the layout flow at full size through detailed routing at both levels
ci-flow:
	$(MAKE) --no-print-directory flow

# constraints and taps on each level's placed design
ci-early-slice:
	$(SIGNOFF) run signoff/$(SLICE_NAME).toml --early $(BUILD)/$(SLICE_NAME)/results/3_place.def --out $(CI_OUT)/$(SLICE_NAME)-early

ci-early-top:
	$(SIGNOFF) run signoff/$(TOP_NAME).toml --early $(BUILD)/$(TOP_NAME)/results/3_place.def --out $(CI_OUT)/$(TOP_NAME)-early

# the last netlist of the flow against the RTL
ci-equivalence-slice ci-equivalence-top: ci-equivalence-%:
	@mkdir -p $(CI_OUT)/$*
	printf '%s\n' $(if $(filter slice,$*),$(SLICE_RTL),$(TOP_RTL)) > $(CI_OUT)/$*/rtl.f
	LAYOUT_ODB=$(CI_LAST_ODB_$*) LAYOUT_NETLIST=$(CI_OUT)/$*/last.v $(call layout_script,flow/common/write_netlist.tcl)
	EQUIVALENCE_REWIRE='$(CI_REWIRE_$*)' EQUIVALENCE_DROP='$(CI_DROP_$*)' $(call prove_equal,$(CI_TOP_$*),$(CI_OUT)/$*/rtl.f,$(CI_OUT)/$*/last.v,$(CI_OUT)/$*/equivalence,$(CI_MEMORIES_$*),$(CI_CLOCKS_$*),$(CI_BOXES_$*))

CI_TOP_slice := $(SLICE_NAME)
CI_TOP_top := $(TOP_NAME)
CI_LAST_ODB_slice ?= $(BUILD)/$(SLICE_NAME)/results/5_route.odb
CI_LAST_ODB_top ?= $(BUILD)/$(TOP_NAME)/results/5_route.odb
CI_MEMORIES_slice := fakeram_256x128 fakeram7_256x32
CI_MEMORIES_top := fakeram_256x64 fakeregfile_64x64
CI_CLOCKS_slice := 'clk'
CI_CLOCKS_top := 'clk', 'reg_clk'
CI_BOXES_slice :=
CI_BOXES_top := $(SLICE_NAME)
# the stitching feeds each slice's even scan inputs from the top's flip-flops; the RTL wires them to
# the scan_in ports, and with scan_en low neither value reaches a functional output
CI_REWIRE_slice :=
# the base's spare cells reach the rest only at scan inputs, which scan_en holds off, so the proof
# leaves them out of the netlist's copy
CI_DROP_slice := spare_
CI_DROP_top := spare_
CI_REWIRE_top := $(foreach k,0 1 2 3,$(foreach i,0 1 2 3,u_slice$(k).scan_in[$(shell echo $$((2 * $(i))))]=scan_in[$(shell echo $$((4 * $(k) + $(i))))]))

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan

# each of the project's own checks refuses its bad input
ci-checks-selftest:
	$(MAKE) --no-print-directory checks-selftest

# the top's two surviving mutants, proved invisible at the ports in both revisions
ci-mutant-proofs:
	$(MAKE) --no-print-directory mutant-proofs

# the ECO revision: its bench at both levels on the patched copy, and its routed slice against the
# patched RTL
ci-eco-bench:
	$(MAKE) --no-print-directory eco-bench

ci-eco-equivalence:
	$(MAKE) --no-print-directory eco-equivalence
