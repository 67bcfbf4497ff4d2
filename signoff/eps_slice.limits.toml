# eps_slice: the specification's limits for each of the four slices
kind = "block"
kit = "asap7"
cells = 124000                 # twice the planned 62,000

[limits]
ir_drop_pct = 1.0              # the slice's share of 3% per rail

[routing]
top_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.952              # 1.05 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.030]

[power.macro_mw]
fakeram_256x128 = 4.0
fakeram7_256x32 = 1.5
