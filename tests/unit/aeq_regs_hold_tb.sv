// Register file testbench for the held AXI registers
`timescale 1ps / 1ps

module aeq_regs_hold_tb;

  import aeq_pkg::*;

  localparam int CLK_HALF = 339;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_ERRORS = 12'h010;
  localparam logic [11:0] ADDR_STALLS = 12'h018;

  // clocks: axi_clk rises with every other rising edge of clk
  logic clk;
  logic axi_clk;

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #CLK_HALF;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #CLK_HALF;
      clk = 1'b0;
    end
  end

  // device under test
  logic        axi_rst_n;
  logic        rst_n;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  role_t       cfg_role;
  logic [2:0]  cfg_depth;
  logic [4:0]  cfg_bundles;
  logic        start;
  logic        stall;

  aeq_regs dut (
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .cfg_role        (cfg_role),
    .cfg_depth       (cfg_depth),
    .cfg_bundles     (cfg_bundles),
    .start           (start),
    .running         (1'b0),
    .credits_sent    (1'b0),
    .burst_done      (1'b0),
    .stall           (stall),
    .symbol_sent     (1'b0),
    .reduce_overflow (1'b0),
    .reduce_misframe (1'b0),
    .return_overflow (1'b0),
    .return_misframe (1'b0),
    .sample_framing  (1'b0)
  );

  // results
  int passed;
  int failed;

  function automatic void check(input string what, input logic ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  task automatic axi_tick();
    @(posedge axi_clk);
    #1;
  endtask

  // handshakes
  task automatic send_read_address(input logic [11:0] address);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    #1;
    while (s_axi_arready !== 1'b1) axi_tick();
    axi_tick();
    s_axi_arvalid = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    #1;
    while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1)) axi_tick();
    axi_tick();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    while (s_axi_bvalid !== 1'b1) axi_tick();
    axi_tick();
    s_axi_bready = 1'b0;
  endtask

  // Between transfers the address and data inputs wander with their valids
  // low, and the held copies must keep the last transfer.
  task automatic test_held_inputs();
    logic [31:0] data;

    send_read_address(ADDR_ID);
    s_axi_rready = 1'b1;
    while (s_axi_rvalid !== 1'b1) axi_tick();
    data = s_axi_rdata;
    axi_tick();
    s_axi_rready = 1'b0;
    check("ID read", data == 32'h4145_5101);

    axi_write(ADDR_ERRORS, 32'h0000_001F, 4'b0001);

    for (int cycle = 0; cycle < 6; cycle++) begin
      s_axi_araddr = 12'h01C - 12'(4 * cycle);
      s_axi_awaddr = 12'h004 + 12'(4 * cycle);
      s_axi_wdata = 32'h0000_0A5A ^ 32'(cycle);
      s_axi_wstrb = 4'(cycle + 2);
      axi_tick();
      check($sformatf("read address held, cycle %0d", cycle), dut.read_address == ADDR_ID[11:2]);
      check($sformatf("write address held, cycle %0d", cycle), dut.write_address == ADDR_ERRORS[11:2]);
      check($sformatf("write data held, cycle %0d", cycle), dut.write_data == 13'h001F && dut.write_strobe == 2'b01);
    end
  endtask

  // A read word waits for rready unchanged while its counter goes on.
  task automatic test_read_data_held();
    logic [31:0] first;
    logic [31:0] later;

    stall = 1'b1;
    s_axi_rready = 1'b0;
    send_read_address(ADDR_STALLS);
    while (s_axi_rvalid !== 1'b1) axi_tick();
    first = s_axi_rdata;
    for (int cycle = 0; cycle < 10; cycle++) begin
      axi_tick();
      check($sformatf("read word held, cycle %0d", cycle), s_axi_rvalid === 1'b1 && s_axi_rdata === first);
    end
    s_axi_rready = 1'b1;
    axi_tick();
    s_axi_rready = 1'b0;

    send_read_address(ADDR_STALLS);
    s_axi_rready = 1'b1;
    while (s_axi_rvalid !== 1'b1) axi_tick();
    later = s_axi_rdata;
    axi_tick();
    s_axi_rready = 1'b0;
    stall = 1'b0;
    check("stall count went on", later > first + 32'd20);
  endtask

  initial begin
    passed = 0;
    failed = 0;
    axi_rst_n = 1'b0;
    rst_n = 1'b0;
    stall = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    repeat (10) axi_tick();
    axi_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (4) axi_tick();

    test_held_inputs();
    test_read_data_held();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
