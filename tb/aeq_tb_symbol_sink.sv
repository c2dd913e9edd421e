// Symbol stream sink: backpressure, beat checks and output timing
module aeq_tb_symbol_sink
  import aeq_tb_pkg::*;
(
  input  logic        clk,
  input  int          cycle,
  input  logic        rst_n,
  input  logic        valid,
  output logic        ready,
  input  logic        last,
  input  logic [95:0] data
);

  logic [96:0] expected [STREAM_BEATS_MAX];
  int subcarrier_cycle [STREAM_BEATS_MAX / 4];

  // knobs set by the test
  int seed;
  bit seeded;
  int total;
  bit enable;
  int ready_percent;
  int hold_every;
  int hold_cycles;

  // progress
  int received;
  int hold_left;
  int holds;
  logic held_valid;
  logic [96:0] held_beat;

  initial begin
    seed = 1;
    seeded = 1'b0;
    ready = 1'b0;
    total = 0;
    enable = 1'b0;
    ready_percent = 100;
    hold_every = 0;
    hold_cycles = 0;
    received = 0;
    hold_left = 0;
    holds = 0;
    held_valid = 1'b0;
    held_beat = '0;
  end

  task automatic load(input string path, input int count);
    $readmemh(path, expected, 0, count - 1);
    total = count;
    for (int i = 0; i < count; i++) begin
      if ($isunknown(expected[i])) fail($sformatf("symbols: beat %0d of %s is not a hex word", i, path));
    end
  endtask

  task automatic arm();
    received = 0;
    hold_left = 0;
    holds = 0;
    enable = 1'b1;
  endtask

  task automatic abort();
    enable = 1'b0;
    held_valid = 1'b0;
  endtask

  always @(posedge clk) begin
    // each process draws from its own generator, seeded from +seed
    if (!seeded) begin
      void'($urandom(seed));
      seeded = 1'b1;
    end

    // a beat offered and not taken must stay as it is
    if (held_valid && rst_n === 1'b1) begin
      if (valid !== 1'b1 || {last, data} !== held_beat) begin
        fail($sformatf("symbols: beat %0d withdrawn or changed while ready was low (cycle %0d)", received, cycle));
      end
    end

    if (valid === 1'b1 && ready && rst_n === 1'b1) begin
      if (!enable) fail($sformatf("symbols: beat outside a burst (cycle %0d)", cycle));
      if (received >= total) fail($sformatf("symbols: beat %0d is beyond the %0d of the burst", received, total));
      if ({last, data} !== expected[received]) begin
        fail($sformatf("symbols: beat %0d is last=%b data=%h, expected last=%b data=%h (cycle %0d)",
                       received, last, data, expected[received][96], expected[received][95:0], cycle));
      end
      if (received % 4 == 0) subcarrier_cycle[received / 4] = cycle;
      received++;
      if (hold_every > 0 && received % hold_every == 0) begin
        hold_left = hold_cycles;
        holds++;
      end
    end else if (hold_left > 0) begin
      hold_left--;
    end

    held_valid = (valid === 1'b1) && !ready && enable;
    held_beat = {last, data};

    if (hold_left > 0) begin
      ready <= 1'b0;
    end else if (ready_percent >= 100) begin
      ready <= 1'b1;
    end else begin
      ready <= (int'($urandom_range(99, 0)) < ready_percent);
    end
  end

endmodule
