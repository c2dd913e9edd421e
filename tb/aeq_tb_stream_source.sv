// Valid/ready source for the sample and estimate streams
module aeq_tb_stream_source
  import aeq_tb_pkg::*;
(
  input  logic        clk,
  input  int          cycle,
  output logic        valid,
  input  logic        ready,
  output logic        last,
  output logic [95:0] data
);

  logic [96:0] beats [STREAM_BEATS_MAX];

  // knobs set by the test
  int seed;
  bit seeded;
  string name;
  int total;
  bit enable;
  int gap_percent;
  int gap_max;
  int starve_every;
  int starve_cycles;
  int framing_index;
  int framing_phase;

  // progress
  int taken;
  int gap_left;
  int first_taken_cycle;
  int framing_taken_cycle;
  int starves;

  initial begin
    seed = 1;
    seeded = 1'b0;
    valid = 1'b0;
    last = 1'b0;
    data = '0;
    name = "stream";
    total = 0;
    enable = 1'b0;
    gap_percent = 0;
    gap_max = 0;
    starve_every = 0;
    starve_cycles = 0;
    framing_index = -1;
    framing_phase = -1;
    taken = 0;
    gap_left = 0;
    first_taken_cycle = -1;
    framing_taken_cycle = -1;
    starves = 0;
  end

  task automatic load(input string path, input int count);
    $readmemh(path, beats, 0, count - 1);
    total = count;
    for (int i = 0; i < count; i++) begin
      if ($isunknown(beats[i])) fail($sformatf("%s: beat %0d of %s is not a hex word", name, i, path));
    end
  endtask

  // Start a burst. The first beat may already be on the port from the previous burst, which
  // is legal because it is the same beat.
  task automatic arm();
    taken = 0;
    first_taken_cycle = -1;
    framing_taken_cycle = -1;
    starves = 0;
    enable = 1'b1;
  endtask

  // Core reset: the beat on the port stays with the sender, so it can be withdrawn.
  task automatic abort();
    enable = 1'b0;
    gap_left = 0;
    valid = 1'b0;
  endtask

  function automatic int pick_gap();
    int gap;
    gap = 0;
    if (starve_every > 0 && taken > 0 && taken % starve_every == 0) begin
      gap = starve_cycles;
      starves++;
    end else if (gap_percent > 0 && int'($urandom_range(99, 0)) < gap_percent) begin
      gap = 1 + int'($urandom_range(gap_max > 1 ? gap_max - 1 : 0, 0));
    end
    return gap;
  endfunction

  always @(posedge clk) begin
    // each process draws from its own generator, seeded from +seed
    if (!seeded) begin
      void'($urandom(seed));
      seeded = 1'b1;
    end

    if (valid && ready) begin
      if (!enable || taken >= total) begin
        fail($sformatf("%s: beat taken outside a burst (cycle %0d)", name, cycle));
      end
      if (first_taken_cycle < 0) first_taken_cycle = cycle;
      if (taken == framing_index) framing_taken_cycle = cycle;
      taken++;
      gap_left = pick_gap();
    end else if (gap_left > 0) begin
      gap_left--;
    end

    if (!enable) begin
      valid <= 1'b0;
    end else if (valid && !ready) begin
      valid <= 1'b1;
    end else if (taken >= total) begin
      // the next burst's first beat waits on the port and must not be taken
      valid <= (total > 0);
      last <= beats[0][96];
      data <= beats[0][95:0];
    end else if (gap_left > 0) begin
      valid <= 1'b0;
    end else if (taken == framing_index && framing_phase >= 0 && !(ready && !valid && (cycle + 1) % 2 == framing_phase)) begin
      // The stray last flag goes up after an idle cycle with ready high, so that it is taken
      // on the chosen phase of axi_clk.
      valid <= 1'b0;
    end else begin
      valid <= 1'b1;
      last <= beats[taken][96] ^ (taken == framing_index);
      data <= beats[taken][95:0];
    end
  end

endmodule
