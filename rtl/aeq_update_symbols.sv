// Symbol buffer of SYMBOL_GROUPS groups with a registered output stage
module aeq_update_symbols
  import aeq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                push,
  input  logic                push_last,
  input  logic [STREAM_W-1:0] push_data,

  output logic                symbol_valid,
  input  logic                symbol_ready,
  output logic                symbol_last,
  output logic [STREAM_W-1:0] symbol_data,

  output logic                symbol_sent,
  output logic                symbol_freed
);

  localparam int DEPTH = SYMBOL_GROUPS * MESSAGE_BEATS;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int GROUP_BEAT_W = $clog2(MESSAGE_BEATS);

  logic [STREAM_W:0]       beat_mem [DEPTH];
  logic [INDEX_W-1:0]      write_index;
  logic [INDEX_W-1:0]      read_index;
  logic [COUNT_W-1:0]      count;
  logic [COUNT_W-1:0]      count_pushed;
  logic                    pending;
  logic                    load;
  logic                    leave;
  logic [GROUP_BEAT_W-1:0] group_beat;
  logic [STREAM_W:0]       head_beat;

  // symbol_ready arrives late from its pin, so the next count and pending
  // flag are formed from registers and symbol_ready only picks between them.
  assign load = pending && (!symbol_valid || symbol_ready);
  assign leave = symbol_valid && symbol_ready;
  assign count_pushed = count + COUNT_W'(push);

  // storage
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic              beat_clk;
    logic [STREAM_W:0] stored;

    aeq_clock_gate u_gate_beat (
      .clk         (clk),
      .enable      (push && write_index == INDEX_W'(entry)),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      stored <= {push_last, push_data};
    end

    assign beat_mem[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      pending <= 1'b0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX_W'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (load) begin
        read_index <= (read_index == INDEX_W'(DEPTH - 1)) ? '0 : read_index + 1'b1;
        count <= count_pushed - 1'b1;
        pending <= count_pushed != COUNT_W'(1);
      end else begin
        count <= count_pushed;
        pending <= count_pushed != '0;
      end
    end
  end

  // The buffer is not a power of two deep, so the head is selected in full
  // to keep the unused indices out of the netlist.
  always_comb begin
    head_beat = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_index == INDEX_W'(entry)) begin
        head_beat = beat_mem[entry];
      end
    end
  end

  // output stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
      symbol_last <= 1'b0;
    end else if (load) begin
      symbol_valid <= 1'b1;
      symbol_last <= head_beat[STREAM_W];
    end else if (symbol_ready) begin
      symbol_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      symbol_data <= head_beat[STREAM_W-1:0];
    end
  end

  // room and subcarrier pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_beat <= '0;
      symbol_sent <= 1'b0;
      symbol_freed <= 1'b0;
    end else begin
      symbol_sent <= leave && group_beat[1:0] == 2'd3;
      symbol_freed <= leave && group_beat == GROUP_BEAT_W'(MESSAGE_BEATS - 1);
      if (leave) begin
        group_beat <= (group_beat == GROUP_BEAT_W'(MESSAGE_BEATS - 1)) ? '0 : group_beat + 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // The sequencer reserves a group's room before it issues the group's GX2
  // step, so the beats held here never exceed the buffer.
  // The checks start once a reset has been seen, because before it the
  // state is whatever power-up left.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push && count == COUNT_W'(DEPTH)))
        else $error("symbol buffer overflow");
      assert (32'(count) + 32'(symbol_valid) <= DEPTH)
        else $error("symbol buffer holds more than its reserved room");
    end
  end
`endif

endmodule
