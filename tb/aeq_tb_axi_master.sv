// AXI4-Lite master and response monitor for the register file
module aeq_tb_axi_master
  import aeq_tb_pkg::*;
(
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  int          cycle,

  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam int HANDSHAKE_TIMEOUT = 256;

  // knobs set by the test
  int seed;
  int response_delay_max;
  int data_lag_max;

  // reset bookkeeping
  int reset_count;
  bit write_seeded;
  bit read_seeded;

  // handshake stamps of the latest transfers, in clk cycles
  int aw_cycle;
  int w_cycle;
  int ar_cycle;

  // write engine: requests from the tasks, results back to them
  int write_requests;
  int writes_finished;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0] write_strb;
  int write_order;
  bit write_check;
  logic [1:0] write_expected;
  logic [1:0] write_resp;
  bit write_done;

  // read engine
  int read_requests;
  int reads_finished;
  logic [11:0] read_addr;
  int read_check;
  logic [31:0] read_expected;
  logic [31:0] read_mask;
  logic [31:0] read_data;
  logic [1:0] read_resp;
  bit read_done;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b0;
    seed = 1;
    response_delay_max = 0;
    data_lag_max = 0;
    reset_count = 0;
    write_seeded = 1'b0;
    read_seeded = 1'b0;
    aw_cycle = 0;
    w_cycle = 0;
    ar_cycle = 0;
    write_requests = 0;
    writes_finished = 0;
    write_addr = '0;
    write_data = '0;
    write_strb = '0;
    write_order = 0;
    write_check = 1'b0;
    write_expected = '0;
    write_resp = '0;
    write_done = 1'b0;
    read_requests = 0;
    reads_finished = 0;
    read_addr = '0;
    read_check = 0;
    read_expected = '0;
    read_mask = '0;
    read_data = '0;
    read_resp = '0;
    read_done = 1'b0;
  end

  // An AXI reset ends the transfer in progress without a response, so the master lets go of
  // every channel at once rather than at its next edge. A core reset alone leaves the AXI
  // protocol as it is: the transfer goes on and is answered.
  always @(negedge axi_rst_n) begin
    reset_count = reset_count + 1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  // write engine
  typedef enum int {IDLE, ADDRESS, WAIT, RESPONSE} phase_t;
  phase_t write_phase;
  int write_epoch;
  int write_waited;
  int write_lag;
  int write_delay;
  bit address_taken;
  bit data_taken;

  initial begin
    write_phase = IDLE;
    write_epoch = 0;
    write_waited = 0;
    write_lag = 0;
    write_delay = 0;
    address_taken = 1'b0;
    data_taken = 1'b0;
  end

  always @(posedge axi_clk) begin
    // each engine draws from its own generator, seeded from +seed
    if (!write_seeded) begin
      void'($urandom(seed));
      write_seeded = 1'b1;
    end

    if (write_phase != IDLE && write_epoch != reset_count) begin
      if (write_check) fail($sformatf("AXI write to 0x%03h ended by a reset", write_addr));
      write_done = 1'b0;
      write_phase = IDLE;
      writes_finished = write_requests;
    end

    case (write_phase)
      IDLE: begin
        if (write_requests != writes_finished && axi_rst_n === 1'b1) begin
          write_epoch = reset_count;
          write_waited = 0;
          write_lag = (data_lag_max > 0) ? 1 + int'($urandom_range(data_lag_max - 1, 0)) : 1;
          write_delay = (response_delay_max > 0) ? int'($urandom_range(response_delay_max, 0)) : 0;
          address_taken = 1'b0;
          data_taken = 1'b0;
          awaddr <= write_addr;
          wdata <= write_data;
          wstrb <= write_strb;
          awvalid <= (write_order != 2);
          wvalid <= (write_order != 1);
          write_phase = ADDRESS;
        end
      end

      ADDRESS: begin
        if (awvalid && awready) begin
          address_taken = 1'b1;
          aw_cycle = cycle;
          awvalid <= 1'b0;
        end
        if (wvalid && wready) begin
          data_taken = 1'b1;
          w_cycle = cycle;
          wvalid <= 1'b0;
        end
        write_waited++;
        if (write_waited == write_lag) begin
          if (!data_taken && !wvalid) wvalid <= 1'b1;
          if (!address_taken && !awvalid) awvalid <= 1'b1;
        end
        if (address_taken && data_taken) begin
          write_waited = 0;
          write_phase = WAIT;
        end
        if (write_waited > HANDSHAKE_TIMEOUT) fail($sformatf("AXI write to 0x%03h not accepted", write_addr));
      end

      WAIT: begin
        if (write_waited >= write_delay) begin
          bready <= 1'b1;
          write_waited = 0;
          write_phase = RESPONSE;
        end
        write_waited++;
      end

      RESPONSE: begin
        if (bvalid && bready) begin
          bready <= 1'b0;
          write_resp = bresp;
          write_done = 1'b1;
          if (write_check && bresp !== write_expected) begin
            fail($sformatf("AXI write of 0x%08h to 0x%03h answered %0d, expected %0d", write_data, write_addr, bresp, write_expected));
          end
          writes_finished = write_requests;
          write_phase = IDLE;
        end
        write_waited++;
        if (write_waited > HANDSHAKE_TIMEOUT) fail($sformatf("AXI write to 0x%03h got no response", write_addr));
      end

      default: write_phase = IDLE;
    endcase
  end

  // read engine
  phase_t read_phase;
  int read_epoch;
  int read_waited;
  int read_delay;

  initial begin
    read_phase = IDLE;
    read_epoch = 0;
    read_waited = 0;
    read_delay = 0;
  end

  always @(posedge axi_clk) begin
    if (!read_seeded) begin
      void'($urandom(seed + 1));
      read_seeded = 1'b1;
    end

    if (read_phase != IDLE && read_epoch != reset_count) begin
      if (read_check != 0) fail($sformatf("AXI read of 0x%03h ended by a reset", read_addr));
      read_done = 1'b0;
      read_phase = IDLE;
      reads_finished = read_requests;
    end

    case (read_phase)
      IDLE: begin
        if (read_requests != reads_finished && axi_rst_n === 1'b1) begin
          read_epoch = reset_count;
          read_waited = 0;
          read_delay = (response_delay_max > 0) ? int'($urandom_range(response_delay_max, 0)) : 0;
          araddr <= read_addr;
          arvalid <= 1'b1;
          read_phase = ADDRESS;
        end
      end

      ADDRESS: begin
        if (arvalid && arready) begin
          ar_cycle = cycle;
          arvalid <= 1'b0;
          read_waited = 0;
          read_phase = WAIT;
        end
        read_waited++;
        if (read_waited > HANDSHAKE_TIMEOUT) fail($sformatf("AXI read of 0x%03h not accepted", read_addr));
      end

      WAIT: begin
        if (read_waited >= read_delay) begin
          rready <= 1'b1;
          read_waited = 0;
          read_phase = RESPONSE;
        end
        read_waited++;
      end

      RESPONSE: begin
        if (rvalid && rready) begin
          rready <= 1'b0;
          read_data = rdata;
          read_resp = rresp;
          read_done = 1'b1;
          if (read_check != 0 && rresp !== RESP_OKAY) fail($sformatf("AXI read of 0x%03h answered %0d", read_addr, rresp));
          if (read_check != 0 && $isunknown(rdata)) fail($sformatf("AXI read of 0x%03h gave unknown bits 0x%08h", read_addr, rdata));
          if (read_check == 1 && (rdata & read_mask) !== (read_expected & read_mask)) begin
            fail($sformatf("AXI read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", read_addr, rdata, read_expected, read_mask));
          end
          reads_finished = read_requests;
          read_phase = IDLE;
        end
        read_waited++;
        if (read_waited > HANDSHAKE_TIMEOUT) fail($sformatf("AXI read of 0x%03h got no data", read_addr));
      end

      default: read_phase = IDLE;
    endcase
  end

  // The engines take a request at the next axi_clk edge. The checked forms leave the
  // comparison to the engine, which keeps the tasks small where they are expanded.

  // order 0 presents address and data together, 1 the address first, 2 the data first
  task automatic post_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            input int order, input bit check, input logic [1:0] expected);
    write_addr = addr;
    write_data = data;
    write_strb = strb;
    write_order = order;
    write_check = check;
    write_expected = expected;
    write_requests++;
    while (writes_finished != write_requests) @(posedge axi_clk);
  endtask

  task automatic post_read(input logic [11:0] addr, input int check, input logic [31:0] expected,
                           input logic [31:0] mask);
    read_addr = addr;
    read_check = check;
    read_expected = expected;
    read_mask = mask;
    read_requests++;
    while (reads_finished != read_requests) @(posedge axi_clk);
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       input int order, output logic [1:0] resp, output bit done);
    post_write(addr, data, strb, order, 1'b0, RESP_OKAY);
    resp = write_resp;
    done = write_done;
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                      output bit done);
    post_read(addr, 0, '0, '0);
    data = read_data;
    resp = read_resp;
    done = read_done;
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] expected);
    post_write(addr, data, 4'hF, 0, 1'b1, expected);
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    post_read(addr, 1, expected, mask);
  endtask

  task automatic read_value(input logic [11:0] addr, output logic [31:0] data);
    post_read(addr, 2, '0, '0);
    data = read_data;
  endtask

  // Response monitor. After an AXI reset the slave gets two axi_clk edges to drop a response it
  // had raised, and from then on it may answer only transfers that it accepted after the reset.
  int writes_answered;
  int writes_addressed;
  int writes_with_data;
  int reads_open;
  int monitor_epoch;
  int quiet_edges;
  logic held_bvalid;
  logic [1:0] held_bresp;
  logic held_rvalid;
  logic [31:0] held_rdata;
  logic [1:0] held_rresp;

  initial begin
    writes_answered = 0;
    writes_addressed = 0;
    writes_with_data = 0;
    reads_open = 0;
    monitor_epoch = 0;
    quiet_edges = 0;
    held_bvalid = 1'b0;
    held_bresp = '0;
    held_rvalid = 1'b0;
    held_rdata = '0;
    held_rresp = '0;
  end

  always @(posedge axi_clk) begin
    if (monitor_epoch != reset_count) begin
      monitor_epoch = reset_count;
      writes_answered = 0;
      writes_addressed = 0;
      writes_with_data = 0;
      reads_open = 0;
      quiet_edges = 0;
      held_bvalid = 1'b0;
      held_rvalid = 1'b0;
    end
    if (axi_rst_n !== 1'b1) quiet_edges = 0;
    quiet_edges++;

    if (quiet_edges > 2) begin
      // a response must follow its request by one edge at least, so it is judged first
      if (held_bvalid && (bvalid !== 1'b1 || bresp !== held_bresp)) begin
        fail("AXI write response changed before it was taken");
      end
      if (bvalid === 1'b1) begin
        if (((writes_addressed < writes_with_data) ? writes_addressed : writes_with_data) <= writes_answered) begin
          fail("AXI write response with no accepted write outstanding");
        end
        if (bready) writes_answered++;
      end
      if (awvalid && awready) writes_addressed++;
      if (wvalid && wready) writes_with_data++;

      if (held_rvalid && (rvalid !== 1'b1 || rresp !== held_rresp || rdata !== held_rdata)) begin
        fail("AXI read data changed before it was taken");
      end
      if (rvalid === 1'b1) begin
        if (reads_open == 0) fail("AXI read data with no accepted read outstanding");
        if (rready) reads_open--;
      end
      if (arvalid && arready) reads_open++;

      held_bvalid = (bvalid === 1'b1) && !bready;
      held_bresp = bresp;
      held_rvalid = (rvalid === 1'b1) && !rready;
      held_rdata = rdata;
      held_rresp = rresp;
    end else begin
      // count what the slave accepts in the grace edges, without judging its responses
      if (awvalid && awready) writes_addressed++;
      if (wvalid && wready) writes_with_data++;
      if (arvalid && arready) reads_open++;
      if (bvalid === 1'b1 && bready) writes_answered++;
      if (rvalid === 1'b1 && rready && reads_open > 0) reads_open--;
      held_bvalid = 1'b0;
      held_rvalid = 1'b0;
    end
  end

endmodule
