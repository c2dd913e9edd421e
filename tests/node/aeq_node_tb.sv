// Node testbench: the end of a burst as software sees it, and the estimate load
module aeq_node_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import aeq_tb_pkg::*;

  localparam int LANES = aeq_pkg::LANES;
  localparam int SUBCARRIERS_PER_BUNDLE = 96;
  localparam int LOAD_CYCLES = 16 * 12 / LANES;
  localparam int GRAM_CYCLES = 3 * ((4 + LANES - 1) / LANES) * 16;
  localparam int ANTENNA_CYCLES = 12 / LANES;
  localparam int NO_PROGRESS_LIMIT = 20000;
  localparam logic [31:0] CONFIG_FIELDS = 32'h0000_1F73;

  // The start pulse and the first antenna's restart lie within this many cycles of the
  // antenna's third beat. Past it, the load must never stall.
  localparam int FIRST_ANTENNA_CYCLES = 8;

  // A start is posted only while this many symbol beats are still to come, so that it is
  // answered before the last one is taken even when the beats leave one a cycle.
  localparam int START_MARGIN_BEATS = 8;

  // symbol_ready is held low from this many cycles before the burst's nominal end
  localparam int HOLD_LEAD = 100;
  localparam int HOLD_CYCLES = 1600;

  // clocks and resets
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  real period_ns;
  int cycle;

  // ports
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
  logic reduce_in_valid;
  logic reduce_in_first;
  logic [119:0] reduce_in_data;
  logic reduce_in_credit;
  logic reduce_in_probe;
  logic reduce_out_valid;
  logic reduce_out_first;
  logic [119:0] reduce_out_data;
  logic reduce_out_credit;
  logic return_in_valid;
  logic return_in_first;
  logic [119:0] return_in_data;
  logic return_in_credit;
  logic return_out_valid;
  logic return_out_first;
  logic [119:0] return_out_data;
  logic return_out_credit;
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

  int core_role;
  bit credits_allowed;
  int downstream_received;
  int downstream_sent;

  // case
  string test_name;
  string case_dir;
  string case_name;
  logic [31:0] params [PARAM_WORDS];
  int role;
  int depth;
  int bundles;
  int symbols;
  int sample_beats;
  int estimate_beats;
  int link_beats;
  int symbol_beats;
  int chain_delay;
  logic [31:0] config_value;
  int start_cycle;
  int watchdog_limit;

  aeq_top dut (
    .clk               (clk),
    .axi_clk           (axi_clk),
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
    .reduce_in_valid   (reduce_in_valid),
    .reduce_in_first   (reduce_in_first),
    .reduce_in_data    (reduce_in_data),
    .reduce_in_credit  (reduce_in_credit),
    .reduce_out_valid  (reduce_out_valid),
    .reduce_out_first  (reduce_out_first),
    .reduce_out_data   (reduce_out_data),
    .reduce_out_credit (reduce_out_credit),
    .return_in_valid   (return_in_valid),
    .return_in_first   (return_in_first),
    .return_in_data    (return_in_data),
    .return_in_credit  (return_in_credit),
    .return_out_valid  (return_out_valid),
    .return_out_first  (return_out_first),
    .return_out_data   (return_out_data),
    .return_out_credit (return_out_credit),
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
    .axi_clk  (axi_clk),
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
    .clk   (clk),
    .cycle (cycle),
    .valid (sample_valid),
    .ready (sample_ready),
    .last  (sample_last),
    .data  (sample_data)
  );

  aeq_tb_stream_source u_estimates (
    .clk   (clk),
    .cycle (cycle),
    .valid (estimate_valid),
    .ready (estimate_ready),
    .last  (estimate_last),
    .data  (estimate_data)
  );

  aeq_tb_symbol_sink u_symbols (
    .clk   (clk),
    .cycle (cycle),
    .rst_n (rst_n),
    .valid (symbol_valid),
    .ready (symbol_ready),
    .last  (symbol_last),
    .data  (symbol_data)
  );

  aeq_tb_link_upstream u_upstream (
    .clk                 (clk),
    .cycle               (cycle),
    .rst_n               (rst_n),
    .reduce_valid        (reduce_in_valid),
    .reduce_first        (reduce_in_first),
    .reduce_data         (reduce_in_data),
    .reduce_probe        (reduce_in_probe),
    .reduce_credit       (reduce_in_credit),
    .return_valid        (return_out_valid),
    .return_first        (return_out_first),
    .return_data         (return_out_data),
    .return_credit       (return_out_credit),
    .downstream_received (downstream_received),
    .downstream_sent     (downstream_sent)
  );

  aeq_tb_link_downstream u_downstream (
    .clk           (clk),
    .cycle         (cycle),
    .rst_n         (rst_n),
    .reduce_valid  (reduce_out_valid),
    .reduce_first  (reduce_out_first),
    .reduce_data   (reduce_out_data),
    .reduce_credit (reduce_out_credit),
    .return_valid  (return_in_valid),
    .return_first  (return_in_first),
    .return_data   (return_in_data),
    .return_credit (return_in_credit)
  );

  assign downstream_received = u_downstream.received;
  assign downstream_sent = u_downstream.sent;

  aeq_tb_port_check u_ports (
    .clk              (clk),
    .axi_clk          (axi_clk),
    .rst_n            (rst_n),
    .axi_rst_n        (axi_rst_n),
    .cycle            (cycle),
    .role             (core_role),
    .credits_allowed  (credits_allowed),
    .sample_ready     (sample_ready),
    .estimate_ready   (estimate_ready),
    .symbol_valid     (symbol_valid),
    .symbol_last      (symbol_last),
    .reduce_in_credit (reduce_in_credit),
    .reduce_out_valid (reduce_out_valid),
    .reduce_out_first (reduce_out_first),
    .reduce_out_data  (reduce_out_data),
    .return_in_credit (return_in_credit),
    .return_out_valid (return_out_valid),
    .return_out_first (return_out_first),
    .return_out_data  (return_out_data),
    .awready          (s_axi_awready),
    .wready           (s_axi_wready),
    .bvalid           (s_axi_bvalid),
    .bresp            (s_axi_bresp),
    .arready          (s_axi_arready),
    .rvalid           (s_axi_rvalid),
    .rresp            (s_axi_rresp)
  );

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

  initial watchdog_limit = 200000;

  always @(posedge clk) begin
    if (cycle > watchdog_limit) fail($sformatf("watchdog: the run passed %0d cycles", watchdog_limit));
  end

  // ---------------------------------------------------------------------------------------------
  // stream monitors

  int estimate_cycle [STREAM_BEATS_MAX];
  int estimates_seen;
  int symbol_cycle [STREAM_BEATS_MAX];
  int symbols_seen;
  int last_symbol_cycle;
  int first_reduce_cycle;

  initial begin
    estimates_seen = 0;
    symbols_seen = 0;
    last_symbol_cycle = -1;
    first_reduce_cycle = -1;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (estimate_valid && estimate_ready === 1'b1) begin
        estimate_cycle[estimates_seen] = cycle;
        estimates_seen++;
      end
      if (symbol_valid === 1'b1 && symbol_ready) begin
        symbol_cycle[symbols_seen] = cycle;
        symbols_seen++;
        if (symbol_last === 1'b1) last_symbol_cycle = cycle;
      end
      if (reduce_out_valid === 1'b1 && first_reduce_cycle < 0) first_reduce_cycle = cycle;
    end
  end

  // symbol beats taken at clock edges before the given one
  function automatic int symbols_before(input int edge_cycle);
    int count;
    count = 0;
    while (count < symbols_seen && symbol_cycle[count] < edge_cycle) count++;
    return count;
  endfunction

  function automatic bit last_taken_before(input int edge_cycle);
    return last_symbol_cycle >= 0 && last_symbol_cycle < edge_cycle;
  endfunction

  // The slave samples a read, and decides a write, at the axi_clk edge after it takes the
  // address (and the data).
  function automatic int read_edge();
    return u_axi.ar_cycle + 2;
  endfunction

  function automatic int write_edge();
    return ((u_axi.aw_cycle > u_axi.w_cycle) ? u_axi.aw_cycle : u_axi.w_cycle) + 2;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // case and burst

  task automatic wait_core_out_of_reset();
    logic [31:0] status;
    int deadline;
    deadline = cycle + 200;
    do begin
      u_axi.read_value(REG_STATUS, status);
      if (cycle > deadline) fail("STATUS shows the core in reset long after rst_n rose");
    end while (status[STATUS_CORE_RESET]);
  endtask

  task automatic load_case();
    for (int i = 0; i < PARAM_WORDS; i++) params[i] = 'x;
    $readmemh({case_dir, "/params.hex"}, params);
    for (int i = 0; i < PARAM_WORDS; i++) begin
      if ($isunknown(params[i])) fail($sformatf("%s/params.hex has no word %0d", case_dir, i));
    end
    role = params[PARAM_ROLE];
    depth = params[PARAM_DEPTH];
    bundles = params[PARAM_BUNDLES];
    symbols = params[PARAM_SYMBOLS];
    sample_beats = params[PARAM_SAMPLE_BEATS];
    estimate_beats = params[PARAM_ESTIMATE_BEATS];
    link_beats = params[PARAM_LINK_BEATS];
    symbol_beats = params[PARAM_SYMBOL_BEATS];
    if (!$value$plusargs("chain_delay=%d", chain_delay)) chain_delay = params[PARAM_CHAIN_DELAY];

    if (params[PARAM_LANES] != LANES) fail($sformatf("case %s is for %0d lanes", case_name, params[PARAM_LANES]));
    if (role != ROLE_SINGLE && role != ROLE_HEAD) fail($sformatf("case %s is not for a single node or a head", case_name));
    if (sample_beats != 4 * SUBCARRIERS_PER_BUNDLE * bundles * symbols || symbol_beats != sample_beats
        || estimate_beats != 48 * bundles) begin
      fail($sformatf("case %s: %0d sample, %0d symbol and %0d estimate beats", case_name, sample_beats, symbol_beats,
                     estimate_beats));
    end

    u_symbols.load({case_dir, "/symbols.hex"}, symbol_beats);
    if (role == ROLE_HEAD) u_downstream.load({case_dir, "/reduce.hex"}, {case_dir, "/totals.hex"}, link_beats);
    u_samples.queue_burst(case_name, {case_dir, "/samples.hex"}, sample_beats, 1'b1);
    u_estimates.queue_burst(case_name, {case_dir, "/estimates.hex"}, estimate_beats, 1'b0);

    config_value = 32'(role) | (32'(depth) << 4) | (32'(bundles) << 8);
    $display("case %s: role %0d, D %0d, C %0d, %0d symbols, %0d link beats, chain delay %0d",
             case_name, role, depth, bundles, symbols, link_beats, chain_delay);
  endtask

  task automatic smooth_traffic();
    u_samples.gap_percent = 0;
    u_estimates.gap_percent = 0;
    u_symbols.ready_percent = 100;
    u_symbols.hold_every = 0;
    u_downstream.credit_delay_min = 1;
    u_downstream.credit_delay_max = 2;
    u_downstream.chain_delay = (chain_delay > 0) ? chain_delay : 1;
    u_downstream.junk = (role == ROLE_SINGLE);
    u_upstream.junk = 1'b1;
  endtask

  // Both streams offer their first beat before the start and every later beat at once.
  task automatic start_burst();
    core_role = role;
    credits_allowed = 1'b1;
    u_samples.arm(case_name);
    u_estimates.arm(case_name);
    u_symbols.arm();
    if (role == ROLE_HEAD) u_downstream.arm();
    wait_cycles(4);
    if (sample_valid !== 1'b1 || estimate_valid !== 1'b1) fail("a stream offers no beat before the start");
    u_axi.write_expect(REG_CONTROL, 32'h1, RESP_OKAY);
    start_cycle = write_edge();
  endtask

  function automatic bit burst_complete();
    if (u_symbols.received != symbol_beats) return 1'b0;
    if (role == ROLE_HEAD && (u_downstream.received != link_beats || u_downstream.sent != link_beats)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int progress();
    return u_symbols.received + u_samples.taken + u_estimates.taken + u_downstream.received + u_downstream.sent;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_burst_complete();
    int last_progress;
    int last_cycle;
    last_progress = progress();
    last_cycle = cycle;
    while (!burst_complete()) begin
      @(posedge clk);
      if (progress() != last_progress) begin
        last_progress = progress();
        last_cycle = cycle;
      end
      if (cycle - last_cycle > NO_PROGRESS_LIMIT) begin
        fail($sformatf("no progress for %0d cycles: samples %0d/%0d, estimates %0d/%0d, symbols %0d/%0d, reduce_out %0d, return_in %0d of %0d",
                       NO_PROGRESS_LIMIT, u_samples.taken, sample_beats, u_estimates.taken, estimate_beats,
                       u_symbols.received, symbol_beats, u_downstream.received, u_downstream.sent, link_beats));
      end
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int deadline;
    deadline = cycle + 2000;
    do begin
      u_axi.read_value(REG_STATUS, status);
      if (cycle > deadline) fail("STATUS[0] stays set long after the last symbol");
    end while (status[STATUS_RUNNING]);
  endtask

  task automatic check_after_burst();
    u_axi.read_expect(REG_STATUS, 32'h0, 32'h5);
    u_axi.read_expect(REG_BURSTS, 32'h1, '1);
    u_axi.read_expect(REG_SYMBOLS, 32'(symbol_beats / 4), '1);
    u_axi.read_expect(REG_ERRORS, 32'h0, '1);
    if (u_samples.taken != sample_beats || u_estimates.taken != estimate_beats) begin
      fail($sformatf("%0d sample and %0d estimate beats taken, expected %0d and %0d", u_samples.taken,
                     u_estimates.taken, sample_beats, estimate_beats));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // end of burst

  int hold_start;
  int held_outstanding;

  // Until the beat with symbol_last has been taken the node counts as running: STATUS[0] reads
  // 1, BURSTS keeps its count, and a CONFIG write and a start are refused. Every access is
  // judged at the clock edge at which the slave samples or decides it.
  task automatic test_idle(input bit hold);
    logic [31:0] other_config;
    logic [31:0] config_now;
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    int groups;
    int nominal_end;
    int edge_cycle;
    int outstanding;
    int idle_edge;
    int idle_outstanding;
    int operation;
    int refused;

    groups = symbols * SUBCARRIERS_PER_BUNDLE * bundles / LANES;
    other_config = (config_value & ~32'h70) | ((32'(depth % aeq_pkg::DEPTH_MAX) + 1) << 4);
    config_now = config_value;
    hold_start = -1;
    held_outstanding = -1;
    idle_edge = -1;
    idle_outstanding = -1;
    refused = 0;

    start_burst();
    nominal_end = start_cycle + LOAD_CYCLES + GRAM_CYCLES + 64 * (groups + 3 * depth);
    if (hold) begin
      fork
        begin
          while (cycle < nominal_end - HOLD_LEAD) @(posedge clk);
          @(negedge clk);
          u_symbols.hold_left = HOLD_CYCLES;
          hold_start = cycle;
          while (cycle < hold_start + HOLD_CYCLES) @(posedge clk);
          held_outstanding = symbol_beats - u_symbols.received;
        end
      join_none
    end

    operation = 0;
    while (idle_edge < 0) begin
      outstanding = symbol_beats - symbols_seen;
      case (operation % 5)
        1: begin
          u_axi.read(REG_BURSTS, data, resp, done);
          edge_cycle = read_edge();
          if (!done || resp !== RESP_OKAY) fail("BURSTS read not answered OKAY");
          if (!last_taken_before(edge_cycle) && data !== 32'h0) begin
            fail($sformatf("BURSTS reads %0d at cycle %0d with %0d of %0d symbol beats not taken", data, edge_cycle,
                           symbol_beats - symbols_before(edge_cycle), symbol_beats));
          end
        end
        2: begin
          u_axi.write(REG_CONFIG, other_config, 4'hF, 0, resp, done);
          edge_cycle = write_edge();
          if (!done) fail("CONFIG write not answered");
          if (!last_taken_before(edge_cycle) && resp !== RESP_SLVERR) begin
            fail($sformatf("CONFIG write answered %0d at cycle %0d with %0d of %0d symbol beats not taken", resp,
                           edge_cycle, symbol_beats - symbols_before(edge_cycle), symbol_beats));
          end
          if (resp === RESP_OKAY) config_now = other_config;
          else refused++;
        end
        4: begin
          if (outstanding >= START_MARGIN_BEATS) begin
            u_axi.write(REG_CONTROL, 32'h1, 4'hF, 0, resp, done);
            edge_cycle = write_edge();
            if (!done) fail("start not answered");
            if (resp !== RESP_SLVERR) begin
              fail($sformatf("start answered %0d at cycle %0d with %0d of %0d symbol beats not taken", resp,
                             edge_cycle, symbol_beats - symbols_before(edge_cycle), symbol_beats));
            end
            refused++;
          end
        end
        default: begin
          u_axi.read(REG_STATUS, data, resp, done);
          edge_cycle = read_edge();
          if (!done || resp !== RESP_OKAY) fail("STATUS read not answered OKAY");
          if (!data[STATUS_RUNNING]) begin
            idle_edge = edge_cycle;
            idle_outstanding = symbol_beats - symbols_before(edge_cycle);
            $display("STATUS[0] reads 0 at cycle %0d, %0d of %0d symbol beats not taken, last beat taken at cycle %0d",
                     idle_edge, idle_outstanding, symbol_beats, last_symbol_cycle);
            $display("FIGURE idle_beats_outstanding %0d", idle_outstanding);
            if (!last_taken_before(edge_cycle)) begin
              fail($sformatf("STATUS[0] reads 0 at cycle %0d with %0d of %0d symbol beats not taken", edge_cycle,
                             idle_outstanding, symbol_beats));
            end
            $display("FIGURE idle_cycles_after_last %0d", idle_edge - last_symbol_cycle);
          end
        end
      endcase
      operation++;
      if (cycle > start_cycle + 4 * (nominal_end - start_cycle) + 2 * HOLD_CYCLES) begin
        fail($sformatf("STATUS[0] never reads 0: %0d of %0d symbol beats taken", u_symbols.received, symbol_beats));
      end
    end

    wait_burst_complete();
    if (hold) begin
      while (held_outstanding < 0) @(posedge clk);
      $display("symbol_ready held low from cycle %0d for %0d cycles, nominal end %0d, %0d beats still to come at its end",
               hold_start, HOLD_CYCLES, nominal_end, held_outstanding);
      if (held_outstanding == 0) fail("symbol_ready was held low only after the last symbol beat");
    end
    $display("%0d CONFIG writes and starts refused while the burst ran", refused);
    u_axi.read_expect(REG_CONFIG, config_now, CONFIG_FIELDS);
    check_after_burst();
    u_axi.write_expect(REG_CONFIG, config_value, RESP_OKAY);
    u_axi.read_expect(REG_CONFIG, config_value, CONFIG_FIELDS);
    u_axi.read_expect(REG_STATUS, 32'h0, 32'h1);
  endtask

  // ---------------------------------------------------------------------------------------------
  // estimate load

  // With every beat waiting, only the first antenna of the burst waits for its beats. Each
  // later antenna loads in 12 / LANES cycles, so from the fifth antenna on, when the buffer
  // has filled, the port takes an antenna's beats every 12 / LANES cycles.
  task automatic test_estimate_load();
    logic [31:0] stalls_start;
    logic [31:0] stalls_prologue;
    logic [31:0] stalls_end;
    int first_antenna;
    int interval;
    int interval_max;
    int interval_total;
    int groups;
    real subcarrier_cycles;

    start_burst();

    while (estimates_seen < 3) @(posedge clk);
    first_antenna = estimate_cycle[2];
    while (cycle < first_antenna + FIRST_ANTENNA_CYCLES) @(posedge clk);
    u_axi.read_value(REG_STALLS, stalls_start);
    $display("first antenna's beats taken by cycle %0d, start at %0d, STALLS %0d at cycle %0d", first_antenna,
             start_cycle, stalls_start, read_edge());

    while (first_reduce_cycle < 0 && role == ROLE_HEAD) @(posedge clk);
    u_axi.read_value(REG_STALLS, stalls_prologue);
    $display("prologue ends with the first reduce_out beat at cycle %0d, STALLS %0d", first_reduce_cycle,
             stalls_prologue);

    wait_burst_complete();
    wait_idle();
    u_axi.read_value(REG_STALLS, stalls_end);
    check_after_burst();

    interval_max = 0;
    interval_total = 0;
    for (int antenna = 4; antenna < 16; antenna++) begin
      interval = estimate_cycle[3 * antenna] - estimate_cycle[3 * antenna - 3];
      interval_total += interval;
      if (interval > interval_max) interval_max = interval;
    end
    groups = symbols * SUBCARRIERS_PER_BUNDLE * bundles / LANES;
    subcarrier_cycles = real'(symbol_cycle[symbol_beats - 4 * LANES] - symbol_cycle[0]) / real'((groups - 1) * LANES);

    $display("FIGURE stalls_start %0d", stalls_start);
    $display("FIGURE stalls_prologue %0d", stalls_prologue);
    $display("FIGURE stalls_past_start %0d", stalls_end - stalls_start);
    $display("FIGURE antenna_cycles %0.2f", real'(interval_total) / 12.0);
    $display("FIGURE antenna_cycles_max %0d", interval_max);
    $display("FIGURE burst_cycles %0d", last_symbol_cycle - start_cycle);
    $display("FIGURE subcarrier_cycles %0.2f", subcarrier_cycles);

    if (stalls_prologue != stalls_start) begin
      fail($sformatf("STALLS counts %0d in the prologue, %0d of them after the first antenna had its beats",
                     stalls_prologue, stalls_prologue - stalls_start));
    end
    if (stalls_end != stalls_start) begin
      fail($sformatf("STALLS counts %0d after the first antenna had its beats (%0d in all)", stalls_end - stalls_start,
                     stalls_end));
    end
    if (interval_max > ANTENNA_CYCLES) begin
      fail($sformatf("bundle 0 takes an antenna's beats every %0.2f cycles on average and %0d at most, not every %0d",
                     real'(interval_total) / 12.0, interval_max, ANTENNA_CYCLES));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // main

  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_role = ROLE_SINGLE;
    credits_allowed = 1'b0;
    start_cycle = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "idle";
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases/single_c1";
    case_name = case_dir;
    u_samples.name = "samples";
    u_estimates.name = "estimates";

    #(16 * period_ns + period_ns / 4.0);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_core_out_of_reset();
    load_case();
    smooth_traffic();
    watchdog_limit = cycle + 100000 + 3 * 64 * symbols * SUBCARRIERS_PER_BUNDLE * bundles / LANES;
    u_axi.write_expect(REG_CONFIG, config_value, RESP_OKAY);
    u_axi.read_expect(REG_CONFIG, config_value, CONFIG_FIELDS);

    case (test_name)
      "idle": test_idle(1'b1);
      "idle_ready": test_idle(1'b0);
      "estimate_load", "chain_depth": test_estimate_load();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("test %s on %s done at cycle %0d", test_name, case_name, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
