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

# bumps over the block, written by scripts/bump_map.py from the die in flow/daroca_eps/config.mk;
# each rail's bumps stand 43.2 um apart on a staggered grid over every other M9 strap of that
# rail, rows from 10.8 um, and each 16 um pad feeds its strap at three points
[power]
sources.VDD = [
    ["M9", 6.28, 4.8], ["M9", 6.28, 10.8], ["M9", 6.28, 16.8], ["M9", 49.48, 4.8], ["M9", 49.48, 10.8], ["M9", 49.48, 16.8],
    ["M9", 92.68, 4.8], ["M9", 92.68, 10.8], ["M9", 92.68, 16.8], ["M9", 135.88, 4.8], ["M9", 135.88, 10.8], ["M9", 135.88, 16.8],
    ["M9", 179.08, 4.8], ["M9", 179.08, 10.8], ["M9", 179.08, 16.8], ["M9", 222.28, 4.8], ["M9", 222.28, 10.8], ["M9", 222.28, 16.8],
    ["M9", 265.48, 4.8], ["M9", 265.48, 10.8], ["M9", 265.48, 16.8], ["M9", 308.68, 4.8], ["M9", 308.68, 10.8], ["M9", 308.68, 16.8],
    ["M9", 351.88, 4.8], ["M9", 351.88, 10.8], ["M9", 351.88, 16.8], ["M9", 395.08, 4.8], ["M9", 395.08, 10.8], ["M9", 395.08, 16.8],
    ["M9", 438.28, 4.8], ["M9", 438.28, 10.8], ["M9", 438.28, 16.8], ["M9", 481.48, 4.8], ["M9", 481.48, 10.8], ["M9", 481.48, 16.8],
    ["M9", 524.68, 4.8], ["M9", 524.68, 10.8], ["M9", 524.68, 16.8], ["M9", 567.88, 4.8], ["M9", 567.88, 10.8], ["M9", 567.88, 16.8],
    ["M9", 611.08, 4.8], ["M9", 611.08, 10.8], ["M9", 611.08, 16.8], ["M9", 654.28, 4.8], ["M9", 654.28, 10.8], ["M9", 654.28, 16.8],
    ["M9", 27.88, 48.0], ["M9", 27.88, 54.0], ["M9", 27.88, 60.0], ["M9", 71.08, 48.0], ["M9", 71.08, 54.0], ["M9", 71.08, 60.0],
    ["M9", 114.28, 48.0], ["M9", 114.28, 54.0], ["M9", 114.28, 60.0], ["M9", 157.48, 48.0], ["M9", 157.48, 54.0], ["M9", 157.48, 60.0],
    ["M9", 200.68, 48.0], ["M9", 200.68, 54.0], ["M9", 200.68, 60.0], ["M9", 243.88, 48.0], ["M9", 243.88, 54.0], ["M9", 243.88, 60.0],
    ["M9", 287.08, 48.0], ["M9", 287.08, 54.0], ["M9", 287.08, 60.0], ["M9", 330.28, 48.0], ["M9", 330.28, 54.0], ["M9", 330.28, 60.0],
    ["M9", 373.48, 48.0], ["M9", 373.48, 54.0], ["M9", 373.48, 60.0], ["M9", 416.68, 48.0], ["M9", 416.68, 54.0], ["M9", 416.68, 60.0],
    ["M9", 459.88, 48.0], ["M9", 459.88, 54.0], ["M9", 459.88, 60.0], ["M9", 503.08, 48.0], ["M9", 503.08, 54.0], ["M9", 503.08, 60.0],
    ["M9", 546.28, 48.0], ["M9", 546.28, 54.0], ["M9", 546.28, 60.0], ["M9", 589.48, 48.0], ["M9", 589.48, 54.0], ["M9", 589.48, 60.0],
    ["M9", 632.68, 48.0], ["M9", 632.68, 54.0], ["M9", 632.68, 60.0], ["M9", 6.28, 91.2], ["M9", 6.28, 97.2], ["M9", 6.28, 103.2],
    ["M9", 49.48, 91.2], ["M9", 49.48, 97.2], ["M9", 49.48, 103.2], ["M9", 92.68, 91.2], ["M9", 92.68, 97.2], ["M9", 92.68, 103.2],
    ["M9", 135.88, 91.2], ["M9", 135.88, 97.2], ["M9", 135.88, 103.2], ["M9", 179.08, 91.2], ["M9", 179.08, 97.2], ["M9", 179.08, 103.2],
    ["M9", 222.28, 91.2], ["M9", 222.28, 97.2], ["M9", 222.28, 103.2], ["M9", 265.48, 91.2], ["M9", 265.48, 97.2], ["M9", 265.48, 103.2],
    ["M9", 308.68, 91.2], ["M9", 308.68, 97.2], ["M9", 308.68, 103.2], ["M9", 351.88, 91.2], ["M9", 351.88, 97.2], ["M9", 351.88, 103.2],
    ["M9", 395.08, 91.2], ["M9", 395.08, 97.2], ["M9", 395.08, 103.2], ["M9", 438.28, 91.2], ["M9", 438.28, 97.2], ["M9", 438.28, 103.2],
    ["M9", 481.48, 91.2], ["M9", 481.48, 97.2], ["M9", 481.48, 103.2], ["M9", 524.68, 91.2], ["M9", 524.68, 97.2], ["M9", 524.68, 103.2],
    ["M9", 567.88, 91.2], ["M9", 567.88, 97.2], ["M9", 567.88, 103.2], ["M9", 611.08, 91.2], ["M9", 611.08, 97.2], ["M9", 611.08, 103.2],
    ["M9", 654.28, 91.2], ["M9", 654.28, 97.2], ["M9", 654.28, 103.2], ["M9", 27.88, 134.4], ["M9", 27.88, 140.4], ["M9", 27.88, 146.4],
    ["M9", 71.08, 134.4], ["M9", 71.08, 140.4], ["M9", 71.08, 146.4], ["M9", 114.28, 134.4], ["M9", 114.28, 140.4], ["M9", 114.28, 146.4],
    ["M9", 157.48, 134.4], ["M9", 157.48, 140.4], ["M9", 157.48, 146.4], ["M9", 200.68, 134.4], ["M9", 200.68, 140.4], ["M9", 200.68, 146.4],
    ["M9", 243.88, 134.4], ["M9", 243.88, 140.4], ["M9", 243.88, 146.4], ["M9", 287.08, 134.4], ["M9", 287.08, 140.4], ["M9", 287.08, 146.4],
    ["M9", 330.28, 134.4], ["M9", 330.28, 140.4], ["M9", 330.28, 146.4], ["M9", 373.48, 134.4], ["M9", 373.48, 140.4], ["M9", 373.48, 146.4],
    ["M9", 416.68, 134.4], ["M9", 416.68, 140.4], ["M9", 416.68, 146.4], ["M9", 459.88, 134.4], ["M9", 459.88, 140.4], ["M9", 459.88, 146.4],
    ["M9", 503.08, 134.4], ["M9", 503.08, 140.4], ["M9", 503.08, 146.4], ["M9", 546.28, 134.4], ["M9", 546.28, 140.4], ["M9", 546.28, 146.4],
    ["M9", 589.48, 134.4], ["M9", 589.48, 140.4], ["M9", 589.48, 146.4], ["M9", 632.68, 134.4], ["M9", 632.68, 140.4], ["M9", 632.68, 146.4],
    ["M9", 6.28, 177.6], ["M9", 6.28, 183.6], ["M9", 6.28, 189.6], ["M9", 49.48, 177.6], ["M9", 49.48, 183.6], ["M9", 49.48, 189.6],
    ["M9", 92.68, 177.6], ["M9", 92.68, 183.6], ["M9", 92.68, 189.6], ["M9", 135.88, 177.6], ["M9", 135.88, 183.6], ["M9", 135.88, 189.6],
    ["M9", 179.08, 177.6], ["M9", 179.08, 183.6], ["M9", 179.08, 189.6], ["M9", 222.28, 177.6], ["M9", 222.28, 183.6], ["M9", 222.28, 189.6],
    ["M9", 265.48, 177.6], ["M9", 265.48, 183.6], ["M9", 265.48, 189.6], ["M9", 308.68, 177.6], ["M9", 308.68, 183.6], ["M9", 308.68, 189.6],
    ["M9", 351.88, 177.6], ["M9", 351.88, 183.6], ["M9", 351.88, 189.6], ["M9", 395.08, 177.6], ["M9", 395.08, 183.6], ["M9", 395.08, 189.6],
    ["M9", 438.28, 177.6], ["M9", 438.28, 183.6], ["M9", 438.28, 189.6], ["M9", 481.48, 177.6], ["M9", 481.48, 183.6], ["M9", 481.48, 189.6],
    ["M9", 524.68, 177.6], ["M9", 524.68, 183.6], ["M9", 524.68, 189.6], ["M9", 567.88, 177.6], ["M9", 567.88, 183.6], ["M9", 567.88, 189.6],
    ["M9", 611.08, 177.6], ["M9", 611.08, 183.6], ["M9", 611.08, 189.6], ["M9", 654.28, 177.6], ["M9", 654.28, 183.6], ["M9", 654.28, 189.6],
    ["M9", 27.88, 220.8], ["M9", 27.88, 226.8], ["M9", 27.88, 232.8], ["M9", 71.08, 220.8], ["M9", 71.08, 226.8], ["M9", 71.08, 232.8],
    ["M9", 114.28, 220.8], ["M9", 114.28, 226.8], ["M9", 114.28, 232.8], ["M9", 157.48, 220.8], ["M9", 157.48, 226.8], ["M9", 157.48, 232.8],
    ["M9", 200.68, 220.8], ["M9", 200.68, 226.8], ["M9", 200.68, 232.8], ["M9", 243.88, 220.8], ["M9", 243.88, 226.8], ["M9", 243.88, 232.8],
    ["M9", 287.08, 220.8], ["M9", 287.08, 226.8], ["M9", 287.08, 232.8], ["M9", 330.28, 220.8], ["M9", 330.28, 226.8], ["M9", 330.28, 232.8],
    ["M9", 373.48, 220.8], ["M9", 373.48, 226.8], ["M9", 373.48, 232.8], ["M9", 416.68, 220.8], ["M9", 416.68, 226.8], ["M9", 416.68, 232.8],
    ["M9", 459.88, 220.8], ["M9", 459.88, 226.8], ["M9", 459.88, 232.8], ["M9", 503.08, 220.8], ["M9", 503.08, 226.8], ["M9", 503.08, 232.8],
    ["M9", 546.28, 220.8], ["M9", 546.28, 226.8], ["M9", 546.28, 232.8], ["M9", 589.48, 220.8], ["M9", 589.48, 226.8], ["M9", 589.48, 232.8],
    ["M9", 632.68, 220.8], ["M9", 632.68, 226.8], ["M9", 632.68, 232.8], ["M9", 6.28, 264.0], ["M9", 6.28, 270.0], ["M9", 6.28, 276.0],
    ["M9", 49.48, 264.0], ["M9", 49.48, 270.0], ["M9", 49.48, 276.0], ["M9", 92.68, 264.0], ["M9", 92.68, 270.0], ["M9", 92.68, 276.0],
    ["M9", 135.88, 264.0], ["M9", 135.88, 270.0], ["M9", 135.88, 276.0], ["M9", 179.08, 264.0], ["M9", 179.08, 270.0], ["M9", 179.08, 276.0],
    ["M9", 222.28, 264.0], ["M9", 222.28, 270.0], ["M9", 222.28, 276.0], ["M9", 265.48, 264.0], ["M9", 265.48, 270.0], ["M9", 265.48, 276.0],
    ["M9", 308.68, 264.0], ["M9", 308.68, 270.0], ["M9", 308.68, 276.0], ["M9", 351.88, 264.0], ["M9", 351.88, 270.0], ["M9", 351.88, 276.0],
    ["M9", 395.08, 264.0], ["M9", 395.08, 270.0], ["M9", 395.08, 276.0], ["M9", 438.28, 264.0], ["M9", 438.28, 270.0], ["M9", 438.28, 276.0],
    ["M9", 481.48, 264.0], ["M9", 481.48, 270.0], ["M9", 481.48, 276.0], ["M9", 524.68, 264.0], ["M9", 524.68, 270.0], ["M9", 524.68, 276.0],
    ["M9", 567.88, 264.0], ["M9", 567.88, 270.0], ["M9", 567.88, 276.0], ["M9", 611.08, 264.0], ["M9", 611.08, 270.0], ["M9", 611.08, 276.0],
    ["M9", 654.28, 264.0], ["M9", 654.28, 270.0], ["M9", 654.28, 276.0], ["M9", 27.88, 307.2], ["M9", 27.88, 313.2], ["M9", 27.88, 319.2],
    ["M9", 71.08, 307.2], ["M9", 71.08, 313.2], ["M9", 71.08, 319.2], ["M9", 114.28, 307.2], ["M9", 114.28, 313.2], ["M9", 114.28, 319.2],
    ["M9", 157.48, 307.2], ["M9", 157.48, 313.2], ["M9", 157.48, 319.2], ["M9", 200.68, 307.2], ["M9", 200.68, 313.2], ["M9", 200.68, 319.2],
    ["M9", 243.88, 307.2], ["M9", 243.88, 313.2], ["M9", 243.88, 319.2], ["M9", 287.08, 307.2], ["M9", 287.08, 313.2], ["M9", 287.08, 319.2],
    ["M9", 330.28, 307.2], ["M9", 330.28, 313.2], ["M9", 330.28, 319.2], ["M9", 373.48, 307.2], ["M9", 373.48, 313.2], ["M9", 373.48, 319.2],
    ["M9", 416.68, 307.2], ["M9", 416.68, 313.2], ["M9", 416.68, 319.2], ["M9", 459.88, 307.2], ["M9", 459.88, 313.2], ["M9", 459.88, 319.2],
    ["M9", 503.08, 307.2], ["M9", 503.08, 313.2], ["M9", 503.08, 319.2], ["M9", 546.28, 307.2], ["M9", 546.28, 313.2], ["M9", 546.28, 319.2],
    ["M9", 589.48, 307.2], ["M9", 589.48, 313.2], ["M9", 589.48, 319.2], ["M9", 632.68, 307.2], ["M9", 632.68, 313.2], ["M9", 632.68, 319.2],
]
sources.VSS = [
    ["M9", 24.68, 4.8], ["M9", 24.68, 10.8], ["M9", 24.68, 16.8], ["M9", 67.88, 4.8], ["M9", 67.88, 10.8], ["M9", 67.88, 16.8],
    ["M9", 111.08, 4.8], ["M9", 111.08, 10.8], ["M9", 111.08, 16.8], ["M9", 154.28, 4.8], ["M9", 154.28, 10.8], ["M9", 154.28, 16.8],
    ["M9", 197.48, 4.8], ["M9", 197.48, 10.8], ["M9", 197.48, 16.8], ["M9", 240.68, 4.8], ["M9", 240.68, 10.8], ["M9", 240.68, 16.8],
    ["M9", 283.88, 4.8], ["M9", 283.88, 10.8], ["M9", 283.88, 16.8], ["M9", 327.08, 4.8], ["M9", 327.08, 10.8], ["M9", 327.08, 16.8],
    ["M9", 370.28, 4.8], ["M9", 370.28, 10.8], ["M9", 370.28, 16.8], ["M9", 413.48, 4.8], ["M9", 413.48, 10.8], ["M9", 413.48, 16.8],
    ["M9", 456.68, 4.8], ["M9", 456.68, 10.8], ["M9", 456.68, 16.8], ["M9", 499.88, 4.8], ["M9", 499.88, 10.8], ["M9", 499.88, 16.8],
    ["M9", 543.08, 4.8], ["M9", 543.08, 10.8], ["M9", 543.08, 16.8], ["M9", 586.28, 4.8], ["M9", 586.28, 10.8], ["M9", 586.28, 16.8],
    ["M9", 629.48, 4.8], ["M9", 629.48, 10.8], ["M9", 629.48, 16.8], ["M9", 3.08, 48.0], ["M9", 3.08, 54.0], ["M9", 3.08, 60.0],
    ["M9", 46.28, 48.0], ["M9", 46.28, 54.0], ["M9", 46.28, 60.0], ["M9", 89.48, 48.0], ["M9", 89.48, 54.0], ["M9", 89.48, 60.0],
    ["M9", 132.68, 48.0], ["M9", 132.68, 54.0], ["M9", 132.68, 60.0], ["M9", 175.88, 48.0], ["M9", 175.88, 54.0], ["M9", 175.88, 60.0],
    ["M9", 219.08, 48.0], ["M9", 219.08, 54.0], ["M9", 219.08, 60.0], ["M9", 262.28, 48.0], ["M9", 262.28, 54.0], ["M9", 262.28, 60.0],
    ["M9", 305.48, 48.0], ["M9", 305.48, 54.0], ["M9", 305.48, 60.0], ["M9", 348.68, 48.0], ["M9", 348.68, 54.0], ["M9", 348.68, 60.0],
    ["M9", 391.88, 48.0], ["M9", 391.88, 54.0], ["M9", 391.88, 60.0], ["M9", 435.08, 48.0], ["M9", 435.08, 54.0], ["M9", 435.08, 60.0],
    ["M9", 478.28, 48.0], ["M9", 478.28, 54.0], ["M9", 478.28, 60.0], ["M9", 521.48, 48.0], ["M9", 521.48, 54.0], ["M9", 521.48, 60.0],
    ["M9", 564.68, 48.0], ["M9", 564.68, 54.0], ["M9", 564.68, 60.0], ["M9", 607.88, 48.0], ["M9", 607.88, 54.0], ["M9", 607.88, 60.0],
    ["M9", 651.08, 48.0], ["M9", 651.08, 54.0], ["M9", 651.08, 60.0], ["M9", 24.68, 91.2], ["M9", 24.68, 97.2], ["M9", 24.68, 103.2],
    ["M9", 67.88, 91.2], ["M9", 67.88, 97.2], ["M9", 67.88, 103.2], ["M9", 111.08, 91.2], ["M9", 111.08, 97.2], ["M9", 111.08, 103.2],
    ["M9", 154.28, 91.2], ["M9", 154.28, 97.2], ["M9", 154.28, 103.2], ["M9", 197.48, 91.2], ["M9", 197.48, 97.2], ["M9", 197.48, 103.2],
    ["M9", 240.68, 91.2], ["M9", 240.68, 97.2], ["M9", 240.68, 103.2], ["M9", 283.88, 91.2], ["M9", 283.88, 97.2], ["M9", 283.88, 103.2],
    ["M9", 327.08, 91.2], ["M9", 327.08, 97.2], ["M9", 327.08, 103.2], ["M9", 370.28, 91.2], ["M9", 370.28, 97.2], ["M9", 370.28, 103.2],
    ["M9", 413.48, 91.2], ["M9", 413.48, 97.2], ["M9", 413.48, 103.2], ["M9", 456.68, 91.2], ["M9", 456.68, 97.2], ["M9", 456.68, 103.2],
    ["M9", 499.88, 91.2], ["M9", 499.88, 97.2], ["M9", 499.88, 103.2], ["M9", 543.08, 91.2], ["M9", 543.08, 97.2], ["M9", 543.08, 103.2],
    ["M9", 586.28, 91.2], ["M9", 586.28, 97.2], ["M9", 586.28, 103.2], ["M9", 629.48, 91.2], ["M9", 629.48, 97.2], ["M9", 629.48, 103.2],
    ["M9", 3.08, 134.4], ["M9", 3.08, 140.4], ["M9", 3.08, 146.4], ["M9", 46.28, 134.4], ["M9", 46.28, 140.4], ["M9", 46.28, 146.4],
    ["M9", 89.48, 134.4], ["M9", 89.48, 140.4], ["M9", 89.48, 146.4], ["M9", 132.68, 134.4], ["M9", 132.68, 140.4], ["M9", 132.68, 146.4],
    ["M9", 175.88, 134.4], ["M9", 175.88, 140.4], ["M9", 175.88, 146.4], ["M9", 219.08, 134.4], ["M9", 219.08, 140.4], ["M9", 219.08, 146.4],
    ["M9", 262.28, 134.4], ["M9", 262.28, 140.4], ["M9", 262.28, 146.4], ["M9", 305.48, 134.4], ["M9", 305.48, 140.4], ["M9", 305.48, 146.4],
    ["M9", 348.68, 134.4], ["M9", 348.68, 140.4], ["M9", 348.68, 146.4], ["M9", 391.88, 134.4], ["M9", 391.88, 140.4], ["M9", 391.88, 146.4],
    ["M9", 435.08, 134.4], ["M9", 435.08, 140.4], ["M9", 435.08, 146.4], ["M9", 478.28, 134.4], ["M9", 478.28, 140.4], ["M9", 478.28, 146.4],
    ["M9", 521.48, 134.4], ["M9", 521.48, 140.4], ["M9", 521.48, 146.4], ["M9", 564.68, 134.4], ["M9", 564.68, 140.4], ["M9", 564.68, 146.4],
    ["M9", 607.88, 134.4], ["M9", 607.88, 140.4], ["M9", 607.88, 146.4], ["M9", 651.08, 134.4], ["M9", 651.08, 140.4], ["M9", 651.08, 146.4],
    ["M9", 24.68, 177.6], ["M9", 24.68, 183.6], ["M9", 24.68, 189.6], ["M9", 67.88, 177.6], ["M9", 67.88, 183.6], ["M9", 67.88, 189.6],
    ["M9", 111.08, 177.6], ["M9", 111.08, 183.6], ["M9", 111.08, 189.6], ["M9", 154.28, 177.6], ["M9", 154.28, 183.6], ["M9", 154.28, 189.6],
    ["M9", 197.48, 177.6], ["M9", 197.48, 183.6], ["M9", 197.48, 189.6], ["M9", 240.68, 177.6], ["M9", 240.68, 183.6], ["M9", 240.68, 189.6],
    ["M9", 283.88, 177.6], ["M9", 283.88, 183.6], ["M9", 283.88, 189.6], ["M9", 327.08, 177.6], ["M9", 327.08, 183.6], ["M9", 327.08, 189.6],
    ["M9", 370.28, 177.6], ["M9", 370.28, 183.6], ["M9", 370.28, 189.6], ["M9", 413.48, 177.6], ["M9", 413.48, 183.6], ["M9", 413.48, 189.6],
    ["M9", 456.68, 177.6], ["M9", 456.68, 183.6], ["M9", 456.68, 189.6], ["M9", 499.88, 177.6], ["M9", 499.88, 183.6], ["M9", 499.88, 189.6],
    ["M9", 543.08, 177.6], ["M9", 543.08, 183.6], ["M9", 543.08, 189.6], ["M9", 586.28, 177.6], ["M9", 586.28, 183.6], ["M9", 586.28, 189.6],
    ["M9", 629.48, 177.6], ["M9", 629.48, 183.6], ["M9", 629.48, 189.6], ["M9", 3.08, 220.8], ["M9", 3.08, 226.8], ["M9", 3.08, 232.8],
    ["M9", 46.28, 220.8], ["M9", 46.28, 226.8], ["M9", 46.28, 232.8], ["M9", 89.48, 220.8], ["M9", 89.48, 226.8], ["M9", 89.48, 232.8],
    ["M9", 132.68, 220.8], ["M9", 132.68, 226.8], ["M9", 132.68, 232.8], ["M9", 175.88, 220.8], ["M9", 175.88, 226.8], ["M9", 175.88, 232.8],
    ["M9", 219.08, 220.8], ["M9", 219.08, 226.8], ["M9", 219.08, 232.8], ["M9", 262.28, 220.8], ["M9", 262.28, 226.8], ["M9", 262.28, 232.8],
    ["M9", 305.48, 220.8], ["M9", 305.48, 226.8], ["M9", 305.48, 232.8], ["M9", 348.68, 220.8], ["M9", 348.68, 226.8], ["M9", 348.68, 232.8],
    ["M9", 391.88, 220.8], ["M9", 391.88, 226.8], ["M9", 391.88, 232.8], ["M9", 435.08, 220.8], ["M9", 435.08, 226.8], ["M9", 435.08, 232.8],
    ["M9", 478.28, 220.8], ["M9", 478.28, 226.8], ["M9", 478.28, 232.8], ["M9", 521.48, 220.8], ["M9", 521.48, 226.8], ["M9", 521.48, 232.8],
    ["M9", 564.68, 220.8], ["M9", 564.68, 226.8], ["M9", 564.68, 232.8], ["M9", 607.88, 220.8], ["M9", 607.88, 226.8], ["M9", 607.88, 232.8],
    ["M9", 651.08, 220.8], ["M9", 651.08, 226.8], ["M9", 651.08, 232.8], ["M9", 24.68, 264.0], ["M9", 24.68, 270.0], ["M9", 24.68, 276.0],
    ["M9", 67.88, 264.0], ["M9", 67.88, 270.0], ["M9", 67.88, 276.0], ["M9", 111.08, 264.0], ["M9", 111.08, 270.0], ["M9", 111.08, 276.0],
    ["M9", 154.28, 264.0], ["M9", 154.28, 270.0], ["M9", 154.28, 276.0], ["M9", 197.48, 264.0], ["M9", 197.48, 270.0], ["M9", 197.48, 276.0],
    ["M9", 240.68, 264.0], ["M9", 240.68, 270.0], ["M9", 240.68, 276.0], ["M9", 283.88, 264.0], ["M9", 283.88, 270.0], ["M9", 283.88, 276.0],
    ["M9", 327.08, 264.0], ["M9", 327.08, 270.0], ["M9", 327.08, 276.0], ["M9", 370.28, 264.0], ["M9", 370.28, 270.0], ["M9", 370.28, 276.0],
    ["M9", 413.48, 264.0], ["M9", 413.48, 270.0], ["M9", 413.48, 276.0], ["M9", 456.68, 264.0], ["M9", 456.68, 270.0], ["M9", 456.68, 276.0],
    ["M9", 499.88, 264.0], ["M9", 499.88, 270.0], ["M9", 499.88, 276.0], ["M9", 543.08, 264.0], ["M9", 543.08, 270.0], ["M9", 543.08, 276.0],
    ["M9", 586.28, 264.0], ["M9", 586.28, 270.0], ["M9", 586.28, 276.0], ["M9", 629.48, 264.0], ["M9", 629.48, 270.0], ["M9", 629.48, 276.0],
    ["M9", 3.08, 307.2], ["M9", 3.08, 313.2], ["M9", 3.08, 319.2], ["M9", 46.28, 307.2], ["M9", 46.28, 313.2], ["M9", 46.28, 319.2],
    ["M9", 89.48, 307.2], ["M9", 89.48, 313.2], ["M9", 89.48, 319.2], ["M9", 132.68, 307.2], ["M9", 132.68, 313.2], ["M9", 132.68, 319.2],
    ["M9", 175.88, 307.2], ["M9", 175.88, 313.2], ["M9", 175.88, 319.2], ["M9", 219.08, 307.2], ["M9", 219.08, 313.2], ["M9", 219.08, 319.2],
    ["M9", 262.28, 307.2], ["M9", 262.28, 313.2], ["M9", 262.28, 319.2], ["M9", 305.48, 307.2], ["M9", 305.48, 313.2], ["M9", 305.48, 319.2],
    ["M9", 348.68, 307.2], ["M9", 348.68, 313.2], ["M9", 348.68, 319.2], ["M9", 391.88, 307.2], ["M9", 391.88, 313.2], ["M9", 391.88, 319.2],
    ["M9", 435.08, 307.2], ["M9", 435.08, 313.2], ["M9", 435.08, 319.2], ["M9", 478.28, 307.2], ["M9", 478.28, 313.2], ["M9", 478.28, 319.2],
    ["M9", 521.48, 307.2], ["M9", 521.48, 313.2], ["M9", 521.48, 319.2], ["M9", 564.68, 307.2], ["M9", 564.68, 313.2], ["M9", 564.68, 319.2],
    ["M9", 607.88, 307.2], ["M9", 607.88, 313.2], ["M9", 607.88, 319.2], ["M9", 651.08, 307.2], ["M9", 651.08, 313.2], ["M9", 651.08, 319.2],
]
