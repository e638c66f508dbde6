# Fruiteater-TMC top level: limits of the specification.
kind = "block"
kit = "asap7"
cells = 32000                      # planned-size setting: twice the top's own estimate of 16,000 cells (synthesis may hold 1.5 times this)

[limits]
ir_drop_pct = 2                    # static IR drop per rail: the top's share of 3%, bumps to tile pins

[routing]
top_layer = "M7"                   # the top routes signals up to M7
top_supply_layer = "M9"            # M8-M9 carry power

[power]
macro_mw.fakeram_256x128 = 3.0     # power assumption per window SRAM

[[macro]]
name = "fakeram_256x128"           # window SRAM, 256 x 128, one per lane

# Functional mode: core clock 1.042 GHz, configuration clock 100 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9596
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Scan shift mode: both clocks shift at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "trk_*"
modes = ["func"]
input_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "stb_*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "mu_*"
modes = ["func"]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_max_latency_cycles"
max = 52

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

[[goal]]
figure = "bench_tracks_per_crossing"
min = 288

# Outline frozen with the RTL: 520.56 x 326.16 um (1.6:1 with the 70 x 70 um
# south-west keep-out), from the tiles at 60% utilization, their SRAMs and
# channels of at most 12 um.
[[goal]]
figure = "die_area_um2"
max = 169800
