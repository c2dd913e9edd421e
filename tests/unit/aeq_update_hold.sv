// Hold checks of the update's gated registers, bound into the unit bench

// One register group: the value must not change after an edge at which its
// enable was low. Both are sampled at the falling edge, when the registers
// and the enable for the next edge have settled.
module aeq_update_hold_group #(
  parameter string NAME = "",
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic             enable,
  input logic [WIDTH-1:0] value
);

  logic             started = 1'b0;
  logic             enable_before;
  logic [WIDTH-1:0] value_before;
  longint           held = 0;
  longint           changed = 0;

  always @(negedge clk) begin
    if (started && enable_before === 1'b0) begin
      held++;
      if (value !== value_before) begin
        changed++;
        if (changed <= 3) begin
          $display("[%0t] hold: %s changed while its enable was low", $time, NAME);
        end
      end
    end
    started = 1'b1;
    enable_before = enable;
    value_before = value;
  end

  final begin
    $display("hold %s: %0d cycles held, %0d changed", NAME, held, changed);
  end

endmodule

// A register array with an enable for each entry
module aeq_update_hold_entries #(
  parameter string NAME = "",
  parameter int    ENTRIES = 1,
  parameter int    WIDTH = 1
) (
  input logic               clk,
  input logic [ENTRIES-1:0] enable,
  input logic [WIDTH-1:0]   value [ENTRIES]
);

  logic               started = 1'b0;
  logic [ENTRIES-1:0] enable_before;
  logic [WIDTH-1:0]   value_before [ENTRIES];
  longint             held = 0;
  longint             changed = 0;

  always @(negedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (started && enable_before[entry] === 1'b0) begin
        held++;
        if (value[entry] !== value_before[entry]) begin
          changed++;
          if (changed <= 3) begin
            $display("[%0t] hold: %s[%0d] changed while its enable was low", $time, NAME, entry);
          end
        end
      end
      value_before[entry] = value[entry];
    end
    started = 1'b1;
    enable_before = enable;
  end

  final begin
    $display("hold %s: %0d cycles held, %0d changed", NAME, held, changed);
  end

endmodule

// operand slots and reciprocal banks
// A slot is written a word of four users at a time and a bank half of six
// users at a time, so the users are packed into those groups first.
module aeq_update_hold_operands
  import aeq_pkg::*;
(
  input logic                 clk,
  input logic [3*LANES*3-1:0] enable,
  input logic [33:0]          value [3][LANES][USERS]
);

  logic [4*34-1:0] words [3*LANES*3];

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int place = 0; place < 3; place++) begin
          for (int user = 0; user < 4; user++) begin
            words[(slot * LANES + lane) * 3 + place][34*user +: 34] = value[slot][lane][4 * place + user];
          end
        end
      end
    end
  end

  aeq_update_hold_entries #(.NAME("operand slot words"), .ENTRIES(3 * LANES * 3), .WIDTH(4 * 34)) u_words (
    .clk    (clk),
    .enable (enable),
    .value  (words)
  );

endmodule

module aeq_update_hold_banks
  import aeq_pkg::*;
(
  input logic        clk,
  input logic [3:0]  enable,
  input logic [20:0] value [2][USERS]
);

  logic [6*21-1:0] halves [4];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int half = 0; half < 2; half++) begin
        for (int user = 0; user < 6; user++) begin
          halves[2 * bank + half][21*user +: 21] = value[bank][6 * half + user];
        end
      end
    end
  end

  aeq_update_hold_entries #(.NAME("reciprocal bank halves"), .ENTRIES(4), .WIDTH(6 * 21)) u_halves (
    .clk    (clk),
    .enable (enable),
    .value  (halves)
  );

endmodule

// update
bind aeq_update aeq_update_hold_entries #(.NAME("descriptor queue"), .ENTRIES(32), .WIDTH(14)) u_hold_desc (
  .clk    (clk),
  .enable (32'(desc_push) << desc_write_ptr[4:0]),
  .value  (desc_mem)
);

bind aeq_update aeq_update_hold_group #(.NAME("intake position"), .WIDTH($bits({intake_ptr, intake_lane, intake_beat}))) u_hold_intake (
  .clk    (clk),
  .enable (intake_take || !rst_n),
  .value  ({intake_ptr, intake_lane, intake_beat})
);

bind aeq_update aeq_update_hold_entries #(.NAME("return buffer"), .ENTRIES(2 * aeq_pkg::MESSAGE_BEATS), .WIDTH(120)) u_hold_return (
  .clk    (clk),
  .enable ((2 * aeq_pkg::MESSAGE_BEATS)'(intake_take) << return_write_index),
  .value  (return_mem)
);

bind aeq_update aeq_update_hold_group #(.NAME("matched-filter write data"), .WIDTH(128)) u_hold_filter_write (
  .clk    (clk),
  .enable (filter_load_write),
  .value  (upd_mf_wdata)
);

bind aeq_update aeq_update_hold_group #(.NAME("iterate write data"), .WIDTH(128)) u_hold_iterate_write (
  .clk    (clk),
  .enable (iterate_load_write || iterate_load_recip),
  .value  (upd_it_wdata)
);

bind aeq_update aeq_update_hold_group #(.NAME("matched-filter read word"), .WIDTH(128)) u_hold_filter_capture (
  .clk    (clk),
  .enable (filter_read_valid),
  .value  (filter_capture_data)
);

bind aeq_update aeq_update_hold_group #(.NAME("iterate read word"), .WIDTH(128)) u_hold_iterate_capture (
  .clk    (clk),
  .enable (iterate_read_valid),
  .value  (iterate_capture_data)
);

bind aeq_update aeq_update_hold_operands u_hold_operands (
  .clk    (clk),
  .enable (filter_place | iterate_place),
  .value  (operand_sum)
);

bind aeq_update aeq_update_hold_banks u_hold_banks (
  .clk    (clk),
  .enable ({4{iterate_place_recip}} & (4'b0001 << {iterate_capture_bank, iterate_capture_half})),
  .value  (bank_recip)
);

bind aeq_update aeq_update_hold_group #(.NAME("carry, high third"), .WIDTH(32)) u_hold_carry_high (
  .clk    (clk),
  .enable (done_valid && done_tag.beat == 2'd0),
  .value  (carry[95:64])
);

bind aeq_update aeq_update_hold_group #(.NAME("carry, middle third"), .WIDTH(32)) u_hold_carry_middle (
  .clk    (clk),
  .enable (done_valid && done_tag.beat <= 2'd1),
  .value  (carry[63:32])
);

bind aeq_update aeq_update_hold_group #(.NAME("carry, low third"), .WIDTH(32)) u_hold_carry_low (
  .clk    (clk),
  .enable (done_valid && done_tag.beat != 2'd3),
  .value  (carry[31:0])
);

bind aeq_update aeq_update_hold_entries #(.NAME("write queue"), .ENTRIES(6), .WIDTH(140)) u_hold_write (
  .clk    (clk),
  .enable (6'(write_push) << write_write_index),
  .value  (write_mem)
);

// reciprocal unit
bind aeq_update_recip aeq_update_hold_group #(.NAME("pending diagonal beat"), .WIDTH(126)) u_hold_pending (
  .clk    (clk),
  .enable (beat_push),
  .value  ({pending_data, pending_half, pending_bundle})
);

bind aeq_update_recip aeq_update_hold_entries #(.NAME("divisors"), .ENTRIES(6), .WIDTH(19)) u_hold_divisor (
  .clk    (clk),
  .enable ({6{start || state == DIVIDE}}),
  .value  (divisor)
);

bind aeq_update_recip aeq_update_hold_entries #(.NAME("exponents"), .ENTRIES(6), .WIDTH(5)) u_hold_exponent (
  .clk    (clk),
  .enable ({6{start || state == DIVIDE}}),
  .value  (exponent)
);

bind aeq_update_recip aeq_update_hold_entries #(.NAME("remainders"), .ENTRIES(6), .WIDTH(20)) u_hold_remainder (
  .clk    (clk),
  .enable ({6{start || state == DIVIDE}}),
  .value  (remainder)
);

bind aeq_update_recip aeq_update_hold_entries #(.NAME("quotients"), .ENTRIES(6), .WIDTH(16)) u_hold_quotient (
  .clk    (clk),
  .enable ({6{start || state == DIVIDE}}),
  .value  (quotient)
);

// symbol buffer
bind aeq_update_symbols aeq_update_hold_entries #(.NAME("symbol buffer"), .ENTRIES(DEPTH), .WIDTH(97)) u_hold_beat (
  .clk    (clk),
  .enable (DEPTH'(push) << write_index),
  .value  (beat_mem)
);
