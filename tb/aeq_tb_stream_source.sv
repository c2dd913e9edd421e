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

  // queued bursts: their beats in order, and the beat count and case of each
  logic [96:0] beats [$];
  int burst_beats [$];
  string burst_cases [$];
  logic [96:0] words [STREAM_BEATS_MAX];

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
  int bursts;
  bit running;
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
    bursts = 0;
    running = 1'b0;
    taken = 0;
    gap_left = 0;
    first_taken_cycle = -1;
    framing_taken_cycle = -1;
    starves = 0;
  end

  // On a framed stream the last flag must be set on the final beat of the burst and on no other.
  task automatic queue_burst(input string case_name, input string path, input int count, input bit framed);
    if (count < 1 || count > STREAM_BEATS_MAX) fail($sformatf("%s: case %s has %0d beats", name, case_name, count));
    for (int i = 0; i < count; i++) words[i] = 'x;
    $readmemh(path, words, 0, count - 1);
    for (int i = 0; i < count; i++) begin
      if ($isunknown(words[i])) fail($sformatf("%s: beat %0d of %s is not a hex word", name, i, path));
      if (framed && words[i][96] != (i == count - 1)) fail($sformatf("%s: last flag on beat %0d", path, i));
      beats.push_back(words[i]);
    end
    burst_beats.push_back(count);
    burst_cases.push_back(case_name);
  endtask

  task automatic drop_burst();
    repeat (burst_beats[0]) void'(beats.pop_front());
    void'(burst_beats.pop_front());
    void'(burst_cases.pop_front());
    running = 1'b0;
  endtask

  // Start a burst on the case at the head of the queue, which must be the one the bench starts.
  // Its first beat may already wait on the port, offered when the burst before took its last.
  task automatic arm(input string case_name);
    if (running) fail($sformatf("%s: burst %0d starts before burst %0d has taken its last beat", name, bursts, bursts - 1));
    if (burst_cases.size() == 0) fail($sformatf("%s: no case queued for burst %0d", name, bursts));
    if (burst_cases[0] != case_name) begin
      fail($sformatf("%s: burst %0d would take case %s, the bench starts it on case %s", name, bursts, burst_cases[0], case_name));
    end
    if (valid && {last, data} !== beats[0]) begin
      fail($sformatf("%s: the beat waiting for burst %0d is last=%b data=%h, not the first of case %s (cycle %0d)",
                     name, bursts, last, data, case_name, cycle));
    end
    total = burst_beats[0];
    taken = 0;
    first_taken_cycle = -1;
    framing_taken_cycle = -1;
    starves = 0;
    bursts++;
    running = 1'b1;
    enable = 1'b1;
  endtask

  // Core reset: the beat on the port stays with the sender, so it can be withdrawn. The burst
  // is given up and the next one takes the next queued case.
  task automatic abort();
    if (running) drop_burst();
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
      if (!enable || !running) begin
        fail($sformatf("%s: beat taken outside a burst (cycle %0d)", name, cycle));
      end else if (data !== beats[taken][95:0] || (taken != framing_index && last !== beats[taken][96])) begin
        fail($sformatf("%s: beat %0d of burst %0d is last=%b data=%h, not that of case %s (cycle %0d)",
                       name, taken, bursts - 1, last, data, burst_cases[0], cycle));
      end
      if (first_taken_cycle < 0) first_taken_cycle = cycle;
      if (taken == framing_index) framing_taken_cycle = cycle;
      taken++;
      if (taken >= total) drop_burst();
      gap_left = pick_gap();
    end else if (gap_left > 0) begin
      gap_left--;
    end

    if (!enable) begin
      valid <= 1'b0;
    end else if (valid && !ready) begin
      valid <= 1'b1;
    end else if (!running) begin
      // the next burst's first beat, from its own case, waits on the port and must not be taken
      valid <= (burst_beats.size() > 0);
      if (burst_beats.size() > 0) begin
        last <= beats[0][96];
        data <= beats[0][95:0];
      end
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
