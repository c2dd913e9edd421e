// Simulation model of the 128-bit memory macro: a write replaces the word, a
// read returns the old word one cycle later, and an idle cycle leaves the
// output unknown so that nothing can rely on it
module fakeram_256x128 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [7:0]     addr_in,
  input  logic [127:0]  wd_in,
  output logic [127:0]  rd_out
);

  logic [127:0] mem [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
