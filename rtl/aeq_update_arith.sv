// Iterate arithmetic of one user, five register stages from operands to result
module aeq_update_arith
  import aeq_pkg::*;
(
  input  logic                   clk,
  input  logic [2*SUM_W-1:0]     total,
  input  logic [RECIP_W-1:0]     mantissa,
  input  logic [RECIP_EXP_W-1:0] exponent,
  input  logic [33:0]            operand,
  input  logic                   matched_filter,
  output logic [31:0]            result
);

  localparam int LOW_W = 6;
  localparam int MIDDLE_W = 5;
  localparam int PARTIAL_PRODUCT_W = SUM_W + LOW_W + 1;
  localparam int PRODUCT_W = SUM_W + RECIP_W;
  localparam int SCALED_W = 19;
  localparam int DIFFERENCE_W = SCALED_W + 1;

  logic [RECIP_EXP_W-1:0] exponent_0;
  logic [RECIP_EXP_W-1:0] exponent_1;
  logic [RECIP_EXP_W-1:0] exponent_2;
  logic [PRODUCT_W-1:0]   round_bit;
  logic                   matched_filter_0;
  logic                   matched_filter_1;
  logic                   matched_filter_2;
  logic                   matched_filter_3;

  always_ff @(posedge clk) begin
    exponent_0 <= exponent;
    matched_filter_0 <= matched_filter;
  end

  // Half an output step is decoded a stage ahead of the sum that adds it, so
  // every row of that sum comes straight from a register.
  always_ff @(posedge clk) begin
    round_bit <= PRODUCT_W'(1) << ({1'b0, exponent_0} + 6'(RECIP_BIAS - 1));
    exponent_1 <= exponent_0;
    exponent_2 <= exponent_1;
    matched_filter_1 <= matched_filter_0;
    matched_filter_2 <= matched_filter_1;
    matched_filter_3 <= matched_filter_2;
  end

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [SUM_W-1:0]             total_0;
    logic [RECIP_W-1:0]                  mantissa_0;
    logic signed [16:0]                  operand_0;
    logic signed [16:0]                  operand_1;
    logic signed [16:0]                  operand_2;
    logic signed [16:0]                  operand_3;
    logic signed [PARTIAL_PRODUCT_W-1:0] low_product;
    logic signed [PARTIAL_PRODUCT_W-1:0] middle_product;
    logic signed [PARTIAL_PRODUCT_W-1:0] high_product;
    logic signed [PRODUCT_W-1:0]         rounded;
    logic signed [PRODUCT_W-1:0]         shifted;
    logic signed [SCALED_W-1:0]          scaled;
    logic signed [DIFFERENCE_W-1:0]      difference;
    logic signed [DIFFERENCE_W-1:0]      unclamped;
    logic [5:0]                          shift;
    logic [15:0]                         clamped;

    // input registers
    // Each part registers its own copy of the mantissa with its total, with
    // no logic behind them, so the wire from the update's issue registers has
    // a cycle of its own and each multiplier can be placed as one cluster.
    always_ff @(posedge clk) begin
      total_0 <= total[SUM_W*part +: SUM_W];
      mantissa_0 <= mantissa;
      operand_0 <= operand[17*part +: 17];
    end

    // split multiply
    // Three short products here and their sum in the next stage balance the
    // two stages better than two halves would.
    always_ff @(posedge clk) begin
      low_product <= total_0 * $signed({1'b0, mantissa_0[LOW_W-1:0]});
      middle_product <= total_0 * $signed({1'b0, mantissa_0[LOW_W+MIDDLE_W-1:LOW_W]});
      high_product <= total_0 * $signed({1'b0, mantissa_0[RECIP_W-1:LOW_W+MIDDLE_W]});
      operand_1 <= operand_0;
    end

    // product plus half an output step
    always_ff @(posedge clk) begin
      rounded <= PRODUCT_W'(low_product)
               + (PRODUCT_W'(middle_product) <<< LOW_W)
               + (PRODUCT_W'(high_product) <<< (LOW_W + MIDDLE_W))
               + round_bit;
      operand_2 <= operand_1;
    end

    // scale, then clamp to 19 bits
    // A product beyond 19 bits saturates the result whatever the operand, so
    // we clamp it here to keep the final adder short.
    assign shift = {1'b0, exponent_2} + 6'(RECIP_BIAS);
    assign shifted = rounded >>> shift;

    always_ff @(posedge clk) begin
      if (shifted[PRODUCT_W-1:SCALED_W-1] == {(PRODUCT_W - SCALED_W + 1){shifted[PRODUCT_W-1]}}) begin
        scaled <= shifted[SCALED_W-1:0];
      end else if (shifted[PRODUCT_W-1]) begin
        scaled <= {1'b1, {(SCALED_W - 1){1'b0}}};
      end else begin
        scaled <= {1'b0, {(SCALED_W - 1){1'b1}}};
      end
      operand_3 <= operand_2;
    end

    // subtract and clamp to 16 bits
    assign difference = DIFFERENCE_W'(operand_3) - DIFFERENCE_W'(scaled);
    assign unclamped = matched_filter_3 ? DIFFERENCE_W'(scaled) : difference;

    always_ff @(posedge clk) begin
      if (unclamped[DIFFERENCE_W-1:15] == {(DIFFERENCE_W - 15){unclamped[DIFFERENCE_W-1]}}) begin
        clamped <= unclamped[15:0];
      end else if (unclamped[DIFFERENCE_W-1]) begin
        clamped <= 16'h8000;
      end else begin
        clamped <= 16'h7fff;
      end
    end
  end

  assign result = {g_part[1].clamped, g_part[0].clamped};

endmodule
