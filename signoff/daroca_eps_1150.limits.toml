# daroca_eps_1150: the specification's limits for the top at the 1.15 GHz grade
kind = "block"
kit = "asap7"
cells = 24200                  # twice the top's own 12,093, corrected from 20,000 at the first synthesis

[limits]
ir_drop_pct = 2.0              # the top's share of 3% per rail

[routing]
top_layer = "M7"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.869              # 1.15 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0                # register port, 250 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.380]        # adjacent header editor
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_ns = [0.0, 0.430]        # packet modifier
output_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[power.macro_mw]
fakeram_256x64 = 2.74             # 2.5 mW at 1.05 GHz, scaled with the clock
fakeregfile_64x64 = 1.10          # 1.0 mW at 1.05 GHz, scaled with the clock

[[goal]]
figure = "bench_entries_per_cycle"
min = 3.96

[[goal]]
figure = "die_area_um2"
max = 215168                   # 656 x 328 um, the 2:1 outline of release 1.1 (release 1.0: 696 x 348 um)

[[goal]]
figure = "power_mw"
max = 384.4                    # four slices at 72.0 and the top's own 91.8 estimate with 5%
