SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)

# $(call synthesize,TOP,RTL_LIST,SDC,NETLIST,REPORT_DIR,BLACKBOXES,LIBERTY)
synthesize = SYNTH_LIBS="$(7)" SYNTH_THREADS=$(THREADS) $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl $(1) $(2) $(3) $(4) $(5) $(6)

# the layout flow runs the place-and-route program where it would run openroad, with hooks in the
# program's own commands for the global route, the clock trunk and the repair's settings
LAYOUT_TOOL = OPENROAD_EXE=$(PNR_EXE) PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/$(TOOLS_DIR)/global_route.tcl \
	CLOCK_TRUNK_TCL=$(CURDIR)/$(TOOLS_DIR)/clock_trunk.tcl REPAIR_SETTINGS_TCL=$(CURDIR)/$(TOOLS_DIR)/repair_settings.tcl

# $(call layout_script,SCRIPT): a plain script in the place-and-route program
layout_script = $(PNR_EXE) -exit -no_init -threads $(THREADS) $(1)

# $(call prove_equal,TOP,RTL_LIST,NETLIST,WORK_DIR,MEMORIES,CLOCKS,BLACKBOXES)
prove_equal = EQUIVALENCE_MEMORIES="$(5)" EQUIVALENCE_CLOCKS="$(6)" $(TOOLS_DIR)/equivalence.sh $(1) $(2) $(3) $(4) $(7)
