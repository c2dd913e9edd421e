# Tile settings, by stage of the flow

# floorplan
# The core is sized so that the cells after the scan swap fill this share of
# it; the tile keeps the plan's 54 x 67 um outline as its aspect ratio.
set CORE_UTILIZATION 68
set CORE_ASPECT_RATIO [expr {67.0 / 54.0}]
set CORE_MARGIN 0.54
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M5
set TAPCELL_DISTANCE 25

# pins
# The memory is placed west of the tile in R0 and east of the mirrored copies.
# Its pins run along its own edge, bottom to top, in the order below, over the
# northern 42 um, the height of the macro.
set PIN_LAYER(west) M4
set PIN_LAYER(east) M4
set PIN_LAYER(south) M5
set PIN_LAYER(north) M5
set MEMORY_EDGE west
set MEMORY_SPAN 42.0
set PINS(west) {mem_rdata* mem_wdata* mem_addr* mem_we mem_en}
set PINS(south) {scan_in[0] scan_out[0] bcast_ctrl* stall clk rst_n scan_en bcast_user* bcast_data* scan_out[1] scan_in[1]}
# The results leave on the edge away from the memory, which faces the spine
# for the outer tile of each pair.
set PINS(east) {result_valid result_data*}

# clock gates
# Width and height of the region over the stall pin that holds them.
set CLOCK_GATE_PIN stall
set CLOCK_GATE_REGION {8.64 4.32}
# The enables get a driver of their own at the pin, and the pin's other
# loads, the 74 selects of the memory command multiplexer, one buffer.
set CLOCK_GATE_BUFFER BUFx4f_ASAP7_75t_SL
set CLOCK_GATE_INVERTER INVx3_ASAP7_75t_SL
# The RTL's gates are ICGx2 RVT, two in series before most registers, and
# the tree put a buffer of its own behind each of them. LVT gates of five
# times the drive take their branches without it, which takes about 45 ps
# off the tree at SS (runs/hold_latency.rst).
set CLOCK_GATE_CELL ICGx5_ASAP7_75t_L

# floorplan targets after placement
set CHECK_UTILIZATION {66 75}
set CHANNEL_MAX 12.0
set MACRO_ORIENTATIONS {}

# power
# Straps are given as layer, width, spacing, pitch and offset in um.
set PDN_PIN_LAYER M5
set PDN_RAILS {M1 M2}
set PDN_RAIL_WIDTH 0.018
set PDN_STRAPS {
  {M5 0.12 0.072 5.4 0.3}
}
set PDN_CONNECTS {{M1 M2} {M2 M5}}
set PDN_MACRO_GRIDS {}

# placement
# Every port that switches gets a buffer of its own, so the load and drive
# that the top sees do not change with the logic behind the pin.
set BUFFER_PORTS 1
# Setup repair may take a port's buffer out; the stages then put one back.
set PORT_BUFFER BUFx3_ASAP7_75t_SL
# The SLVT share is held a little under the 32% limit for the later stages;
# a cell swaps to LVT only with this much setup slack (ps) in hand.
set PLACE_DENSITY 0.72
set SLVT_MAX_PCT 30
set SLVT_SWAP_MARGIN 15

# scan
# Each clock domain names its chains as pairs of scan ports.
set SCAN_CHAINS(clk) {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
set SCAN_MAX_LENGTH 2000

# clock tree
# The tree is built of SLVT buffers, the fastest, because its insertion
# delay adds to the far tiles' feeds, which set the top's latency. With LVT
# buffers it took 175 to 182 ps, with SLVT 147 to 158. Its estimates take
# the wires of M4 and M5, where the trunks run, and the skew bound keeps
# every register within 30 ps of the mean arrival, which the port budgets
# count from.
set CTS_BUFFERS {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set CTS_ROOT_BUFFER BUFx12f_ASAP7_75t_SL
set CTS_WIRE_LAYERS {M4 M5}
set CTS_MAX_SKEW 30

# repair after the tree, in ps
# The setup margin is held for the change from estimates to routed wires,
# and the hold margin for the flat timing at the top.
set SETUP_MARGIN 10
set HOLD_MARGIN 5

# routing
# Detailed routing keeps M1 for the ways into pins. Wires of its own on M1
# ran over the cells' V0 cuts and broke the deck's V0.M1.AUX.3. M4 gives up
# 0.15 of its tracks rather than 0.2, because with the stronger clock gates
# the placement left two gcell edges in the middle of the tile one track over.
set GRT_ADJUSTMENTS {M2 0.4 M3 0.2 M4 0.15 M5 0.2}
set DETAIL_ROUTE_LAYERS {M2 M5}

# ECO on the routed tile
# Only ends below these slacks (ps) on extracted wires are repaired.
set ECO_SETUP_MARGIN 0
set ECO_HOLD_MARGIN 0

# finish
# A gap takes fill of its neighbours' threshold, so every threshold has its
# own fill cells.
set FILL_CELLS {DECAPx10_* DECAPx6_* DECAPx4_* DECAPx2_* DECAPx1_* FILLER_* FILLERxp5_*}
