// Unit testbench of the register file
`timescale 1ps / 1ps

module aeq_regs_tb;

  import aeq_pkg::*;

  localparam int CLK_HALF = 339;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_CONTROL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_ERRORS = 12'h010;
  localparam logic [11:0] ADDR_SYMBOLS = 12'h014;
  localparam logic [11:0] ADDR_STALLS = 12'h018;
  localparam logic [11:0] ADDR_BURSTS = 12'h01C;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [31:0] CONFIG_RESET = 32'h0000_0E20;

  localparam int TOGETHER = 0;
  localparam int ADDRESS_FIRST = 1;
  localparam int DATA_FIRST = 2;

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

  int core_cycle;
  int axi_cycle;

  always @(posedge clk) core_cycle <= core_cycle + 1;
  always @(posedge axi_clk) axi_cycle <= axi_cycle + 1;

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
  logic        running;
  logic        credits_sent;
  logic        burst_done;
  logic        stall;
  logic        symbol_sent;
  logic [4:0]  error_events;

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
    .running         (running),
    .credits_sent    (credits_sent),
    .burst_done      (burst_done),
    .stall           (stall),
    .symbol_sent     (symbol_sent),
    .reduce_overflow (error_events[0]),
    .reduce_misframe (error_events[1]),
    .return_overflow (error_events[2]),
    .return_misframe (error_events[3]),
    .sample_framing  (error_events[4])
  );

  // results
  int passed;
  int failed;
  bit verbose;

  function automatic void check(input string what, input logic ok);
    if (ok) begin
      passed++;
      if (verbose) begin
        $display("ok: %s", what);
      end
    end else begin
      failed++;
      $display("FAIL: %s (core cycle %0d)", what, core_cycle);
    end
  endfunction

  // Every bench action happens 1 ps after a rising edge, so nothing races the
  // flops. A ready is looked at 1 ps after the valid is driven, because the
  // reset input also reaches it.
  task automatic axi_tick();
    @(posedge axi_clk);
    #1;
  endtask

  task automatic core_tick();
    @(posedge clk);
    #1;
  endtask

  // start pulses and the core copies they carry
  int    start_pulses;
  int    start_too_long;
  logic  start_before;
  role_t start_role;
  logic [2:0] start_depth;
  logic [4:0] start_bundles;

  initial begin
    start_before = 1'b0;
    forever begin
      core_tick();
      if (start === 1'b1) begin
        start_pulses++;
        start_role = cfg_role;
        start_depth = cfg_depth;
        start_bundles = cfg_bundles;
        if (start_before) begin
          start_too_long++;
        end
      end
      start_before = start === 1'b1;
    end
  end

  // cycles in which the core applies an ERRORS clear
  int clear_cycles;
  int last_clear_cycle;

  initial begin
    forever begin
      core_tick();
      if (dut.clear_now === 1'b1) begin
        clear_cycles++;
        last_clear_cycle = core_cycle;
      end
    end
  end

  // AXI master
  task automatic send_address(input logic [11:0] address, input int delay);
    repeat (delay) axi_tick();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    #1;
    while (s_axi_awready !== 1'b1) axi_tick();
    axi_tick();
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 'x;
  endtask

  task automatic send_data(input logic [31:0] data, input logic [3:0] strobe, input int delay);
    repeat (delay) axi_tick();
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    #1;
    while (s_axi_wready !== 1'b1) axi_tick();
    axi_tick();
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
  endtask

  task automatic take_response(output logic [1:0] response);
    s_axi_bready = 1'b1;
    while (s_axi_bvalid !== 1'b1) axi_tick();
    response = s_axi_bresp;
    axi_tick();
  endtask

  task automatic axi_write_order(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input int order, output logic [1:0] response);
    fork
      send_address(address, order == DATA_FIRST ? 3 : 0);
      send_data(data, strobe, order == ADDRESS_FIRST ? 3 : 0);
    join
    take_response(response);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    axi_write_order(address, data, 4'hF, TOGETHER, response);
  endtask

  task automatic send_read_address(input logic [11:0] address);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    #1;
    while (s_axi_arready !== 1'b1) axi_tick();
    axi_tick();
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
  endtask

  task automatic take_read(output logic [31:0] data, output logic [1:0] response);
    s_axi_rready = 1'b1;
    while (s_axi_rvalid !== 1'b1) axi_tick();
    data = s_axi_rdata;
    response = s_axi_rresp;
    axi_tick();
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    send_read_address(address);
    take_read(data, response);
  endtask

  task automatic expect_read(input string what, input logic [11:0] address, input logic [31:0] value,
                             input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    check($sformatf("%s: read 0x%03h gave 0x%08h/%0d, expected 0x%08h/%0d", what, address, data, response,
                    value, expected_response),
          data === value && response === expected_response);
  endtask

  task automatic expect_write(input string what, input logic [11:0] address, input logic [31:0] data,
                              input logic [1:0] expected_response);
    logic [1:0] response;
    axi_write(address, data, response);
    check($sformatf("%s: write 0x%08h to 0x%03h answered %0d, expected %0d", what, data, address, response,
                    expected_response),
          response === expected_response);
  endtask

  // core side events, mirrored for the expected values
  logic [4:0] expected_errors;
  int         expected_symbols;
  int         expected_stalls;
  int         expected_bursts;

  task automatic pulse_error(input int flag);
    error_events[flag] = 1'b1;
    core_tick();
    error_events[flag] = 1'b0;
    expected_errors[flag] = 1'b1;
  endtask

  task automatic pulse_symbol();
    symbol_sent = 1'b1;
    core_tick();
    symbol_sent = 1'b0;
    expected_symbols++;
  endtask

  task automatic hold_stall(input int cycles);
    stall = 1'b1;
    repeat (cycles) core_tick();
    stall = 1'b0;
    expected_stalls += cycles;
  endtask

  task automatic finish_burst();
    running = 1'b0;
    burst_done = 1'b1;
    core_tick();
    burst_done = 1'b0;
    expected_bursts++;
  endtask

  task automatic expect_counters(input string what);
    expect_read({what, " SYMBOLS"}, ADDR_SYMBOLS, expected_symbols, OKAY);
    expect_read({what, " STALLS"}, ADDR_STALLS, expected_stalls, OKAY);
    expect_read({what, " BURSTS"}, ADDR_BURSTS, expected_bursts, OKAY);
    expect_read({what, " ERRORS"}, ADDR_ERRORS, {27'b0, expected_errors}, OKAY);
  endtask

  function automatic logic [31:0] config_value(input int role, input int depth, input int bundles);
    config_value = '0;
    config_value[1:0] = 2'(role);
    config_value[6:4] = 3'(depth);
    config_value[12:8] = 5'(bundles);
  endfunction

  // Reset both domains. The core reset is released in the given phase of
  // axi_clk: 0 on a clk edge that is also an axi_clk edge, 1 between them.
  task automatic reset_core(input int phase, input int cycles);
    if (phase == 0) begin
      axi_tick();
    end else begin
      axi_tick();
      core_tick();
    end
    rst_n = 1'b0;
    repeat (cycles) core_tick();
    rst_n = 1'b1;
    expected_errors = '0;
    expected_symbols = 0;
    expected_stalls = 0;
    expected_bursts = 0;
  endtask

  task automatic reset_axi(input int phase, input int cycles);
    if (phase == 0) begin
      axi_tick();
    end else begin
      axi_tick();
      core_tick();
    end
    axi_rst_n = 1'b0;
    repeat (cycles) axi_tick();
    axi_rst_n = 1'b1;
  endtask

  // tests
  task automatic test_reset_values();
    expect_read("reset ID", ADDR_ID, 32'h4145_5101, OKAY);
    expect_read("reset CONFIG", ADDR_CONFIG, CONFIG_RESET, OKAY);
    expect_read("reset CONTROL", ADDR_CONTROL, 32'h0, OKAY);
    expect_read("reset STATUS", ADDR_STATUS, 32'h0, OKAY);
    expect_counters("reset");
    check("reset core copies", cfg_role == ROLE_SINGLE && cfg_depth == 3'd2 && cfg_bundles == 5'd14);
    check("no start out of reset", start_pulses == 0);
  endtask

  task automatic test_decode();
    expect_read("unmapped 0x020", 12'h020, 32'h0, DECERR);
    expect_read("unmapped 0x100", 12'h100, 32'h0, DECERR);
    expect_read("unmapped 0xFFC", 12'hFFC, 32'h0, DECERR);
    expect_write("unmapped 0x024", 12'h024, 32'hFFFF_FFFF, DECERR);
    expect_write("unmapped 0x804", 12'h804, 32'h0000_0341, DECERR);
    expect_read("no alias of CONFIG", ADDR_CONFIG, CONFIG_RESET, OKAY);
    expect_read("byte offset ignored", 12'h003, 32'h4145_5101, OKAY);
    expect_write("byte offset on write", 12'h006, config_value(1, 3, 4), OKAY);
    expect_read("byte offset on write", ADDR_CONFIG, config_value(1, 3, 4), OKAY);
  endtask

  task automatic test_config();
    logic [1:0] response;
    expect_write("CONFIG limits", ADDR_CONFIG, config_value(3, 4, 18), OKAY);
    expect_read("CONFIG limits", ADDR_CONFIG, config_value(3, 4, 18), OKAY);
    expect_write("CONFIG low limits", ADDR_CONFIG, config_value(0, 1, 1), OKAY);
    expect_read("CONFIG low limits", ADDR_CONFIG, config_value(0, 1, 1), OKAY);
    expect_write("CONFIG other bits", ADDR_CONFIG, 32'hFFFF_E08C | config_value(2, 3, 5), OKAY);
    expect_read("CONFIG other bits read 0", ADDR_CONFIG, config_value(2, 3, 5), OKAY);

    expect_write("D = 0 refused", ADDR_CONFIG, config_value(1, 0, 8), SLVERR);
    expect_write("D = 5 refused", ADDR_CONFIG, config_value(1, 5, 8), SLVERR);
    expect_write("D = 7 refused", ADDR_CONFIG, config_value(1, 7, 8), SLVERR);
    expect_write("C = 0 refused", ADDR_CONFIG, config_value(1, 2, 0), SLVERR);
    expect_write("C = 19 refused", ADDR_CONFIG, config_value(1, 2, 19), SLVERR);
    expect_write("C = 31 refused", ADDR_CONFIG, config_value(1, 2, 31), SLVERR);
    expect_read("refused writes change nothing", ADDR_CONFIG, config_value(2, 3, 5), OKAY);

    axi_write_order(ADDR_CONFIG, 32'hFFFF_0000 | config_value(0, 0, 9), 4'b0010, TOGETHER, response);
    check("WSTRB byte 1 only", response === OKAY);
    expect_read("WSTRB byte 1 only", ADDR_CONFIG, config_value(2, 3, 9), OKAY);
    axi_write_order(ADDR_CONFIG, config_value(1, 4, 0), 4'b0001, TOGETHER, response);
    check("WSTRB byte 0 only", response === OKAY);
    expect_read("WSTRB byte 0 only", ADDR_CONFIG, config_value(1, 4, 9), OKAY);
    axi_write_order(ADDR_CONFIG, 32'h0, 4'b1100, TOGETHER, response);
    check("WSTRB upper bytes", response === OKAY);
    axi_write_order(ADDR_CONFIG, 32'h0, 4'b0000, TOGETHER, response);
    check("WSTRB none", response === OKAY);
    expect_read("WSTRB without field bytes", ADDR_CONFIG, config_value(1, 4, 9), OKAY);
    axi_write_order(ADDR_CONFIG, config_value(0, 0, 0), 4'b0010, TOGETHER, response);
    check("WSTRB merged C = 0 refused", response === SLVERR);
    axi_write_order(ADDR_CONFIG, config_value(0, 6, 0), 4'b0001, TOGETHER, response);
    check("WSTRB merged D = 6 refused", response === SLVERR);
    expect_read("merged refusals change nothing", ADDR_CONFIG, config_value(1, 4, 9), OKAY);
  endtask

  task automatic test_read_only();
    int pulses;
    pulses = start_pulses;
    expect_write("ID is read-only", ADDR_ID, 32'h0, SLVERR);
    expect_write("STATUS is read-only", ADDR_STATUS, 32'h7, SLVERR);
    expect_write("SYMBOLS is read-only", ADDR_SYMBOLS, 32'h55, SLVERR);
    expect_write("STALLS is read-only", ADDR_STALLS, 32'h55, SLVERR);
    expect_write("BURSTS is read-only", ADDR_BURSTS, 32'h55, SLVERR);
    expect_read("ID unchanged", ADDR_ID, 32'h4145_5101, OKAY);
    expect_counters("read-only writes");
    expect_write("CONTROL write of 0", ADDR_CONTROL, 32'h0, OKAY);
    expect_write("ERRORS write", ADDR_ERRORS, 32'h0, OKAY);
    repeat (4) core_tick();
    check("CONTROL write of 0 starts nothing", start_pulses == pulses);
  endtask

  task automatic test_write_orders();
    logic [1:0] response;
    logic [1:0] second_response;
    int         taken_cycle;
    axi_write_order(ADDR_CONFIG, config_value(3, 1, 2), 4'hF, ADDRESS_FIRST, response);
    check("address before data", response === OKAY);
    expect_read("address before data", ADDR_CONFIG, config_value(3, 1, 2), OKAY);
    axi_write_order(ADDR_CONFIG, config_value(2, 2, 3), 4'hF, DATA_FIRST, response);
    check("data before address", response === OKAY);
    expect_read("data before address", ADDR_CONFIG, config_value(2, 2, 3), OKAY);
    axi_write_order(ADDR_CONFIG, config_value(1, 3, 4), 4'hF, TOGETHER, response);
    check("address and data together", response === OKAY);
    expect_read("address and data together", ADDR_CONFIG, config_value(1, 3, 4), OKAY);

    // a held address waits for its own data, not for a later one
    s_axi_bready = 1'b0;
    fork
      send_address(ADDR_CONFIG, 0);
      send_data(config_value(0, 4, 6), 4'hF, 2);
    join
    repeat (2) axi_tick();
    check("response held while bready is low", s_axi_bvalid === 1'b1);
    check("no new address while a response waits", s_axi_awready === 1'b0);
    check("no new data while a response waits", s_axi_wready === 1'b0);

    // a second write offered now is taken only after the first response
    fork
      begin
        send_address(ADDR_CONFIG, 0);
        taken_cycle = axi_cycle;
      end
      send_data(config_value(3, 2, 7), 4'hF, 0);
      begin
        repeat (3) axi_tick();
        check("second write waits for the first response", s_axi_bvalid === 1'b1 && s_axi_awvalid === 1'b1);
        take_response(response);
      end
    join
    take_response(second_response);
    check("writes answered in order", response === OKAY && second_response === OKAY);
    expect_read("later write lands last", ADDR_CONFIG, config_value(3, 2, 7), OKAY);
  endtask

  task automatic test_read_with_write();
    logic [31:0] data;
    logic [1:0]  response;
    logic [1:0]  write_response;
    int          read_taken;
    int          write_taken;

    expect_write("setup", ADDR_CONFIG, config_value(1, 1, 1), OKAY);

    // taken in the same cycle: the read returns the old value
    fork
      begin
        send_read_address(ADDR_CONFIG);
        read_taken = axi_cycle;
        take_read(data, response);
      end
      begin
        fork
          send_address(ADDR_CONFIG, 0);
          send_data(config_value(2, 4, 17), 4'hF, 0);
        join
        write_taken = axi_cycle;
        take_response(write_response);
      end
    join
    check("read and write taken together", read_taken == write_taken);
    check($sformatf("same-cycle read returns old value (0x%08h)", data),
          data === config_value(1, 1, 1) && response === OKAY && write_response === OKAY);
    expect_read("then the new value", ADDR_CONFIG, config_value(2, 4, 17), OKAY);

    // a read taken one cycle after the write sees it
    fork
      begin
        axi_tick();
        send_read_address(ADDR_CONFIG);
        read_taken = axi_cycle;
        take_read(data, response);
      end
      begin
        fork
          send_address(ADDR_CONFIG, 0);
          send_data(config_value(3, 3, 3), 4'hF, 0);
        join
        write_taken = axi_cycle;
        take_response(write_response);
      end
    join
    check("read taken one cycle after the write", read_taken == write_taken + 1);
    check($sformatf("later read returns the new value (0x%08h)", data), data === config_value(3, 3, 3));

    // the same for an ERRORS clear, which goes through the core domain
    pulse_error(0);
    pulse_error(3);
    repeat (2) core_tick();
    fork
      begin
        send_read_address(ADDR_ERRORS);
        read_taken = axi_cycle;
        take_read(data, response);
      end
      begin
        fork
          send_address(ADDR_ERRORS, 0);
          send_data(32'h0000_0009, 4'hF, 0);
        join
        write_taken = axi_cycle;
        take_response(write_response);
      end
    join
    check("ERRORS read and clear taken together", read_taken == write_taken);
    check($sformatf("same-cycle ERRORS read returns the flags (0x%08h)", data), data === 32'h0000_0009);
    expected_errors[0] = 1'b0;
    expected_errors[3] = 1'b0;
    expect_read("then the cleared flags", ADDR_ERRORS, {27'b0, expected_errors}, OKAY);

    fork
      begin
        axi_tick();
        send_read_address(ADDR_ERRORS);
        take_read(data, response);
      end
      begin
        pulse_error(2);
        expect_write("clear", ADDR_ERRORS, 32'h0000_0004, OKAY);
      end
    join
    expected_errors[2] = 1'b0;
    check($sformatf("read after the clear sees it (0x%08h)", data), data === {27'b0, expected_errors});
  endtask

  task automatic test_start();
    int         pulses;
    logic [1:0] response;
    pulses = start_pulses;

    expect_write("CONFIG before start", ADDR_CONFIG, config_value(2, 3, 7), OKAY);
    axi_write_order(ADDR_CONTROL, 32'h1, 4'b1110, TOGETHER, response);
    repeat (6) core_tick();
    check("start without byte 0 is no start", response === OKAY && start_pulses == pulses);

    expect_write("start", ADDR_CONTROL, 32'h1, OKAY);
    expect_read("STATUS running before the core reports it", ADDR_STATUS, 32'h1, OKAY);
    expect_write("CONFIG refused before the core reports running", ADDR_CONFIG, config_value(1, 1, 1), SLVERR);
    expect_write("second start refused before the core reports running", ADDR_CONTROL, 32'h1, SLVERR);
    check("one start pulse", start_pulses == pulses + 1);
    check("start pulse lasts one core cycle", start_too_long == 0);
    check("core copies valid with the pulse", start_role == ROLE_MIDDLE && start_depth == 3'd3 && start_bundles == 5'd7);

    core_tick();
    running = 1'b1;
    repeat (6) core_tick();
    expect_read("STATUS running", ADDR_STATUS, 32'h1, OKAY);
    expect_write("CONFIG refused while running", ADDR_CONFIG, config_value(3, 4, 18), SLVERR);
    expect_write("start refused while running", ADDR_CONTROL, 32'h1, SLVERR);
    expect_write("CONTROL write of 0 while running", ADDR_CONTROL, 32'h0, OKAY);
    expect_read("CONFIG kept", ADDR_CONFIG, config_value(2, 3, 7), OKAY);
    repeat (4) core_tick();
    check("refused start makes no pulse", start_pulses == pulses + 1);
    check("core copies kept", cfg_role == ROLE_MIDDLE && cfg_depth == 3'd3 && cfg_bundles == 5'd7);

    finish_burst();
    core_tick();
    expect_read("STATUS idle after the burst", ADDR_STATUS, 32'h0, OKAY);
    expect_write("CONFIG after the burst", ADDR_CONFIG, config_value(1, 2, 12), OKAY);
    check("core copies change only at a start", cfg_role == ROLE_MIDDLE && cfg_bundles == 5'd7);

    expect_write("next start", ADDR_CONTROL, 32'h1, OKAY);
    repeat (4) core_tick();
    check("next start pulse", start_pulses == pulses + 2 && start_too_long == 0);
    check("next core copies", cfg_role == ROLE_HEAD && cfg_depth == 3'd2 && cfg_bundles == 5'd12);
    running = 1'b1;
    repeat (20) core_tick();
    finish_burst();
    expect_counters("after bursts");
  endtask

  task automatic test_status();
    credits_sent = 1'b1;
    core_tick();
    expect_read("STATUS credits sent", ADDR_STATUS, 32'h2, OKAY);
    credits_sent = 1'b0;
    core_tick();
    expect_read("STATUS credits not sent", ADDR_STATUS, 32'h0, OKAY);
  endtask

  // An event is pulsed at every offset around the cycle in which the core
  // applies a clear of the same flag: it must survive from that cycle on.
  task automatic test_clear_race();
    int         event_cycle;
    int         clears_before;
    int         offset;
    int         offsets_seen [3];
    logic [1:0] response;
    for (int flag = 0; flag < 5; flag++) begin
      for (int delay = 0; delay < 9; delay++) begin
        pulse_error(flag);
        repeat (2) core_tick();
        clears_before = clear_cycles;
        fork
          expect_write("clear", ADDR_ERRORS, 32'(1) << flag, OKAY);
          begin
            axi_tick();
            repeat (delay) core_tick();
            error_events[flag] = 1'b1;
            event_cycle = core_cycle;
            core_tick();
            error_events[flag] = 1'b0;
          end
        join
        repeat (2) core_tick();
        check("one clear cycle per write", clear_cycles == clears_before + 1);
        offset = event_cycle - last_clear_cycle;
        offsets_seen[offset < 0 ? 0 : (offset == 0 ? 1 : 2)]++;
        expected_errors[flag] = offset >= 0;
        expect_read($sformatf("flag %0d, event %0d cycles after the clear", flag, offset),
                    ADDR_ERRORS, {27'b0, expected_errors}, OKAY);
      end
    end
    check($sformatf("events before, with and after the clear (%0d, %0d, %0d)",
                    offsets_seen[0], offsets_seen[1], offsets_seen[2]),
          offsets_seen[0] > 0 && offsets_seen[1] > 0 && offsets_seen[2] > 0);

    // the clear takes only the flags written with 1
    for (int flag = 0; flag < 5; flag++) begin
      pulse_error(flag);
    end
    core_tick();
    expect_read("all flags", ADDR_ERRORS, 32'h1F, OKAY);
    expect_write("clear 0x05", ADDR_ERRORS, 32'hFFFF_FFE5, OKAY);
    expect_read("clear of 0x05", ADDR_ERRORS, 32'h1A, OKAY);
    axi_write_order(ADDR_ERRORS, 32'h1F, 4'b1110, TOGETHER, response);
    expect_read("clear without byte 0", ADDR_ERRORS, 32'h1A, OKAY);
    expect_write("clear all", ADDR_ERRORS, 32'h1F, OKAY);
    expected_errors = '0;
    expect_read("all clear", ADDR_ERRORS, 32'h0, OKAY);
  endtask

  task automatic test_counters();
    // pulses on both phases of axi_clk
    for (int index = 0; index < 7; index++) begin
      pulse_symbol();
      if (index % 3 == 0) begin
        core_tick();
      end
    end
    hold_stall(1);
    core_tick();
    hold_stall(1);
    core_tick();
    core_tick();
    hold_stall(13);
    expect_counters("counters");

    // wrap at 2^32
    @(posedge clk);
    #1;
    force dut.symbol_count = 32'hFFFF_FFFE;
    force dut.stall_count = 32'hFFFF_FFFF;
    force dut.burst_count = 32'hFFFF_FFFF;
    core_tick();
    release dut.symbol_count;
    release dut.stall_count;
    release dut.burst_count;
    expected_symbols = -2;
    expected_stalls = -1;
    expected_bursts = -1;
    pulse_symbol();
    pulse_symbol();
    pulse_symbol();
    hold_stall(2);
    running = 1'b1;
    finish_burst();
    expect_counters("wrapped");
  endtask

  task automatic test_axi_reset(input int phase);
    int         pulses;
    logic [1:0] response;
    pulses = start_pulses;

    // a burst running with settings other than the reset values
    expect_write("CONFIG", ADDR_CONFIG, config_value(3, 1, 2), OKAY);
    expect_write("start", ADDR_CONTROL, 32'h1, OKAY);
    core_tick();
    running = 1'b1;
    pulse_error(4);
    pulse_symbol();

    // a write left half done, then the reset
    send_address(ADDR_CONFIG, 0);
    fork
      reset_axi(phase, 8);
      begin
        repeat (2) core_tick();
        while (axi_rst_n === 1'b0) begin
          check("no ready in AXI reset",
                s_axi_awready === 1'b0 && s_axi_wready === 1'b0 && s_axi_arready === 1'b0);
          check("no response in AXI reset", s_axi_bvalid === 1'b0 && s_axi_rvalid === 1'b0);
          core_tick();
        end
      end
    join
    check("core copies kept over an AXI reset", cfg_role == ROLE_TAIL && cfg_depth == 3'd1 && cfg_bundles == 5'd2);
    check("no start from an AXI reset", start_pulses == pulses + 1);

    // the data alone must not complete the lost write
    fork
      send_data(config_value(1, 1, 1), 4'hF, 0);
      begin
        repeat (4) axi_tick();
        check("no response to a write cut by reset", s_axi_bvalid === 1'b0);
      end
    join
    expect_read("CONFIG back to reset value", ADDR_CONFIG, CONFIG_RESET, OKAY);
    expect_read("STATUS still running", ADDR_STATUS, 32'h1, OKAY);
    expect_counters("after AXI reset");

    // finish the write that was cut off with its address
    fork
      send_address(ADDR_CONFIG, 0);
      take_response(response);
    join
    check("running refuses the completed write", response === SLVERR);
    finish_burst();
    expect_write("clear", ADDR_ERRORS, 32'h1F, OKAY);
    expected_errors = '0;
  endtask

  // a start request crossing a core reset release acts at most once
  int starts_taken;
  int starts_lost;

  task automatic test_start_across_reset(input int phase, input int offset);
    int          pulses;
    logic [31:0] data;
    logic [1:0]  response;
    pulses = start_pulses;
    fork
      reset_core(phase, 16);
      begin
        repeat (offset) core_tick();
        expect_write("start near a core reset", ADDR_CONTROL, 32'h1, OKAY);
      end
    join
    repeat (6) core_tick();
    check("start acts at most once", start_pulses <= pulses + 1 && start_too_long == 0);
    axi_read(ADDR_STATUS, data, response);
    check($sformatf("STATUS agrees with the start (0x%08h)", data), data[0] == (start_pulses == pulses + 1));
    if (start_pulses == pulses + 1) begin
      starts_taken++;
      running = 1'b1;
      repeat (3) core_tick();
      finish_burst();
    end else begin
      starts_lost++;
    end
    repeat (2) core_tick();
    expect_read("idle", ADDR_STATUS, 32'h0, OKAY);
  endtask

  task automatic test_core_reset(input int phase);
    int          pulses;
    logic [31:0] data;
    logic [1:0]  response;

    // flags, counters and core copies away from their reset values
    expect_write("CONFIG", ADDR_CONFIG, config_value(1, 4, 3), OKAY);
    expect_write("start", ADDR_CONTROL, 32'h1, OKAY);
    core_tick();
    running = 1'b1;
    pulse_error(1);
    pulse_symbol();
    hold_stall(3);
    finish_burst();
    expect_counters("before core reset");

    // a start written but not yet taken up by the core
    expect_write("start", ADDR_CONTROL, 32'h1, OKAY);
    pulses = start_pulses;
    expect_read("STATUS pending start", ADDR_STATUS, 32'h1, OKAY);

    fork
      reset_core(phase, 40);
      begin
        repeat (4) core_tick();
        axi_read(ADDR_STATUS, data, response);
        check($sformatf("STATUS in core reset (0x%08h)", data), data === 32'h4);
        check("core copies reset", cfg_role == ROLE_SINGLE && cfg_depth == 3'd2 && cfg_bundles == 5'd14);
        expect_write("start in core reset", ADDR_CONTROL, 32'h1, OKAY);
      end
    join
    repeat (4) core_tick();
    check("no start from a core reset", start_pulses == pulses && start == 1'b0);
    expect_read("STATUS after core reset", ADDR_STATUS, 32'h0, OKAY);
    expect_read("CONFIG kept over a core reset", ADDR_CONFIG, config_value(1, 4, 3), OKAY);
    expect_counters("after core reset");

    // events right after the release are kept
    pulse_error(0);
    pulse_symbol();
    expect_counters("events after core reset");

    expect_write("start after core reset", ADDR_CONTROL, 32'h1, OKAY);
    repeat (4) core_tick();
    check("start after core reset", start_pulses == pulses + 1);
    check("core copies after core reset", cfg_role == ROLE_HEAD && cfg_depth == 3'd4 && cfg_bundles == 5'd3);
    running = 1'b1;
    repeat (4) core_tick();
    finish_burst();
    expect_write("clear", ADDR_ERRORS, 32'h1F, OKAY);
    expected_errors = '0;
  endtask

  // watchdog
  string current_test;

  initial begin
    #5_000_000_000;
    $display("FAIL: watchdog in %s", current_test);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  initial begin
    verbose = $test$plusargs("verbose") != 0;
    axi_rst_n = 1'b0;
    rst_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    running = 1'b0;
    credits_sent = 1'b0;
    burst_done = 1'b0;
    stall = 1'b0;
    symbol_sent = 1'b0;
    error_events = '0;
    expected_errors = '0;

    repeat (16) core_tick();
    rst_n = 1'b1;
    axi_tick();
    axi_rst_n = 1'b1;
    axi_tick();

    current_test = "reset_values";
    test_reset_values();
    current_test = "decode";
    test_decode();
    current_test = "config";
    test_config();
    current_test = "read_only";
    test_read_only();
    current_test = "write_orders";
    test_write_orders();
    current_test = "read_with_write";
    test_read_with_write();
    current_test = "status";
    test_status();
    current_test = "start";
    test_start();
    current_test = "clear_race";
    test_clear_race();
    current_test = "counters";
    test_counters();
    for (int phase = 0; phase < 2; phase++) begin
      current_test = $sformatf("axi_reset %0d", phase);
      test_axi_reset(phase);
      current_test = $sformatf("core_reset %0d", phase);
      test_core_reset(phase);
      for (int offset = 0; offset < 24; offset++) begin
        current_test = $sformatf("start_across_reset %0d %0d", phase, offset);
        test_start_across_reset(phase, offset);
      end
    end

    check($sformatf("starts near a core reset both taken and lost (%0d, %0d)", starts_taken, starts_lost),
          starts_taken > 0 && starts_lost > 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
