// Stand-in for the nodes after this one: takes reduce_out and returns the totals on return_in
module aeq_tb_link_downstream
  import aeq_tb_pkg::*;
(
  input  logic         clk,
  input  int           cycle,
  input  logic         rst_n,

  input  logic         reduce_valid,
  input  logic         reduce_first,
  input  logic [119:0] reduce_data,
  output logic         reduce_credit,

  output logic         return_valid,
  output logic         return_first,
  output logic [119:0] return_data,
  input  logic         return_credit
);

  logic [120:0] expected [LINK_BEATS_MAX];
  logic [120:0] totals [LINK_BEATS_MAX];
  int receive_cycle [LINK_BEATS_MAX];

  // knobs set by the test
  int seed;
  bit seeded;
  int total;
  bit enable;
  bit fresh;
  bit hold_credits;
  int credit_delay_min;
  int credit_delay_max;
  int chain_delay;
  int chain_jitter;
  int gap_percent;
  int gap_max;
  int bunch;
  int bunch_timeout;
  int send_after;
  int loose_first_index;
  int misframe_index;
  int misframe_phase;
  bit overflow_request;
  bit junk;

  // reduce_out side: beats of this burst, and beats and credits since the chain's reset
  int received;
  int beats_taken;
  int credits_given;
  int credit_owed;
  int credit_due [$];

  // return_in side
  int sent;
  int return_credits;
  int gap_left;
  bit bunch_open;
  int start_cycle;
  int run_length;
  int longest_run;
  int misframe_cycle;
  int overflow_cycle;

  initial begin
    seed = 1;
    seeded = 1'b0;
    reduce_credit = 1'b0;
    return_valid = 1'b0;
    return_first = 1'b0;
    return_data = '0;
    total = 0;
    enable = 1'b0;
    fresh = 1'b1;
    hold_credits = 1'b0;
    credit_delay_min = 1;
    credit_delay_max = 1;
    chain_delay = 1;
    chain_jitter = 0;
    gap_percent = 0;
    gap_max = 0;
    bunch = 0;
    bunch_timeout = 0;
    send_after = 0;
    loose_first_index = -1;
    misframe_index = -1;
    misframe_phase = -1;
    overflow_request = 1'b0;
    junk = 1'b0;
    received = 0;
    beats_taken = 0;
    credits_given = 0;
    credit_owed = 0;
    sent = 0;
    return_credits = 0;
    gap_left = 0;
    bunch_open = 1'b0;
    start_cycle = 0;
    run_length = 0;
    longest_run = 0;
    misframe_cycle = -1;
    overflow_cycle = -1;
  end

  task automatic load(input string reduce_path, input string totals_path, input int count);
    $readmemh(reduce_path, expected, 0, count - 1);
    $readmemh(totals_path, totals, 0, count - 1);
    total = count;
    for (int i = 0; i < count; i++) begin
      if ($isunknown(expected[i]) || $isunknown(totals[i])) begin
        fail($sformatf("downstream: link beat %0d of the vectors is not a hex word", i));
      end
    end
  endtask

  // Start a burst. Credits run on across bursts, and the 16 initial ones come only at the
  // first start after a reset of the chain.
  task automatic arm();
    received = 0;
    sent = 0;
    gap_left = 0;
    bunch_open = 1'b0;
    start_cycle = cycle;
    run_length = 0;
    longest_run = 0;
    misframe_cycle = -1;
    overflow_cycle = -1;
    enable = 1'b1;
    if (fresh) begin
      credit_owed += LINK_CREDITS;
      fresh = 1'b0;
    end
  endtask

  // Core reset of the chain: every buffer and credit starts again.
  task automatic abort();
    enable = 1'b0;
    fresh = 1'b1;
    hold_credits = 1'b0;
    overflow_request = 1'b0;
    credits_given = 0;
    credit_owed = 0;
    credit_due.delete();
    return_credits = 0;
    received = 0;
    beats_taken = 0;
    sent = 0;
    return_valid = 1'b0;
    reduce_credit = 1'b0;
  endtask

  function automatic int between(int low, int high);
    return (high > low) ? low + int'($urandom_range(high - low, 0)) : low;
  endfunction

  // totals ready to go and the time the oldest has waited
  function automatic int ready_beats();
    int count;
    count = 0;
    for (int n = sent; n < received && count < LINK_CREDITS; n++) begin
      if (cycle >= receive_cycle[n] + chain_delay) count++;
    end
    return count;
  endfunction

  always @(posedge clk) begin
    // each process draws from its own generator, seeded from +seed
    if (!seeded) begin
      void'($urandom(seed));
      seeded = 1'b1;
    end

    // reduce_out beat
    if (reduce_valid === 1'b1 && rst_n === 1'b1) begin
      if (!enable) fail($sformatf("downstream: reduce_out beat outside a burst (cycle %0d)", cycle));
      if (beats_taken >= credits_given) fail($sformatf("downstream: reduce_out beat %0d sent without a credit (cycle %0d)", received, cycle));
      if (received >= total) fail($sformatf("downstream: reduce_out beat %0d is beyond the %0d of the burst", received, total));
      if (reduce_data !== expected[received][119:0]
          || (received != loose_first_index && reduce_first !== expected[received][120])) begin
        fail($sformatf("downstream: reduce_out beat %0d is first=%b data=%h, expected first=%b data=%h (cycle %0d)",
                       received, reduce_first, reduce_data, expected[received][120], expected[received][119:0], cycle));
      end
      receive_cycle[received] = cycle + int'($urandom_range(chain_jitter, 0));
      if (received > 0 && receive_cycle[received] < receive_cycle[received - 1]) begin
        receive_cycle[received] = receive_cycle[received - 1];
      end
      received++;
      beats_taken++;
      credit_due.push_back(cycle + between(credit_delay_min, credit_delay_max));
    end

    // credits for reduce_out, one pulse a cycle
    while (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      credit_owed++;
    end
    if (credit_owed > 0 && !hold_credits) begin
      reduce_credit <= 1'b1;
      credit_owed--;
      credits_given++;
    end else begin
      reduce_credit <= 1'b0;
    end

    // credits for return_in
    if (return_credit === 1'b1 && rst_n === 1'b1) begin
      return_credits++;
      if (return_credits > LINK_CREDITS) fail($sformatf("downstream: return_in credit beyond %0d (cycle %0d)", LINK_CREDITS, cycle));
    end

    // totals on return_in
    if (gap_left > 0) gap_left--;
    if (junk) begin
      // a link that the role does not use gets random traffic, which the DUT must ignore
      return_valid <= 1'($urandom_range(1, 0));
      return_first <= 1'($urandom_range(1, 0));
      return_data <= 120'({$urandom(), $urandom(), $urandom(), $urandom()});
    end else if (overflow_request && return_credits == 0) begin
      // a beat with no credit behind it, to fill the DUT's full return buffer past its depth
      return_valid <= 1'b1;
      return_first <= totals[sent][120];
      return_data <= totals[sent][119:0];
      overflow_request = 1'b0;
      overflow_cycle = cycle + 1;
    end else if (enable && sent < received && return_credits > 0 && gap_left == 0
                 && cycle >= start_cycle + send_after
                 && cycle >= receive_cycle[sent] + chain_delay
                 && !(sent == misframe_index && misframe_phase >= 0 && ((cycle + 1) % 2) != misframe_phase)) begin
      if (bunch > 0 && !bunch_open) begin
        // hold the totals back and let them go together, back to back
        int waiting;
        waiting = ready_beats();
        if ((waiting >= bunch && return_credits >= bunch)
            || cycle >= receive_cycle[sent] + chain_delay + bunch_timeout
            || sent + waiting >= total) begin
          bunch_open = 1'b1;
        end
      end
      if (bunch == 0 || bunch_open) begin
        return_valid <= 1'b1;
        return_first <= totals[sent][120] ^ (sent == misframe_index);
        return_data <= totals[sent][119:0];
        if (sent == misframe_index) misframe_cycle = cycle + 1;
        sent++;
        return_credits--;
        run_length++;
        if (run_length > longest_run) longest_run = run_length;
        if (gap_percent > 0 && int'($urandom_range(99, 0)) < gap_percent) gap_left = between(1, gap_max);
      end else begin
        return_valid <= 1'b0;
        run_length = 0;
      end
    end else begin
      return_valid <= 1'b0;
      bunch_open = 1'b0;
      run_length = 0;
    end
  end

endmodule
