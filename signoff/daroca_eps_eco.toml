include = "signoff/daroca_eps.limits.toml"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/daroca_eps/synth.v"
def = "build/eco/daroca_eps/final.def"
gds = "build/eco/daroca_eps/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/daroca_eps.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/daroca_eps.shift.sdc"]

[[macro]]
name = "eps_slice"
lef = "build/eco/eps_slice/eps_slice.lef"
gds = "build/eco/eps_slice/final.gds"
# the revised slice's own whole run, which would otherwise be looked up by the macro's name and
# found in the base slice's run
report = "build/signoff/eps_slice_eco/report.json"
lib = { slow = "build/eco/eps_slice/eps_slice_slow.lib", fast = "build/eco/eps_slice/eps_slice_fast.lib", typical = "build/eco/eps_slice/eps_slice_typical.lib" }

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
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement, and the slices' scan inputs, read only in shift, take the top's flip-flops in place of the scan_in ports"

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in scan test each reset bypass (an AO22 and an inverter of eps_test_mux, kept through synthesis) passes the pin to the flip-flops' resets and to the slices' rst_n pins, so that a capture cycle takes the pin and never a shifted value; the tester holds both resets steady while it shifts"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously at its own two-flop synchronizer and released through it"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request", "u_commit.ack", "u_commit.busy"]
reason = "the register handshake: request into clk, acknowledge and busy into reg_clk, each through two flip-flops"

[[crossing]]
scheme = "qualified"
from = ["u_regport.g_staged*.u_word.q", "u_regport.u_commit.q"]
gated_by = ["u_commit.u_request_sync.q"]
reason = "staging and commit words stay unchanged while the request is high, and the core reads them only after its request synchronizer"

[frozen]
start = "build/daroca_eps/final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the top's layout is the base's own file, which sign-off refuses as a start for being the final layout itself, so the top is held to the base netlist; the revision reaches the top only through the slices' views and GDS"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_removed + cells_resized"
max = 0

# bumps over the block: each rail's bumps stand 43.2 um apart on a staggered grid, over every other
# M9 strap of that rail, and each 16 um pad feeds its strap at three points
[power]
workload = "test=workload"
sources.VDD = [
    ["M9", 6.28, 15.6], ["M9", 6.28, 21.6], ["M9", 6.28, 27.6], ["M9", 49.48, 15.6], ["M9", 49.48, 21.6], ["M9", 49.48, 27.6],
    ["M9", 92.68, 15.6], ["M9", 92.68, 21.6], ["M9", 92.68, 27.6], ["M9", 135.88, 15.6], ["M9", 135.88, 21.6], ["M9", 135.88, 27.6],
    ["M9", 179.08, 15.6], ["M9", 179.08, 21.6], ["M9", 179.08, 27.6], ["M9", 222.28, 15.6], ["M9", 222.28, 21.6], ["M9", 222.28, 27.6],
    ["M9", 265.48, 15.6], ["M9", 265.48, 21.6], ["M9", 265.48, 27.6], ["M9", 308.68, 15.6], ["M9", 308.68, 21.6], ["M9", 308.68, 27.6],
    ["M9", 351.88, 15.6], ["M9", 351.88, 21.6], ["M9", 351.88, 27.6], ["M9", 395.08, 15.6], ["M9", 395.08, 21.6], ["M9", 395.08, 27.6],
    ["M9", 438.28, 15.6], ["M9", 438.28, 21.6], ["M9", 438.28, 27.6], ["M9", 481.48, 15.6], ["M9", 481.48, 21.6], ["M9", 481.48, 27.6],
    ["M9", 524.68, 15.6], ["M9", 524.68, 21.6], ["M9", 524.68, 27.6], ["M9", 567.88, 15.6], ["M9", 567.88, 21.6], ["M9", 567.88, 27.6],
    ["M9", 611.08, 15.6], ["M9", 611.08, 21.6], ["M9", 611.08, 27.6], ["M9", 654.28, 15.6], ["M9", 654.28, 21.6], ["M9", 654.28, 27.6],
    ["M9", 27.88, 58.8], ["M9", 27.88, 64.8], ["M9", 27.88, 70.8], ["M9", 71.08, 58.8], ["M9", 71.08, 64.8], ["M9", 71.08, 70.8],
    ["M9", 114.28, 58.8], ["M9", 114.28, 64.8], ["M9", 114.28, 70.8], ["M9", 157.48, 58.8], ["M9", 157.48, 64.8], ["M9", 157.48, 70.8],
    ["M9", 200.68, 58.8], ["M9", 200.68, 64.8], ["M9", 200.68, 70.8], ["M9", 243.88, 58.8], ["M9", 243.88, 64.8], ["M9", 243.88, 70.8],
    ["M9", 287.08, 58.8], ["M9", 287.08, 64.8], ["M9", 287.08, 70.8], ["M9", 330.28, 58.8], ["M9", 330.28, 64.8], ["M9", 330.28, 70.8],
    ["M9", 373.48, 58.8], ["M9", 373.48, 64.8], ["M9", 373.48, 70.8], ["M9", 416.68, 58.8], ["M9", 416.68, 64.8], ["M9", 416.68, 70.8],
    ["M9", 459.88, 58.8], ["M9", 459.88, 64.8], ["M9", 459.88, 70.8], ["M9", 503.08, 58.8], ["M9", 503.08, 64.8], ["M9", 503.08, 70.8],
    ["M9", 546.28, 58.8], ["M9", 546.28, 64.8], ["M9", 546.28, 70.8], ["M9", 589.48, 58.8], ["M9", 589.48, 64.8], ["M9", 589.48, 70.8],
    ["M9", 632.68, 58.8], ["M9", 632.68, 64.8], ["M9", 632.68, 70.8], ["M9", 675.88, 58.8], ["M9", 675.88, 64.8], ["M9", 675.88, 70.8],
    ["M9", 6.28, 102.0], ["M9", 6.28, 108.0], ["M9", 6.28, 114.0], ["M9", 49.48, 102.0], ["M9", 49.48, 108.0], ["M9", 49.48, 114.0],
    ["M9", 92.68, 102.0], ["M9", 92.68, 108.0], ["M9", 92.68, 114.0], ["M9", 135.88, 102.0], ["M9", 135.88, 108.0], ["M9", 135.88, 114.0],
    ["M9", 179.08, 102.0], ["M9", 179.08, 108.0], ["M9", 179.08, 114.0], ["M9", 222.28, 102.0], ["M9", 222.28, 108.0], ["M9", 222.28, 114.0],
    ["M9", 265.48, 102.0], ["M9", 265.48, 108.0], ["M9", 265.48, 114.0], ["M9", 308.68, 102.0], ["M9", 308.68, 108.0], ["M9", 308.68, 114.0],
    ["M9", 351.88, 102.0], ["M9", 351.88, 108.0], ["M9", 351.88, 114.0], ["M9", 395.08, 102.0], ["M9", 395.08, 108.0], ["M9", 395.08, 114.0],
    ["M9", 438.28, 102.0], ["M9", 438.28, 108.0], ["M9", 438.28, 114.0], ["M9", 481.48, 102.0], ["M9", 481.48, 108.0], ["M9", 481.48, 114.0],
    ["M9", 524.68, 102.0], ["M9", 524.68, 108.0], ["M9", 524.68, 114.0], ["M9", 567.88, 102.0], ["M9", 567.88, 108.0], ["M9", 567.88, 114.0],
    ["M9", 611.08, 102.0], ["M9", 611.08, 108.0], ["M9", 611.08, 114.0], ["M9", 654.28, 102.0], ["M9", 654.28, 108.0], ["M9", 654.28, 114.0],
    ["M9", 27.88, 145.2], ["M9", 27.88, 151.2], ["M9", 27.88, 157.2], ["M9", 71.08, 145.2], ["M9", 71.08, 151.2], ["M9", 71.08, 157.2],
    ["M9", 114.28, 145.2], ["M9", 114.28, 151.2], ["M9", 114.28, 157.2], ["M9", 157.48, 145.2], ["M9", 157.48, 151.2], ["M9", 157.48, 157.2],
    ["M9", 200.68, 145.2], ["M9", 200.68, 151.2], ["M9", 200.68, 157.2], ["M9", 243.88, 145.2], ["M9", 243.88, 151.2], ["M9", 243.88, 157.2],
    ["M9", 287.08, 145.2], ["M9", 287.08, 151.2], ["M9", 287.08, 157.2], ["M9", 330.28, 145.2], ["M9", 330.28, 151.2], ["M9", 330.28, 157.2],
    ["M9", 373.48, 145.2], ["M9", 373.48, 151.2], ["M9", 373.48, 157.2], ["M9", 416.68, 145.2], ["M9", 416.68, 151.2], ["M9", 416.68, 157.2],
    ["M9", 459.88, 145.2], ["M9", 459.88, 151.2], ["M9", 459.88, 157.2], ["M9", 503.08, 145.2], ["M9", 503.08, 151.2], ["M9", 503.08, 157.2],
    ["M9", 546.28, 145.2], ["M9", 546.28, 151.2], ["M9", 546.28, 157.2], ["M9", 589.48, 145.2], ["M9", 589.48, 151.2], ["M9", 589.48, 157.2],
    ["M9", 632.68, 145.2], ["M9", 632.68, 151.2], ["M9", 632.68, 157.2], ["M9", 675.88, 145.2], ["M9", 675.88, 151.2], ["M9", 675.88, 157.2],
    ["M9", 6.28, 188.4], ["M9", 6.28, 194.4], ["M9", 6.28, 200.4], ["M9", 49.48, 188.4], ["M9", 49.48, 194.4], ["M9", 49.48, 200.4],
    ["M9", 92.68, 188.4], ["M9", 92.68, 194.4], ["M9", 92.68, 200.4], ["M9", 135.88, 188.4], ["M9", 135.88, 194.4], ["M9", 135.88, 200.4],
    ["M9", 179.08, 188.4], ["M9", 179.08, 194.4], ["M9", 179.08, 200.4], ["M9", 222.28, 188.4], ["M9", 222.28, 194.4], ["M9", 222.28, 200.4],
    ["M9", 265.48, 188.4], ["M9", 265.48, 194.4], ["M9", 265.48, 200.4], ["M9", 308.68, 188.4], ["M9", 308.68, 194.4], ["M9", 308.68, 200.4],
    ["M9", 351.88, 188.4], ["M9", 351.88, 194.4], ["M9", 351.88, 200.4], ["M9", 395.08, 188.4], ["M9", 395.08, 194.4], ["M9", 395.08, 200.4],
    ["M9", 438.28, 188.4], ["M9", 438.28, 194.4], ["M9", 438.28, 200.4], ["M9", 481.48, 188.4], ["M9", 481.48, 194.4], ["M9", 481.48, 200.4],
    ["M9", 524.68, 188.4], ["M9", 524.68, 194.4], ["M9", 524.68, 200.4], ["M9", 567.88, 188.4], ["M9", 567.88, 194.4], ["M9", 567.88, 200.4],
    ["M9", 611.08, 188.4], ["M9", 611.08, 194.4], ["M9", 611.08, 200.4], ["M9", 654.28, 188.4], ["M9", 654.28, 194.4], ["M9", 654.28, 200.4],
    ["M9", 27.88, 231.6], ["M9", 27.88, 237.6], ["M9", 27.88, 243.6], ["M9", 71.08, 231.6], ["M9", 71.08, 237.6], ["M9", 71.08, 243.6],
    ["M9", 114.28, 231.6], ["M9", 114.28, 237.6], ["M9", 114.28, 243.6], ["M9", 157.48, 231.6], ["M9", 157.48, 237.6], ["M9", 157.48, 243.6],
    ["M9", 200.68, 231.6], ["M9", 200.68, 237.6], ["M9", 200.68, 243.6], ["M9", 243.88, 231.6], ["M9", 243.88, 237.6], ["M9", 243.88, 243.6],
    ["M9", 287.08, 231.6], ["M9", 287.08, 237.6], ["M9", 287.08, 243.6], ["M9", 330.28, 231.6], ["M9", 330.28, 237.6], ["M9", 330.28, 243.6],
    ["M9", 373.48, 231.6], ["M9", 373.48, 237.6], ["M9", 373.48, 243.6], ["M9", 416.68, 231.6], ["M9", 416.68, 237.6], ["M9", 416.68, 243.6],
    ["M9", 459.88, 231.6], ["M9", 459.88, 237.6], ["M9", 459.88, 243.6], ["M9", 503.08, 231.6], ["M9", 503.08, 237.6], ["M9", 503.08, 243.6],
    ["M9", 546.28, 231.6], ["M9", 546.28, 237.6], ["M9", 546.28, 243.6], ["M9", 589.48, 231.6], ["M9", 589.48, 237.6], ["M9", 589.48, 243.6],
    ["M9", 632.68, 231.6], ["M9", 632.68, 237.6], ["M9", 632.68, 243.6], ["M9", 675.88, 231.6], ["M9", 675.88, 237.6], ["M9", 675.88, 243.6],
    ["M9", 6.28, 274.8], ["M9", 6.28, 280.8], ["M9", 6.28, 286.8], ["M9", 49.48, 274.8], ["M9", 49.48, 280.8], ["M9", 49.48, 286.8],
    ["M9", 92.68, 274.8], ["M9", 92.68, 280.8], ["M9", 92.68, 286.8], ["M9", 135.88, 274.8], ["M9", 135.88, 280.8], ["M9", 135.88, 286.8],
    ["M9", 179.08, 274.8], ["M9", 179.08, 280.8], ["M9", 179.08, 286.8], ["M9", 222.28, 274.8], ["M9", 222.28, 280.8], ["M9", 222.28, 286.8],
    ["M9", 265.48, 274.8], ["M9", 265.48, 280.8], ["M9", 265.48, 286.8], ["M9", 308.68, 274.8], ["M9", 308.68, 280.8], ["M9", 308.68, 286.8],
    ["M9", 351.88, 274.8], ["M9", 351.88, 280.8], ["M9", 351.88, 286.8], ["M9", 395.08, 274.8], ["M9", 395.08, 280.8], ["M9", 395.08, 286.8],
    ["M9", 438.28, 274.8], ["M9", 438.28, 280.8], ["M9", 438.28, 286.8], ["M9", 481.48, 274.8], ["M9", 481.48, 280.8], ["M9", 481.48, 286.8],
    ["M9", 524.68, 274.8], ["M9", 524.68, 280.8], ["M9", 524.68, 286.8], ["M9", 567.88, 274.8], ["M9", 567.88, 280.8], ["M9", 567.88, 286.8],
    ["M9", 611.08, 274.8], ["M9", 611.08, 280.8], ["M9", 611.08, 286.8], ["M9", 654.28, 274.8], ["M9", 654.28, 280.8], ["M9", 654.28, 286.8],
    ["M9", 27.88, 318.0], ["M9", 27.88, 324.0], ["M9", 27.88, 330.0], ["M9", 71.08, 318.0], ["M9", 71.08, 324.0], ["M9", 71.08, 330.0],
    ["M9", 114.28, 318.0], ["M9", 114.28, 324.0], ["M9", 114.28, 330.0], ["M9", 157.48, 318.0], ["M9", 157.48, 324.0], ["M9", 157.48, 330.0],
    ["M9", 200.68, 318.0], ["M9", 200.68, 324.0], ["M9", 200.68, 330.0], ["M9", 243.88, 318.0], ["M9", 243.88, 324.0], ["M9", 243.88, 330.0],
    ["M9", 287.08, 318.0], ["M9", 287.08, 324.0], ["M9", 287.08, 330.0], ["M9", 330.28, 318.0], ["M9", 330.28, 324.0], ["M9", 330.28, 330.0],
    ["M9", 373.48, 318.0], ["M9", 373.48, 324.0], ["M9", 373.48, 330.0], ["M9", 416.68, 318.0], ["M9", 416.68, 324.0], ["M9", 416.68, 330.0],
    ["M9", 459.88, 318.0], ["M9", 459.88, 324.0], ["M9", 459.88, 330.0], ["M9", 503.08, 318.0], ["M9", 503.08, 324.0], ["M9", 503.08, 330.0],
    ["M9", 546.28, 318.0], ["M9", 546.28, 324.0], ["M9", 546.28, 330.0], ["M9", 589.48, 318.0], ["M9", 589.48, 324.0], ["M9", 589.48, 330.0],
    ["M9", 632.68, 318.0], ["M9", 632.68, 324.0], ["M9", 632.68, 330.0], ["M9", 675.88, 318.0], ["M9", 675.88, 324.0], ["M9", 675.88, 330.0],
]
sources.VSS = [
    ["M9", 24.68, 15.6], ["M9", 24.68, 21.6], ["M9", 24.68, 27.6], ["M9", 67.88, 15.6], ["M9", 67.88, 21.6], ["M9", 67.88, 27.6],
    ["M9", 111.08, 15.6], ["M9", 111.08, 21.6], ["M9", 111.08, 27.6], ["M9", 154.28, 15.6], ["M9", 154.28, 21.6], ["M9", 154.28, 27.6],
    ["M9", 197.48, 15.6], ["M9", 197.48, 21.6], ["M9", 197.48, 27.6], ["M9", 240.68, 15.6], ["M9", 240.68, 21.6], ["M9", 240.68, 27.6],
    ["M9", 283.88, 15.6], ["M9", 283.88, 21.6], ["M9", 283.88, 27.6], ["M9", 327.08, 15.6], ["M9", 327.08, 21.6], ["M9", 327.08, 27.6],
    ["M9", 370.28, 15.6], ["M9", 370.28, 21.6], ["M9", 370.28, 27.6], ["M9", 413.48, 15.6], ["M9", 413.48, 21.6], ["M9", 413.48, 27.6],
    ["M9", 456.68, 15.6], ["M9", 456.68, 21.6], ["M9", 456.68, 27.6], ["M9", 499.88, 15.6], ["M9", 499.88, 21.6], ["M9", 499.88, 27.6],
    ["M9", 543.08, 15.6], ["M9", 543.08, 21.6], ["M9", 543.08, 27.6], ["M9", 586.28, 15.6], ["M9", 586.28, 21.6], ["M9", 586.28, 27.6],
    ["M9", 629.48, 15.6], ["M9", 629.48, 21.6], ["M9", 629.48, 27.6], ["M9", 672.68, 15.6], ["M9", 672.68, 21.6], ["M9", 672.68, 27.6],
    ["M9", 3.08, 58.8], ["M9", 3.08, 64.8], ["M9", 3.08, 70.8], ["M9", 46.28, 58.8], ["M9", 46.28, 64.8], ["M9", 46.28, 70.8],
    ["M9", 89.48, 58.8], ["M9", 89.48, 64.8], ["M9", 89.48, 70.8], ["M9", 132.68, 58.8], ["M9", 132.68, 64.8], ["M9", 132.68, 70.8],
    ["M9", 175.88, 58.8], ["M9", 175.88, 64.8], ["M9", 175.88, 70.8], ["M9", 219.08, 58.8], ["M9", 219.08, 64.8], ["M9", 219.08, 70.8],
    ["M9", 262.28, 58.8], ["M9", 262.28, 64.8], ["M9", 262.28, 70.8], ["M9", 305.48, 58.8], ["M9", 305.48, 64.8], ["M9", 305.48, 70.8],
    ["M9", 348.68, 58.8], ["M9", 348.68, 64.8], ["M9", 348.68, 70.8], ["M9", 391.88, 58.8], ["M9", 391.88, 64.8], ["M9", 391.88, 70.8],
    ["M9", 435.08, 58.8], ["M9", 435.08, 64.8], ["M9", 435.08, 70.8], ["M9", 478.28, 58.8], ["M9", 478.28, 64.8], ["M9", 478.28, 70.8],
    ["M9", 521.48, 58.8], ["M9", 521.48, 64.8], ["M9", 521.48, 70.8], ["M9", 564.68, 58.8], ["M9", 564.68, 64.8], ["M9", 564.68, 70.8],
    ["M9", 607.88, 58.8], ["M9", 607.88, 64.8], ["M9", 607.88, 70.8], ["M9", 651.08, 58.8], ["M9", 651.08, 64.8], ["M9", 651.08, 70.8],
    ["M9", 694.28, 58.8], ["M9", 694.28, 64.8], ["M9", 694.28, 70.8], ["M9", 24.68, 102.0], ["M9", 24.68, 108.0], ["M9", 24.68, 114.0],
    ["M9", 67.88, 102.0], ["M9", 67.88, 108.0], ["M9", 67.88, 114.0], ["M9", 111.08, 102.0], ["M9", 111.08, 108.0], ["M9", 111.08, 114.0],
    ["M9", 154.28, 102.0], ["M9", 154.28, 108.0], ["M9", 154.28, 114.0], ["M9", 197.48, 102.0], ["M9", 197.48, 108.0], ["M9", 197.48, 114.0],
    ["M9", 240.68, 102.0], ["M9", 240.68, 108.0], ["M9", 240.68, 114.0], ["M9", 283.88, 102.0], ["M9", 283.88, 108.0], ["M9", 283.88, 114.0],
    ["M9", 327.08, 102.0], ["M9", 327.08, 108.0], ["M9", 327.08, 114.0], ["M9", 370.28, 102.0], ["M9", 370.28, 108.0], ["M9", 370.28, 114.0],
    ["M9", 413.48, 102.0], ["M9", 413.48, 108.0], ["M9", 413.48, 114.0], ["M9", 456.68, 102.0], ["M9", 456.68, 108.0], ["M9", 456.68, 114.0],
    ["M9", 499.88, 102.0], ["M9", 499.88, 108.0], ["M9", 499.88, 114.0], ["M9", 543.08, 102.0], ["M9", 543.08, 108.0], ["M9", 543.08, 114.0],
    ["M9", 586.28, 102.0], ["M9", 586.28, 108.0], ["M9", 586.28, 114.0], ["M9", 629.48, 102.0], ["M9", 629.48, 108.0], ["M9", 629.48, 114.0],
    ["M9", 672.68, 102.0], ["M9", 672.68, 108.0], ["M9", 672.68, 114.0], ["M9", 3.08, 145.2], ["M9", 3.08, 151.2], ["M9", 3.08, 157.2],
    ["M9", 46.28, 145.2], ["M9", 46.28, 151.2], ["M9", 46.28, 157.2], ["M9", 89.48, 145.2], ["M9", 89.48, 151.2], ["M9", 89.48, 157.2],
    ["M9", 132.68, 145.2], ["M9", 132.68, 151.2], ["M9", 132.68, 157.2], ["M9", 175.88, 145.2], ["M9", 175.88, 151.2], ["M9", 175.88, 157.2],
    ["M9", 219.08, 145.2], ["M9", 219.08, 151.2], ["M9", 219.08, 157.2], ["M9", 262.28, 145.2], ["M9", 262.28, 151.2], ["M9", 262.28, 157.2],
    ["M9", 305.48, 145.2], ["M9", 305.48, 151.2], ["M9", 305.48, 157.2], ["M9", 348.68, 145.2], ["M9", 348.68, 151.2], ["M9", 348.68, 157.2],
    ["M9", 391.88, 145.2], ["M9", 391.88, 151.2], ["M9", 391.88, 157.2], ["M9", 435.08, 145.2], ["M9", 435.08, 151.2], ["M9", 435.08, 157.2],
    ["M9", 478.28, 145.2], ["M9", 478.28, 151.2], ["M9", 478.28, 157.2], ["M9", 521.48, 145.2], ["M9", 521.48, 151.2], ["M9", 521.48, 157.2],
    ["M9", 564.68, 145.2], ["M9", 564.68, 151.2], ["M9", 564.68, 157.2], ["M9", 607.88, 145.2], ["M9", 607.88, 151.2], ["M9", 607.88, 157.2],
    ["M9", 651.08, 145.2], ["M9", 651.08, 151.2], ["M9", 651.08, 157.2], ["M9", 694.28, 145.2], ["M9", 694.28, 151.2], ["M9", 694.28, 157.2],
    ["M9", 24.68, 188.4], ["M9", 24.68, 194.4], ["M9", 24.68, 200.4], ["M9", 67.88, 188.4], ["M9", 67.88, 194.4], ["M9", 67.88, 200.4],
    ["M9", 111.08, 188.4], ["M9", 111.08, 194.4], ["M9", 111.08, 200.4], ["M9", 154.28, 188.4], ["M9", 154.28, 194.4], ["M9", 154.28, 200.4],
    ["M9", 197.48, 188.4], ["M9", 197.48, 194.4], ["M9", 197.48, 200.4], ["M9", 240.68, 188.4], ["M9", 240.68, 194.4], ["M9", 240.68, 200.4],
    ["M9", 283.88, 188.4], ["M9", 283.88, 194.4], ["M9", 283.88, 200.4], ["M9", 327.08, 188.4], ["M9", 327.08, 194.4], ["M9", 327.08, 200.4],
    ["M9", 370.28, 188.4], ["M9", 370.28, 194.4], ["M9", 370.28, 200.4], ["M9", 413.48, 188.4], ["M9", 413.48, 194.4], ["M9", 413.48, 200.4],
    ["M9", 456.68, 188.4], ["M9", 456.68, 194.4], ["M9", 456.68, 200.4], ["M9", 499.88, 188.4], ["M9", 499.88, 194.4], ["M9", 499.88, 200.4],
    ["M9", 543.08, 188.4], ["M9", 543.08, 194.4], ["M9", 543.08, 200.4], ["M9", 586.28, 188.4], ["M9", 586.28, 194.4], ["M9", 586.28, 200.4],
    ["M9", 629.48, 188.4], ["M9", 629.48, 194.4], ["M9", 629.48, 200.4], ["M9", 672.68, 188.4], ["M9", 672.68, 194.4], ["M9", 672.68, 200.4],
    ["M9", 3.08, 231.6], ["M9", 3.08, 237.6], ["M9", 3.08, 243.6], ["M9", 46.28, 231.6], ["M9", 46.28, 237.6], ["M9", 46.28, 243.6],
    ["M9", 89.48, 231.6], ["M9", 89.48, 237.6], ["M9", 89.48, 243.6], ["M9", 132.68, 231.6], ["M9", 132.68, 237.6], ["M9", 132.68, 243.6],
    ["M9", 175.88, 231.6], ["M9", 175.88, 237.6], ["M9", 175.88, 243.6], ["M9", 219.08, 231.6], ["M9", 219.08, 237.6], ["M9", 219.08, 243.6],
    ["M9", 262.28, 231.6], ["M9", 262.28, 237.6], ["M9", 262.28, 243.6], ["M9", 305.48, 231.6], ["M9", 305.48, 237.6], ["M9", 305.48, 243.6],
    ["M9", 348.68, 231.6], ["M9", 348.68, 237.6], ["M9", 348.68, 243.6], ["M9", 391.88, 231.6], ["M9", 391.88, 237.6], ["M9", 391.88, 243.6],
    ["M9", 435.08, 231.6], ["M9", 435.08, 237.6], ["M9", 435.08, 243.6], ["M9", 478.28, 231.6], ["M9", 478.28, 237.6], ["M9", 478.28, 243.6],
    ["M9", 521.48, 231.6], ["M9", 521.48, 237.6], ["M9", 521.48, 243.6], ["M9", 564.68, 231.6], ["M9", 564.68, 237.6], ["M9", 564.68, 243.6],
    ["M9", 607.88, 231.6], ["M9", 607.88, 237.6], ["M9", 607.88, 243.6], ["M9", 651.08, 231.6], ["M9", 651.08, 237.6], ["M9", 651.08, 243.6],
    ["M9", 694.28, 231.6], ["M9", 694.28, 237.6], ["M9", 694.28, 243.6], ["M9", 24.68, 274.8], ["M9", 24.68, 280.8], ["M9", 24.68, 286.8],
    ["M9", 67.88, 274.8], ["M9", 67.88, 280.8], ["M9", 67.88, 286.8], ["M9", 111.08, 274.8], ["M9", 111.08, 280.8], ["M9", 111.08, 286.8],
    ["M9", 154.28, 274.8], ["M9", 154.28, 280.8], ["M9", 154.28, 286.8], ["M9", 197.48, 274.8], ["M9", 197.48, 280.8], ["M9", 197.48, 286.8],
    ["M9", 240.68, 274.8], ["M9", 240.68, 280.8], ["M9", 240.68, 286.8], ["M9", 283.88, 274.8], ["M9", 283.88, 280.8], ["M9", 283.88, 286.8],
    ["M9", 327.08, 274.8], ["M9", 327.08, 280.8], ["M9", 327.08, 286.8], ["M9", 370.28, 274.8], ["M9", 370.28, 280.8], ["M9", 370.28, 286.8],
    ["M9", 413.48, 274.8], ["M9", 413.48, 280.8], ["M9", 413.48, 286.8], ["M9", 456.68, 274.8], ["M9", 456.68, 280.8], ["M9", 456.68, 286.8],
    ["M9", 499.88, 274.8], ["M9", 499.88, 280.8], ["M9", 499.88, 286.8], ["M9", 543.08, 274.8], ["M9", 543.08, 280.8], ["M9", 543.08, 286.8],
    ["M9", 586.28, 274.8], ["M9", 586.28, 280.8], ["M9", 586.28, 286.8], ["M9", 629.48, 274.8], ["M9", 629.48, 280.8], ["M9", 629.48, 286.8],
    ["M9", 672.68, 274.8], ["M9", 672.68, 280.8], ["M9", 672.68, 286.8], ["M9", 3.08, 318.0], ["M9", 3.08, 324.0], ["M9", 3.08, 330.0],
    ["M9", 46.28, 318.0], ["M9", 46.28, 324.0], ["M9", 46.28, 330.0], ["M9", 89.48, 318.0], ["M9", 89.48, 324.0], ["M9", 89.48, 330.0],
    ["M9", 132.68, 318.0], ["M9", 132.68, 324.0], ["M9", 132.68, 330.0], ["M9", 175.88, 318.0], ["M9", 175.88, 324.0], ["M9", 175.88, 330.0],
    ["M9", 219.08, 318.0], ["M9", 219.08, 324.0], ["M9", 219.08, 330.0], ["M9", 262.28, 318.0], ["M9", 262.28, 324.0], ["M9", 262.28, 330.0],
    ["M9", 305.48, 318.0], ["M9", 305.48, 324.0], ["M9", 305.48, 330.0], ["M9", 348.68, 318.0], ["M9", 348.68, 324.0], ["M9", 348.68, 330.0],
    ["M9", 391.88, 318.0], ["M9", 391.88, 324.0], ["M9", 391.88, 330.0], ["M9", 435.08, 318.0], ["M9", 435.08, 324.0], ["M9", 435.08, 330.0],
    ["M9", 478.28, 318.0], ["M9", 478.28, 324.0], ["M9", 478.28, 330.0], ["M9", 521.48, 318.0], ["M9", 521.48, 324.0], ["M9", 521.48, 330.0],
    ["M9", 564.68, 318.0], ["M9", 564.68, 324.0], ["M9", 564.68, 330.0], ["M9", 607.88, 318.0], ["M9", 607.88, 324.0], ["M9", 607.88, 330.0],
    ["M9", 651.08, 318.0], ["M9", 651.08, 324.0], ["M9", 651.08, 330.0], ["M9", 694.28, 318.0], ["M9", 694.28, 324.0], ["M9", 694.28, 330.0],
]
