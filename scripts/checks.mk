include $(TOOLS_DIR)/checks.mk

CHECK_THREADS ?= 4
CHECKS := $(BUILD)/checks
CELL_MODELS := $(CHECKS)/cells.v
MACRO_MODELS := $(wildcard tb/macros/*.v)
LAYOUT_STAGES := 3_place 4_cts 5_route 6_final
SYNTH_NETLISTS := $(BUILD)/$(TOP_NAME)/synth/$(TOP_NAME).v $(BUILD)/$(SLICE_NAME)/synth/$(SLICE_NAME).v
SLICE_TIMING_LIBS = $(SLOW_CELL_LIBS) $(SLICE_MEMORY_LIBS)
TOP_TIMING_LIBS = $(SLOW_CELL_LIBS) $(TOP_MEMORY_LIBS) $(BUILD)/$(SLICE_NAME)/$(SLICE_NAME)_slow.lib

.PHONY: checks check-scan check-reset check-macro-reset check-metrics check-bump-map checks-selftest mutant-proofs slice-pin-pads
.PHONY: gate-checks gate-selftest regport-checks regport-selftest

# every check runs, and the target fails if one of them does
checks:
	@status=0; \
	for check in check-scan check-reset check-macro-reset check-metrics check-bump-map; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py --platform $(PLATFORM_DIR) --output $@

# the last database that the flow saved for a level
latest_stage = $(basename $(notdir $(lastword $(wildcard $(foreach stage,$(LAYOUT_STAGES),$(BUILD)/$(1)/results/$(stage).odb)))))
latest_layout = $(BUILD)/$(1)/results/$(call latest_stage,$(1)).odb
layouts_exist = $(and $(call latest_stage,$(SLICE_NAME)),$(call latest_stage,$(TOP_NAME)))

# $(call layout_netlist,LEVEL): a netlist written from the last database
define layout_netlist
	@mkdir -p $(CHECKS)/$(1)
	@test -n "$(call latest_stage,$(1))" || { echo "FAIL $(1): no layout database in $(BUILD)/$(1)/results"; exit 1; }
	LAYOUT_ODB=$(call latest_layout,$(1)) LAYOUT_NETLIST=$(CHECKS)/$(1)/layout.v \
	  $(call layout_script,flow/common/write_netlist.tcl) > $(CHECKS)/$(1)/layout_netlist.log 2>&1
endef

# $(call layout_def,LEVEL): the DEF of the last database, written here where the flow wrote none
layout_def = $(firstword $(wildcard $(BUILD)/$(1)/results/$(call latest_stage,$(1)).def) $(CHECKS)/$(1)/$(call latest_stage,$(1)).def)
define write_layout_def
	@mkdir -p $(CHECKS)/$(1)
	@test -n "$(call latest_stage,$(1))" || { echo "FAIL $(1): no layout database in $(BUILD)/$(1)/results"; exit 1; }
	test -f $(call layout_def,$(1)) || LAYOUT_ODB=$(call latest_layout,$(1)) LAYOUT_DEF=$(call layout_def,$(1)) \
	  $(call layout_script,flow/common/write_def.tcl) > $(CHECKS)/$(1)/layout_def.log 2>&1
endef

# $(call clock_tree,LEVEL,LIBERTY): insertion and skew, with its result lines shown
clock_tree = CLOCK_LEVEL=$(1) CLOCK_LAYOUT=$(call latest_layout,$(1)) CLOCK_LIBS="$(2)" PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call layout_script,scripts/clock_tree.tcl) > $(CHECKS)/$(1)/clock_tree.log 2>&1 || status=1; \
	grep -E '^(  |PASS|FAIL)' $(CHECKS)/$(1)/clock_tree.log

# scan shift through every chain of the stitched netlists, the top with the slices' netlists
SCAN_ARGUMENTS = --cells $(SLOW_CELL_LIBS) --models $(CELL_MODELS) $(MACRO_MODELS) --simulate '$(simulate_command)'
check-scan: $(CELL_MODELS)
	$(call layout_netlist,$(SLICE_NAME))
	$(call layout_netlist,$(TOP_NAME))
	@status=0; \
	$(PYTHON) scripts/scan_shift.py --top $(SLICE_NAME) --netlist $(CHECKS)/$(SLICE_NAME)/layout.v \
	  --work $(CHECKS)/$(SLICE_NAME)/scan $(SCAN_ARGUMENTS) || status=1; \
	$(PYTHON) scripts/scan_shift.py --top $(TOP_NAME) --netlist $(CHECKS)/$(TOP_NAME)/layout.v \
	  --blocks $(CHECKS)/$(SLICE_NAME)/layout.v --work $(CHECKS)/$(TOP_NAME)/scan $(SCAN_ARGUMENTS) || status=1; \
	exit $$status

# control outputs after reset: the RTL, the synthesized netlists, and the layout netlists once both
# levels have a database
check-reset: $(CELL_MODELS)
	$(if $(layouts_exist),$(call layout_netlist,$(SLICE_NAME)))
	$(if $(layouts_exist),$(call layout_netlist,$(TOP_NAME)))
	@status=0; \
	$(PYTHON) scripts/reset_check.py --label "$(TOP_NAME) RTL" --files $(CELL_MODELS) $(MACRO_MODELS) $(TOP_RTL) \
	  --work $(CHECKS)/reset/rtl --simulate '$(simulate_command)' || status=1; \
	if [ -f $(word 1,$(SYNTH_NETLISTS)) ] && [ -f $(word 2,$(SYNTH_NETLISTS)) ]; then \
	  $(PYTHON) scripts/reset_check.py --label "$(TOP_NAME) synthesized netlist" --files $(CELL_MODELS) $(MACRO_MODELS) \
	    $(SYNTH_NETLISTS) --work $(CHECKS)/reset/synth --simulate '$(simulate_command)' || status=1; \
	else echo "FAIL reset check $(TOP_NAME): no synthesized netlist of both levels"; status=1; fi; \
	if [ -n "$(layouts_exist)" ]; then \
	  $(PYTHON) scripts/reset_check.py \
	    --label "$(TOP_NAME) $(call latest_stage,$(TOP_NAME)) with $(SLICE_NAME) $(call latest_stage,$(SLICE_NAME))" \
	    --files $(CELL_MODELS) $(MACRO_MODELS) $(CHECKS)/$(TOP_NAME)/layout.v $(CHECKS)/$(SLICE_NAME)/layout.v \
	    --work $(CHECKS)/reset/layout --simulate '$(simulate_command)' || status=1; \
	else echo "reset check $(TOP_NAME): no layout database of both levels yet"; fi; \
	exit $$status

# no reset in the combinational fan-in of a macro input, on each synthesized netlist
check-macro-reset:
	@status=0; \
	$(PYTHON) scripts/macro_reset_fanin.py --netlist $(BUILD)/$(SLICE_NAME)/synth/$(SLICE_NAME).v --top $(SLICE_NAME) \
	  --cells $(SLOW_CELL_LIBS) --blocks $(SLICE_MEMORY_LIBS) || status=1; \
	$(PYTHON) scripts/macro_reset_fanin.py --netlist $(BUILD)/$(TOP_NAME)/synth/$(TOP_NAME).v --top $(TOP_NAME) \
	  --cells $(SLOW_CELL_LIBS) --blocks $(TOP_MEMORY_LIBS) $(BUILD)/$(SLICE_NAME)/$(SLICE_NAME)_slow.lib || status=1; \
	exit $$status

# SLVT share, channels and signal layers from each level's last DEF, clock trees from its database
check-metrics:
	$(call write_layout_def,$(SLICE_NAME))
	$(call write_layout_def,$(TOP_NAME))
	@status=0; \
	$(PYTHON) scripts/design_metrics.py --level $(SLICE_NAME) --def $(call layout_def,$(SLICE_NAME)) \
	  --limits signoff/$(SLICE_NAME).limits.toml || status=1; \
	$(PYTHON) scripts/design_metrics.py --level $(TOP_NAME) --def $(call layout_def,$(TOP_NAME)) \
	  --limits signoff/$(TOP_NAME).limits.toml --slice-lef $(BUILD)/$(SLICE_NAME)/$(SLICE_NAME).lef || status=1; \
	$(call clock_tree,$(SLICE_NAME),$(SLICE_TIMING_LIBS)); \
	$(call clock_tree,$(TOP_NAME),$(TOP_TIMING_LIBS)); \
	exit $$status

# the top's drop sources in every sign-off configuration are the bump map of its outline
check-bump-map:
	$(PYTHON) scripts/bump_map.py --check signoff/$(TOP_NAME).common.toml

# the top's surviving mutants: the reserved bit 46 of next-hop bank 3 reaches no output port, and the
# slice's stage-0 issue flag without its reset differs from the design only where nothing reads it
YOSYS ?= yosys
SBY ?= sby
MUTANTS := $(CHECKS)/mutants
KIT_CELLS := $(foreach kind,AO INVBUF SEQ,$(call slow_cells,$(kind),LVT))
mutant_cone = $(PYTHON) scripts/mutant_cone.py --yosys $(YOSYS) --top $(TOP_NAME) --files $(TOP_RTL) \
	--libraries $(KIT_CELLS) $(MACRO_MODELS) --boxes $(SLICE_NAME) --model tb/macros/fakeram_256x64.v \
	--model-top fakeram_256x64 --read-port rd_out
mutant_proof = $(PYTHON) scripts/mutant_proof.py --sby $(SBY) --top $(SLICE_NAME) \
	--libraries $(call slow_cells,SEQ,LVT) tb/macros/fakeram_256x128.v tb/macros/fakeram7_256x32.v

# both revisions, since the ECO's patches leave both mutants' surroundings as they are
eco_files = $(call design_files,$(1))

mutant-proofs: eco-sources
	@mkdir -p $(MUTANTS)
	@status=0; \
	$(mutant_cone) --label "18 next-hop bit 46" --work $(MUTANTS)/18 --pin 'u_nexthop.u_nexthop3.u_macro/wd_in[46]' \
	  || status=1; \
	$(mutant_cone) --label "18 next-hop bit 46, ECO" --work $(MUTANTS)/18_eco --files $(call eco_files,$(ECO_TOP_DESIGN)) \
	  --pin 'u_nexthop.u_nexthop3.u_macro/wd_in[46]' || status=1; \
	$(mutant_proof) --label "28 issue flag reset" --work $(MUTANTS)/28 --files $(SLICE_RTL) tb/mutants/issue_reset_check.sv \
	  || status=1; \
	$(mutant_proof) --label "28 issue flag reset, ECO" --work $(MUTANTS)/28_eco \
	  --files $(call eco_files,$(ECO_SLICE_DESIGN)) tb/mutants/issue_reset_check.sv || status=1; \
	exit $$status

# the hold buffers in the top's paths at the slice's pins, in each saved stage of the top: those of the
# flow's repairs, and those of the closure stage's port and slow-corner hold rounds
PAD_STAGES := 3_place 4_cts 5_1_grt 5_route_router 5_route
slice-pin-pads:
	@mkdir -p $(CHECKS)/pads
	@printf 'pads %-14s %-11s %6s %6s %6s\n' stage group repair port slow
	@for stage in $(PAD_STAGES); do \
	  test -f $(BUILD)/$(TOP_NAME)/results/$$stage.odb || { echo "FAIL slice pin pads: no $$stage.odb"; exit 1; }; \
	  PADS_LAYOUT=$(BUILD)/$(TOP_NAME)/results/$$stage.odb PADS_STAGE=$$stage \
	    $(call layout_script,scripts/slice_pin_pads.tcl) > $(CHECKS)/pads/$$stage.log 2>&1 \
	    || { echo "FAIL slice pin pads: $$stage, see $(CHECKS)/pads/$$stage.log"; exit 1; }; \
	  grep '^pads ' $(CHECKS)/pads/$$stage.log || { echo "FAIL slice pin pads: no counts for $$stage"; exit 1; }; \
	done

# each check on its bad input, which it must refuse
SELFTEST := $(CHECKS)/selftest
# $(call expect_failure,COMMAND,NAME,REASON): the bad input must end in the check's own FAIL line with
# the reason planted in it, not in a crash
expect_failure = if $(1) > $(SELFTEST)/$(2).log 2>&1 || ! grep -q '^FAIL .*$(3)' $(SELFTEST)/$(2).log; then \
	echo "FAIL selftest $(2): did not refuse its bad input"; tail -5 $(SELFTEST)/$(2).log; status=1; \
	else grep -E '^(FAIL|  )' $(SELFTEST)/$(2).log | sed 's/^/    /'; echo "selftest $(2): refused its bad input"; fi

$(SELFTEST)/clock/4_cts.odb: tests/cases/clock_tree_bad.tcl tests/cases/clock_tree_bad.sdc
	@mkdir -p $(@D)
	CLOCK_LAYOUT=$@ PLATFORM_DIR=$(PLATFORM_DIR) $(call layout_script,tests/cases/clock_tree_bad.tcl) > $(@D)/case.log 2>&1
	cp tests/cases/clock_tree_bad.sdc $(@D)/4_cts.sdc

checks-selftest: $(CELL_MODELS) $(SELFTEST)/clock/4_cts.odb
	@status=0; \
	$(call expect_failure,$(PYTHON) scripts/scan_shift.py --top scan_shift_bad --netlist tests/cases/scan_shift_bad.v \
	  --work $(SELFTEST)/scan $(SCAN_ARGUMENTS),scan_shift,1 of 2 chains); \
	$(call expect_failure,$(PYTHON) scripts/reset_check.py --label reset_check_bad --files tests/cases/reset_check_bad.sv \
	  --work $(SELFTEST)/reset --simulate '$(simulate_command)',reset_check,samples of); \
	$(call expect_failure,$(PYTHON) scripts/macro_reset_fanin.py --netlist tests/cases/macro_reset_bad.v --top macro_reset_bad \
	  --cells $(SLOW_CELL_LIBS) --blocks $(TOP_MEMORY_LIBS),macro_reset_fanin,1 of 74 input pins); \
	$(call expect_failure,$(PYTHON) scripts/design_metrics.py --level design_metrics_bad --def tests/cases/design_metrics_bad.def \
	  --limits signoff/$(TOP_NAME).limits.toml --slice-lef tests/cases/design_metrics_slice.lef,design_metrics,3 misses); \
	$(call expect_failure,$(PYTHON) scripts/bump_map.py --check tests/cases/bump_map_bad.toml,bump_map,differ from the map); \
	$(call expect_failure,$(PYTHON) scripts/same_layout.py --label same_layout_bad tests/cases/same_layout_base.def \
	  tests/cases/same_layout_moved.def,same_layout,digests differ); \
	$(call expect_failure,$(mutant_cone) --label mutant_cone_bad --work $(SELFTEST)/mutant_cone \
	  --pin 'u_nexthop.u_nexthop3.u_macro/wd_in[5]',mutant_cone,output port bits); \
	sed '/occupied <= 4.d0;/d' rtl/slice/eps_slice_pending.sv > $(SELFTEST)/eps_slice_pending_bad.sv; \
	$(call expect_failure,$(mutant_proof) --label mutant_proof_bad --work $(SELFTEST)/mutant_proof \
	  --files $(subst rtl/slice/eps_slice_pending.sv,$(SELFTEST)/eps_slice_pending_bad.sv,$(SLICE_RTL)) \
	  tb/mutants/issue_reset_check.sv,mutant_proof,prove FAIL); \
	$(call expect_failure,CLOCK_LEVEL=clock_tree_bad CLOCK_LAYOUT=$(SELFTEST)/clock/4_cts.odb CLOCK_LIBS="$(SLOW_CELL_LIBS)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(call layout_script,scripts/clock_tree.tcl),clock_tree,have no tree); \
	$(gate_selftest); \
	$(regport_selftest); \
	exit $$status

# every bench run of both revisions at RTL over seeds 1 to BENCH_SEEDS, outside CI
# the runs are the same at both levels, so each revision's top description stands for both
BENCH_SEEDS ?= 30
BENCH_SEEDS_JOBS ?= 2
.PHONY: bench-seeds
bench-seeds: $(CELL_MODELS) eco-sources
	$(PYTHON) scripts/bench_seeds.py --revision base design.json --revision eco $(ECO_TOP_DESIGN) \
	  --models $(CELL_MODELS) $(MACRO_MODELS) --seeds $(BENCH_SEEDS) --jobs $(BENCH_SEEDS_JOBS) \
	  --work $(BUILD)/bench_seeds --simulate '$(bench_command)'

# the memory gate checker, bound into the RTL of both levels, on every run of the bench in both
# revisions; sign-off's bench may not bind into the design, so the checker runs only here
GATES := $(CHECKS)/gates
GATE_CHECKER := tb/checks/eps_memory_gates.sv
bench_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(1))
bench_runs = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(run.replace(" ", ",") for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1))
bench_period = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(1))

# $(call bench_run,FILE_LIST,PLUSARGS[,TOP]): one run of a testbench at RTL at the top's period
bench_run = $(subst {files},$(1),$(subst {top},$(or $(3),daroca_eps_tb),$(subst {timescale},1ns/1ps,$(subst {plusargs},$(2) +period_ns=$(call bench_period,design.json),$(bench_command)))))

# $(call bench_passed,LOG): exit 0 already seen, the last line is BENCH PASS and nothing failed
bench_passed = tail -n 1 $(1) | grep -qx 'BENCH PASS' && ! grep -qE '^(ERROR|BENCH FAIL)' $(1)

# $(call gate_run,REVISION,NAME,PLUSARGS,TOP): one run and its covers
gate_run = log=$(GATES)/$(1)/$(2).log; \
	if $(call bench_run,$(GATES)/$(1)/$(4).f,$(3),$(4)) > $$log 2>&1 && $(call bench_passed,$$log); then \
	  echo "pass $(1) $(2)"; \
	else \
	  echo "FAIL $(1) $(2): $$(grep -m 1 -E '^(ERROR|BENCH FAIL)' $$log)"; echo 1 >> $(GATES)/failed; \
	fi; \
	grep '^memory gates: cover' $$log | sed 's/^memory gates: /    /'

# $(call gate_runs,REVISION,DESCRIPTION,RTL,CHECKER): each run of a description's bench, then the
# commit reset bench
define gate_runs
	@mkdir -p $(GATES)/$(1)
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(3) $(call bench_files,$(2)) $(4) > $(GATES)/$(1)/daroca_eps_tb.f
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(3) $(filter %/eps_model_pkg.sv %/eps_model_slice.sv %/eps_model.sv,$(call bench_files,$(2))) \
	  $(COMMIT_RESET_BENCH) $(4) > $(GATES)/$(1)/commit_reset_tb.f
	@for run in $(call bench_runs,$(2)); do \
	  $(call gate_run,$(1),$$(echo $$run | tr -d + | tr =, __),$$(echo $$run | tr , ' '),daroca_eps_tb); \
	done
	@$(call gate_run,$(1),commit_reset,+seed=1,commit_reset_tb)
endef

COMMIT_RESET_BENCH := tests/commit_reset_tb.sv
GATE_COVERS := 'first-half read after a one-beat header, hdr_ready 1' 'first-half read after a one-beat header, hdr_ready 0' \
	'macro write at a reset edge, slice'

gate-checks: $(CELL_MODELS) eco-sources
	@rm -f $(GATES)/failed
	$(call gate_runs,base,design.json,$(TOP_RTL),$(GATE_CHECKER))
	$(call gate_runs,eco,$(ECO_TOP_DESIGN),$(call design_files,$(ECO_TOP_DESIGN)),$(ECO_SRC)/$(GATE_CHECKER))
	@status=0; \
	for cover in $(GATE_COVERS); do \
	  runs=$$(grep -l "cover $$cover," $(GATES)/base/*.log | xargs -r -n 1 basename | tr '\n' ' '); \
	  if [ -n "$$runs" ]; then echo "cover $$cover: $$runs"; else echo "FAIL cover $$cover: no run of the base"; status=1; fi; \
	done; \
	if [ -f $(GATES)/failed ]; then echo "FAIL gate checks: $$(wc -l < $(GATES)/failed) runs failed"; exit 1; fi; \
	exit $$status

# the checker refuses a gate held open, an enable one cycle late and a write term that the slice's reset
# clears while the write goes on, and the bench refuses macros that take their inputs after the
# registers have changed, while the same gate without the delay passes
GATE_SELFTEST := $(SELFTEST)/gates
GATE_WRAPPERS := $(addprefix rtl/common/,eps_sram_256x128.sv eps_sram_256x32.sv eps_sram_256x64.sv eps_regfile_64x64.sv)
gate_bench_files = $(CELL_MODELS) $(MACRO_MODELS) $(1) $(call bench_files,design.json)
commit_reset_files = $(CELL_MODELS) $(MACRO_MODELS) $(1) $(filter tb/model/%,$(call bench_files,design.json)) $(COMMIT_RESET_BENCH)

# $(call expect_bench,NAME,FILES,PASS_OR_MESSAGE[,TOP]): a workload run of a bench on a file list
# passes, or fails with the message in its log
define expect_bench
printf '%s\n' $(2) > $(GATE_SELFTEST)/$(1).f; \
if $(call bench_run,$(GATE_SELFTEST)/$(1).f,+test=workload +seed=1,$(4)) > $(GATE_SELFTEST)/$(1).log 2>&1 && $(call bench_passed,$(GATE_SELFTEST)/$(1).log); then \
  if [ '$(3)' = pass ]; then echo "selftest $(1): passed"; else echo "FAIL selftest $(1): the bench passed"; status=1; fi; \
elif [ '$(3)' = pass ]; then \
  echo "FAIL selftest $(1): $$(grep -m 1 -E '^(ERROR|BENCH FAIL)' $(GATE_SELFTEST)/$(1).log)"; status=1; \
elif grep -q '$(3)' $(GATE_SELFTEST)/$(1).log; then \
  grep -m 1 '$(3)' $(GATE_SELFTEST)/$(1).log | sed 's/^/    /'; echo "selftest $(1): refused its bad input"; \
else \
  echo "FAIL selftest $(1): failed without '$(3)'"; tail -3 $(GATE_SELFTEST)/$(1).log; status=1; \
fi
endef

gate_selftest = mkdir -p $(GATE_SELFTEST); \
	sed 's/\.clock_enable (bank_enable\[2\])/.clock_enable (1'"'"'b1)/' rtl/top/eps_nexthop.sv > $(GATE_SELFTEST)/eps_nexthop.sv; \
	$(call expect_bench,gate_open,$(call gate_bench_files,$(subst rtl/top/eps_nexthop.sv,$(GATE_SELFTEST)/eps_nexthop.sv,$(TOP_RTL)) \
	  $(GATE_CHECKER)),u_nexthop2/clk: clock enable 1 where the specification gives 0); \
	sed 's/^  assign data_enable = \(.*\);/  always_ff @(posedge clk) data_enable <= {4{reset_n}} \& (\1);/' rtl/slice/eps_slice_table.sv \
	  > $(GATE_SELFTEST)/eps_slice_table.sv; \
	$(call expect_bench,gate_late,$(call gate_bench_files,$(subst rtl/slice/eps_slice_table.sv,$(GATE_SELFTEST)/eps_slice_table.sv,$(TOP_RTL)) \
	  $(GATE_CHECKER)),u_data_.*/clk: access with the clock enable 0); \
	sed 's/^  assign data_enable = stage1_bank | {4{data_pending}}/  assign data_enable = stage1_bank | {4{data_pending \& reset_n}}/' \
	  rtl/slice/eps_slice_table.sv > $(GATE_SELFTEST)/eps_slice_table_reset.sv; \
	$(call expect_bench,gate_reset,$(call commit_reset_files,$(subst rtl/slice/eps_slice_table.sv,$(GATE_SELFTEST)/eps_slice_table_reset.sv,$(TOP_RTL)) \
	  $(GATE_CHECKER)),u_data_.*/clk: access with the clock enable 0,commit_reset_tb); \
	for kind in continuous late; do \
	  for wrapper in $(GATE_WRAPPERS); do \
	    sed "s/eps_clock_gate u_/macro_gate_$$kind u_/" $$wrapper > $(GATE_SELFTEST)/$${kind}_$$(basename $$wrapper); \
	  done; \
	done; \
	$(call expect_bench,gate_order_continuous,$(call gate_bench_files,$(foreach file,$(TOP_RTL),$(if $(filter $(file),$(GATE_WRAPPERS)),$(GATE_SELFTEST)/continuous_$(notdir $(file)),$(file))) \
	  tests/cases/macro_clock_gates.sv),pass); \
	$(call expect_bench,gate_order_late,$(call gate_bench_files,$(foreach file,$(TOP_RTL),$(if $(filter $(file),$(GATE_WRAPPERS)),$(GATE_SELFTEST)/late_$(notdir $(file)),$(file))) \
	  tests/cases/macro_clock_gates.sv),BENCH FAIL: mismatch)

gate-selftest: $(CELL_MODELS)
	@status=0; \
	$(gate_selftest); \
	exit $$status

# the register port's own benches: reg_rst_n pulses that meet an access at the whole top with the
# reference model, and the port with the commit engine behind crossings with transport delays
REGPORT := $(CHECKS)/regport
REGPORT_RESET_BENCH := tests/regport_reset_tb.sv
REGPORT_CROSSING_BENCH := tests/regport_crossing_tb.sv
REGPORT_CROSSING_MODULES := eps_clock_gate eps_sync eps_reset_sync eps_test_mux eps_gated_register eps_regport eps_commit
regport_reset_files = $(CELL_MODELS) $(MACRO_MODELS) $(1) $(filter tb/model/%,$(call bench_files,design.json)) \
	$(REGPORT_RESET_BENCH)
regport_crossing_files = $(CELL_MODELS) $(filter $(addprefix %/,$(addsuffix .sv,$(REGPORT_CROSSING_MODULES))),$(1)) \
	$(REGPORT_CROSSING_BENCH)

# $(call regport_runs,EXPAND,RTL): each run as $(call EXPAND,NAME,FILES,TOP,PLUSARGS)
regport_runs = $(call $(1),reset_short,$(call regport_reset_files,$(2)),regport_reset_tb,+pulse=short +seed=1); \
	$(call $(1),reset_long,$(call regport_reset_files,$(2)),regport_reset_tb,+pulse=long +seed=1); \
	$(call $(1),crossing,$(call regport_crossing_files,$(2)),regport_crossing_tb,+seed=1)
regport_given_up = $(call $(1),reset_given_up,$(call regport_reset_files,$(2)),regport_reset_tb,+host=given_up +seed=1)

# $(call regport_run,NAME,FILES,TOP,PLUSARGS): one run, its summary and its verdict
regport_run = printf '%s\n' $(2) > $(REGPORT)/$(1).f; \
	if $(call bench_run,$(REGPORT)/$(1).f,$(4),$(3)) > $(REGPORT)/$(1).log 2>&1 && $(call bench_passed,$(REGPORT)/$(1).log); then \
	  echo "pass $(1)"; \
	else \
	  echo "FAIL $(1): $$(grep -m 1 -E '^(ERROR|BENCH FAIL)' $(REGPORT)/$(1).log || tail -n 1 $(REGPORT)/$(1).log)"; status=1; \
	fi; \
	grep -E '^regport (reset|crossing): ' $(REGPORT)/$(1).log | sed 's/^regport [a-z]*: /    /'

regport-checks: $(CELL_MODELS)
	@mkdir -p $(REGPORT)
	@status=0; \
	$(call regport_runs,regport_run,$(TOP_RTL)); \
	$(call regport_given_up,regport_run,$(TOP_RTL)); \
	exit $$status

# the port of release 1.5, before reg_ack was gated by the reset synchronizer, wait for core took the
# request level of the last two cycles and serve left out the edges with the reset register high; each
# run must fail with its bench's own message
REGPORT_SELFTEST := $(SELFTEST)/regport
REGPORT_UNGATED := $(REGPORT_SELFTEST)/eps_regport.sv
regport_message_reset_short = reg_ack high inside the reset
regport_message_reset_long = reg_ack high inside the reset
regport_message_crossing = entry 6 not written in every copy before its acknowledge

# the current port with only the reset term of serve removed, which the earlier runs pass, since their
# host writes the same word again after the reset
REGPORT_SERVING := $(REGPORT_SELFTEST)/serving/eps_regport.sv
regport_message_reset_given_up = staging write given up at the reset carried out

# $(call expect_regport,NAME,FILES,TOP,PLUSARGS)
expect_regport = printf '%s\n' $(2) > $(REGPORT_SELFTEST)/$(1).f; \
	if $(call bench_run,$(REGPORT_SELFTEST)/$(1).f,$(4),$(3)) > $(REGPORT_SELFTEST)/$(1).log 2>&1 && $(call bench_passed,$(REGPORT_SELFTEST)/$(1).log); then \
	  echo "FAIL selftest regport_$(1): the bench passed"; status=1; \
	elif grep -q '^BENCH FAIL: $(regport_message_$(1))' $(REGPORT_SELFTEST)/$(1).log; then \
	  grep -m 1 '^BENCH FAIL' $(REGPORT_SELFTEST)/$(1).log | sed 's/^/    /'; echo "selftest regport_$(1): refused its bad input"; \
	else \
	  echo "FAIL selftest regport_$(1): failed without '$(regport_message_$(1))'"; tail -3 $(REGPORT_SELFTEST)/$(1).log; status=1; \
	fi

regport_selftest = mkdir -p $(REGPORT_SELFTEST); \
	sed -e 's/^\(  assign reg_ack = ack_q\) && released;/\1;/' -e 's/ && request_q == 2.b00)/)/' \
	  -e 's/^\(  assign serve = state == IDLE && req_q\) && !reset;/\1;/' rtl/top/eps_regport.sv > $(REGPORT_UNGATED); \
	$(call regport_runs,expect_regport,$(subst rtl/top/eps_regport.sv,$(REGPORT_UNGATED),$(TOP_RTL))); \
	mkdir -p $(dir $(REGPORT_SERVING)); \
	sed 's/^\(  assign serve = state == IDLE && req_q\) && !reset;/\1;/' rtl/top/eps_regport.sv > $(REGPORT_SERVING); \
	if cmp -s rtl/top/eps_regport.sv $(REGPORT_SERVING); then \
	  echo "FAIL selftest regport_reset_given_up: no serve term with the reset in the port"; status=1; \
	else \
	  $(call regport_given_up,expect_regport,$(subst rtl/top/eps_regport.sv,$(REGPORT_SERVING),$(TOP_RTL))); \
	fi

regport-selftest: $(CELL_MODELS)
	@status=0; \
	$(regport_selftest); \
	exit $$status
