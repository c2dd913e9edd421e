// Shift test of a stitched netlist: a pattern through every scan chain
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_dut.svh"

  localparam real HALF_PERIOD = 2.5;
  localparam int PATTERN = 128;
  localparam int CYCLES = LONGEST + PATTERN;

  logic sent [CHAINS][CYCLES];
  int errors = 0;
  int checked = 0;

  // Each chain gets a pattern of its own, so crossed chains show. The first
  // bits hold long runs and alternations, shifted by the chain's index, and
  // the rest are random.
  function automatic logic pattern_bit(int cycle);
    case (cycle % 256)
      0, 1, 2, 3, 4, 5, 6, 7: return 1'b1;
      8, 9, 10, 11, 12, 13, 14, 15: return 1'b0;
      16, 18, 20, 22: return 1'b1;
      17, 19, 21, 23: return 1'b0;
      default: return 1'($urandom());
    endcase
  endfunction

  initial begin
    logic [$bits(`SCAN_IN)-1:0] shifted_in;

    set_clocks(1'b0);
    `SCAN_ENABLE = 1'b1;
    `SCAN_IN = '0;
    shuffle_inputs();
    #(HALF_PERIOD);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      shifted_in = '0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = pattern_bit(cycle + chain);
        shifted_in[INPUT[chain]] = sent[chain][cycle];
      end
      `SCAN_IN = shifted_in;
      shuffle_inputs();

      #(HALF_PERIOD);
      set_clocks(1'b1);
      #(HALF_PERIOD);
      set_clocks(1'b0);

      // Until a chain is full its output still holds the unknown start state,
      // which shows a chain shorter than the netlist says.
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic seen;
        logic expected;
        seen = `SCAN_OUT[OUTPUT[chain]];
        checked++;
        if (cycle < LENGTH[chain] - 1) begin
          if (seen !== 1'bx) begin
            if (errors < 10) begin
              $display("chain %0d: %b at cycle %0d, before its %0d flip-flops are filled",
                       INPUT[chain], seen, cycle, LENGTH[chain]);
            end
            errors++;
          end
        end else begin
          expected = sent[chain][cycle - LENGTH[chain] + 1] ^ INVERTS[chain];
          if (seen !== expected) begin
            if (errors < 10) begin
              $display("chain %0d: %b at cycle %0d, expected %b", INPUT[chain], seen, cycle, expected);
            end
            errors++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flip-flops, %0d bits out", INPUT[chain], LENGTH[chain],
               CYCLES - LENGTH[chain] + 1);
    end
    if (errors == 0 && checked > 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d samples checked", CHAINS, checked);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d samples wrong", errors, checked);
    end
    $finish;
  end

endmodule
