// One lane of a tile: a complex 16 x 16 multiply-accumulate. The lane's
// broadcast operand B is radix-4 Booth coded, and each part of the complex
// product is summed from its sixteen partial products in carry-save form over
// two stages, the second ending in a carry-propagate adder. The next stage adds
// the product into the data or the Gram accumulator. Every control arrives one
// word before the stage that uses it and is registered here, so that each lane
// drives only its own fan-out.
module aeq_lane (
  input  logic        clk,
  input  logic        stall,
  input  logic        scan_en,
  input  logic [31:0] broadcast_operand,
  input  logic [31:0] common_operand,
  input  logic        conjugate,
  input  logic        round_mf,
  input  logic        round_gx,
  input  logic        round_gram,
  input  logic        first,
  input  logic        accumulate_data,
  input  logic        accumulate_gram,
  input  logic        shift_ten,
  output logic [33:0] data_result,
  output logic [31:0] gram_entry,
  output logic [16:0] diag_partial
);

  // A part of one product reaches at most 2^31 (conj of -2^15 - j2^15 times
  // itself), which with its rounding fits 33 bits, and sixteen of them fit 37.
  // The product is formed modulo 2^33.
  localparam int PRODUCT_W = 33;
  localparam int SUM_W = 37;
  localparam int DIGITS = 8;
  localparam int ROWS = 2 * DIGITS + 3;

  // Each partial product row holds its sign bit inverted, which adds
  // 2^(16 + 2i) for row i. This constant takes that back for every row of both
  // products.
  localparam logic [PRODUCT_W-1:0] SIGN_FIX = PRODUCT_W'(-(64'd2 * 64'd21845 * 64'd65536));

  // Bits of the four carry-save words that can be nonzero. The row order below
  // fixes them, and every bit outside is zero for any operands.
  localparam int WORD_LOW [4] = '{0, 3, 7, 10};
  localparam int WORD_HIGH [4] = '{28, 23, 32, 32};

  // pipe clock gate
  logic pipe_clk;

  aeq_clock_gate u_gate_pipe (
    .clk         (clk),
    .enable      (!stall),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // operand B waits for the A word read
  logic [31:0] operand_b_q [3];

  always_ff @(posedge pipe_clk) begin
    operand_b_q[0] <= broadcast_operand;
    operand_b_q[1] <= operand_b_q[0];
    operand_b_q[2] <= operand_b_q[1];
  end

  // Booth digits of B
  // Digit i of a part comes as one (|d| = 1), two (|d| = 2) and the sign. The
  // cross terms ai bi and ai br take their sign from conj, which turns an
  // addition into a subtraction and back.
  logic [DIGITS-1:0] one [2];
  logic [DIGITS-1:0] two [2];
  logic [DIGITS-1:0] negative [2];
  logic [DIGITS-1:0] one_q [2];
  logic [DIGITS-1:0] two_q [2];
  logic [DIGITS-1:0] negative_q [2];
  logic [DIGITS-1:0] negative_cross_q [2];
  logic [31:0]       operand_a_q;
  logic [2:0]        round_q;

  for (genvar part = 0; part < 2; part++) begin : g_booth
    logic [16:0] bits;

    assign bits = {operand_b_q[2][16*part +: 16], 1'b0};

    for (genvar i = 0; i < DIGITS; i++) begin : g_digit
      assign one[part][i] = bits[2*i+1] ^ bits[2*i];
      assign two[part][i] = bits[2*i+2] ? !bits[2*i+1] && !bits[2*i] : bits[2*i+1] && bits[2*i];
      assign negative[part][i] = bits[2*i+2];
    end
  end

  always_ff @(posedge pipe_clk) begin
    one_q <= one;
    two_q <= two;
    negative_q <= negative;
    negative_cross_q[0] <= negative[1] ^ {DIGITS{!conjugate}};
    negative_cross_q[1] <= negative[0] ^ {DIGITS{conjugate}};
    operand_a_q <= common_operand;
    round_q <= {round_gram, round_mf, round_gx};
  end

  // carry-save product
  // The real part is ar br - ai bi and the imaginary part ar bi + ai br, with
  // the signs of the ai terms swapped under conj. Each part sums 16 rows, their
  // two rows of negation carries and one constant row, which also carries the
  // rounding of the last product of a sum.
  function automatic logic [PRODUCT_W-1:0] partial_row(
    input logic [15:0] multiplicand,
    input logic        digit_one,
    input logic        digit_two,
    input logic        digit_negative,
    input int          shift
  );
    logic [16:0] chosen;
    logic [16:0] row;
    chosen = ({17{digit_one}} & {multiplicand[15], multiplicand}) | ({17{digit_two}} & {multiplicand, 1'b0});
    row = chosen ^ {17{digit_negative}};
    return PRODUCT_W'({!row[16], row[15:0]}) << shift;
  endfunction

  function automatic logic [PRODUCT_W-1:0] negation_row(input logic [DIGITS-1:0] digit_negative);
    logic [PRODUCT_W-1:0] row;
    row = '0;
    for (int i = 0; i < DIGITS; i++) begin
      row[2*i] = digit_negative[i];
    end
    return row;
  endfunction

  function automatic logic [2*PRODUCT_W-1:0] compress(
    input logic [PRODUCT_W-1:0] a,
    input logic [PRODUCT_W-1:0] b,
    input logic [PRODUCT_W-1:0] c
  );
    logic [PRODUCT_W-1:0] sum;
    logic [PRODUCT_W-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [PRODUCT_W-1:0] product_q [2];

  for (genvar part = 0; part < 2; part++) begin : g_product
    localparam int CROSS = 1 - part;

    logic [PRODUCT_W-1:0] level0 [ROWS];
    logic [PRODUCT_W-1:0] level1 [13];
    logic [PRODUCT_W-1:0] level2 [9];
    logic [PRODUCT_W-1:0] level3 [6];
    logic [PRODUCT_W-1:0] level4 [4];
    logic [PRODUCT_W-1:0] word [4];
    logic [PRODUCT_W-1:0] level5 [3];
    logic [PRODUCT_W-1:0] level6 [2];

    // rows in pairs of equal weight, negation rows among the lowest
    assign level0[0] = negation_row(negative_q[part]);
    assign level0[3] = negation_row(negative_cross_q[part]);
    assign level0[ROWS-1] = SIGN_FIX | {21'b0, round_q, 9'b0};

    for (genvar i = 0; i < DIGITS; i++) begin : g_row
      localparam int SLOT = (i == 0) ? 1 : 2 * i + 2;

      assign level0[SLOT] = partial_row(operand_a_q[15:0], one_q[part][i], two_q[part][i], negative_q[part][i], 2 * i);
      assign level0[SLOT+1] = partial_row(operand_a_q[31:16], one_q[CROSS][i], two_q[CROSS][i], negative_cross_q[part][i], 2 * i);
    end

    // three rows to two, four levels in this stage
    for (genvar k = 0; k < 6; k++) begin : g_level1
      assign {level1[2*k+1], level1[2*k]} = compress(level0[3*k], level0[3*k+1], level0[3*k+2]);
    end
    assign level1[12] = level0[18];

    for (genvar k = 0; k < 4; k++) begin : g_level2
      assign {level2[2*k+1], level2[2*k]} = compress(level1[3*k], level1[3*k+1], level1[3*k+2]);
    end
    assign level2[8] = level1[12];

    for (genvar k = 0; k < 3; k++) begin : g_level3
      assign {level3[2*k+1], level3[2*k]} = compress(level2[3*k], level2[3*k+1], level2[3*k+2]);
    end

    for (genvar k = 0; k < 2; k++) begin : g_level4
      assign {level4[2*k+1], level4[2*k]} = compress(level3[3*k], level3[3*k+1], level3[3*k+2]);
    end

    // carry-save words, live bits only
    for (genvar w = 0; w < 4; w++) begin : g_word
      logic [WORD_HIGH[w]:WORD_LOW[w]] word_q;

      always_ff @(posedge pipe_clk) begin
        word_q <= level4[w][WORD_HIGH[w]:WORD_LOW[w]];
      end

      assign word[w] = PRODUCT_W'(word_q) << WORD_LOW[w];
    end

    // last two levels and the adder
    assign {level5[1], level5[0]} = compress(word[0], word[1], word[2]);
    assign level5[2] = word[3];
    assign {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);

    always_ff @(posedge pipe_clk) begin
      product_q[part] <= level6[0] + level6[1];
    end
  end

  // accumulate controls
  // The selects are kept once for each part to halve their fan-out.
  logic [1:0] select_data_q;
  logic [1:0] select_gram_q;
  logic       accumulate_data_q;
  logic       accumulate_gram_q;
  logic       shift_ten_q;

  always_ff @(posedge pipe_clk) begin
    select_data_q <= {2{accumulate_data && !first}};
    select_gram_q <= {2{accumulate_gram && !first}};
    accumulate_data_q <= accumulate_data;
    accumulate_gram_q <= accumulate_gram;
    shift_ten_q <= shift_ten;
  end

  // accumulator clock gates, below the pipe gate
  logic data_clk;
  logic gram_clk;

  aeq_clock_gate u_gate_data (
    .clk         (pipe_clk),
    .enable      (accumulate_data_q),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  aeq_clock_gate u_gate_gram (
    .clk         (pipe_clk),
    .enable      (accumulate_gram_q),
    .test_enable (scan_en),
    .gated_clk   (gram_clk)
  );

  // accumulate
  logic [SUM_W-1:0] data_q [2];
  logic [SUM_W-1:0] gram_q [2];
  logic [SUM_W-1:0] sum [2];

  for (genvar part = 0; part < 2; part++) begin : g_accumulate
    logic [SUM_W-1:0] base;

    assign base = ({SUM_W{select_data_q[part]}} & data_q[part]) | ({SUM_W{select_gram_q[part]}} & gram_q[part]);
    assign sum[part] = base + {{(SUM_W - PRODUCT_W){product_q[part][PRODUCT_W-1]}}, product_q[part]};
  end

  always_ff @(posedge data_clk) begin
    data_q <= sum;
  end

  always_ff @(posedge gram_clk) begin
    gram_q <= sum;
  end

  // narrowing
  // The last product of a sum brought its rounding (2^9 for GX, 2^10 for MF,
  // 2^11 for a Gram entry), so these narrow by a shift. The diagonal rounds at
  // 2^10 from the same Gram sum and takes one off when bit 10 is clear.
  function automatic logic [16:0] clamp17(input logic [27:0] value);
    if (value[27:16] == '0 || value[27:16] == '1) begin
      return value[16:0];
    end
    return value[27] ? 17'h10000 : 17'h0ffff;
  endfunction

  function automatic logic [15:0] clamp16(input logic [27:0] value);
    if (value[27:15] == '0 || value[27:15] == '1) begin
      return value[15:0];
    end
    return value[27] ? 16'h8000 : 16'h7fff;
  endfunction

  function automatic logic [16:0] narrow_data(input logic [SUM_W-1:10] value, input logic ten);
    logic [26:0] kept;
    kept = ten ? value[36:10] : {value[36], value[36:11]};
    return clamp17(28'($signed(kept)));
  endfunction

  function automatic logic [15:0] narrow_gram(input logic [SUM_W-1:12] value);
    return clamp16(28'($signed(value)));
  endfunction

  function automatic logic [16:0] narrow_diag(input logic [SUM_W-1:10] value);
    return clamp17(28'($signed(value[36:11])) - 28'(!value[10]));
  endfunction

  assign data_result[16:0] = narrow_data(data_q[0][SUM_W-1:10], shift_ten_q);
  assign data_result[33:17] = narrow_data(data_q[1][SUM_W-1:10], shift_ten_q);
  assign gram_entry[15:0] = narrow_gram(gram_q[0][SUM_W-1:12]);
  assign gram_entry[31:16] = narrow_gram(gram_q[1][SUM_W-1:12]);
  assign diag_partial = narrow_diag(gram_q[0][SUM_W-1:10]);

endmodule
