include = ["signoff/eps_slice_1150.limits.toml", "signoff/eps_slice.common.toml"]
design = "designs/eps_slice.json"

# the routed layout before the repair round on sign-off's wires is "routed"
[vars]
layout = "final"

[files]
synth = "build/eps_slice/synth.v"
def = "build/eps_slice/$layout.def"
gds = "build/eps_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eps_slice.func.sdc"]
vars = { CLK_PERIOD_PS = "869" }

[[mode]]
name = "shift"
sdc = ["constraints/eps_slice.shift.sdc"]

# the workload at this grade's clk period
[power]
workload = "test=workload +period_ns=0.869"
