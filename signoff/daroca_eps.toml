include = ["signoff/daroca_eps.limits.toml", "signoff/daroca_eps.common.toml"]
design = "design.json"

# the routed layout before the repair round on sign-off's wires is "routed"
[vars]
layout = "final"

[files]
synth = "build/daroca_eps/synth.v"
def = "build/daroca_eps/$layout.def"
gds = "build/daroca_eps/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/daroca_eps.func.sdc"]
vars = { CLK_PERIOD_PS = "952" }

[[mode]]
name = "shift"
sdc = ["constraints/daroca_eps.shift.sdc"]

# the slice's own whole run of this grade, which would otherwise be looked up by the macro's name
[[macro]]
name = "eps_slice"
lef = "build/eps_slice/eps_slice.lef"
gds = "build/eps_slice/final.gds"
report = "build/signoff/eps_slice/report.json"
lib = { slow = "build/eps_slice/eps_slice_slow.lib", fast = "build/eps_slice/eps_slice_fast.lib", typical = "build/eps_slice/eps_slice_typical.lib" }

[power]
workload = "test=workload"
