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
set SPINE_GAP 1.08
set MACRO_HALO 0.5
set SHORT_ROW 14.0
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set TAPCELL_DISTANCE 25

# macros
# Tile i stands in row i / 4 and column i % 4, both counted from the south
# west. The tiles west of their memory are mirrored, and every memory turns
# its pin edge to its tile. The in-flight memories face the two spine
# channels, the matched-filter memory west and the iterate memory east, with
# SPINE_GAP between them, because the iterate memory's lowest pin lies at
# its corner and the router could not reach it beside the other macro.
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
# the unit behind it, the symbols over the part of the update's span where
# its symbol buffer stands; the west edge keeps to the band.
set PIN_LAYER(west) M4
set PIN_LAYER(south) M5
set PINS(south) {{reduce_in_* reduce_out_*} {return_in_* return_out_*} sample_* estimate_* symbol_*}
set PINS(west) {s_axi_* clk axi_clk rst_n axi_rst_n scan_en {scan_in* scan_out*}}
set PIN_SPANS {
  south {sample_* estimate_*} u_sequencer
  south {{reduce_in_* reduce_out_*} {return_in_* return_out_*}} u_chain
  south symbol_* {0.58 0.80}
  west {s_axi_* clk axi_clk rst_n axi_rst_n scan_en {scan_in* scan_out*}} band
}

# units
# Each unit is held in a span of the band, given as shares of the core width
# from the west. The sequencer stands under the spine, below the pins of the
# in-flight memories that it drives for itself and for the update.
set UNITS {
  u_regs 0.00 0.02
  u_chain 0.02 0.40
  u_sequencer 0.40 0.54
  u_update 0.54 1.00
}
set UNIT_GAP 4.32

# rooms and spine
# The rooms under the spine-side memories of tiles 1, 2, 5 and 6 hold the
# operand stage, which reads the in-flight memories, with the broadcast
# registers and the first reset stage. Each side of the spine has its own
# stall register and broadcast copy. The stall registers are fixed where the
# spine channels cross the channel between the first and second rows,
# halfway between the pins of the lowest and highest tiles, and each tile's
# reset copy under the tile's reset pin.
set BROADCAST_ROOMS {1 2 5 6}
set BROADCAST_CELLS {
  u_sequencer/bcast_* u_sequencer/operand_* u_sequencer/lane_word* u_sequencer/pick_*
  u_sequencer/load_* u_sequencer/g_lane* u_sequencer/u_gate_operand* core_reset_center_n*
}
set STALL_REGISTERS {west u_sequencer/stall east u_sequencer/stall_copy}
set TILE_RESET_REGISTER {tile_reset_n[%d]}

# trees
# The stall, each reset copy and each bit of the broadcast reach the tiles
# through a root cell beside the register and one buffer for the pair column
# on the register's side of the spine, on M6 and M7. With one register for
# both sides, the trunk to the far pair column put 356.8 ps of the
# broadcast's 330 and 255.9 of the stall's 250 on the first global route of
# three lanes. Their registers take the drive of two. A wide rule
# on the trees serves nothing here, because the platform allows only 32 and
# 160 nm on M6 and M7, and the router wrote the twice-wide wires at the
# least width.
set TREE_REGISTER_DRIVE 2
set TREE_ROOT_BUFFER BUFx16f_ASAP7_75t_SL
set TREE_ROOT_INVERTER INVx13_ASAP7_75t_SL
set TREE_LOCAL_BUFFER BUFx4f_ASAP7_75t_SL
set TREE_LOCAL_INVERTER INVx4_ASAP7_75t_SL
set TREE_BUFFER BUFx16f_ASAP7_75t_SL
set TREE_LAYERS M6-M7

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
# Every port gets a buffer of its own. The regions hold the units and rooms
# in global placement only, and let go of their cells before repair, which
# could otherwise put its buffers only between them.
set PLACE_SCRIPT flow/top_place.tcl
set PLACE_DENSITY 0.65
set BUFFER_PORTS 1
# Setup repair may take a port's buffer out; the stages then put one back.
set PORT_BUFFER BUFx3_ASAP7_75t_SL
set SLVT_MAX_PCT 30
set SLVT_SWAP_MARGIN 15

# reports
# The budget rows take the top's shares from the constraints.
set REPORT_SCRIPT flow/top_paths.tcl

# scan
# Chains 0 to 23 run inside the tiles; 24 to 28 take the top's core
# registers and 29 its AXI registers.
set SCAN_CHAINS(clk) {
  {scan_in[24] scan_out[24]} {scan_in[25] scan_out[25]} {scan_in[26] scan_out[26]}
  {scan_in[27] scan_out[27]} {scan_in[28] scan_out[28]}
}
set SCAN_CHAINS(axi_clk) {{scan_in[29] scan_out[29]}}
set SCAN_MAX_LENGTH 7000

# clock tree
# The builder takes the top's registers and clock gates alone, of SLVT
# buffers like the tiles' trees and the feeds, so that the three scale
# alike from SS to FF. Behind the clock gates it built 9 to 11 levels: of
# LVT buffers they took 395 to 413 ps, of SLVT 302 to 326. The leaves aim at
# a slew of 45 ps at SS, which took 200 buffers off the 1,577 that the
# libraries' own aim of 33 ps gave. The skew bound is the 30 ps within
# which the registers on port paths must stay of the mean. The memories'
# clock pins come off the clock while the tree is built, because the
# builder would put the fourteen macros on a tree of their own, clocked
# well before the registers around them, and join it after.
set CTS_BUFFERS {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set CTS_ROOT_BUFFER BUFx12f_ASAP7_75t_SL
set CTS_WIRE_LAYERS {M5 M6}
set CTS_MAX_SKEW 30
set CTS_MAX_SLEW 45
set CTS_LATE_SINKS {u_iter_mem.u_macro/clk 0 u_mf_mem.u_macro/clk 0}
set CTS_LATE_BUFFER BUFx6f_ASAP7_75t_L

# clock plan
# The tiles' clock pins are fed by a tree of our own (flow/clock_plan.tcl)
# of SLVT buffers, the fastest, because the far tiles' registers set the
# latency of the whole block. Left on the builder's tree, they hung on
# unbuffered feeds of up to 408 um, and the registers were balanced to them
# at 505 ps. Each tile's registers are aimed at the top's mean by the
# tile's view, whose clock arcs carry the late derate like the top's own
# tree, so the view is taken as it stands. The register tree is padded at
# its root with buffers like its own to meet the tiles.
set CTS_PLANNED_SINKS {u_tile_[0-9]*/clk view}
set CTS_VIEW_DERATE 1.0
set CLOCK_PLAN_BUFFER BUFx12f_ASAP7_75t_SL
set CLOCK_PLAN_SIZES {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set CLOCK_PLAN_PAD BUFx12f_ASAP7_75t_SL
set CLOCK_PLAN_PAD_MAX 8

# Each tile memory takes its clock from the net of its own tile's clock
# pin, through one buffer beside it, so that it leads the tile's registers
# by about the tile's own insertion delay less that buffer. Its commands and
# read data pass only between it and its tile, and the macros want 45 ps of
# hold, which the lead gives them. Hung on the register tree with a lead
# of 120 ps from the mean instead, their arrivals after routing strayed from
# 28 ps late to 160 ps early, and the stall's path through the tile into the
# earliest missed setup. The other two memories meet the registers' mean.
set CTS_PAIRED_SINKS {}
for {set index 0} {$index < $TILE_ROWS * 4} {incr index} {
  lappend CTS_PAIRED_SINKS u_tile_mem_$index.u_macro/clk [format $TILE_INSTANCE $index]/clk
}

# axi_clk comes from a pin of its own, so its small tree is lengthened at
# the root by a trunk of the register tree's root buffers, 60 um apart,
# until its registers meet those of clk on average. A chain of small
# buffers at the pin met clk at SS and came 14 to 25 ps early at FF.
set CTS_FOLLOW {axi_clk clk}
set CTS_FOLLOW_BUFFER BUFx12f_ASAP7_75t_SL
set CTS_FOLLOW_SPACING 60
set CTS_FOLLOW_MAX 40

# repair after the tree, in ps
# Hold repair may take the platform's delay cells, which its list of cells
# not to use bars with all the small ones; other repairs may not. The inputs of the streams and
# links change at the mean clock arrival, and at FF an input register's
# late clock against the reference register's early one wants about 30 ps
# of padding a bit: three of the smallest buffers, or one delay cell.
set SETUP_MARGIN 10
set HOLD_MARGIN 5
set HOLD_DELAY_CELLS {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# routing
# The tile's adjustments left the channel between the first two rows, where
# the trees' trunks pass under tile 5's pins, a track or two short, so the
# top takes less off every layer and nothing off M6 and M7.
set GRT_ADJUSTMENTS {M2 0.3 M3 0.2 M4 0.1 M5 0.1 M6 0 M7 0}
set DETAIL_ROUTE_LAYERS {M2 M7}

# ECO on the routed top, in ps
# The finish stage repairs to 5 ps of setup and hold: with none, its last
# routing left hold at -4.8 ps at FF on the symbol inputs and the result
# bound at -6.7 ps in a trial on the first release layout.
set ECO_SETUP_MARGIN 5
set ECO_HOLD_MARGIN 5
# Up to three more rounds pad hold and repair setup on the routed repair,
# while setup stays under 4 ps or hold under 2 ps.
set ECO_FINAL_ROUNDS 3
set ECO_FINAL_SETUP 4
set ECO_FINAL_HOLD 2
# On the layout of 7d410f4 sign-off's clock reached the top's registers at
# 529.7 ps on average at SS, against 522.3 ps by the flow's extraction, and
# read setup 7.5 ps lower than the flow on the paths from symbol_ready. On
# the next layout flat timing read the output estimate_ready 37.6 ps lower
# than the flow (-25.9 against +11.7 ps), because its ports' reference, a
# tile register, shares only the root's first two levels with the top's
# registers (14.0 ps of clock pessimism removed against 59.7 ps). That
# reference moves output hold as much as output setup (25.9 ps below the
# flow on release 1.2, 34.1 on 460b7b4), so both take 30 ps. Input setup
# stands for sign-off's later reference, 7.2 ps on release 1.2, and takes
# 10 ps.
set FINISH_PORT_MARGINS {input_setup 10 input_hold 0 output_setup 30 output_hold 30}
set HOLD_RECOVERY_MARGIN 10
set ECO_SINK_TOLERANCE 5
set ECO_SINK_DELAY_BUFFER BUFx4_ASAP7_75t_SL
set ECO_SINK_DELAY_MAX 2
# Hold buffers on paths that miss setup in the finish stage come out, and
# the ends that then miss hold get up to HOLD_END_LIMIT of these at their
# own data pins (flow/hold_ends.tcl), each the slowest of these cells that
# setup allows.
set HOLD_END_CELL {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
set HOLD_END_LIMIT 6

# finish
# The memories have no layout of their own, so their cells stay empty in the
# GDS; the tiles' come from the tile's own GDS.
set FILL_CELLS {DECAPx10_* DECAPx6_* DECAPx4_* DECAPx2_* DECAPx1_* FILLER_* FILLERxp5_*}
set GDS_ALLOW_EMPTY {fakeram_*}

# picture
# The picture shows the macros, the pins and the routed clock. Power, fill
# and the signal wires are left out, because at a size that suits a
# document they cover everything else.
set PICTURE_RESOLUTION 0.4
set PICTURE_CONTROLS {
  Nets/Power false Nets/Ground false Nets/Signal false
  {Instances/Physical/Fill cell} false Misc/Regions false
}

# floorplan targets after placement
set CHECK_UTILIZATION {55 75}
