include = "signoff/aeq_tile.limits.toml"
design = "designs/aeq_tile.json"

# The flow's build folder, make's BUILD. Another is named with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/aeq_tile/1_synth.v"
def = "$build/aeq_tile/8_finish.def"
gds = "$build/aeq_tile/8_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/aeq_tile.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/aeq_tile.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# port budgets, the top's share of each path as the SDC gives it
[[timing.port]]
name = "stall"
modes = ["func", "shift"]
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "bcast_data*"
modes = ["func", "shift"]
input_ns = [0.0, 0.33]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "bcast_ctrl*"
modes = ["func", "shift"]
input_ns = [0.0, 0.33]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.33]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "mem_rdata*"
modes = ["func", "shift"]
input_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "mem_en"
modes = ["func", "shift"]
output_ns = [0.0, 0.2]
load_ff = 10

[[timing.port]]
name = "mem_we"
modes = ["func", "shift"]
output_ns = [0.0, 0.2]
load_ff = 10

[[timing.port]]
name = "mem_wdata*"
modes = ["func", "shift"]
output_ns = [0.0, 0.2]
load_ff = 10

[[timing.port]]
name = "mem_addr*"
modes = ["func", "shift"]
output_ns = [0.0, 0.2]
load_ff = 10

[[timing.port]]
name = "result_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.52]
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 0.33]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 0.33]
load_ff = 10

[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "bcast_user*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the tile's scan outputs low"

# The tile is tested where it stands, in the top's bench, so the top's
# memories need their models here.
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[crossing]]
scheme = "static"
from = ["bcast_user"]
reason = "tied at the top to the tile's own user index, so it never changes"
