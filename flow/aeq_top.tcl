# Top level settings, by stage of the flow

# floorplan
# Three rows of memory, tile, tile, memory, spine, memory, tile, tile,
# memory over the band of top logic. The die follows from the tile's and the
# memories' outlines, these channels and the band.
set CORE_MARGIN 1.08
set MACRO_ROW_PATTERN {memory tile tile memory spine memory tile tile memory}
set TILE_ROWS 3
set LOGIC_BAND 78.0
set CHANNEL 11.5
set ROW_CHANNEL 6.0
set CHANNEL_MAX 12.0
set MACRO_HALO 0.5
set SHORT_ROW 14.0
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set TAPCELL_DISTANCE 25

# macros
# Tile i stands in row i / 4 and column i % 4, both counted from the south
# west. The tiles west of their memory are mirrored, and every memory turns
# its pin edge to its tile. The in-flight memories face the two spine
# channels, the matched-filter memory west and the iterate memory east.
set TILE_INSTANCE u_tile_%d
set TILE_MEMORY_INSTANCE u_tile_mem_%d.u_macro
set SPINE_MEMORIES {u_mf_mem.u_macro u_iter_mem.u_macro}
set SPINE_ORIENTATIONS {R0 MY}
set MACRO_ORIENTATIONS {
  u_tile_0 R0 u_tile_1 MY u_tile_2 R0 u_tile_3 MY
  u_tile_4 R0 u_tile_5 MY u_tile_6 R0 u_tile_7 MY
  u_tile_8 R0 u_tile_9 MY u_tile_10 R0 u_tile_11 MY
  u_tile_mem_0.* MY u_tile_mem_1.* R0 u_tile_mem_2.* MY u_tile_mem_3.* R0
  u_tile_mem_4.* MY u_tile_mem_5.* R0 u_tile_mem_6.* MY u_tile_mem_7.* R0
  u_tile_mem_8.* MY u_tile_mem_9.* R0 u_tile_mem_10.* MY u_tile_mem_11.* R0
  u_mf_mem.* R0 u_iter_mem.* MY
}

# pins
# A pair of patterns takes its ports in turn, so bit i of a link input stands
# beside bit i of the matching output. Each group is spread over the span of
# the unit behind it; the west edge keeps to the band.
set PIN_LAYER(west) M4
set PIN_LAYER(south) M5
set PINS(south) {sample_* estimate_* {reduce_in_* reduce_out_*} {return_in_* return_out_*} symbol_*}
set PINS(west) {s_axi_* clk axi_clk rst_n axi_rst_n scan_en {scan_in* scan_out*}}
set PIN_SPANS {
  south {sample_* estimate_*} u_sequencer
  south {{reduce_in_* reduce_out_*} {return_in_* return_out_*}} u_chain
  south symbol_* u_update
  west {s_axi_* clk axi_clk rst_n axi_rst_n scan_en {scan_in* scan_out*}} band
}

# units
# Each unit is held in a span of the band, given as shares of the core width
# from the west.
set UNITS {
  u_regs 0.00 0.02
  u_sequencer 0.02 0.17
  u_chain 0.17 0.49
  u_update 0.49 1.00
}
set UNIT_GAP 4.32

# rooms and spine
# The broadcast register and the first reset stage stand in the two rooms at
# the centre of the array, and each tile's reset copy in the other rooms.
# The stall register is fixed where the west spine channel crosses the
# channel between the first and second rows, halfway between the pins of the
# lowest and highest tiles.
set BROADCAST_CELLS {u_sequencer.bcast_data* u_sequencer.bcast_ctrl* core_reset_center_n*}
set ROOM_CELLS {tile_reset_n*}
set STALL_REGISTER u_sequencer.stall

# power
# The tiles' M5 supply pins and the memories' M4 pins join the M5 and M6
# straps that pass over them. Only the M7 straps reach the die edge, so the
# supply pins are on M7 alone. The M6 to M7 vias are spaced for the deck's
# V6 rule.
set PDN_PIN_LAYER M7
set PDN_RAILS {M1 M2}
set PDN_RAIL_WIDTH 0.018
set PDN_STRAPS {
  {M5 0.12 0.072 5.4 0.3 {}}
  {M6 0.288 0.096 5.4 0.513 {}}
  {M7 0.544 0.096 10.8 1.0}
}
set PDN_CONNECTS {{M1 M2} {M2 M5} {M5 M6} {M6 M7 -cut_pitch {0.34 0.08}}}
set PDN_MACRO_GRIDS {
  tiles aeq_tile 0.0 {} {{M5 M6}}
  memories fakeram_.* 0.5 {} {{M4 M5}}
}

# placement
# Every port gets a buffer of its own.
set PLACE_DENSITY 0.65
set BUFFER_PORTS 1
set SLVT_MAX_PCT 30
set SLVT_SWAP_MARGIN 15

# reports
# The top's share of each cycle that crosses a tile's edge, in ps.
set REPORT_SCRIPT flow/top_paths.tcl
set ROW(stall) 250
set ROW(broadcast) 330
set ROW(result) 330
set ROW(read) 320
set ROW(command) 300

# scan
# Chains 0 to 23 run inside the tiles; 24 to 28 take the top's core
# registers and 29 its AXI registers.
set SCAN_CHAINS(clk) {
  {scan_in[24] scan_out[24]} {scan_in[25] scan_out[25]} {scan_in[26] scan_out[26]}
  {scan_in[27] scan_out[27]} {scan_in[28] scan_out[28]}
}
set SCAN_CHAINS(axi_clk) {{scan_in[29] scan_out[29]}}
set SCAN_MAX_LENGTH 6000

# floorplan targets after placement
set CHECK_UTILIZATION {55 75}
