include = ["signoff/eps_slice_1150.limits.toml", "signoff/eps_slice.common.toml"]
design = "build/eco/src/designs/eps_slice.json"

[files]
synth = "build/eco/eps_slice/synth.v"
def = "build/eco/eps_slice/final.def"
gds = "build/eco/eps_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eps_slice.func.sdc"]
vars = { CLK_PERIOD_PS = "869" }

[[mode]]
name = "shift"
sdc = ["constraints/eps_slice.shift.sdc"]

[frozen]
start = "build/eps_slice/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the revision is a change of metal and via layers on the routed base: the patch takes spare cells of the base, and only their wiring and that of the nets they join changes"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved + cells_removed + cells_resized"
max = 0

# the workload at this grade's clk period
[power]
workload = "test=workload +period_ns=0.869"
