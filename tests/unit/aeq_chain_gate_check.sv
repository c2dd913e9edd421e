// Clock gate check of the chain interface, bound into the unit under test
module aeq_chain_gate_check
  import aeq_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic             scan_en,
  input logic             reduce_in_valid,
  input logic             return_in_valid,
  input logic             stall,
  input logic [USERS-1:0] result_valid,
  input logic             local_push,
  input logic             local_kind,
  input logic             reduce_beat_clk,
  input logic             return_beat_clk,
  input logic             result_clk
);

  localparam int GATES = 3;
  localparam int DESCRIPTORS = 4;
  localparam int MAX_REPORTS = 8;

  string  gate_name [GATES] = '{"reduce_beat", "return_beat", "result"};
  logic   pulsed [GATES] = '{1'b0, 1'b0, 1'b0};
  logic   expected [GATES] = '{1'b0, 1'b0, 1'b0};
  longint pulses [GATES] = '{0, 0, 0};
  longint cycles = 0;
  int     mismatches = 0;

  // descriptor queue, kept from the ports
  logic queued_diag [$];
  int   lane = 0;

  always @(posedge reduce_beat_clk) pulsed[0] = 1'b1;
  always @(posedge return_beat_clk) pulsed[1] = 1'b1;
  always @(posedge result_clk) pulsed[2] = 1'b1;

  // loads due in this cycle
  always @(posedge clk) begin
    logic take;
    logic done;

    cycles++;
    take = !stall && (|result_valid) && queued_diag.size() > 0;
    done = take && (queued_diag[0] || lane == LANES - 1);
    expected[0] = reduce_in_valid || scan_en;
    expected[1] = return_in_valid || scan_en;
    expected[2] = take || scan_en;

    if (!rst_n) begin
      queued_diag.delete();
      lane = 0;
    end else begin
      if (done) begin
        void'(queued_diag.pop_front());
        lane = 0;
      end else if (take) begin
        lane++;
      end
      if (local_push) begin
        if (queued_diag.size() == DESCRIPTORS) begin
          $display("gate check: descriptor pushed onto a full queue in cycle %0d", cycles);
          mismatches++;
        end
        queued_diag.push_back(local_kind);
      end
    end
  end

  // every gated clock pulses in exactly the cycles that load its group
  always @(negedge clk) begin
    for (int g = 0; g < GATES; g++) begin
      if (pulsed[g] !== expected[g]) begin
        mismatches++;
        if (mismatches <= MAX_REPORTS) begin
          $display("gate check: %s clock %s in cycle %0d", gate_name[g],
                   pulsed[g] ? "pulsed without a load" : "missed a load", cycles);
        end
      end
      if (pulsed[g]) pulses[g]++;
      pulsed[g] = 1'b0;
    end
  end

  final begin
    $display("gate check: %0d gates over %0d cycles, pulses %0d %0d %0d, %0d mismatches",
             GATES, cycles, pulses[0], pulses[1], pulses[2], mismatches);
  end

endmodule

bind aeq_chain aeq_chain_gate_check u_gate_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .scan_en         (scan_en),
  .reduce_in_valid (reduce_in_valid),
  .return_in_valid (return_in_valid),
  .stall           (stall),
  .result_valid    (result_valid),
  .local_push      (local_push),
  .local_kind      (local_kind),
  .reduce_beat_clk (reduce_beat_clk),
  .return_beat_clk (return_beat_clk),
  .result_clk      (result_clk)
);
