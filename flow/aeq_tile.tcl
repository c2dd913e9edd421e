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
# The SLVT share is held a little under the 32% limit for the later stages;
# a cell swaps to LVT only with this much setup slack (ps) in hand.
set PLACE_DENSITY 0.72
set SLVT_MAX_PCT 30
set SLVT_SWAP_MARGIN 15

# scan
# Each clock domain names its chains as pairs of scan ports.
set SCAN_CHAINS(clk) {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
set SCAN_MAX_LENGTH 2000
