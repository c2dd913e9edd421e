include = "signoff/aeq_top.limits.toml"
design = "designs/aeq_top.json"

# The flow's build folder, make's BUILD. Another is named with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/aeq_top/1_synth.v"
def = "$build/aeq_top/8_finish.def"
gds = "$build/aeq_top/8_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/aeq_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/aeq_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# The functional budgets stay in force in shift mode.
# Scan ports carry no data in functional mode, so 50 ps is left outside; in
# shift mode half the 5 ns cycle is.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reduce_*"
modes = ["shift"]
input_ns = [0.0, 0.27]
output_ns = [0.0, 0.27]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "return_*"
modes = ["shift"]
input_ns = [0.0, 0.27]
output_ns = [0.0, 0.27]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sample_*"
modes = ["shift"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "estimate_*"
modes = ["shift"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "symbol_*"
modes = ["shift"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.34]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The top's own registers and clock tree on the workload at TT. The block's
# power_mw adds the memories, whose figure rests on typical models and a
# fixed 4 mW each, and the tiles, which their own runs measure.
[[goal]]
figure = "top_register_clock_power_mw"
value = "sequential_power_mw + clock_power_mw"
max = 45

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the top's own scan outputs low"

# the hardened tile, with its views from the tile's final layout
[[macro]]
name = "aeq_tile"
lef = "$build/aeq_tile/abstract/aeq_tile.lef"
gds = "$build/aeq_tile/8_finish.gds"
lib = { slow = "$build/aeq_tile/abstract/aeq_tile_SS.lib", typical = "$build/aeq_tile/abstract/aeq_tile_TT.lib", fast = "$build/aeq_tile/abstract/aeq_tile_FF.lib" }

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin, asynchronous, clears and releases its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["func"]
reason = "the AXI reset pin, asynchronous, clears and releases its two-flop synchronizer"

# The register interface ignores byte-address bits [1:0], and its registers
# hold fewer than 32 bits, so the write-data bits and strobes above them are
# never stored.
[[allow]]
what = "unread_input"
names = ["s_axi_araddr", "s_axi_awaddr", "s_axi_wdata", "s_axi_wstrb"]
reason = "address bits [1:0] are ignored and no register holds all 32 data bits"
