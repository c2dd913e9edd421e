// Reciprocal unit: six restoring dividers, one diagonal beat at a time
// Each beat becomes one iterate-memory word. A beat waits in the pending
// register while the dividers work on the one before it, so the update can
// move past the diagonal message at once.
module aeq_update_recip
  import aeq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              beat_push,
  output logic              beat_ready,
  input  logic [LINK_W-1:0] beat_data,
  input  logic              beat_half,
  input  logic [4:0]        beat_bundle,

  output logic              word_valid,
  input  logic              word_taken,
  output logic [7:0]        word_addr,
  output logic [127:0]      word_data,
  output logic              word_last,
  output logic [4:0]        word_bundle
);

  localparam int BEAT_USERS = USERS / DIAG_BEATS;
  localparam int DIVISOR_W = SUM_W - 1;
  localparam int REMAINDER_W = SUM_W;
  localparam int RECIP_FIELD_W = RECIP_W + RECIP_EXP_W;
  localparam int STEP_W = $clog2(RECIP_W);

  typedef enum logic [1:0] {
    IDLE,
    DIVIDE,
    WRITE
  } state_t;

  state_t                   state;
  logic [STEP_W-1:0]        step;
  logic                     pending_valid;
  logic [LINK_W-1:0]        pending_data;
  logic                     pending_half;
  logic [4:0]               pending_bundle;
  logic                     half;
  logic [4:0]               bundle;
  logic                     start;

  logic [DIVISOR_W-1:0]     divisor [BEAT_USERS];
  logic [REMAINDER_W-1:0]   remainder [BEAT_USERS];
  logic [RECIP_W-1:0]       quotient [BEAT_USERS];
  logic [RECIP_EXP_W-1:0]   exponent [BEAT_USERS];
  logic [RECIP_FIELD_W-1:0] field [BEAT_USERS];

  assign beat_ready = !pending_valid;
  assign start = state == IDLE && pending_valid;

  // beat waiting for the dividers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (beat_push) begin
      pending_valid <= 1'b1;
    end else if (start) begin
      pending_valid <= 1'b0;
    end
  end

  logic pending_clk;

  aeq_clock_gate u_gate_pending (
    .clk         (clk),
    .enable      (beat_push),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_data <= beat_data;
    pending_half <= beat_half;
    pending_bundle <= beat_bundle;
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DIVIDE;
            step <= '0;
          end
        end
        DIVIDE: begin
          step <= step + 1'b1;
          if (step == STEP_W'(RECIP_W - 1)) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          if (word_taken) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      half <= pending_half;
      bundle <= pending_bundle;
    end
  end

  // divider clock gate
  logic divide_clk;

  aeq_clock_gate u_gate_divide (
    .clk         (clk),
    .enable      (start || state == DIVIDE),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  // dividers
  // The dividend is 2^(e+15), so the first partial remainder is the one-hot
  // 2^e and no normalizing shift is needed.
  for (genvar user = 0; user < BEAT_USERS; user++) begin : g_divider
    logic signed [SUM_W-1:0]  diagonal;
    logic [DIVISOR_W-1:0]     clamped;
    logic [RECIP_EXP_W-1:0]   leading_one;
    logic [REMAINDER_W:0]     difference;

    assign diagonal = pending_data[SUM_W*user +: SUM_W];
    assign clamped = (diagonal > 0) ? diagonal[DIVISOR_W-1:0] : DIVISOR_W'(1);

    always_comb begin
      leading_one = '0;
      for (int bit_index = 0; bit_index < DIVISOR_W; bit_index++) begin
        if (clamped[bit_index]) begin
          leading_one = RECIP_EXP_W'(bit_index);
        end
      end
    end

    assign difference = {1'b0, remainder[user]} - {2'b00, divisor[user]};

    always_ff @(posedge divide_clk) begin
      if (start) begin
        divisor[user] <= clamped;
        exponent[user] <= leading_one;
        remainder[user] <= REMAINDER_W'(1) << leading_one;
        quotient[user] <= '0;
      end else if (!difference[REMAINDER_W]) begin
        remainder[user] <= {difference[REMAINDER_W-2:0], 1'b0};
        quotient[user] <= {quotient[user][RECIP_W-2:0], 1'b1};
      end else begin
        remainder[user] <= {remainder[user][REMAINDER_W-2:0], 1'b0};
        quotient[user] <= {quotient[user][RECIP_W-2:0], 1'b0};
      end
    end

    assign field[user] = {exponent[user], quotient[user]};
  end

  always_comb begin
    word_data = '0;
    for (int user = 0; user < BEAT_USERS; user++) begin
      word_data[RECIP_FIELD_W*user +: RECIP_FIELD_W] = field[user];
    end
  end

  assign word_valid = state == WRITE;
  assign word_addr = 8'(ITER_RECIP_BASE + 2 * int'(bundle)) + 8'(half);
  assign word_last = half;
  assign word_bundle = bundle;

endmodule
