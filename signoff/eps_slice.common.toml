[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

# the port delays of constraints/eps_slice.budgets.tcl
[[timing.port]]
name = ["res_ready"]
modes = ["func"]
input_ns = [0.050, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.019, 0.710]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["pkt_*"]
modes = ["func"]
input_ns = [0.040, 0.550]
output_ns = [0.025, 0.540]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["tbl_*"]
modes = ["func"]
input_ns = [0.050, 0.620]
output_ns = [0.030, 0.475]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.080, 0.339]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.050, 0.440]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# in shift the top delivers the functional mode's shortest delays, and rst_n after its reset bypass
[[timing.port]]
name = ["res_ready"]
modes = ["shift"]
input_ns = [0.050, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
output_ns = [0.019, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["pkt_*"]
modes = ["shift"]
input_ns = [0.040, 4.0]
output_ns = [0.025, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["tbl_*"]
modes = ["shift"]
input_ns = [0.050, 4.0]
output_ns = [0.030, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.080, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.050, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.000, 4.0]
output_ns = [0.000, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
