# Aletheia-EQ top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 90000                  # top logic alone, tiles as hardened blocks; three lanes gave 109,929 before the clock gates

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail; the tile holds 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram_256x128 = 4.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.678
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.356
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "reduce_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "return_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "estimate_*"
modes = ["func"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "symbol_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Three lanes: a 64-cycle frame carries three subcarriers, 21.33 cycles
# each, with no stall in steady state.
[[goal]]
figure = "bench_subcarrier_cycles"
max = 21.34

# The outline that three-lane tiles at 68% utilization (about 55 x 68 um),
# channels of at most 12 um and the band of top logic give: a 4:3 die of
# about 405 x 304 um.
[[goal]]
figure = "die_area_um2"
max = 124000
