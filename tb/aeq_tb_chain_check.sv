// Pass-through latency of both links, judged from the pins
module aeq_tb_chain_check
  import aeq_tb_pkg::*;
(
  input  logic clk,
  input  int   cycle,
  input  bit   enable,
  input  int   role,

  input  logic reduce_in_valid,
  input  logic reduce_in_probe,
  input  logic reduce_out_valid,
  input  logic reduce_out_credit,
  input  logic return_in_valid,
  input  logic return_out_valid,
  input  logic return_out_credit
);

  int reduce_in_cycle [LINK_BEATS_MAX];
  int reduce_deadline [LINK_BEATS_MAX];
  int return_in_cycle [LINK_BEATS_MAX];
  int return_deadline [LINK_BEATS_MAX];

  int reduce_in_count;
  int reduce_out_count;
  int return_in_count;
  int return_out_count;

  // credits the DUT has sampled, now and one edge ago
  int reduce_credit_total;
  int reduce_credit_previous;
  int return_credit_total;
  int return_credit_previous;

  // results
  int return_judged;
  int return_latency_max;
  int probes_seen;
  int probes_judged;
  int probe_latency_max;

  initial begin
    clear(0, 0);
  end

  // Credits count on from those the DUT still holds from the burst before.
  task automatic clear(input int reduce_credits_held, input int return_credits_held);
    reduce_in_count = 0;
    reduce_out_count = 0;
    return_in_count = 0;
    return_out_count = 0;
    reduce_credit_total = reduce_credits_held;
    reduce_credit_previous = reduce_credits_held;
    return_credit_total = return_credits_held;
    return_credit_previous = return_credits_held;
  endtask

  task automatic clear_results();
    return_judged = 0;
    return_latency_max = 0;
    probes_seen = 0;
    probes_judged = 0;
    probe_latency_max = 0;
  endtask

  initial clear_results();

  // A beat arriving at edge e is owed its output by edge e + 3 when the DUT sampled a credit for
  // it by edge e - 2, and every earlier beat has left or is itself on time.
  always @(posedge clk) begin
    int n;
    int out_count;
    int credits;
    bit middle;
    bit tail;

    middle = (role == ROLE_MIDDLE);
    tail = (role == ROLE_TAIL);

    if (enable) begin
      // arrivals
      if (reduce_in_valid === 1'b1) begin
        n = reduce_in_count;
        reduce_in_cycle[n] = cycle;
        reduce_deadline[n] = -1;
        if (reduce_in_probe === 1'b1 && (middle || tail)) begin
          probes_seen++;
          out_count = middle ? reduce_out_count : return_out_count;
          credits = middle ? reduce_credit_previous : return_credit_previous;
          if (out_count == n && credits >= n + 1) begin
            reduce_deadline[n] = cycle + PASS_THROUGH_CYCLES;
            probes_judged++;
          end
        end
        reduce_in_count++;
      end

      if (return_in_valid === 1'b1) begin
        n = return_in_count;
        return_in_cycle[n] = cycle;
        return_deadline[n] = -1;
        if (middle && return_credit_previous >= n + 1
            && (n == 0 || return_out_count >= n
                || (return_deadline[n - 1] >= 0 && return_in_cycle[n - 1] >= cycle - PASS_THROUGH_CYCLES))) begin
          return_deadline[n] = cycle + PASS_THROUGH_CYCLES;
          return_judged++;
        end
        return_in_count++;
      end

      // departures
      if (reduce_out_valid === 1'b1) begin
        n = reduce_out_count;
        if (middle && n < reduce_in_count && reduce_deadline[n] >= 0) begin
          if (cycle - reduce_in_cycle[n] > probe_latency_max) probe_latency_max = cycle - reduce_in_cycle[n];
        end
        reduce_out_count++;
      end

      if (return_out_valid === 1'b1) begin
        n = return_out_count;
        if (middle && n < return_in_count && return_deadline[n] >= 0) begin
          if (cycle - return_in_cycle[n] > return_latency_max) return_latency_max = cycle - return_in_cycle[n];
        end
        if (tail && n < reduce_in_count && reduce_deadline[n] >= 0) begin
          if (cycle - reduce_in_cycle[n] > probe_latency_max) probe_latency_max = cycle - reduce_in_cycle[n];
        end
        return_out_count++;
      end

      // overdue beats
      if (middle && return_out_count < return_in_count) begin
        n = return_out_count;
        if (return_deadline[n] >= 0 && cycle >= return_deadline[n]) begin
          fail($sformatf("chain: return beat %0d arrived at cycle %0d with a credit held and had not left by cycle %0d",
                         n, return_in_cycle[n], cycle));
        end
      end
      out_count = middle ? reduce_out_count : return_out_count;
      if ((middle || tail) && out_count < reduce_in_count) begin
        n = out_count;
        if (reduce_deadline[n] >= 0 && cycle >= reduce_deadline[n]) begin
          fail($sformatf("chain: reduce beat %0d arrived late at cycle %0d with its partial waiting and a credit held, and had not left by cycle %0d",
                         n, reduce_in_cycle[n], cycle));
        end
      end
    end

    // credit history
    reduce_credit_previous = reduce_credit_total;
    if (reduce_out_credit === 1'b1) reduce_credit_total++;
    return_credit_previous = return_credit_total;
    if (return_out_credit === 1'b1) return_credit_total++;
  end

endmodule
