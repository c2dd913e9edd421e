# Aletheia-EQ tile, hardened once and placed twelve times: the specification's limits
kind = "block"
kit = "asap7"
cells = 20000                  # planned tile; the trial synthesis at three lanes gave about 14,000

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% per rail; the top holds 2.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.678
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]
