// Aletheia-EQ node: reset synchronizers, the register file, the sequencer,
// the chain interface, the iterate update and twelve tiles with their memories.
// The tiles and their memories are listed one by one so that the instance
// names are the ones the floorplan places.
module aeq_top
  import aeq_pkg::*;
(
  input  logic                       clk,
  input  logic                       axi_clk,
  input  logic                       rst_n,
  input  logic                       axi_rst_n,
  input  logic                       scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out,

  input  logic                       sample_valid,
  output logic                       sample_ready,
  input  logic                       sample_last,
  input  logic [STREAM_W-1:0]        sample_data,
  input  logic                       estimate_valid,
  output logic                       estimate_ready,
  input  logic [STREAM_W-1:0]        estimate_data,
  output logic                       symbol_valid,
  input  logic                       symbol_ready,
  output logic                       symbol_last,
  output logic [STREAM_W-1:0]        symbol_data,

  input  logic                       reduce_in_valid,
  input  logic                       reduce_in_first,
  input  logic [LINK_W-1:0]          reduce_in_data,
  output logic                       reduce_in_credit,
  output logic                       reduce_out_valid,
  output logic                       reduce_out_first,
  output logic [LINK_W-1:0]          reduce_out_data,
  input  logic                       reduce_out_credit,
  input  logic                       return_in_valid,
  input  logic                       return_in_first,
  input  logic [LINK_W-1:0]          return_in_data,
  output logic                       return_in_credit,
  output logic                       return_out_valid,
  output logic                       return_out_first,
  output logic [LINK_W-1:0]          return_out_data,
  input  logic                       return_out_credit,

  input  logic                       s_axi_awvalid,
  output logic                       s_axi_awready,
  input  logic [11:0]                s_axi_awaddr,
  input  logic                       s_axi_wvalid,
  output logic                       s_axi_wready,
  input  logic [31:0]                s_axi_wdata,
  input  logic [3:0]                 s_axi_wstrb,
  output logic                       s_axi_bvalid,
  input  logic                       s_axi_bready,
  output logic [1:0]                 s_axi_bresp,
  input  logic                       s_axi_arvalid,
  output logic                       s_axi_arready,
  input  logic [11:0]                s_axi_araddr,
  output logic                       s_axi_rvalid,
  input  logic                       s_axi_rready,
  output logic [31:0]                s_axi_rdata,
  output logic [1:0]                 s_axi_rresp
);

  localparam int TILE_CHAINS_TOTAL = USERS * TILE_SCAN_CHAINS;

  // reset synchronizers
  logic core_reset_sync_n;
  logic axi_reset_sync_n;

  aeq_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .rst_sync_n (core_reset_sync_n)
  );

  aeq_reset_sync u_axi_reset_sync (
    .clk        (axi_clk),
    .rst_pin_n  (axi_rst_n),
    .rst_sync_n (axi_reset_sync_n)
  );

  // One register stage carries the AXI reset to the register file, because the
  // synchronizer's output falls between edges, and registers that load it
  // directly could take the reset on different edges. The stage falls on the
  // first axi_clk edge after axi_rst_n falls (the second if the pin falls just
  // before that edge) and rises on the third edge after the pin rises.
  logic axi_unit_reset_n;

  always_ff @(posedge axi_clk) begin
    axi_unit_reset_n <= axi_reset_sync_n;
  end

  // Two register stages carry the core reset to the units. Their reset inputs
  // fall on the second clk edge after rst_n falls and rise on the fourth edge
  // after the pin rises. The first stage can sit at the centre of the array and
  // the second is copied for each tile and for the top's units, so every branch
  // is a short net. The copies are equal registers that synthesis must keep.
  logic             core_reset_center_n;
  logic             unit_reset_n;
  logic [USERS-1:0] tile_reset_n;

  always_ff @(posedge clk) begin
    core_reset_center_n <= core_reset_sync_n;
    unit_reset_n <= core_reset_center_n;
    tile_reset_n <= {USERS{core_reset_center_n}};
  end

  // scan chains of the top, stitched by the flow
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[TOP_SCAN_CHAINS-1:TILE_CHAINS_TOTAL];
  assign scan_out[TOP_SCAN_CHAINS-1:TILE_CHAINS_TOTAL] = '0;

  // register file
  role_t      cfg_role;
  logic [2:0] cfg_depth;
  logic [4:0] cfg_bundles;
  logic       start;
  logic       running;
  logic       credits_sent;
  logic       burst_done;
  logic       stall;
  logic       symbol_sent;
  logic       reduce_overflow;
  logic       reduce_misframe;
  logic       return_overflow;
  logic       return_misframe;
  logic       sample_framing;

  // port readiness in reset
  // The ready and credit outputs are gated with the units' reset, so they
  // fall in the cycle in which the reset reaches the logic behind them rather
  // than one cycle later, when the registers that drive them are cleared.
  logic sequencer_sample_ready;
  logic sequencer_estimate_ready;
  logic chain_reduce_in_credit;
  logic chain_return_in_credit;

  assign sample_ready = sequencer_sample_ready & unit_reset_n;
  assign estimate_ready = sequencer_estimate_ready & unit_reset_n;
  assign reduce_in_credit = chain_reduce_in_credit & unit_reset_n;
  assign return_in_credit = chain_return_in_credit & unit_reset_n;

  aeq_regs u_regs (
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_unit_reset_n),
    .clk             (clk),
    .rst_n           (unit_reset_n),
    .scan_en         (scan_en),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .cfg_role        (cfg_role),
    .cfg_depth       (cfg_depth),
    .cfg_bundles     (cfg_bundles),
    .start           (start),
    .running         (running),
    .credits_sent    (credits_sent),
    .burst_done      (burst_done),
    .stall           (stall),
    .symbol_sent     (symbol_sent),
    .reduce_overflow (reduce_overflow),
    .reduce_misframe (reduce_misframe),
    .return_overflow (return_overflow),
    .return_misframe (return_misframe),
    .sample_framing  (sample_framing)
  );

  // sequencer
  logic [BCAST_W-1:0] bcast_data;
  bcast_ctrl_t        bcast_ctrl;
  logic               stall_copy;
  logic [BCAST_W-1:0] bcast_data_copy;
  bcast_ctrl_t        bcast_ctrl_copy;
  logic               local_push;
  logic               local_kind;
  logic               local_first;
  logic               local_freed;
  logic               desc_push;
  descriptor_t        desc;
  logic [2:0]         xk_done;
  logic               symbol_freed;

  logic               mf_en;
  logic               mf_we;
  logic [7:0]         mf_addr;
  logic [127:0]       mf_wdata;
  logic [127:0]       mf_rdata;
  logic               it_en;
  logic               it_we;
  logic [7:0]         it_addr;
  logic [127:0]       it_wdata;
  logic [127:0]       it_rdata;

  logic               upd_mf_en;
  logic               upd_mf_we;
  logic [7:0]         upd_mf_addr;
  logic [127:0]       upd_mf_wdata;
  logic               upd_mf_grant;
  logic               upd_it_en;
  logic               upd_it_we;
  logic [7:0]         upd_it_addr;
  logic [127:0]       upd_it_wdata;
  logic               upd_it_grant;

  aeq_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (unit_reset_n),
    .scan_en        (scan_en),
    .cfg_role       (cfg_role),
    .cfg_depth      (cfg_depth),
    .cfg_bundles    (cfg_bundles),
    .start          (start),
    .running        (running),
    .burst_done     (burst_done),
    .sample_valid   (sample_valid),
    .sample_ready   (sequencer_sample_ready),
    .sample_last    (sample_last),
    .sample_data    (sample_data),
    .estimate_valid (estimate_valid),
    .estimate_ready (sequencer_estimate_ready),
    .estimate_data  (estimate_data),
    .sample_framing (sample_framing),
    .stall          (stall),
    .bcast_data     (bcast_data),
    .bcast_ctrl     (bcast_ctrl),
    .stall_copy      (stall_copy),
    .bcast_data_copy (bcast_data_copy),
    .bcast_ctrl_copy (bcast_ctrl_copy),
    .local_push     (local_push),
    .local_kind     (local_kind),
    .local_first    (local_first),
    .local_freed    (local_freed),
    .desc_push      (desc_push),
    .desc           (desc),
    .xk_done        (xk_done),
    .symbol_freed   (symbol_freed),
    .mf_en          (mf_en),
    .mf_we          (mf_we),
    .mf_addr        (mf_addr),
    .mf_wdata       (mf_wdata),
    .mf_rdata       (mf_rdata),
    .it_en          (it_en),
    .it_we          (it_we),
    .it_addr        (it_addr),
    .it_wdata       (it_wdata),
    .it_rdata       (it_rdata),
    .upd_mf_en      (upd_mf_en),
    .upd_mf_we      (upd_mf_we),
    .upd_mf_addr    (upd_mf_addr),
    .upd_mf_wdata   (upd_mf_wdata),
    .upd_mf_grant   (upd_mf_grant),
    .upd_it_en      (upd_it_en),
    .upd_it_we      (upd_it_we),
    .upd_it_addr    (upd_it_addr),
    .upd_it_wdata   (upd_it_wdata),
    .upd_it_grant   (upd_it_grant)
  );

  // in-flight memories
  aeq_sram_256x128 u_mf_mem (
    .clk   (clk),
    .en    (mf_en),
    .we    (mf_we),
    .addr  (mf_addr),
    .wdata (mf_wdata),
    .rdata (mf_rdata)
  );

  aeq_sram_256x128 u_iter_mem (
    .clk   (clk),
    .en    (it_en),
    .we    (it_we),
    .addr  (it_addr),
    .wdata (it_wdata),
    .rdata (it_rdata)
  );

  // chain interface
  logic [USERS-1:0]          result_valid;
  logic [USERS*RESULT_W-1:0] result_data;
  logic                      total_valid;
  logic                      total_first;
  logic [LINK_W-1:0]         total_data;
  logic                      total_ready;

  aeq_chain u_chain (
    .clk               (clk),
    .rst_n             (unit_reset_n),
    .scan_en           (scan_en),
    .start             (start),
    .cfg_role          (cfg_role),
    .reduce_in_valid   (reduce_in_valid),
    .reduce_in_first   (reduce_in_first),
    .reduce_in_data    (reduce_in_data),
    .reduce_in_credit  (chain_reduce_in_credit),
    .reduce_out_valid  (reduce_out_valid),
    .reduce_out_first  (reduce_out_first),
    .reduce_out_data   (reduce_out_data),
    .reduce_out_credit (reduce_out_credit),
    .return_in_valid   (return_in_valid),
    .return_in_first   (return_in_first),
    .return_in_data    (return_in_data),
    .return_in_credit  (chain_return_in_credit),
    .return_out_valid  (return_out_valid),
    .return_out_first  (return_out_first),
    .return_out_data   (return_out_data),
    .return_out_credit (return_out_credit),
    .stall             (stall),
    .result_valid      (result_valid),
    .result_data       (result_data),
    .local_push        (local_push),
    .local_kind        (local_kind),
    .local_first       (local_first),
    .local_freed       (local_freed),
    .total_valid       (total_valid),
    .total_first       (total_first),
    .total_data        (total_data),
    .total_ready       (total_ready),
    .reduce_overflow   (reduce_overflow),
    .reduce_misframe   (reduce_misframe),
    .return_overflow   (return_overflow),
    .credits_sent      (credits_sent)
  );

  // iterate update
  aeq_update u_update (
    .clk             (clk),
    .rst_n           (unit_reset_n),
    .scan_en         (scan_en),
    .desc_push       (desc_push),
    .desc            (desc),
    .total_valid     (total_valid),
    .total_first     (total_first),
    .total_data      (total_data),
    .total_ready     (total_ready),
    .xk_done         (xk_done),
    .symbol_freed    (symbol_freed),
    .symbol_sent     (symbol_sent),
    .upd_mf_en       (upd_mf_en),
    .upd_mf_we       (upd_mf_we),
    .upd_mf_addr     (upd_mf_addr),
    .upd_mf_wdata    (upd_mf_wdata),
    .upd_mf_grant    (upd_mf_grant),
    .mf_rdata        (mf_rdata),
    .upd_it_en       (upd_it_en),
    .upd_it_we       (upd_it_we),
    .upd_it_addr     (upd_it_addr),
    .upd_it_wdata    (upd_it_wdata),
    .upd_it_grant    (upd_it_grant),
    .it_rdata        (it_rdata),
    .symbol_valid    (symbol_valid),
    .symbol_ready    (symbol_ready),
    .symbol_last     (symbol_last),
    .symbol_data     (symbol_data),
    .return_misframe (return_misframe)
  );

  // tiles and their memories
  // Tiles 2, 3, 6, 7, 10 and 11 stand east of the spine and take the copies
  // of the stall and broadcast registers.
  logic        tile_mem_en    [USERS];
  logic        tile_mem_we    [USERS];
  logic [7:0]  tile_mem_addr  [USERS];
  logic [63:0] tile_mem_wdata [USERS];
  logic [63:0] tile_mem_rdata [USERS];

  aeq_tile u_tile_0 (
    .clk          (clk),
    .rst_n        (tile_reset_n[0]),
    .stall        (stall),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0]),
    .bcast_user   (4'd0),
    .bcast_data   (bcast_data),
    .bcast_ctrl   (bcast_ctrl),
    .mem_en       (tile_mem_en[0]),
    .mem_we       (tile_mem_we[0]),
    .mem_addr     (tile_mem_addr[0]),
    .mem_wdata    (tile_mem_wdata[0]),
    .mem_rdata    (tile_mem_rdata[0]),
    .result_valid (result_valid[0]),
    .result_data  (result_data[39:0])
  );

  aeq_sram_256x64 u_tile_mem_0 (
    .clk   (clk),
    .en    (tile_mem_en[0]),
    .we    (tile_mem_we[0]),
    .addr  (tile_mem_addr[0]),
    .wdata (tile_mem_wdata[0]),
    .rdata (tile_mem_rdata[0])
  );

  aeq_tile u_tile_1 (
    .clk          (clk),
    .rst_n        (tile_reset_n[1]),
    .stall        (stall),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2]),
    .bcast_user   (4'd1),
    .bcast_data   (bcast_data),
    .bcast_ctrl   (bcast_ctrl),
    .mem_en       (tile_mem_en[1]),
    .mem_we       (tile_mem_we[1]),
    .mem_addr     (tile_mem_addr[1]),
    .mem_wdata    (tile_mem_wdata[1]),
    .mem_rdata    (tile_mem_rdata[1]),
    .result_valid (result_valid[1]),
    .result_data  (result_data[79:40])
  );

  aeq_sram_256x64 u_tile_mem_1 (
    .clk   (clk),
    .en    (tile_mem_en[1]),
    .we    (tile_mem_we[1]),
    .addr  (tile_mem_addr[1]),
    .wdata (tile_mem_wdata[1]),
    .rdata (tile_mem_rdata[1])
  );

  aeq_tile u_tile_2 (
    .clk          (clk),
    .rst_n        (tile_reset_n[2]),
    .stall        (stall_copy),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4]),
    .bcast_user   (4'd2),
    .bcast_data   (bcast_data_copy),
    .bcast_ctrl   (bcast_ctrl_copy),
    .mem_en       (tile_mem_en[2]),
    .mem_we       (tile_mem_we[2]),
    .mem_addr     (tile_mem_addr[2]),
    .mem_wdata    (tile_mem_wdata[2]),
    .mem_rdata    (tile_mem_rdata[2]),
    .result_valid (result_valid[2]),
    .result_data  (result_data[119:80])
  );

  aeq_sram_256x64 u_tile_mem_2 (
    .clk   (clk),
    .en    (tile_mem_en[2]),
    .we    (tile_mem_we[2]),
    .addr  (tile_mem_addr[2]),
    .wdata (tile_mem_wdata[2]),
    .rdata (tile_mem_rdata[2])
  );

  aeq_tile u_tile_3 (
    .clk          (clk),
    .rst_n        (tile_reset_n[3]),
    .stall        (stall_copy),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6]),
    .bcast_user   (4'd3),
    .bcast_data   (bcast_data_copy),
    .bcast_ctrl   (bcast_ctrl_copy),
    .mem_en       (tile_mem_en[3]),
    .mem_we       (tile_mem_we[3]),
    .mem_addr     (tile_mem_addr[3]),
    .mem_wdata    (tile_mem_wdata[3]),
    .mem_rdata    (tile_mem_rdata[3]),
    .result_valid (result_valid[3]),
    .result_data  (result_data[159:120])
  );

  aeq_sram_256x64 u_tile_mem_3 (
    .clk   (clk),
    .en    (tile_mem_en[3]),
    .we    (tile_mem_we[3]),
    .addr  (tile_mem_addr[3]),
    .wdata (tile_mem_wdata[3]),
    .rdata (tile_mem_rdata[3])
  );

  aeq_tile u_tile_4 (
    .clk          (clk),
    .rst_n        (tile_reset_n[4]),
    .stall        (stall),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9:8]),
    .scan_out     (scan_out[9:8]),
    .bcast_user   (4'd4),
    .bcast_data   (bcast_data),
    .bcast_ctrl   (bcast_ctrl),
    .mem_en       (tile_mem_en[4]),
    .mem_we       (tile_mem_we[4]),
    .mem_addr     (tile_mem_addr[4]),
    .mem_wdata    (tile_mem_wdata[4]),
    .mem_rdata    (tile_mem_rdata[4]),
    .result_valid (result_valid[4]),
    .result_data  (result_data[199:160])
  );

  aeq_sram_256x64 u_tile_mem_4 (
    .clk   (clk),
    .en    (tile_mem_en[4]),
    .we    (tile_mem_we[4]),
    .addr  (tile_mem_addr[4]),
    .wdata (tile_mem_wdata[4]),
    .rdata (tile_mem_rdata[4])
  );

  aeq_tile u_tile_5 (
    .clk          (clk),
    .rst_n        (tile_reset_n[5]),
    .stall        (stall),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:10]),
    .scan_out     (scan_out[11:10]),
    .bcast_user   (4'd5),
    .bcast_data   (bcast_data),
    .bcast_ctrl   (bcast_ctrl),
    .mem_en       (tile_mem_en[5]),
    .mem_we       (tile_mem_we[5]),
    .mem_addr     (tile_mem_addr[5]),
    .mem_wdata    (tile_mem_wdata[5]),
    .mem_rdata    (tile_mem_rdata[5]),
    .result_valid (result_valid[5]),
    .result_data  (result_data[239:200])
  );

  aeq_sram_256x64 u_tile_mem_5 (
    .clk   (clk),
    .en    (tile_mem_en[5]),
    .we    (tile_mem_we[5]),
    .addr  (tile_mem_addr[5]),
    .wdata (tile_mem_wdata[5]),
    .rdata (tile_mem_rdata[5])
  );

  aeq_tile u_tile_6 (
    .clk          (clk),
    .rst_n        (tile_reset_n[6]),
    .stall        (stall_copy),
    .scan_en      (scan_en),
    .scan_in      (scan_in[13:12]),
    .scan_out     (scan_out[13:12]),
    .bcast_user   (4'd6),
    .bcast_data   (bcast_data_copy),
    .bcast_ctrl   (bcast_ctrl_copy),
    .mem_en       (tile_mem_en[6]),
    .mem_we       (tile_mem_we[6]),
    .mem_addr     (tile_mem_addr[6]),
    .mem_wdata    (tile_mem_wdata[6]),
    .mem_rdata    (tile_mem_rdata[6]),
    .result_valid (result_valid[6]),
    .result_data  (result_data[279:240])
  );

  aeq_sram_256x64 u_tile_mem_6 (
    .clk   (clk),
    .en    (tile_mem_en[6]),
    .we    (tile_mem_we[6]),
    .addr  (tile_mem_addr[6]),
    .wdata (tile_mem_wdata[6]),
    .rdata (tile_mem_rdata[6])
  );

  aeq_tile u_tile_7 (
    .clk          (clk),
    .rst_n        (tile_reset_n[7]),
    .stall        (stall_copy),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:14]),
    .scan_out     (scan_out[15:14]),
    .bcast_user   (4'd7),
    .bcast_data   (bcast_data_copy),
    .bcast_ctrl   (bcast_ctrl_copy),
    .mem_en       (tile_mem_en[7]),
    .mem_we       (tile_mem_we[7]),
    .mem_addr     (tile_mem_addr[7]),
    .mem_wdata    (tile_mem_wdata[7]),
    .mem_rdata    (tile_mem_rdata[7]),
    .result_valid (result_valid[7]),
    .result_data  (result_data[319:280])
  );

  aeq_sram_256x64 u_tile_mem_7 (
    .clk   (clk),
    .en    (tile_mem_en[7]),
    .we    (tile_mem_we[7]),
    .addr  (tile_mem_addr[7]),
    .wdata (tile_mem_wdata[7]),
    .rdata (tile_mem_rdata[7])
  );

  aeq_tile u_tile_8 (
    .clk          (clk),
    .rst_n        (tile_reset_n[8]),
    .stall        (stall),
    .scan_en      (scan_en),
    .scan_in      (scan_in[17:16]),
    .scan_out     (scan_out[17:16]),
    .bcast_user   (4'd8),
    .bcast_data   (bcast_data),
    .bcast_ctrl   (bcast_ctrl),
    .mem_en       (tile_mem_en[8]),
    .mem_we       (tile_mem_we[8]),
    .mem_addr     (tile_mem_addr[8]),
    .mem_wdata    (tile_mem_wdata[8]),
    .mem_rdata    (tile_mem_rdata[8]),
    .result_valid (result_valid[8]),
    .result_data  (result_data[359:320])
  );

  aeq_sram_256x64 u_tile_mem_8 (
    .clk   (clk),
    .en    (tile_mem_en[8]),
    .we    (tile_mem_we[8]),
    .addr  (tile_mem_addr[8]),
    .wdata (tile_mem_wdata[8]),
    .rdata (tile_mem_rdata[8])
  );

  aeq_tile u_tile_9 (
    .clk          (clk),
    .rst_n        (tile_reset_n[9]),
    .stall        (stall),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:18]),
    .scan_out     (scan_out[19:18]),
    .bcast_user   (4'd9),
    .bcast_data   (bcast_data),
    .bcast_ctrl   (bcast_ctrl),
    .mem_en       (tile_mem_en[9]),
    .mem_we       (tile_mem_we[9]),
    .mem_addr     (tile_mem_addr[9]),
    .mem_wdata    (tile_mem_wdata[9]),
    .mem_rdata    (tile_mem_rdata[9]),
    .result_valid (result_valid[9]),
    .result_data  (result_data[399:360])
  );

  aeq_sram_256x64 u_tile_mem_9 (
    .clk   (clk),
    .en    (tile_mem_en[9]),
    .we    (tile_mem_we[9]),
    .addr  (tile_mem_addr[9]),
    .wdata (tile_mem_wdata[9]),
    .rdata (tile_mem_rdata[9])
  );

  aeq_tile u_tile_10 (
    .clk          (clk),
    .rst_n        (tile_reset_n[10]),
    .stall        (stall_copy),
    .scan_en      (scan_en),
    .scan_in      (scan_in[21:20]),
    .scan_out     (scan_out[21:20]),
    .bcast_user   (4'd10),
    .bcast_data   (bcast_data_copy),
    .bcast_ctrl   (bcast_ctrl_copy),
    .mem_en       (tile_mem_en[10]),
    .mem_we       (tile_mem_we[10]),
    .mem_addr     (tile_mem_addr[10]),
    .mem_wdata    (tile_mem_wdata[10]),
    .mem_rdata    (tile_mem_rdata[10]),
    .result_valid (result_valid[10]),
    .result_data  (result_data[439:400])
  );

  aeq_sram_256x64 u_tile_mem_10 (
    .clk   (clk),
    .en    (tile_mem_en[10]),
    .we    (tile_mem_we[10]),
    .addr  (tile_mem_addr[10]),
    .wdata (tile_mem_wdata[10]),
    .rdata (tile_mem_rdata[10])
  );

  aeq_tile u_tile_11 (
    .clk          (clk),
    .rst_n        (tile_reset_n[11]),
    .stall        (stall_copy),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:22]),
    .scan_out     (scan_out[23:22]),
    .bcast_user   (4'd11),
    .bcast_data   (bcast_data_copy),
    .bcast_ctrl   (bcast_ctrl_copy),
    .mem_en       (tile_mem_en[11]),
    .mem_we       (tile_mem_we[11]),
    .mem_addr     (tile_mem_addr[11]),
    .mem_wdata    (tile_mem_wdata[11]),
    .mem_rdata    (tile_mem_rdata[11]),
    .result_valid (result_valid[11]),
    .result_data  (result_data[479:440])
  );

  aeq_sram_256x64 u_tile_mem_11 (
    .clk   (clk),
    .en    (tile_mem_en[11]),
    .we    (tile_mem_we[11]),
    .addr  (tile_mem_addr[11]),
    .wdata (tile_mem_wdata[11]),
    .rdata (tile_mem_rdata[11])
  );

endmodule
