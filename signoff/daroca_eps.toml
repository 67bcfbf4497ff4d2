include = "signoff/daroca_eps.limits.toml"
design = "design.json"

[files]
synth = "build/daroca_eps/synth.v"
def = "build/daroca_eps/final.def"
gds = "build/daroca_eps/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/daroca_eps.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/daroca_eps.shift.sdc"]

[[macro]]
name = "eps_slice"
lef = "build/eps_slice/eps_slice.lef"
gds = "build/eps_slice/final.gds"
lib = { slow = "build/eps_slice/eps_slice_slow.lib", fast = "build/eps_slice/eps_slice_fast.lib", typical = "build/eps_slice/eps_slice_typical.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
