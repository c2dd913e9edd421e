// Chain testbench: two to eight aeq_top nodes joined by their own links
module aeq_nodes_tb #(
  parameter int NODES_MAX = 8
);
  timeunit 1ns;
  timeprecision 1ps;

  import aeq_tb_pkg::*;

  localparam int PHY_MAX = 4;
  localparam int SUBCARRIERS_PER_BUNDLE = 96;
  localparam int NO_PROGRESS_LIMIT = 20000;

  // clocks
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  real period_ns;
  int cycle;

  // run settings
  string case_dir;
  int nodes;
  int phy;
  int stagger;
  int depth;
  int bundles;
  int symbols;
  int link_beats;
  int chain_delay;
  int subcarriers_per_symbol;
  int watchdog_limit;
  logic [31:0] head_params [PARAM_WORDS];
  logic [NODES_MAX-1:0] node_on;

  // phases, set by the main process
  bit setup_done;
  bit go;
  int configured;
  int finished;

  // results of each node
  int start_cycle [NODES_MAX];
  real figure [NODES_MAX];
  int stalls_first [NODES_MAX];
  int stalls_total [NODES_MAX];
  int hop_reduce_beats [NODES_MAX - 1];
  int hop_return_beats [NODES_MAX - 1];
  int hop_reduce_credits [NODES_MAX - 1];
  int hop_return_credits [NODES_MAX - 1];

  // node pins, indexed by node
  logic         reduce_in_valid [NODES_MAX];
  logic         reduce_in_first [NODES_MAX];
  logic [119:0] reduce_in_data [NODES_MAX];
  logic         reduce_in_credit [NODES_MAX];
  logic         reduce_out_valid [NODES_MAX];
  logic         reduce_out_first [NODES_MAX];
  logic [119:0] reduce_out_data [NODES_MAX];
  logic         reduce_out_credit [NODES_MAX];
  logic         return_in_valid [NODES_MAX];
  logic         return_in_first [NODES_MAX];
  logic [119:0] return_in_data [NODES_MAX];
  logic         return_in_credit [NODES_MAX];
  logic         return_out_valid [NODES_MAX];
  logic         return_out_first [NODES_MAX];
  logic [119:0] return_out_data [NODES_MAX];
  logic         return_out_credit [NODES_MAX];

  // clocks: axi_clk rises on every other rising edge of clk
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.678;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (cycle > watchdog_limit) fail($sformatf("watchdog: the run passed %0d cycles", watchdog_limit));
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------------------------
  // links

  // Hop h joins node h to node h + 1. Every wire of a hop, credits included, passes the same
  // PHY delay line; phy = 0 wires the pins straight.
  for (genvar h = 0; h < NODES_MAX - 1; h++) begin : g_hop
    logic         used;
    logic [121:0] down_line [PHY_MAX];
    logic [121:0] up_line [PHY_MAX];
    logic         reduce_credit_line [PHY_MAX];
    logic         return_credit_line [PHY_MAX];
    logic [121:0] down_now;
    logic [121:0] up_now;
    logic [121:0] down_late;
    logic [121:0] up_late;
    logic         reduce_credit_late;
    logic         return_credit_late;

    assign used = h + 1 < nodes;
    assign down_now = {reduce_out_valid[h], reduce_out_first[h], reduce_out_data[h]};
    assign up_now = {return_out_valid[h + 1], return_out_first[h + 1], return_out_data[h + 1]};

    always @(posedge clk) begin
      down_line[0] <= down_now;
      up_line[0] <= up_now;
      reduce_credit_line[0] <= reduce_in_credit[h + 1];
      return_credit_line[0] <= return_in_credit[h];
      for (int i = 1; i < PHY_MAX; i++) begin
        down_line[i] <= down_line[i - 1];
        up_line[i] <= up_line[i - 1];
        reduce_credit_line[i] <= reduce_credit_line[i - 1];
        return_credit_line[i] <= return_credit_line[i - 1];
      end
    end

    assign down_late = (phy == 0) ? down_now : down_line[phy - 1];
    assign up_late = (phy == 0) ? up_now : up_line[phy - 1];
    assign reduce_credit_late = (phy == 0) ? reduce_in_credit[h + 1] : reduce_credit_line[phy - 1];
    assign return_credit_late = (phy == 0) ? return_in_credit[h] : return_credit_line[phy - 1];

    assign {reduce_in_valid[h + 1], reduce_in_first[h + 1], reduce_in_data[h + 1]} = used ? down_late : '0;
    assign {return_in_valid[h], return_in_first[h], return_in_data[h]} = used ? up_late : '0;
    assign reduce_out_credit[h] = used && reduce_credit_late;
    assign return_out_credit[h + 1] = used && return_credit_late;

    // beats checked against the model, credits counted at the pins
    logic [120:0] reduce_expected [LINK_BEATS_MAX];
    logic [120:0] totals_expected [LINK_BEATS_MAX];
    int reduce_seen;
    int return_seen;

    initial begin
      reduce_seen = 0;
      return_seen = 0;
      hop_reduce_beats[h] = 0;
      hop_return_beats[h] = 0;
      hop_reduce_credits[h] = 0;
      hop_return_credits[h] = 0;
    end

    initial begin
      wait (setup_done);
      if (used) load($sformatf("%s/node%0d", case_dir, h));
    end

    task automatic load(input string dir);
      $readmemh({dir, "/reduce.hex"}, reduce_expected, 0, link_beats - 1);
      $readmemh({dir, "/totals.hex"}, totals_expected, 0, link_beats - 1);
      for (int i = 0; i < link_beats; i++) begin
        if ($isunknown(reduce_expected[i]) || $isunknown(totals_expected[i])) begin
          fail($sformatf("hop %0d: link beat %0d of %s is not a hex word", h, i, dir));
        end
      end
    endtask

    always @(posedge clk) begin
      if (used && rst_n === 1'b1) begin
        if (reduce_out_valid[h] === 1'b1) begin
          if (reduce_seen >= link_beats) fail($sformatf("hop %0d: reduce beat %0d is beyond the burst (cycle %0d)", h, reduce_seen, cycle));
          if ({reduce_out_first[h], reduce_out_data[h]} !== reduce_expected[reduce_seen]) begin
            fail($sformatf("hop %0d: reduce beat %0d is first=%b data=%h, expected first=%b data=%h (cycle %0d)",
                           h, reduce_seen, reduce_out_first[h], reduce_out_data[h],
                           reduce_expected[reduce_seen][120], reduce_expected[reduce_seen][119:0], cycle));
          end
          reduce_seen++;
          hop_reduce_beats[h]++;
        end
        if (return_out_valid[h + 1] === 1'b1) begin
          if (return_seen >= link_beats) fail($sformatf("hop %0d: return beat %0d is beyond the burst (cycle %0d)", h, return_seen, cycle));
          if ({return_out_first[h + 1], return_out_data[h + 1]} !== totals_expected[return_seen]) begin
            fail($sformatf("hop %0d: return beat %0d is first=%b data=%h, expected first=%b data=%h (cycle %0d)",
                           h, return_seen, return_out_first[h + 1], return_out_data[h + 1],
                           totals_expected[return_seen][120], totals_expected[return_seen][119:0], cycle));
          end
          return_seen++;
          hop_return_beats[h]++;
        end
        if (reduce_in_credit[h + 1] === 1'b1) hop_reduce_credits[h]++;
        if (return_in_credit[h] === 1'b1) hop_return_credits[h]++;
      end
    end
  end

  // head's chain delay, from each reduce_out beat to its total on return_in
  int delay_sent [$];
  int delay_min;
  int delay_max;
  longint delay_sum;
  int delay_count;

  initial begin
    delay_min = 0;
    delay_max = 0;
    delay_sum = 0;
    delay_count = 0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && nodes > 1) begin
      if (reduce_out_valid[0] === 1'b1) delay_sent.push_back(cycle);
      if (return_in_valid[0] === 1'b1 && delay_sent.size() > 0) begin
        int delay;
        delay = cycle - delay_sent.pop_front();
        if (delay_count == 0 || delay < delay_min) delay_min = delay;
        if (delay > delay_max) delay_max = delay;
        delay_sum += delay;
        delay_count++;
      end
    end
  end

  // the chain's ends
  assign {reduce_in_valid[0], reduce_in_first[0], reduce_in_data[0]} = '0;
  assign return_out_credit[0] = 1'b0;
  assign reduce_out_credit[NODES_MAX - 1] = 1'b0;
  assign {return_in_valid[NODES_MAX - 1], return_in_first[NODES_MAX - 1], return_in_data[NODES_MAX - 1]} = '0;

  // ---------------------------------------------------------------------------------------------
  // nodes

  for (genvar n = 0; n < NODES_MAX; n++) begin : g_node
    logic node_clk;
    logic node_axi_clk;
    int role;
    int sample_beats;
    int estimate_beats;
    int symbol_beats;
    string name;
    logic [31:0] params [PARAM_WORDS];
    bit credits_allowed;
    bit check_enable;
    int core_role;

    // nodes past the chain's end get no clock
    assign node_clk = clk && node_on[n];
    assign node_axi_clk = axi_clk && node_on[n];

    logic scan_en;
    logic [aeq_pkg::TOP_SCAN_CHAINS-1:0] scan_in;
    logic [aeq_pkg::TOP_SCAN_CHAINS-1:0] scan_out;
    logic sample_valid;
    logic sample_ready;
    logic sample_last;
    logic [95:0] sample_data;
    logic estimate_valid;
    logic estimate_ready;
    logic estimate_last;
    logic [95:0] estimate_data;
    logic symbol_valid;
    logic symbol_ready;
    logic symbol_last;
    logic [95:0] symbol_data;
    logic s_axi_awvalid;
    logic s_axi_awready;
    logic [11:0] s_axi_awaddr;
    logic s_axi_wvalid;
    logic s_axi_wready;
    logic [31:0] s_axi_wdata;
    logic [3:0] s_axi_wstrb;
    logic s_axi_bvalid;
    logic s_axi_bready;
    logic [1:0] s_axi_bresp;
    logic s_axi_arvalid;
    logic s_axi_arready;
    logic [11:0] s_axi_araddr;
    logic s_axi_rvalid;
    logic s_axi_rready;
    logic [31:0] s_axi_rdata;
    logic [1:0] s_axi_rresp;

    assign scan_en = 1'b0;
    assign scan_in = '0;

    aeq_top dut (
      .clk               (node_clk),
      .axi_clk           (node_axi_clk),
      .rst_n             (rst_n),
      .axi_rst_n         (axi_rst_n),
      .scan_en           (scan_en),
      .scan_in           (scan_in),
      .scan_out          (scan_out),
      .sample_valid      (sample_valid),
      .sample_ready      (sample_ready),
      .sample_last       (sample_last),
      .sample_data       (sample_data),
      .estimate_valid    (estimate_valid),
      .estimate_ready    (estimate_ready),
      .estimate_data     (estimate_data),
      .symbol_valid      (symbol_valid),
      .symbol_ready      (symbol_ready),
      .symbol_last       (symbol_last),
      .symbol_data       (symbol_data),
      .reduce_in_valid   (reduce_in_valid[n]),
      .reduce_in_first   (reduce_in_first[n]),
      .reduce_in_data    (reduce_in_data[n]),
      .reduce_in_credit  (reduce_in_credit[n]),
      .reduce_out_valid  (reduce_out_valid[n]),
      .reduce_out_first  (reduce_out_first[n]),
      .reduce_out_data   (reduce_out_data[n]),
      .reduce_out_credit (reduce_out_credit[n]),
      .return_in_valid   (return_in_valid[n]),
      .return_in_first   (return_in_first[n]),
      .return_in_data    (return_in_data[n]),
      .return_in_credit  (return_in_credit[n]),
      .return_out_valid  (return_out_valid[n]),
      .return_out_first  (return_out_first[n]),
      .return_out_data   (return_out_data[n]),
      .return_out_credit (return_out_credit[n]),
      .s_axi_awvalid     (s_axi_awvalid),
      .s_axi_awready     (s_axi_awready),
      .s_axi_awaddr      (s_axi_awaddr),
      .s_axi_wvalid      (s_axi_wvalid),
      .s_axi_wready      (s_axi_wready),
      .s_axi_wdata       (s_axi_wdata),
      .s_axi_wstrb       (s_axi_wstrb),
      .s_axi_bvalid      (s_axi_bvalid),
      .s_axi_bready      (s_axi_bready),
      .s_axi_bresp       (s_axi_bresp),
      .s_axi_arvalid     (s_axi_arvalid),
      .s_axi_arready     (s_axi_arready),
      .s_axi_araddr      (s_axi_araddr),
      .s_axi_rvalid      (s_axi_rvalid),
      .s_axi_rready      (s_axi_rready),
      .s_axi_rdata       (s_axi_rdata),
      .s_axi_rresp       (s_axi_rresp)
    );

    aeq_tb_axi_master u_axi (
      .axi_clk  (node_axi_clk),
      .axi_rst_n(axi_rst_n),
      .cycle    (cycle),
      .awvalid  (s_axi_awvalid),
      .awready  (s_axi_awready),
      .awaddr   (s_axi_awaddr),
      .wvalid   (s_axi_wvalid),
      .wready   (s_axi_wready),
      .wdata    (s_axi_wdata),
      .wstrb    (s_axi_wstrb),
      .bvalid   (s_axi_bvalid),
      .bready   (s_axi_bready),
      .bresp    (s_axi_bresp),
      .arvalid  (s_axi_arvalid),
      .arready  (s_axi_arready),
      .araddr   (s_axi_araddr),
      .rvalid   (s_axi_rvalid),
      .rready   (s_axi_rready),
      .rdata    (s_axi_rdata),
      .rresp    (s_axi_rresp)
    );

    aeq_tb_stream_source u_samples (
      .clk   (node_clk),
      .cycle (cycle),
      .valid (sample_valid),
      .ready (sample_ready),
      .last  (sample_last),
      .data  (sample_data)
    );

    aeq_tb_stream_source u_estimates (
      .clk   (node_clk),
      .cycle (cycle),
      .valid (estimate_valid),
      .ready (estimate_ready),
      .last  (estimate_last),
      .data  (estimate_data)
    );

    aeq_tb_symbol_sink u_symbols (
      .clk   (node_clk),
      .cycle (cycle),
      .rst_n (rst_n),
      .valid (symbol_valid),
      .ready (symbol_ready),
      .last  (symbol_last),
      .data  (symbol_data)
    );

    aeq_tb_chain_check u_chain (
      .clk               (node_clk),
      .cycle             (cycle),
      .enable            (check_enable),
      .role              (core_role),
      .reduce_in_valid   (reduce_in_valid[n]),
      .reduce_in_probe   (1'b0),
      .reduce_out_valid  (reduce_out_valid[n]),
      .reduce_out_credit (reduce_out_credit[n]),
      .return_in_valid   (return_in_valid[n]),
      .return_out_valid  (return_out_valid[n]),
      .return_out_credit (return_out_credit[n])
    );

    aeq_tb_port_check u_ports (
      .clk              (node_clk),
      .axi_clk          (node_axi_clk),
      .rst_n            (rst_n),
      .axi_rst_n        (axi_rst_n),
      .cycle            (cycle),
      .role             (core_role),
      .credits_allowed  (credits_allowed),
      .sample_ready     (sample_ready),
      .estimate_ready   (estimate_ready),
      .symbol_valid     (symbol_valid),
      .symbol_last      (symbol_last),
      .reduce_in_credit (reduce_in_credit[n]),
      .reduce_out_valid (reduce_out_valid[n]),
      .reduce_out_first (reduce_out_first[n]),
      .reduce_out_data  (reduce_out_data[n]),
      .return_in_credit (return_in_credit[n]),
      .return_out_valid (return_out_valid[n]),
      .return_out_first (return_out_first[n]),
      .return_out_data  (return_out_data[n]),
      .awready          (s_axi_awready),
      .wready           (s_axi_wready),
      .bvalid           (s_axi_bvalid),
      .bresp            (s_axi_bresp),
      .arready          (s_axi_arready),
      .rvalid           (s_axi_rvalid),
      .rresp            (s_axi_rresp)
    );

    // stall trace: with +trace, every stall that starts is logged with its
    // causes and the chain and update buffer levels
    bit trace_on;
    int frame;
    logic [5:0] frame_cycle_last;
    logic cause_last;
    int cause_cycles [6];
    logic [5:0] causes;

    initial begin
      trace_on = $test$plusargs("trace");
      frame = -1;
      cause_last = 1'b0;
      for (int i = 0; i < 6; i++) cause_cycles[i] = 0;
    end

    always_comb begin
      causes[0] = dut.u_sequencer.target_mf && dut.u_sequencer.group_ready == 2'd0;
      causes[1] = (dut.u_sequencer.target_gx[0] && dut.u_sequencer.xk_ready[0] == 4'd0)
                  || (dut.u_sequencer.target_gx[1] && dut.u_sequencer.xk_ready[1] == 4'd0)
                  || (dut.u_sequencer.target_gx[2] && dut.u_sequencer.xk_ready[2] == 4'd0);
      causes[2] = dut.u_sequencer.target_gx[2] && dut.u_sequencer.symbol_credit == '0;
      causes[3] = (dut.u_sequencer.target_message && dut.u_sequencer.local_credit < aeq_pkg::MESSAGE_BEATS)
                  || (dut.u_sequencer.target_diag && dut.u_sequencer.local_credit < aeq_pkg::DIAG_BEATS);
      causes[4] = dut.u_sequencer.target_antenna && dut.u_sequencer.antennas_ready == 2'd0;
      causes[5] = dut.u_sequencer.cause;
    end

    always @(posedge clk) begin
      if (n < nodes && dut.u_sequencer.phase == 2'd2) begin
        if (dut.u_sequencer.cycle == 6'd0 && frame_cycle_last == 6'd63) frame++;
        if (frame < 0) frame = 0;
      end
      frame_cycle_last = dut.u_sequencer.cycle;
      if (n < nodes && frame >= 32 * bundles) begin
        for (int i = 0; i < 6; i++) if (causes[i]) cause_cycles[i]++;
      end
      if (trace_on && n < nodes && dut.u_sequencer.cause && !cause_last) begin
        $display("TRACE c%0d n%0d f%0d fc%0d cause mf%0d xk%0d%0d%0d sym%0d local%0d est%0d | lcred %0d lcount %0d red %0d/%0d cred %0d | ret held %0d fwd %0d upd %0d rcred %0d tv%0d tr%0d | upd ret %0d wq %0d/%0d slots %b desc %0d/%0d/%0d xk %0d/%0d/%0d symcred %0d",
                 cycle, n, frame, dut.u_sequencer.cycle, causes[0],
                 dut.u_sequencer.target_gx[0] && dut.u_sequencer.xk_ready[0] == 4'd0,
                 dut.u_sequencer.target_gx[1] && dut.u_sequencer.xk_ready[1] == 4'd0,
                 dut.u_sequencer.target_gx[2] && dut.u_sequencer.xk_ready[2] == 4'd0,
                 causes[2], causes[3], causes[4],
                 dut.u_sequencer.local_credit, dut.u_chain.local_count,
                 dut.u_chain.reduce_count, dut.u_chain.reduce_waiting, dut.u_chain.reduce_credits,
                 dut.u_chain.return_held, dut.u_chain.forward_count, dut.u_chain.update_count,
                 dut.u_chain.return_credits, dut.u_chain.total_valid, dut.u_chain.total_ready,
                 dut.u_update.return_count, dut.u_update.write_count, dut.u_update.write_reserved,
                 dut.u_update.slot_busy, dut.u_update.desc_write_ptr - dut.u_update.intake_ptr,
                 dut.u_update.desc_write_ptr - dut.u_update.allocate_ptr,
                 dut.u_update.desc_write_ptr - dut.u_update.compute_ptr,
                 dut.u_sequencer.xk_ready[0], dut.u_sequencer.xk_ready[1], dut.u_sequencer.xk_ready[2],
                 dut.u_sequencer.symbol_credit);
      end
      cause_last = dut.u_sequencer.cause;
    end

    initial begin
      credits_allowed = 1'b0;
      check_enable = 1'b0;
      core_role = ROLE_SINGLE;
    end

    initial begin
      logic [31:0] value;
      logic [31:0] status;
      logic [31:0] config_value;
      string dir;
      int watch;
      int watch_cycle;
      int deadline;
      int first_cycle;
      int last_cycle;

      wait (setup_done);
      if (n < nodes) begin
        deadline = cycle + 200;
        do begin
          u_axi.read_value(REG_STATUS, status);
          if (cycle > deadline) fail($sformatf("node %0d: STATUS shows the core in reset long after rst_n rose", n));
        end while (status[STATUS_CORE_RESET]);

        // the node's own case
        name = $sformatf("node%0d", n);
        dir = {case_dir, "/", name};
        for (int i = 0; i < PARAM_WORDS; i++) params[i] = 'x;
        $readmemh({dir, "/params.hex"}, params);
        for (int i = 0; i < PARAM_WORDS; i++) begin
          if ($isunknown(params[i])) fail($sformatf("%s/params.hex has no word %0d", dir, i));
        end
        role = params[PARAM_ROLE];
        sample_beats = params[PARAM_SAMPLE_BEATS];
        estimate_beats = params[PARAM_ESTIMATE_BEATS];
        symbol_beats = params[PARAM_SYMBOL_BEATS];
        if (params[PARAM_NODE_INDEX] != n || params[PARAM_NODES] != nodes || params[PARAM_DEPTH] != depth
            || params[PARAM_BUNDLES] != bundles || params[PARAM_SYMBOLS] != symbols || params[PARAM_LINK_BEATS] != link_beats) begin
          fail($sformatf("%s/params.hex does not belong to the chain of %s", dir, case_dir));
        end
        if (role != ((n == 0) ? ROLE_HEAD : (n == nodes - 1) ? ROLE_TAIL : ROLE_MIDDLE)) begin
          fail($sformatf("%s/params.hex gives node %0d role %0d", dir, n, role));
        end
        if (sample_beats > STREAM_BEATS_MAX) fail($sformatf("%s is larger than the bench stores", dir));
        u_samples.name = {name, " samples"};
        u_estimates.name = {name, " estimates"};
        u_symbols.load({dir, "/symbols.hex"}, symbol_beats);
        u_samples.queue_burst(name, {dir, "/samples.hex"}, sample_beats, 1'b1);
        u_estimates.queue_burst(name, {dir, "/estimates.hex"}, estimate_beats, 1'b0);

        config_value = 32'(role) | (32'(depth) << 4) | (32'(bundles) << 8);
        u_axi.write_expect(REG_CONFIG, config_value, RESP_OKAY);
        u_axi.read_expect(REG_CONFIG, config_value, 32'h0000_1F73);
        configured++;

        // samples and estimates wait on the ports from before the start
        wait (go);
        core_role = role;
        credits_allowed = 1'b1;
        check_enable = 1'b1;
        u_samples.arm(name);
        u_estimates.arm(name);
        u_symbols.arm();
        wait_cycles(8 + n * stagger);
        u_axi.write_expect(REG_CONTROL, 32'h1, RESP_OKAY);
        start_cycle[n] = (u_axi.aw_cycle > u_axi.w_cycle) ? u_axi.aw_cycle : u_axi.w_cycle;

        // stalls up to the first sample of the second symbol
        watch = -1;
        watch_cycle = cycle;
        while (u_samples.taken < 4 * subcarriers_per_symbol) begin
          @(posedge clk);
          if (u_samples.taken + u_symbols.received != watch) begin
            watch = u_samples.taken + u_symbols.received;
            watch_cycle = cycle;
          end
          if (cycle - watch_cycle > NO_PROGRESS_LIMIT) fail($sformatf("node %0d: no progress in the first symbol", n));
        end
        u_axi.read_value(REG_STALLS, value);
        stalls_first[n] = int'(value);

        while (u_symbols.received < symbol_beats) begin
          @(posedge clk);
          if (u_samples.taken + u_symbols.received != watch) begin
            watch = u_samples.taken + u_symbols.received;
            watch_cycle = cycle;
          end
          if (cycle - watch_cycle > NO_PROGRESS_LIMIT) begin
            fail($sformatf("node %0d: no progress for %0d cycles, samples %0d/%0d, symbols %0d/%0d", n, NO_PROGRESS_LIMIT,
                           u_samples.taken, sample_beats, u_symbols.received, symbol_beats));
          end
        end

        // the node goes idle once its last symbol has left
        deadline = cycle + 64 * (3 * depth + 4) + 2000;
        do begin
          u_axi.read_value(REG_STATUS, status);
          if (cycle > deadline) fail($sformatf("node %0d: STATUS.running stays set after the last symbol", n));
        end while (status[STATUS_RUNNING]);
        wait_cycles(32);
        if (u_samples.taken != sample_beats || u_estimates.taken != estimate_beats) begin
          fail($sformatf("node %0d: %0d sample and %0d estimate beats taken, expected %0d and %0d", n,
                         u_samples.taken, u_estimates.taken, sample_beats, estimate_beats));
        end
        if (u_samples.first_taken_cycle < start_cycle[n] || u_estimates.first_taken_cycle < start_cycle[n]) begin
          fail($sformatf("node %0d: a stream beat was taken before the start", n));
        end
        u_axi.read_expect(REG_STATUS, 32'h2, 32'h7);
        u_axi.read_expect(REG_ERRORS, 32'h0, '1);
        u_axi.read_expect(REG_BURSTS, 32'h1, '1);
        u_axi.read_expect(REG_SYMBOLS, 32'(symbol_beats / 4), '1);
        u_axi.read_value(REG_STALLS, value);
        stalls_total[n] = int'(value);

        // cycles a subcarrier from the first beat of the second symbol to the first beat of
        // the last group, as the top-level testbench counts them
        first_cycle = u_symbols.subcarrier_cycle[subcarriers_per_symbol];
        last_cycle = u_symbols.subcarrier_cycle[symbols * subcarriers_per_symbol - aeq_pkg::LANES];
        figure[n] = real'(last_cycle - first_cycle) / real'((symbols - 1) * subcarriers_per_symbol - aeq_pkg::LANES);
        $display("CAUSES node%0d after the first symbol: samples %0d xk %0d symbol %0d local %0d estimates %0d any %0d", n,
                 cause_cycles[0], cause_cycles[1], cause_cycles[2], cause_cycles[3], cause_cycles[4], cause_cycles[5]);
        finished++;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // main

  function automatic string role_name(input int n);
    if (n == 0) return "head";
    if (n == nodes - 1) return "tail";
    return "middle";
  endfunction

  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    setup_done = 1'b0;
    go = 1'b0;
    configured = 0;
    finished = 0;
    watchdog_limit = 100000;

    if (!$value$plusargs("case_dir=%s", case_dir)) fail("no +case_dir");
    if (!$value$plusargs("phy=%d", phy)) phy = 0;
    if (!$value$plusargs("stagger=%d", stagger)) stagger = 0;
    if (phy < 0 || phy > PHY_MAX) fail($sformatf("+phy=%0d is outside 0 to %0d", phy, PHY_MAX));
    for (int i = 0; i < PARAM_WORDS; i++) head_params[i] = 'x;
    $readmemh({case_dir, "/node0/params.hex"}, head_params);
    for (int i = 0; i < PARAM_WORDS; i++) begin
      if ($isunknown(head_params[i])) fail($sformatf("%s/node0/params.hex has no word %0d", case_dir, i));
    end
    if (head_params[PARAM_LANES] != aeq_pkg::LANES) fail($sformatf("the case is for %0d lanes", head_params[PARAM_LANES]));
    nodes = head_params[PARAM_NODES];
    depth = head_params[PARAM_DEPTH];
    bundles = head_params[PARAM_BUNDLES];
    symbols = head_params[PARAM_SYMBOLS];
    link_beats = head_params[PARAM_LINK_BEATS];
    chain_delay = head_params[PARAM_CHAIN_DELAY];
    subcarriers_per_symbol = SUBCARRIERS_PER_BUNDLE * bundles;
    if (nodes < 2 || nodes > NODES_MAX) fail($sformatf("the case has %0d nodes, the bench is built for 2 to %0d", nodes, NODES_MAX));
    if (symbols < 2) fail("the throughput figure needs two symbols or more");
    if (link_beats > LINK_BEATS_MAX) fail("the case is larger than the bench stores");
    for (int n = 0; n < NODES_MAX; n++) node_on[n] = n < nodes;
    watchdog_limit = 40000 + 3 * 64 * (symbols * subcarriers_per_symbol / aeq_pkg::LANES + 3 * depth + 8);
    $display("chain %s: %0d nodes, D %0d, C %0d, %0d symbols, %0d link beats, %0d PHY cycles a hop, chain delay %0d at the head, start %0d cycles apart",
             case_dir, nodes, depth, bundles, symbols, link_beats, phy, chain_delay, stagger);

    // every node reset together, both resets for exactly their minimum length
    #(16 * period_ns + period_ns / 4.0);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    setup_done = 1'b1;

    wait (configured == nodes);
    @(posedge clk);
    #(period_ns / 4.0);
    go = 1'b1;

    wait (finished == nodes);
    for (int n = 0; n < nodes; n++) begin
      if (stagger == 0 && start_cycle[n] != start_cycle[0]) begin
        fail($sformatf("node %0d was started at cycle %0d, node 0 at cycle %0d", n, start_cycle[n], start_cycle[0]));
      end
    end
    for (int h = 0; h < nodes - 1; h++) begin
      if (hop_reduce_beats[h] != link_beats || hop_return_beats[h] != link_beats) begin
        fail($sformatf("hop %0d carried %0d reduce and %0d return beats, expected %0d", h, hop_reduce_beats[h],
                       hop_return_beats[h], link_beats));
      end
      if (hop_reduce_credits[h] - link_beats != LINK_CREDITS || hop_return_credits[h] - link_beats != LINK_CREDITS) begin
        fail($sformatf("hop %0d: %0d reduce and %0d return credits are held after the burst, expected %0d",
                       h, hop_reduce_credits[h] - link_beats, hop_return_credits[h] - link_beats, LINK_CREDITS));
      end
    end

    for (int n = 0; n < nodes; n++) begin
      $display("node %0d %s: started at cycle %0d, %0.2f cycles a subcarrier, %0d stall cycles after the first symbol, %0d in the burst",
               n, role_name(n), start_cycle[n], figure[n], stalls_total[n] - stalls_first[n], stalls_total[n]);
      $display("FIGURE node%0d subcarrier_cycles %0.2f", n, figure[n]);
      $display("FIGURE node%0d stalls_after_first %0d", n, stalls_total[n] - stalls_first[n]);
    end
    if (delay_count > 0) begin
      $display("head chain delay: %0d to %0d cycles, mean %0.2f over %0d beats", delay_min, delay_max,
               real'(delay_sum) / real'(delay_count), delay_count);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
