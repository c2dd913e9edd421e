// Testbench of the AXI and core resets at the top, with the core running a burst
`timescale 1ps/1ps

module aeq_reset_tb;

  import aeq_pkg::*;

  localparam int HALF_PERIOD = 339;
  localparam int AXI_PERIOD = 4 * HALF_PERIOD;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int HANDSHAKE_TIMEOUT = 64;
  localparam int READY_RISE_EDGES = 3;
  localparam int LINK_CREDITS = 16;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h004;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_ERRORS = 12'h010;
  localparam logic [11:0] ADDRESS_BURSTS = 12'h01C;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] CONFIG_RESET = 32'h0000_0E20;
  localparam logic [31:0] CONFIG_MIDDLE = 32'h0000_0E22;
  localparam logic [31:0] STATUS_RUNNING = 32'h0000_0003;
  localparam logic [31:0] OVERFLOWS = 32'h0000_0005;

  // The AXI reset falls at these offsets after an axi_clk edge. 678 is the
  // clk edge between two axi_clk edges, so 677 and 679 sit either side of it.
  localparam int AXI_OFFSETS [8] = '{1, 170, 339, 500, 677, 679, 1017, 1355};
  localparam int CORE_OFFSETS [3] = '{1, 339, 677};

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

  // edges
  time last_clk_edge;
  time last_axi_edge;
  int  axi_edges;

  always @(posedge clk) begin
    last_clk_edge = $time;
  end

  // results
  string test_name;
  int    errors;

  task automatic error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t ps: %s", $time, message);
    end
  endtask

  // handshake outputs
  // Each change is checked against the latest axi_clk edge, and a fall in an
  // AXI reset is counted in edges from the pin.
  localparam int HANDSHAKES = 5;
  localparam string HANDSHAKE_NAMES [HANDSHAKES] = '{"awready", "wready", "arready", "bvalid", "rvalid"};

  logic [HANDSHAKES-1:0] handshake;
  logic [HANDSHAKES-1:0] handshake_before;
  logic [HANDSHAKES-1:0] handshake_at_fall;
  bit                    watching;
  bit                    in_axi_reset;
  int                    fall_edge;
  int                    drop_edge [HANDSHAKES];

  assign handshake = {s_axi_rvalid, s_axi_bvalid, s_axi_arready, s_axi_wready, s_axi_awready};

  always @(handshake) begin
    for (int index = 0; index < HANDSHAKES; index++) begin
      if (handshake[index] !== handshake_before[index]) begin
        if (watching && $time != last_axi_edge) begin
          error($sformatf("%s changed to %b between axi_clk edges, %0d ps after one", HANDSHAKE_NAMES[index],
                          handshake[index], $time - last_axi_edge));
        end
        if (in_axi_reset && handshake[index] === 1'b0 && drop_edge[index] < 0) begin
          drop_edge[index] = axi_edges - fall_edge;
        end
      end
    end
    handshake_before = handshake;
  end

  // reset inputs of the units
  // The register file's AXI reset input loads every AXI register, and the
  // units' core resets load every core register. Each must change only at an
  // edge of its own clock.
  bit  watch_resets;
  time axi_reset_input_change;
  int  axi_reset_changes;
  int  core_reset_changes;

  always @(dut.u_regs.axi_rst_n) begin
    axi_reset_input_change = $time;
    axi_reset_changes++;
    if (watch_resets && $time != last_axi_edge) begin
      error($sformatf("the register file's AXI reset input changed to %b between axi_clk edges, %0d ps after one",
                      dut.u_regs.axi_rst_n, $time - last_axi_edge));
    end
  end

  always @(dut.u_regs.rst_n or dut.unit_reset_n or dut.tile_reset_n or dut.core_reset_center_n) begin
    core_reset_changes++;
    if (watch_resets && $time != last_clk_edge) begin
      error($sformatf("a core reset stage or unit reset changed between clk edges, %0d ps after one",
                      $time - last_clk_edge));
    end
  end

  // split loads
  // A net that falls between edges reaches its loads at times that differ by
  // their wires, so at the next edge some loads can still see it high. When
  // the register file's AXI reset input changes between edges, the bench lets
  // clear_mask see the fall one edge late while clear_toggle takes it, which
  // is the order that clears flags. A reset input that changes only at edges
  // is timed to every load and is never split.
  bit         split_loads;
  int         split_edges;
  logic [4:0] held_mask;

  always @(posedge axi_clk) begin
    if (split_loads && axi_reset_input_change > last_axi_edge && axi_reset_input_change < $time) begin
      split_edges++;
      held_mask = dut.u_regs.clear_mask;
      fork
        begin
          #1;
          force dut.u_regs.clear_mask = held_mask;
          @(posedge axi_clk);
          #1;
          release dut.u_regs.clear_mask;
        end
      join_none
    end
    last_axi_edge = $time;
    axi_edges++;
  end

  // reduce credits sent by the node
  int credits_seen;

  always @(posedge clk) begin
    if (reduce_in_credit === 1'b1) begin
      credits_seen++;
    end
  end

  // AXI master
  // The bench drives 1 ps after an axi_clk edge, and a transfer is taken at
  // the next edge if its ready is high by then.
  task automatic axi_tick();
    @(posedge axi_clk);
    #1;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input bit take_response, output logic [1:0] response);
    bit address_taken;
    bit data_taken;
    bit address_now;
    bit data_now;
    int waited;

    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    address_taken = 1'b0;
    data_taken = 1'b0;
    waited = 0;
    while (!(address_taken && data_taken) && waited < HANDSHAKE_TIMEOUT) begin
      address_now = s_axi_awvalid && s_axi_awready === 1'b1;
      data_now = s_axi_wvalid && s_axi_wready === 1'b1;
      axi_tick();
      waited++;
      if (address_now) begin
        address_taken = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (data_now) begin
        data_taken = 1'b1;
        s_axi_wvalid = 1'b0;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    response = 'x;
    if (!(address_taken && data_taken)) begin
      error($sformatf("write of 0x%03h not taken", address));
      return;
    end

    waited = 0;
    while (s_axi_bvalid !== 1'b1 && waited < HANDSHAKE_TIMEOUT) begin
      axi_tick();
      waited++;
    end
    if (s_axi_bvalid !== 1'b1) begin
      error($sformatf("write of 0x%03h got no response", address));
      return;
    end
    response = s_axi_bresp;
    if (take_response) begin
      s_axi_bready = 1'b1;
      axi_tick();
      s_axi_bready = 1'b0;
    end
  endtask

  task automatic read_register(input logic [11:0] address, input bit take_response, output logic [31:0] data,
                               output logic [1:0] response);
    int waited;

    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    while (s_axi_arready !== 1'b1 && waited < HANDSHAKE_TIMEOUT) begin
      axi_tick();
      waited++;
    end
    axi_tick();
    s_axi_arvalid = 1'b0;
    data = 'x;
    response = 'x;
    if (waited >= HANDSHAKE_TIMEOUT) begin
      error($sformatf("read of 0x%03h not taken", address));
      return;
    end

    waited = 0;
    while (s_axi_rvalid !== 1'b1 && waited < HANDSHAKE_TIMEOUT) begin
      axi_tick();
      waited++;
    end
    if (s_axi_rvalid !== 1'b1) begin
      error($sformatf("read of 0x%03h got no data", address));
      return;
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    if (take_response) begin
      s_axi_rready = 1'b1;
      axi_tick();
      s_axi_rready = 1'b0;
    end
  endtask

  task automatic expect_write(input string what, input logic [11:0] address, input logic [31:0] data,
                              input logic [1:0] expected);
    logic [1:0] response;
    write_register(address, data, 4'hF, 1'b1, response);
    if (response !== expected) begin
      error($sformatf("%s: write of 0x%08h to 0x%03h answered %b, expected %b", what, data, address, response,
                      expected));
    end
  endtask

  task automatic expect_read(input string what, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    read_register(address, 1'b1, data, response);
    if (data !== expected || response !== OKAY) begin
      error($sformatf("%s: read of 0x%03h gave 0x%08h response %b, expected 0x%08h response 00", what, address,
                      data, response, expected));
    end
  endtask

  // link beats
  // A middle node buffers 16 beats on each link. It frees no reduce entry
  // while its tiles have no partials, and no return entry without a credit
  // from downstream, so each beat past 16 overflows and sets ERRORS[0] and
  // ERRORS[2].
  task automatic send_link_beats(input int count);
    repeat (count) begin
      @(negedge clk);
      reduce_in_valid = 1'b1;
      reduce_in_data = LINK_W'(count);
      return_in_valid = 1'b1;
      return_in_data = LINK_W'(count);
      @(negedge clk);
      reduce_in_valid = 1'b0;
      return_in_valid = 1'b0;
    end
    repeat (4) @(negedge clk);
  endtask

  // An AXI reset alone, at the given offset after an axi_clk edge, with one
  // response left waiting. The other channel's ready is high when the pin falls.
  task automatic axi_reset_in_phase(input int offset, input bit write_waits);
    logic [31:0] data;
    logic [1:0]  response;
    int          edges;
    string       drops;

    if (write_waits) begin
      write_register(ADDRESS_ID, 32'h0, 4'hF, 1'b0, response);
    end else begin
      read_register(ADDRESS_ID, 1'b0, data, response);
    end
    if (handshake !== (write_waits ? 5'b01100 : 5'b10011)) begin
      error($sformatf("handshake outputs %b before the AXI reset", handshake));
    end

    @(posedge axi_clk);
    #(offset);
    axi_rst_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    fall_edge = axi_edges;
    handshake_at_fall = handshake;
    for (int index = 0; index < HANDSHAKES; index++) begin
      drop_edge[index] = -1;
    end
    in_axi_reset = 1'b1;

    // Every output must be low from the first edge on, so that the second
    // edge finds it low.
    @(posedge axi_clk);
    #1;
    if (handshake !== '0) begin
      error($sformatf("offset %0d ps: handshake outputs %b after the first axi_clk edge of the AXI reset", offset,
                      handshake));
    end
    repeat (AXI_RESET_CYCLES - 1) @(posedge axi_clk);
    #(offset);
    if (handshake !== '0) begin
      error($sformatf("offset %0d ps: handshake outputs %b in the AXI reset", offset, handshake));
    end
    axi_rst_n = 1'b1;
    in_axi_reset = 1'b0;

    edges = 0;
    while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1 && s_axi_arready === 1'b1) && edges < 8) begin
      @(posedge axi_clk);
      #1;
      edges++;
    end
    if (edges > READY_RISE_EDGES) begin
      error($sformatf("offset %0d ps: the readies rose %0d axi_clk edges after the pin", offset, edges));
    end
    // edge 0 is a fall with the pin, between edges
    drops = "";
    for (int index = 0; index < HANDSHAKES; index++) begin
      if (handshake_at_fall[index] !== 1'b0) begin
        drops = {drops, $sformatf(" %s %0d", HANDSHAKE_NAMES[index], drop_edge[index])};
        if (drop_edge[index] < 0) begin
          error($sformatf("offset %0d ps: %s did not fall in the AXI reset", offset, HANDSHAKE_NAMES[index]));
        end
      end
    end
    $display("offset %4d ps: fell at edge%s, readies high from edge %0d after the release", offset, drops, edges);
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_tick();
  endtask

  // The core runs a burst as a middle node that waits for its streams. Each
  // AXI reset follows one ERRORS write and overflows on both links, and must
  // leave the flags, the burst and the credits as they were.
  task automatic axi_resets_while_running();
    logic [31:0] data;
    logic [31:0] flags;
    logic [1:0]  response;
    int          offset;

    expect_write("CONFIG", ADDRESS_CONFIG, CONFIG_MIDDLE, OKAY);
    expect_write("start", ADDRESS_CONTROL, 32'h1, OKAY);
    repeat (40) @(posedge clk);
    expect_read("STATUS after the start", ADDRESS_STATUS, STATUS_RUNNING);
    send_link_beats(LINK_CREDITS);
    expect_read("ERRORS with the link buffers full", ADDRESS_ERRORS, 32'h0);

    // One ERRORS write since the last AXI reset leaves the clear toggle set
    // and the mask at 0x1F when the pin falls.
    for (int phase = 0; phase < $size(AXI_OFFSETS); phase++) begin
      offset = AXI_OFFSETS[phase];
      expect_write("ERRORS clear", ADDRESS_ERRORS, 32'h1F, OKAY);
      send_link_beats(1);
      read_register(ADDRESS_ERRORS, 1'b1, flags, response);
      if ((flags & OVERFLOWS) !== OVERFLOWS) begin
        error($sformatf("ERRORS 0x%08h after overflows on both links", flags));
      end
      $display("offset %4d ps: ERRORS 0x%02h before the AXI reset", AXI_OFFSETS[phase], flags);
      if (dut.u_regs.clear_toggle !== 1'b1 || dut.u_regs.clear_mask !== 5'h1F) begin
        error("the clear toggle or mask is not set before the AXI reset");
      end

      axi_reset_in_phase(offset, phase % 2 == 0);

      expect_read($sformatf("offset %0d ps: ERRORS after an AXI reset", offset), ADDRESS_ERRORS, flags);
      expect_read($sformatf("offset %0d ps: STATUS after an AXI reset", offset), ADDRESS_STATUS, STATUS_RUNNING);
      expect_read($sformatf("offset %0d ps: CONFIG after an AXI reset", offset), ADDRESS_CONFIG, CONFIG_RESET);
      expect_write($sformatf("offset %0d ps: CONFIG while running", offset), ADDRESS_CONFIG, CONFIG_MIDDLE, SLVERR);
    end

    // the same burst, still a middle node, with its credits sent once
    expect_write("ERRORS clear", ADDRESS_ERRORS, 32'h1F, OKAY);
    send_link_beats(1);
    expect_read("ERRORS after the last AXI reset", ADDRESS_ERRORS, OVERFLOWS);
    expect_read("BURSTS", ADDRESS_BURSTS, 32'h0);
    if (dut.cfg_role !== ROLE_MIDDLE) begin
      error($sformatf("the core's role is %0d after the AXI resets", dut.cfg_role));
    end
    if (credits_seen != LINK_CREDITS) begin
      error($sformatf("%0d reduce credits sent, expected %0d", credits_seen, LINK_CREDITS));
    end
    read_register(ADDRESS_ID, 1'b1, data, response);
  endtask

  // Core resets at several phases of clk, each ending the burst and clearing
  // the flags while the AXI side keeps CONFIG.
  task automatic core_resets();
    logic [31:0] status;
    logic [31:0] config_before;
    logic [1:0]  response;
    int          offset;
    int          waited;

    for (int phase = 0; phase < $size(CORE_OFFSETS); phase++) begin
      offset = CORE_OFFSETS[phase];
      read_register(ADDRESS_CONFIG, 1'b1, config_before, response);
      @(posedge clk);
      #(offset);
      rst_n = 1'b0;
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      #(offset);
      rst_n = 1'b1;

      waited = 0;
      do begin
        read_register(ADDRESS_STATUS, 1'b1, status, response);
        waited++;
      end while (status[2] !== 1'b0 && waited < 16);
      expect_read($sformatf("core offset %0d ps: STATUS", offset), ADDRESS_STATUS, 32'h0);
      expect_read($sformatf("core offset %0d ps: ERRORS", offset), ADDRESS_ERRORS, 32'h0);
      expect_read($sformatf("core offset %0d ps: CONFIG", offset), ADDRESS_CONFIG, config_before);
      expect_write($sformatf("core offset %0d ps: CONFIG", offset), ADDRESS_CONFIG, CONFIG_MIDDLE, OKAY);
    end
  endtask

  // watchdog
  initial begin
    #(200_000_000);
    $display("RESET FAIL %s: watchdog", test_name);
    $finish;
  end

  // stimulus
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "handshakes";
    end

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
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;

    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (8) axi_tick();
    expect_read("ID", ADDRESS_ID, 32'h4145_5101);
    handshake_before = handshake;

    case (test_name)
      "handshakes": begin
        watching = 1'b1;
        axi_resets_while_running();
      end
      "loads": begin
        watch_resets = 1'b1;
        split_loads = 1'b1;
        axi_resets_while_running();
        core_resets();
        $display("%0d changes of the AXI reset input, %0d of the core resets, %0d axi_clk edges with a split reset",
                 axi_reset_changes, core_reset_changes, split_edges);
        if (axi_reset_changes < 2 * $size(AXI_OFFSETS) || core_reset_changes < 2 * $size(CORE_OFFSETS)) begin
          error("the reset inputs changed fewer times than the resets were applied");
        end
      end
      default: begin
        error($sformatf("no test %s", test_name));
      end
    endcase

    if (errors == 0) begin
      $display("RESET PASS %s", test_name);
    end else begin
      $display("RESET FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
