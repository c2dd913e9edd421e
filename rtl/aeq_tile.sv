// Tile of one user. Each broadcast word is registered at the input, sends its
// memory command to the tile memory and waits for the A word it reads, so that
// every lane can multiply A by its own B into its data or Gram accumulator.
// Finished sums go to the result port, lane 0 first, or into the Gram staging
// row that a later write stores. While stall is high every register holds and
// the memory repeats the previous command, which reads the owed A word again.
module aeq_tile #(
  parameter int LANES = aeq_pkg::LANES
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 stall,
  input  logic                                 scan_en,
  input  logic [aeq_pkg::TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [aeq_pkg::TILE_SCAN_CHAINS-1:0] scan_out,
  input  logic [3:0]                           bcast_user,
  input  logic [32*LANES-1:0]                  bcast_data,
  input  logic [aeq_pkg::BCAST_CTRL_W-1:0]     bcast_ctrl,
  output logic                                 mem_en,
  output logic                                 mem_we,
  output logic [7:0]                           mem_addr,
  output logic [63:0]                          mem_wdata,
  input  logic [63:0]                          mem_rdata,
  output logic                                 result_valid,
  output logic [aeq_pkg::RESULT_W-1:0]         result_data
);

  localparam int ENTRIES = aeq_pkg::USERS;
  localparam int GRAM_WORDS = aeq_pkg::USERS / 2;

  // scan chains are stitched after placement
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = '0;

  // clock gates
  // Only the pipe gate sees stall. The gates of registers that load on a
  // condition hang below it, so stall drives one gate here and one a lane.
  logic pipe_clk;
  logic operand_clk;
  logic diag_clk;
  logic previous_read;
  logic capture;
  logic diag_write;
  logic [ENTRIES-1:0] entry_write;
  aeq_pkg::bcast_ctrl_t ctrl_q;

  aeq_clock_gate u_gate_pipe (
    .clk         (clk),
    .enable      (!stall),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  aeq_clock_gate u_gate_operand (
    .clk         (pipe_clk),
    .enable      (previous_read),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  aeq_clock_gate u_gate_diag (
    .clk         (pipe_clk),
    .enable      (diag_write),
    .test_enable (scan_en),
    .gated_clk   (diag_clk)
  );

  // broadcast input
  logic [32*LANES-1:0] bcast_data_q;

  always_ff @(posedge pipe_clk) begin
    bcast_data_q <= bcast_data;
    ctrl_q <= aeq_pkg::bcast_ctrl_t'(bcast_ctrl);
    if (!rst_n) begin
      ctrl_q.op_valid <= 1'b0;
      ctrl_q.mem_en <= 1'b0;
      ctrl_q.est_valid <= 1'b0;
      ctrl_q.diag_emit <= 1'b0;
    end
  end

  // estimate staging
  logic [3:0]  own_group;
  logic [3:0]  own_lane;
  logic [31:0] estimate_q [2];

  assign own_group = bcast_user / 4'(LANES);
  assign own_lane = bcast_user % 4'(LANES);
  assign capture = ctrl_q.est_valid && ctrl_q.est_group == own_group;

  for (genvar h = 0; h < 2; h++) begin : g_estimate
    logic        estimate_clk;
    logic [31:0] half_q;

    aeq_clock_gate u_gate_estimate (
      .clk         (pipe_clk),
      .enable      (capture && ctrl_q.est_half == 1'(h)),
      .test_enable (scan_en),
      .gated_clk   (estimate_clk)
    );

    always_ff @(posedge estimate_clk) begin
      half_q <= bcast_data_q[32*own_lane +: 32];
    end

    assign estimate_q[h] = half_q;
  end

  // Gram staging word for a write
  logic [31:0] entry_q [ENTRIES];
  logic [63:0] gram_word;

  always_comb begin
    gram_word = '0;
    for (int w = 0; w < GRAM_WORDS; w++) begin
      gram_word |= {64{ctrl_q.gram_v == 4'(w)}} & {entry_q[2*w+1], entry_q[2*w]};
    end
  end

  // memory command
  typedef struct packed {
    logic        en;
    logic        we;
    logic [7:0]  addr;
    logic [63:0] wdata;
  } command_t;

  command_t command_q;
  command_t command_previous_q;
  command_t command_pins;

  always_ff @(posedge pipe_clk) begin
    command_q.en <= ctrl_q.mem_en;
    command_q.we <= ctrl_q.mem_we;
    command_q.addr <= ctrl_q.mem_addr;
    command_q.wdata <= ctrl_q.mem_sel ? gram_word : {estimate_q[1], estimate_q[0]};
    command_previous_q <= command_q;
    if (!rst_n) begin
      command_q.en <= 1'b0;
      command_previous_q.en <= 1'b0;
    end
  end

  // While stalled the macro repeats the command it ran before the stall, so in
  // the last stall cycle it reads again the word the A word register still owes.
  assign command_pins = stall ? command_previous_q : command_q;
  assign mem_en = command_pins.en;
  assign mem_we = command_pins.we;
  assign mem_addr = command_pins.addr;
  assign mem_wdata = command_pins.wdata;

  // A word
  // The held copy is the command the macro ran in the cycle before, stalled or
  // not, so it tells whether mem_rdata carries a read.
  logic [63:0] a_word_q;

  assign previous_read = command_previous_q.en && !command_previous_q.we;

  always_ff @(posedge operand_clk) begin
    a_word_q <= mem_rdata;
  end

  // op control, stage s holds the op of the word registered s words earlier
  logic [5:1] accumulate_data_q;
  logic [5:1] accumulate_gram_q;
  logic [7:1] last_data_q;
  logic [7:1] last_gram_q;
  logic [7:1] diag_emit_q;
  logic [5:1] first_q;
  logic [3:1] conjugate_q;
  logic [3:1] half_q;
  logic [6:1] shift_ten_q;
  logic [3:0] gram_v_q [7:1];
  logic       op_last;

  assign op_last = ctrl_q.op_valid && ctrl_q.op_last;

  always_ff @(posedge pipe_clk) begin
    accumulate_data_q <= {accumulate_data_q[4:1], ctrl_q.op_valid && !ctrl_q.op_gram};
    accumulate_gram_q <= {accumulate_gram_q[4:1], ctrl_q.op_valid && ctrl_q.op_gram};
    last_data_q <= {last_data_q[6:1], op_last && ctrl_q.op_kind != aeq_pkg::KIND_GRAM};
    last_gram_q <= {last_gram_q[6:1], op_last && ctrl_q.op_kind == aeq_pkg::KIND_GRAM};
    diag_emit_q <= {diag_emit_q[6:1], ctrl_q.diag_emit};
    first_q <= {first_q[4:1], ctrl_q.op_first};
    conjugate_q <= {conjugate_q[2:1], ctrl_q.op_conj};
    half_q <= {half_q[2:1], ctrl_q.op_half};
    shift_ten_q <= {shift_ten_q[5:1], ctrl_q.op_kind == aeq_pkg::KIND_GX};
    gram_v_q[1] <= ctrl_q.gram_v;
    for (int s = 2; s <= 7; s++) begin
      gram_v_q[s] <= gram_v_q[s-1];
    end
    if (!rst_n) begin
      accumulate_data_q <= '0;
      accumulate_gram_q <= '0;
      last_data_q <= '0;
      last_gram_q <= '0;
      diag_emit_q <= '0;
    end
  end

  // lanes
  logic [31:0] a_operand;
  logic [33:0] lane_data [LANES];
  logic [31:0] lane_gram [LANES];
  logic [16:0] lane_diag [LANES];

  assign a_operand = half_q[3] ? a_word_q[63:32] : a_word_q[31:0];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    aeq_lane u_lane (
      .clk               (clk),
      .stall             (stall),
      .scan_en           (scan_en),
      .broadcast_operand (bcast_data_q[32*l +: 32]),
      .common_operand    (a_operand),
      .conjugate         (conjugate_q[3]),
      .round_mf          (last_data_q[3] && !shift_ten_q[3]),
      .round_gx          (last_data_q[3] && shift_ten_q[3]),
      .round_gram        (last_gram_q[3]),
      .first             (first_q[5]),
      .accumulate_data   (accumulate_data_q[5]),
      .accumulate_gram   (accumulate_gram_q[5]),
      .shift_ten         (shift_ten_q[6]),
      .data_result       (lane_data[l]),
      .gram_entry        (lane_gram[l]),
      .diag_partial      (lane_diag[l])
    );
  end

  // Gram staging entries and diagonal
  logic [4:0]  lane_entry [LANES];
  logic [16:0] diag_next;
  logic [16:0] diag_q;

  always_comb begin
    diag_write = 1'b0;
    diag_next = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_entry[l] = 5'(gram_v_q[7]) + 5'(l);
      if (lane_entry[l] == 5'(bcast_user)) begin
        diag_write = last_gram_q[7];
        diag_next = lane_diag[l];
      end
    end
  end

  always_ff @(posedge diag_clk) begin
    diag_q <= diag_next;
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_clk;
    logic [31:0] entry_next;
    logic [31:0] value_q;

    always_comb begin
      entry_write[e] = 1'b0;
      entry_next = '0;
      for (int l = 0; l < LANES; l++) begin
        if (lane_entry[l] == 5'(e)) begin
          entry_write[e] = last_gram_q[7];
          entry_next = lane_gram[l];
        end
      end
    end

    aeq_clock_gate u_gate_entry (
      .clk         (pipe_clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_q <= entry_next;
    end

    assign entry_q[e] = value_q;
  end

  // result port
  // Lane 0 goes straight to the port, later lanes wait in hold registers.
  logic [33:0] port_next;
  logic [33:0] result_q;
  logic        result_valid_q;
  logic        pending;

  if (LANES > 1) begin : g_hold
    logic        hold_clk;
    logic [33:0] hold_q [LANES-1:1];
    logic [LANES-1:1] pending_q;

    aeq_clock_gate u_gate_hold (
      .clk         (pipe_clk),
      .enable      (last_data_q[7]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      for (int l = 1; l < LANES; l++) begin
        hold_q[l] <= lane_data[l];
      end
    end

    always_ff @(posedge pipe_clk) begin
      pending_q[1] <= last_data_q[7];
      for (int l = 2; l < LANES; l++) begin
        pending_q[l] <= pending_q[l-1];
      end
      if (!rst_n) begin
        pending_q <= '0;
      end
    end

    always_comb begin
      port_next = ({34{last_data_q[7]}} & lane_data[0]) | ({34{diag_emit_q[7]}} & {17'b0, diag_q});
      for (int l = 1; l < LANES; l++) begin
        port_next |= {34{pending_q[l]}} & hold_q[l];
      end
    end

    assign pending = |pending_q;
  end else begin : g_single
    assign port_next = ({34{last_data_q[7]}} & lane_data[0]) | ({34{diag_emit_q[7]}} & {17'b0, diag_q});
    assign pending = 1'b0;
  end

  always_ff @(posedge pipe_clk) begin
    result_q <= port_next;
    result_valid_q <= last_data_q[7] || diag_emit_q[7] || pending;
    if (!rst_n) begin
      result_valid_q <= 1'b0;
    end
  end

  assign result_valid = result_valid_q;
  assign result_data = {{3{result_q[33]}}, result_q[33:17], {3{result_q[16]}}, result_q[16:0]};

endmodule
