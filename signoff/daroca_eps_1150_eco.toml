include = ["signoff/daroca_eps_1150.limits.toml", "signoff/daroca_eps.common.toml"]
design = "build/eco/src/design.json"

# the top's own layout is the base's, byte for byte: the project's checks compare the two DEFs
[files]
synth = "build/eco/daroca_eps/synth.v"
def = "build/eco/daroca_eps/final.def"
gds = "build/eco/daroca_eps/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/daroca_eps.func.sdc"]
vars = { CLK_PERIOD_PS = "869" }

[[mode]]
name = "shift"
sdc = ["constraints/daroca_eps.shift.sdc"]

# the revised slice and its own whole run of this grade
[[macro]]
name = "eps_slice"
lef = "build/eco/eps_slice/eps_slice.lef"
gds = "build/eco/eps_slice/final.gds"
report = "build/signoff/eps_slice_1150_eco/report.json"
lib = { slow = "build/eco/eps_slice/eps_slice_slow.lib", fast = "build/eco/eps_slice/eps_slice_fast.lib", typical = "build/eco/eps_slice/eps_slice_typical.lib" }

# the workload at this grade's clk period
[power]
workload = "test=workload +period_ns=0.869"
