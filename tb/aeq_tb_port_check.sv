// Output rules that hold in every run: no unknowns, idle ports, nothing accepted in reset
module aeq_tb_port_check
  import aeq_tb_pkg::*;
(
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  int           cycle,
  input  int           role,
  input  bit           credits_allowed,

  input  logic         sample_ready,
  input  logic         estimate_ready,
  input  logic         symbol_valid,
  input  logic         symbol_last,
  input  logic         reduce_in_credit,
  input  logic         reduce_out_valid,
  input  logic         reduce_out_first,
  input  logic [119:0] reduce_out_data,
  input  logic         return_in_credit,
  input  logic         return_out_valid,
  input  logic         return_out_first,
  input  logic [119:0] return_out_data,

  input  logic         awready,
  input  logic         wready,
  input  logic         bvalid,
  input  logic [1:0]   bresp,
  input  logic         arready,
  input  logic         rvalid,
  input  logic [1:0]   rresp
);

  localparam int CORE_RESET_EDGES = 16;
  localparam int AXI_RESET_EDGES = 8;

  // The core's ready and credit outputs fall when the reset reaches the units,
  // within three clk edges of the pin; the AXI ready outputs within two
  // axi_clk edges.
  localparam int CORE_READY_DROP_EDGES = 3;
  localparam int READY_DROP_EDGES = 2;

  int core_reset_edges;
  int axi_reset_edges;
  bit core_defined;
  bit axi_defined;

  initial begin
    core_reset_edges = 0;
    axi_reset_edges = 0;
    core_defined = 1'b0;
    axi_defined = 1'b0;
  end

  // core domain
  always @(posedge clk) begin
    if (rst_n !== 1'b1) core_reset_edges++;
    else core_reset_edges = 0;
    if (core_reset_edges >= CORE_RESET_EDGES) core_defined = 1'b1;

    // outputs settle once the reset has had its minimum length
    if (core_defined && (core_reset_edges == 0 || core_reset_edges >= CORE_RESET_EDGES)) begin
      if ($isunknown({sample_ready, estimate_ready, symbol_valid, reduce_in_credit, reduce_out_valid,
                      return_in_credit, return_out_valid})) begin
        fail($sformatf("ports: unknown control output after reset (cycle %0d)", cycle));
      end
      if ((symbol_valid && $isunknown(symbol_last)) || (reduce_out_valid && $isunknown(reduce_out_first))
          || (return_out_valid && $isunknown(return_out_first))) begin
        fail($sformatf("ports: unknown framing bit on a valid beat (cycle %0d)", cycle));
      end

      // ports that the role does not use
      if (!role_sends_reduce(role) && ({reduce_out_valid, reduce_out_first, reduce_out_data} !== '0)) begin
        fail($sformatf("ports: reduce_out is not held at zero in role %0d (cycle %0d)", role, cycle));
      end
      if (!role_sends_return(role) && ({return_out_valid, return_out_first, return_out_data} !== '0)) begin
        fail($sformatf("ports: return_out is not held at zero in role %0d (cycle %0d)", role, cycle));
      end
      if (!role_takes_reduce(role) && reduce_in_credit !== 1'b0) begin
        fail($sformatf("ports: reduce_in_credit is not held at zero in role %0d (cycle %0d)", role, cycle));
      end
      if (!role_takes_return(role) && return_in_credit !== 1'b0) begin
        fail($sformatf("ports: return_in_credit is not held at zero in role %0d (cycle %0d)", role, cycle));
      end
    end

    if (core_defined && core_reset_edges >= CORE_READY_DROP_EDGES && (sample_ready !== 1'b0 || estimate_ready !== 1'b0)) begin
      fail($sformatf("ports: a stream is ready during a core reset (cycle %0d)", cycle));
    end
    if (core_defined && core_reset_edges >= CORE_READY_DROP_EDGES && (reduce_in_credit !== 1'b0 || return_in_credit !== 1'b0)) begin
      fail($sformatf("ports: a credit is sent during a core reset (cycle %0d)", cycle));
    end

    if (!credits_allowed && rst_n === 1'b1 && (reduce_in_credit === 1'b1 || return_in_credit === 1'b1)) begin
      fail($sformatf("ports: a credit is sent before the first start after a core reset (cycle %0d)", cycle));
    end
  end

  // AXI domain
  always @(posedge axi_clk) begin
    if (axi_rst_n !== 1'b1) axi_reset_edges++;
    else axi_reset_edges = 0;
    if (axi_reset_edges >= AXI_RESET_EDGES) axi_defined = 1'b1;

    if (axi_defined) begin
      if ($isunknown({awready, wready, bvalid, arready, rvalid})) begin
        fail($sformatf("ports: unknown AXI handshake output after reset (cycle %0d)", cycle));
      end
      if ((bvalid && $isunknown(bresp)) || (rvalid && $isunknown(rresp))) begin
        fail($sformatf("ports: unknown AXI response code (cycle %0d)", cycle));
      end
    end

    if (axi_defined && axi_reset_edges >= READY_DROP_EDGES && {awready, wready, arready, bvalid, rvalid} !== '0) begin
      fail($sformatf("ports: the AXI slave is active during its reset (cycle %0d)", cycle));
    end
  end

endmodule
