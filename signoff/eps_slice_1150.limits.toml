# eps_slice_1150: the specification's limits for each of the four slices at the 1.15 GHz grade
kind = "block"
kit = "asap7"
cells = 43600                  # twice the planned 21,780, corrected from 62,000 at the first synthesis

[limits]
ir_drop_pct = 1.0              # the slice's share of 3% per rail

[routing]
top_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.869              # 1.15 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.030]

[power.macro_mw]
fakeram_256x128 = 4.38            # 4.0 mW at 1.05 GHz, scaled with the clock
fakeram7_256x32 = 1.64            # 1.5 mW at 1.05 GHz, scaled with the clock

[[goal]]
figure = "die_area_um2"
max = 31317                    # 128.304 x 244.08 um, the outline that 56% starting utilization gives at RTL freeze

[[goal]]
figure = "power_mw"
max = 72.0                     # sustained workload, memory clocks stopped where no access is possible (estimate 68.7)
