// Stand-in for the nodes before this one: feeds reduce_in and takes return_out
module aeq_tb_link_upstream
  import aeq_tb_pkg::*;
(
  input  logic         clk,
  input  int           cycle,
  input  logic         rst_n,

  output logic         reduce_valid,
  output logic         reduce_first,
  output logic [119:0] reduce_data,
  output logic         reduce_probe,
  input  logic         reduce_credit,

  input  logic         return_valid,
  input  logic         return_first,
  input  logic [119:0] return_data,
  output logic         return_credit,

  input  int           downstream_received,
  input  int           downstream_sent
);

  // queued bursts: their beats and totals in order, and the beat count and case of each
  logic [120:0] upstream [$];
  logic [120:0] totals [$];
  int burst_beats [$];
  string burst_cases [$];
  logic [120:0] upstream_words [LINK_BEATS_MAX];
  logic [120:0] totals_words [LINK_BEATS_MAX];

  // knobs set by the test
  int seed;
  bit seeded;
  int total;
  bit send_enable;
  bit take_enable;
  bit tail;
  bit fresh;
  bit hold_credits;
  int credit_delay_min;
  int credit_delay_max;
  int gap_percent;
  int gap_max;
  int starve_every;
  int starve_cycles;
  int send_after;
  int probe_wait;
  int probe_list [$];
  int loose_first_index;
  int misframe_index;
  int misframe_phase;
  bit overflow_request;
  bit junk;

  // the burst at the head of the queue
  int bursts;
  bit current;

  // reduce_in side
  int sent;
  int reduce_credits;
  int gap_left;
  int probe_timer;
  int start_cycle;
  int misframe_cycle;
  int overflow_cycle;

  // return_out side: beats of this burst, and beats and credits since the chain's reset
  int received;
  int beats_taken;
  int credits_given;
  int credit_owed;
  int credit_due [$];

  initial begin
    seed = 1;
    seeded = 1'b0;
    reduce_valid = 1'b0;
    reduce_first = 1'b0;
    reduce_data = '0;
    reduce_probe = 1'b0;
    return_credit = 1'b0;
    total = 0;
    send_enable = 1'b0;
    take_enable = 1'b0;
    tail = 1'b0;
    fresh = 1'b1;
    hold_credits = 1'b0;
    credit_delay_min = 1;
    credit_delay_max = 1;
    gap_percent = 0;
    gap_max = 0;
    starve_every = 0;
    starve_cycles = 0;
    send_after = 0;
    probe_wait = 0;
    loose_first_index = -1;
    misframe_index = -1;
    misframe_phase = -1;
    overflow_request = 1'b0;
    junk = 1'b0;
    bursts = 0;
    current = 1'b0;
    sent = 0;
    reduce_credits = 0;
    gap_left = 0;
    probe_timer = 0;
    start_cycle = 0;
    misframe_cycle = -1;
    overflow_cycle = -1;
    received = 0;
    beats_taken = 0;
    credits_given = 0;
    credit_owed = 0;
  end

  task automatic queue_burst(input string case_name, input string upstream_path, input string totals_path,
                             input int count);
    if (count < 1 || count > LINK_BEATS_MAX) fail($sformatf("upstream: case %s has %0d link beats", case_name, count));
    for (int i = 0; i < count; i++) begin
      upstream_words[i] = 'x;
      totals_words[i] = 'x;
    end
    $readmemh(upstream_path, upstream_words, 0, count - 1);
    $readmemh(totals_path, totals_words, 0, count - 1);
    for (int i = 0; i < count; i++) begin
      if ($isunknown(upstream_words[i]) || $isunknown(totals_words[i])) begin
        fail($sformatf("upstream: link beat %0d of case %s is not a hex word", i, case_name));
      end
      upstream.push_back(upstream_words[i]);
      totals.push_back(totals_words[i]);
    end
    burst_beats.push_back(count);
    burst_cases.push_back(case_name);
  endtask

  task automatic drop_burst();
    repeat (burst_beats[0]) begin
      void'(upstream.pop_front());
      void'(totals.pop_front());
    end
    void'(burst_beats.pop_front());
    void'(burst_cases.pop_front());
    current = 1'b0;
  endtask

  // Start a burst on the case at the head of the queue, once the burst before has been dropped.
  // The head must be the case that the bench starts.
  task automatic arm(input string case_name, input bit send, input bit take, input bit is_tail);
    if (current) drop_burst();
    if (burst_cases.size() == 0) fail($sformatf("upstream: no case queued for burst %0d", bursts));
    if (burst_cases[0] != case_name) begin
      fail($sformatf("upstream: burst %0d would take case %s, the bench starts it on case %s", bursts, burst_cases[0], case_name));
    end
    total = burst_beats[0];
    bursts++;
    current = 1'b1;
    sent = 0;
    received = 0;
    gap_left = 0;
    probe_timer = 0;
    start_cycle = cycle;
    misframe_cycle = -1;
    overflow_cycle = -1;
    tail = is_tail;
    send_enable = send;
    take_enable = take;
    if (take && fresh) credit_owed += LINK_CREDITS;
    if (send || take) fresh = 1'b0;
  endtask

  // Core reset: the burst is given up and the next one takes the next queued case.
  task automatic abort();
    if (current) drop_burst();
    send_enable = 1'b0;
    take_enable = 1'b0;
    fresh = 1'b1;
    hold_credits = 1'b0;
    overflow_request = 1'b0;
    probe_list.delete();
    credits_given = 0;
    credit_owed = 0;
    credit_due.delete();
    reduce_credits = 0;
    sent = 0;
    received = 0;
    beats_taken = 0;
    reduce_valid = 1'b0;
    reduce_probe = 1'b0;
    return_credit = 1'b0;
  endtask

  function automatic int between(int low, int high);
    return (high > low) ? low + int'($urandom_range(high - low, 0)) : low;
  endfunction

  // A probe beat waits until every earlier beat has left the DUT and, on a middle node, every
  // earlier total has come back, so the DUT's own partial for it is certainly waiting.
  function automatic bit probe_settled();
    if (tail) return received == sent;
    return downstream_received == sent && downstream_sent >= sent;
  endfunction

  always @(posedge clk) begin
    bit probe_beat;
    bit phase_ok;

    // each process draws from its own generator, seeded from +seed
    if (!seeded) begin
      void'($urandom(seed));
      seeded = 1'b1;
    end

    // credits for reduce_in
    if (reduce_credit === 1'b1 && rst_n === 1'b1) begin
      reduce_credits++;
      if (reduce_credits > LINK_CREDITS) fail($sformatf("upstream: reduce_in credit beyond %0d (cycle %0d)", LINK_CREDITS, cycle));
    end

    // beats on reduce_in
    probe_beat = (probe_list.size() > 0) && (probe_list[0] == sent);
    if (probe_beat) begin
      if (probe_settled()) probe_timer++;
      else probe_timer = 0;
    end
    phase_ok = !(sent == misframe_index && misframe_phase >= 0 && ((cycle + 1) % 2) != misframe_phase);
    if (gap_left > 0) gap_left--;

    if (junk) begin
      // a link that the role does not use gets random traffic, which the DUT must ignore
      reduce_valid <= 1'($urandom_range(1, 0));
      reduce_first <= 1'($urandom_range(1, 0));
      reduce_data <= 120'({$urandom(), $urandom(), $urandom(), $urandom()});
    end else if (overflow_request && reduce_credits == 0) begin
      reduce_valid <= 1'b1;
      reduce_first <= upstream[sent][120];
      reduce_data <= upstream[sent][119:0];
      reduce_probe <= 1'b0;
      overflow_request = 1'b0;
      overflow_cycle = cycle + 1;
    end else if (send_enable && current && sent < total && reduce_credits > 0 && gap_left == 0 && phase_ok
                 && cycle >= start_cycle + send_after
                 && (!probe_beat || probe_timer >= probe_wait)) begin
      reduce_valid <= 1'b1;
      reduce_first <= upstream[sent][120] ^ (sent == misframe_index);
      reduce_data <= upstream[sent][119:0];
      reduce_probe <= probe_beat;
      if (sent == misframe_index) misframe_cycle = cycle + 1;
      if (probe_beat) begin
        void'(probe_list.pop_front());
        probe_timer = 0;
      end
      sent++;
      reduce_credits--;
      if (starve_every > 0 && sent % starve_every == 0) begin
        gap_left = starve_cycles;
      end else if (gap_percent > 0 && int'($urandom_range(99, 0)) < gap_percent) begin
        gap_left = between(1, gap_max);
      end
    end else begin
      reduce_valid <= 1'b0;
      reduce_probe <= 1'b0;
    end

    // return_out beat
    if (return_valid === 1'b1 && rst_n === 1'b1) begin
      if (!take_enable || !current) fail($sformatf("upstream: return_out beat outside a burst (cycle %0d)", cycle));
      if (beats_taken >= credits_given) fail($sformatf("upstream: return_out beat %0d sent without a credit (cycle %0d)", received, cycle));
      if (received >= total) fail($sformatf("upstream: return_out beat %0d is beyond the %0d of the burst", received, total));
      if (return_data !== totals[received][119:0]
          || (received != loose_first_index && return_first !== totals[received][120])) begin
        fail($sformatf("upstream: return_out beat %0d is first=%b data=%h, expected first=%b data=%h (cycle %0d)",
                       received, return_first, return_data, totals[received][120], totals[received][119:0], cycle));
      end
      received++;
      beats_taken++;
      credit_due.push_back(cycle + between(credit_delay_min, credit_delay_max));
    end

    // credits for return_out
    while (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      credit_owed++;
    end
    if (credit_owed > 0 && !hold_credits) begin
      return_credit <= 1'b1;
      credit_owed--;
      credits_given++;
    end else begin
      return_credit <= 1'b0;
    end
  end

endmodule
