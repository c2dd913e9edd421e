// Reset synchronizer: asserts with the pin, releases two clock edges after it
module aeq_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_sync_n
);

  logic first_stage_n;

  // The output falls with the pin, between clock edges, so it must load a
  // single register that carries the reset on to the rest of the domain.
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      first_stage_n <= 1'b0;
      rst_sync_n <= 1'b0;
    end else begin
      first_stage_n <= 1'b1;
      rst_sync_n <= first_stage_n;
    end
  end

endmodule
