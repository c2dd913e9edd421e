// Control outputs of the top after reset, idle and across one register read
`timescale 1ps/1ps

module aeq_xcheck_tb;

  import aeq_pkg::*;

  localparam int HALF_PERIOD = 339;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 150;
  localparam int AFTER_READ_CYCLES = 250;
  localparam int HANDSHAKE_TIMEOUT = 64;
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [31:0] ID_VALUE = 32'h4145_5101;

  // ports
  logic                       clk;
  logic                       axi_clk;
  logic                       rst_n;
  logic                       axi_rst_n;
  logic                       scan_en;
  logic [TOP_SCAN_CHAINS-1:0] scan_in;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;
  logic                       sample_valid;
  logic                       sample_ready;
  logic                       sample_last;
  logic [STREAM_W-1:0]        sample_data;
  logic                       estimate_valid;
  logic                       estimate_ready;
  logic [STREAM_W-1:0]        estimate_data;
  logic                       symbol_valid;
  logic                       symbol_ready;
  logic                       symbol_last;
  logic [STREAM_W-1:0]        symbol_data;
  logic                       reduce_in_valid;
  logic                       reduce_in_first;
  logic [LINK_W-1:0]          reduce_in_data;
  logic                       reduce_in_credit;
  logic                       reduce_out_valid;
  logic                       reduce_out_first;
  logic [LINK_W-1:0]          reduce_out_data;
  logic                       reduce_out_credit;
  logic                       return_in_valid;
  logic                       return_in_first;
  logic [LINK_W-1:0]          return_in_data;
  logic                       return_in_credit;
  logic                       return_out_valid;
  logic                       return_out_first;
  logic [LINK_W-1:0]          return_out_data;
  logic                       return_out_credit;
  logic                       s_axi_awvalid;
  logic                       s_axi_awready;
  logic [11:0]                s_axi_awaddr;
  logic                       s_axi_wvalid;
  logic                       s_axi_wready;
  logic [31:0]                s_axi_wdata;
  logic [3:0]                 s_axi_wstrb;
  logic                       s_axi_bvalid;
  logic                       s_axi_bready;
  logic [1:0]                 s_axi_bresp;
  logic                       s_axi_arvalid;
  logic                       s_axi_arready;
  logic [11:0]                s_axi_araddr;
  logic                       s_axi_rvalid;
  logic                       s_axi_rready;
  logic [31:0]                s_axi_rdata;
  logic [1:0]                 s_axi_rresp;

  aeq_top dut (.*);

  // clocks
  // axi_clk toggles in the same step as every rising clk edge, so its rising
  // edges fall on every other rising clk edge, as the divider outside gives.
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(HALF_PERIOD);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(HALF_PERIOD);
      clk = 1'b0;
    end
  end

  // checks
  int checking = 0;
  int cycles_checked = 0;
  int errors = 0;
  int unknown_cycles [string];
  time first_unknown [string];

  task automatic check(string name, logic [1:0] value);
    if ($isunknown(value)) begin
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        first_unknown[name] = $time;
        $display("%0t ps: %s is %b", $time, name, value);
      end
      unknown_cycles[name]++;
      errors++;
    end
  endtask

  // Every control output is sampled in the middle of each clk cycle, before
  // the bench moves its inputs.
  always @(negedge clk) begin
    if (checking) begin
      cycles_checked++;
      check("sample_ready", sample_ready);
      check("estimate_ready", estimate_ready);
      check("symbol_valid", symbol_valid);
      check("symbol_last", symbol_last);
      check("reduce_in_credit", reduce_in_credit);
      check("reduce_out_valid", reduce_out_valid);
      check("reduce_out_first", reduce_out_first);
      check("return_in_credit", return_in_credit);
      check("return_out_valid", return_out_valid);
      check("return_out_first", return_out_first);
      check("s_axi_awready", s_axi_awready);
      check("s_axi_wready", s_axi_wready);
      check("s_axi_bvalid", s_axi_bvalid);
      check("s_axi_bresp", s_axi_bresp);
      check("s_axi_arready", s_axi_arready);
      check("s_axi_rvalid", s_axi_rvalid);
      check("s_axi_rresp", s_axi_rresp);
    end
  end

  // register read
  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               output logic [1:0] response);
    int waited;

    @(negedge clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (!s_axi_arready && waited < HANDSHAKE_TIMEOUT);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    if (waited >= HANDSHAKE_TIMEOUT) begin
      $error("read of 0x%03h: no arready in %0d axi_clk cycles", address, HANDSHAKE_TIMEOUT);
      errors++;
      return;
    end

    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
      data = s_axi_rdata;
      response = s_axi_rresp;
    end while (!s_axi_rvalid && waited < HANDSHAKE_TIMEOUT);
    if (waited >= HANDSHAKE_TIMEOUT) begin
      $error("read of 0x%03h: no rvalid in %0d axi_clk cycles", address, HANDSHAKE_TIMEOUT);
      errors++;
    end
  endtask

  // stimulus
  initial begin
    logic [31:0] data;
    logic [1:0]  response;

    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    sample_valid = 1'b0;
    sample_last = 1'b0;
    sample_data = '0;
    estimate_valid = 1'b0;
    estimate_data = '0;
    symbol_ready = 1'b1;
    reduce_in_valid = 1'b0;
    reduce_in_first = 1'b0;
    reduce_in_data = '0;
    reduce_out_credit = 1'b0;
    return_in_valid = 1'b0;
    return_in_first = 1'b0;
    return_in_data = '0;
    return_out_credit = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;

    // Both resets are held for exactly their minimum, which ends on the same
    // edge for both, and the outputs are checked from then on.
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    if (2 * AXI_RESET_CYCLES != CORE_RESET_CYCLES) begin
      $fatal(1, "the reset lengths no longer end together");
    end
    checking = 1;
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    repeat (IDLE_CYCLES) @(negedge clk);
    read_register(ID_ADDRESS, data, response);
    if (data !== ID_VALUE || response !== 2'b00) begin
      $error("read of ID: 0x%08h response %b, expected 0x%08h response 00", data, response, ID_VALUE);
      errors++;
    end
    repeat (AFTER_READ_CYCLES) @(negedge clk);

    foreach (unknown_cycles[name]) begin
      $display("%s: unknown in %0d of %0d cycles, first at %0t ps", name, unknown_cycles[name],
               cycles_checked, first_unknown[name]);
    end
    if (errors == 0) begin
      $display("XCHECK PASS: %0d cycles checked, ID read 0x%08h", cycles_checked, data);
    end else begin
      $error("XCHECK FAIL: %0d unknown control outputs or wrong reads in %0d cycles", errors, cycles_checked);
    end
    $finish;
  end

endmodule
