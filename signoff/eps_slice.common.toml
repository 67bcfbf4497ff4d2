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

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.72]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["pkt_*", "tbl_*", "rst_n", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["pkt_*", "tbl_*", "res_*", "rst_n", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
