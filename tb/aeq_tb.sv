// Top-level testbench of aeq_top: one node of the chain, with the bench standing in for the rest
module aeq_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import aeq_tb_pkg::*;

  localparam logic [31:0] CONFIG_FIELDS = 32'h0000_1F73;
  localparam int SUBCARRIERS_PER_BUNDLE = 96;
  localparam int NO_PROGRESS_LIMIT = 20000;

  // clocks and resets
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  real period_ns;
  int cycle;

  // DUT ports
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

  // bench state shared with the agents
  int core_role;
  bit credits_allowed;
  bit chain_check_enable;
  int downstream_received;
  int downstream_sent;

  // case
  string test_name;
  string case_name;
  string case_dir;
  int seed;
  logic [31:0] params [PARAM_WORDS];
  int lanes;
  int role;
  int depth;
  int bundles;
  int symbols;
  int sample_beats;
  int estimate_beats;
  int link_beats;
  int symbol_beats;
  int chain_delay;
  int subcarriers_per_symbol;

  // expected register contents since the last core reset
  int bursts_done;
  int subcarriers_done;
  logic [31:0] errors_expected;
  logic [31:0] config_value;
  int start_cycle;
  int watchdog_limit;
  int stalls_seen;
  bit setup_done;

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

  aeq_tb_chain_check u_chain (
    .clk               (clk),
    .cycle             (cycle),
    .enable            (chain_check_enable),
    .role              (core_role),
    .reduce_in_valid   (reduce_in_valid),
    .reduce_in_probe   (reduce_in_probe),
    .reduce_out_valid  (reduce_out_valid),
    .reduce_out_credit (reduce_out_credit),
    .return_in_valid   (return_in_valid),
    .return_out_valid  (return_out_valid),
    .return_out_credit (return_out_credit)
  );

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

  // Spare tile with its own memory, driven by the bench for checks at the tile's pins. Its
  // clock runs only in the test that uses it.
  typedef struct packed {
    logic [aeq_pkg::BCAST_W-1:0] data;
    aeq_pkg::bcast_ctrl_t        ctrl;
  } bcast_word_t;

  logic                                 tile_clock_on;
  logic                                 tile_clk;
  logic                                 tile_rst_n;
  bcast_word_t                          tile_word;
  logic                                 tile_mem_en;
  logic                                 tile_mem_we;
  logic [7:0]                           tile_mem_addr;
  logic [63:0]                          tile_mem_wdata;
  logic [63:0]                          tile_mem_rdata;
  logic                                 tile_result_valid;
  logic [aeq_pkg::RESULT_W-1:0]         tile_result_data;
  logic [aeq_pkg::TILE_SCAN_CHAINS-1:0] tile_scan_out;

  initial begin
    tile_clock_on = 1'b0;
    tile_rst_n = 1'b0;
    tile_word = '0;
  end

  assign tile_clk = clk && tile_clock_on;

  aeq_tile u_spare_tile (
    .clk          (tile_clk),
    .rst_n        (tile_rst_n),
    .stall        (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (tile_scan_out),
    .bcast_user   (4'd0),
    .bcast_data   (tile_word.data),
    .bcast_ctrl   (tile_word.ctrl),
    .mem_en       (tile_mem_en),
    .mem_we       (tile_mem_we),
    .mem_addr     (tile_mem_addr),
    .mem_wdata    (tile_mem_wdata),
    .mem_rdata    (tile_mem_rdata),
    .result_valid (tile_result_valid),
    .result_data  (tile_result_data)
  );

  aeq_sram_256x64 u_spare_memory (
    .clk   (tile_clk),
    .en    (tile_mem_en),
    .we    (tile_mem_we),
    .addr  (tile_mem_addr),
    .wdata (tile_mem_wdata),
    .rdata (tile_mem_rdata)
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

  // watchdog
  initial watchdog_limit = 200000;

  always @(posedge clk) begin
    if (cycle > watchdog_limit) fail($sformatf("watchdog: the run passed %0d cycles", watchdog_limit));
  end

  // ---------------------------------------------------------------------------------------------
  // timing helpers

  // A quarter period after a rising clk edge, so that bench actions never meet an active edge.
  // phase 0 picks an edge where axi_clk rose, phase 1 one where it fell, -1 either.
  task automatic after_edge(input int phase);
    do begin
      @(posedge clk);
      #(period_ns / 4.0);
    end while (phase >= 0 && axi_clk != (phase == 0));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic int random_phase();
    return int'($urandom_range(1, 0));
  endfunction

  // ---------------------------------------------------------------------------------------------
  // resets

  task automatic abort_traffic();
    u_samples.abort();
    u_estimates.abort();
    u_symbols.abort();
    u_upstream.abort();
    u_downstream.abort();
    chain_check_enable = 1'b0;
    credits_allowed = 1'b0;
    core_role = ROLE_SINGLE;
    bursts_done = 0;
    subcarriers_done = 0;
    errors_expected = '0;
  endtask

  task automatic core_reset(input int length, input int phase);
    after_edge(phase);
    rst_n = 1'b0;
    abort_traffic();
    #(length * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(input int axi_cycles, input int phase);
    after_edge(phase);
    axi_rst_n = 1'b0;
    #(2 * axi_cycles * period_ns);
    axi_rst_n = 1'b1;
  endtask

  task automatic both_resets(input int length, input int phase);
    after_edge(phase);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    abort_traffic();
    #(length * period_ns);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  task automatic wait_core_out_of_reset();
    logic [31:0] status;
    int deadline;
    deadline = cycle + 200;
    do begin
      u_axi.read_value(REG_STATUS, status);
      if (cycle > deadline) fail("STATUS shows the core in reset long after rst_n rose");
    end while (status[STATUS_CORE_RESET]);
  endtask

  // ---------------------------------------------------------------------------------------------
  // case files

  function automatic string default_case(input string test);
    case (test)
      "head": return "head_c1";
      "tail", "burst_end": return "tail_c1";
      "workload", "links", "recip_banks", "bursts": return "middle8_c2";
      "stalls", "events": return "middle8_d3";
      "backpressure", "axi_reset", "errors", "axi": return "middle4_c1_sat";
      default: return "single_c1";
    endcase
  endfunction

  task automatic load_case();
    if (!$value$plusargs("case=%s", case_name)) case_name = default_case(test_name);
    load_named_case(case_name);
  endtask

  task automatic load_named_case(input string name);
    case_name = name;
    case_dir = {"tests/cases/", case_name};
    for (int i = 0; i < PARAM_WORDS; i++) params[i] = 'x;
    $readmemh({case_dir, "/params.hex"}, params);
    for (int i = 0; i < PARAM_WORDS; i++) begin
      if ($isunknown(params[i])) fail($sformatf("%s/params.hex has no word %0d", case_dir, i));
    end

    lanes = params[PARAM_LANES];
    role = params[PARAM_ROLE];
    depth = params[PARAM_DEPTH];
    bundles = params[PARAM_BUNDLES];
    symbols = params[PARAM_SYMBOLS];
    sample_beats = params[PARAM_SAMPLE_BEATS];
    estimate_beats = params[PARAM_ESTIMATE_BEATS];
    link_beats = params[PARAM_LINK_BEATS];
    symbol_beats = params[PARAM_SYMBOL_BEATS];
    chain_delay = params[PARAM_CHAIN_DELAY];
    subcarriers_per_symbol = SUBCARRIERS_PER_BUNDLE * bundles;

    // the vectors must describe this design and a legal burst
    if (lanes != aeq_pkg::LANES) fail($sformatf("case %s is for %0d lanes, the design has %0d", case_name, lanes, aeq_pkg::LANES));
    if (role < ROLE_SINGLE || role > ROLE_TAIL) fail($sformatf("case %s has role %0d", case_name, role));
    if (depth < aeq_pkg::DEPTH_MIN || depth > aeq_pkg::DEPTH_MAX) fail($sformatf("case %s has D = %0d", case_name, depth));
    if (bundles < 1 || bundles > aeq_pkg::MAX_BUNDLES) fail($sformatf("case %s has C = %0d", case_name, bundles));
    if (symbols < 1) fail($sformatf("case %s has no symbol", case_name));
    if (sample_beats != 4 * subcarriers_per_symbol * symbols) fail($sformatf("case %s: %0d sample beats", case_name, sample_beats));
    if (symbol_beats != sample_beats) fail($sformatf("case %s: %0d symbol beats", case_name, symbol_beats));
    if (estimate_beats != 48 * bundles) fail($sformatf("case %s: %0d estimate beats", case_name, estimate_beats));
    if (sample_beats > STREAM_BEATS_MAX || link_beats > LINK_BEATS_MAX || link_beats < 1) begin
      fail($sformatf("case %s is larger than the bench stores", case_name));
    end

    u_symbols.load({case_dir, "/symbols.hex"}, symbol_beats);
    for (int i = 0; i < symbol_beats; i++) begin
      if (u_symbols.expected[i][96] != (i == symbol_beats - 1)) fail($sformatf("%s/symbols.hex: last flag on beat %0d", case_dir, i));
    end
    if (role_sends_reduce(role)) begin
      u_downstream.load({case_dir, "/reduce.hex"}, {case_dir, "/totals.hex"}, link_beats);
    end

    config_value = 32'(role) | (32'(depth) << 4) | (32'(bundles) << 8);
    $display("case %s: node %0d of %0d in role %0d, D %0d, C %0d, %0d symbols, %0d link beats, chain delay %0d, model seed %0d",
             case_name, params[PARAM_NODE_INDEX], params[PARAM_NODES], role, depth, bundles, symbols, link_beats,
             chain_delay, params[PARAM_SEED]);
  endtask

  // The stream sources and the upstream stand-in keep a queue of cases, one entry a burst, and
  // a burst must start on the case at the head of their queues. A run queues every burst it
  // starts before the first, so that each burst's first beats wait on the ports as soon as
  // the burst before has taken its last.
  task automatic queue_case(input string name, input int bursts = 1);
    logic [31:0] words [PARAM_WORDS];
    string dir;

    dir = {"tests/cases/", name};
    for (int i = 0; i < PARAM_WORDS; i++) words[i] = 'x;
    $readmemh({dir, "/params.hex"}, words);
    for (int i = 0; i < PARAM_WORDS; i++) begin
      if ($isunknown(words[i])) fail($sformatf("%s/params.hex has no word %0d", dir, i));
    end

    repeat (bursts) begin
      u_samples.queue_burst(name, {dir, "/samples.hex"}, words[PARAM_SAMPLE_BEATS], 1'b1);
      u_estimates.queue_burst(name, {dir, "/estimates.hex"}, words[PARAM_ESTIMATE_BEATS], 1'b0);
      if (role_takes_reduce(words[PARAM_ROLE])) begin
        u_upstream.queue_burst(name, {dir, "/upstream.hex"}, {dir, "/totals.hex"}, words[PARAM_LINK_BEATS]);
      end
    end
  endtask

  // cycles that a burst of this case may take, with margin for stalls
  function automatic int burst_budget();
    int groups;
    groups = symbols * subcarriers_per_symbol / lanes;
    return 4000 + 3 * 64 * (groups + 3 * depth + 8);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // bursts

  task automatic smooth_traffic();
    u_samples.gap_percent = 0;
    u_samples.starve_every = 0;
    u_samples.framing_index = -1;
    u_estimates.gap_percent = 0;
    u_estimates.starve_every = 0;
    u_estimates.framing_index = -1;
    u_symbols.ready_percent = 100;
    u_symbols.hold_every = 0;
    u_downstream.credit_delay_min = 1;
    u_downstream.credit_delay_max = 2;
    u_downstream.chain_delay = (chain_delay > 0) ? chain_delay : 1;
    u_downstream.chain_jitter = 0;
    u_downstream.gap_percent = 0;
    u_downstream.bunch = 0;
    u_downstream.send_after = 0;
    u_downstream.loose_first_index = -1;
    u_downstream.misframe_index = -1;
    u_downstream.misframe_phase = -1;
    u_upstream.credit_delay_min = 1;
    u_upstream.credit_delay_max = 2;
    u_upstream.gap_percent = 0;
    u_upstream.starve_every = 0;
    u_upstream.send_after = 0;
    u_upstream.probe_wait = 0;
    u_upstream.loose_first_index = -1;
    u_upstream.misframe_index = -1;
    u_upstream.misframe_phase = -1;
  endtask

  task automatic write_config();
    u_axi.write_expect(REG_CONFIG, config_value, RESP_OKAY);
    u_axi.read_expect(REG_CONFIG, config_value, CONFIG_FIELDS);
  endtask

  task automatic arm_neighbours();
    if (role_sends_reduce(role)) u_downstream.arm();
    if (role_takes_reduce(role)) u_upstream.arm(case_name, 1'b1, 1'b1, role == ROLE_TAIL);
  endtask

  // neighbour_lead > 0 starts the neighbouring nodes that many cycles before this one
  task automatic start_burst(input int neighbour_lead);
    u_chain.clear(u_downstream.credits_given - u_downstream.beats_taken, u_upstream.credits_given - u_upstream.beats_taken);
    chain_check_enable = 1'b1;
    core_role = role;
    credits_allowed = 1'b1;
    u_samples.arm(case_name);
    u_estimates.arm(case_name);
    u_symbols.arm();
    if (neighbour_lead > 0) begin
      arm_neighbours();
      wait_cycles(neighbour_lead);
    end
    u_axi.write_expect(REG_CONTROL, 32'h1, RESP_OKAY);
    start_cycle = (u_axi.aw_cycle > u_axi.w_cycle) ? u_axi.aw_cycle : u_axi.w_cycle;
    if (neighbour_lead <= 0) arm_neighbours();
  endtask

  function automatic bit burst_complete();
    if (u_symbols.received != symbol_beats) return 1'b0;
    if (role_sends_reduce(role) && (u_downstream.received != link_beats || u_downstream.sent != link_beats)) return 1'b0;
    if (role_takes_reduce(role) && (u_upstream.sent != link_beats || u_upstream.received != link_beats)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int progress();
    return u_symbols.received + u_samples.taken + u_estimates.taken + u_downstream.received + u_downstream.sent
           + u_upstream.sent + u_upstream.received;
  endfunction

  function automatic string traffic_state();
    return $sformatf("samples %0d/%0d, estimates %0d/%0d, symbols %0d/%0d, reduce_in %0d, reduce_out %0d, return_in %0d, return_out %0d of %0d",
                     u_samples.taken, sample_beats, u_estimates.taken, estimate_beats, u_symbols.received, symbol_beats,
                     u_upstream.sent, u_downstream.received, u_downstream.sent, u_upstream.received, link_beats);
  endfunction

  // one clock edge of a wait in which traffic must keep moving
  int watch_progress;
  int watch_cycle;

  task automatic watch_start();
    watch_progress = progress();
    watch_cycle = cycle;
  endtask

  task automatic watch_tick(input string what);
    @(posedge clk);
    if (progress() != watch_progress) begin
      watch_progress = progress();
      watch_cycle = cycle;
    end
    if (cycle - watch_cycle > NO_PROGRESS_LIMIT) begin
      fail($sformatf("no progress for %0d cycles while waiting for %s: %s", NO_PROGRESS_LIMIT, what, traffic_state()));
    end
  endtask

  task automatic wait_burst_done();
    logic [31:0] status;
    int deadline;

    watch_start();
    while (!burst_complete()) watch_tick("the end of the burst");

    // the node goes idle once its last symbol has left
    deadline = cycle + 64 * (3 * depth + 4) + 2000;
    do begin
      u_axi.read_value(REG_STATUS, status);
      if (cycle > deadline) fail("STATUS.running stays set after the last symbol");
    end while (status[STATUS_RUNNING]);
  endtask

  task automatic check_after_burst();
    logic [31:0] status;
    logic [31:0] value;

    bursts_done++;
    subcarriers_done += symbol_beats / 4;
    wait_cycles(32);

    if (u_samples.taken != sample_beats) fail($sformatf("%0d sample beats taken, expected %0d", u_samples.taken, sample_beats));
    if (u_estimates.taken != estimate_beats) fail($sformatf("%0d estimate beats taken, expected %0d", u_estimates.taken, estimate_beats));
    if (u_samples.first_taken_cycle < start_cycle || u_estimates.first_taken_cycle < start_cycle) begin
      fail("a stream beat was taken before the start");
    end
    if (role_takes_reduce(role) && u_upstream.reduce_credits != LINK_CREDITS) begin
      fail($sformatf("the bench holds %0d reduce_in credits after the burst, expected %0d", u_upstream.reduce_credits, LINK_CREDITS));
    end
    if (role_takes_return(role) && u_downstream.return_credits != LINK_CREDITS) begin
      fail($sformatf("the bench holds %0d return_in credits after the burst, expected %0d", u_downstream.return_credits, LINK_CREDITS));
    end

    u_axi.read_value(REG_STATUS, status);
    if (status[STATUS_RUNNING] || status[STATUS_CORE_RESET]) fail($sformatf("STATUS 0x%08h after the burst", status));
    if (role != ROLE_SINGLE && !status[STATUS_CREDITS_SENT]) fail($sformatf("STATUS 0x%08h does not show the credits sent", status));
    u_axi.read_expect(REG_BURSTS, 32'(bursts_done), '1);
    u_axi.read_expect(REG_SYMBOLS, 32'(subcarriers_done), '1);
    u_axi.read_expect(REG_ERRORS, errors_expected, '1);
    u_axi.read_value(REG_STALLS, value);
    stalls_seen = int'(value);
  endtask

  task automatic run_burst(input int neighbour_lead);
    start_burst(neighbour_lead);
    wait_burst_done();
    check_after_burst();
  endtask

  // Cycles a subcarrier in the steady state: from the first beat of the second symbol to the
  // first beat of the last group, so that whole frames are counted.
  task automatic report_subcarrier_cycles();
    int first_cycle;
    int last_cycle;
    int subcarriers;
    real figure;

    if (symbols < 2) fail("the throughput figure needs two symbols or more");
    first_cycle = u_symbols.subcarrier_cycle[subcarriers_per_symbol];
    last_cycle = u_symbols.subcarrier_cycle[symbols * subcarriers_per_symbol - lanes];
    subcarriers = (symbols - 1) * subcarriers_per_symbol - lanes;
    figure = real'(last_cycle - first_cycle) / real'(subcarriers);
    $display("steady state: %0d subcarriers in %0d cycles, %0d stall cycles in the run", subcarriers, last_cycle - first_cycle, stalls_seen);
    $display("FIGURE subcarrier_cycles %0.2f", figure);
  endtask

  task automatic wait_until_symbols(input int beats);
    watch_start();
    while (u_symbols.received < beats) watch_tick($sformatf("symbol beat %0d", beats));
  endtask

  task automatic set_budget(input int bursts);
    watchdog_limit = cycle + bursts * burst_budget() + 40000;
  endtask

  // ---------------------------------------------------------------------------------------------
  // register checks while idle

  task automatic read_raw_expect(input logic [11:0] addr, input logic [31:0] data_expected, input logic [1:0] resp_expected);
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    u_axi.read(addr, data, resp, done);
    if (!done || resp !== resp_expected || data !== data_expected) begin
      fail($sformatf("AXI read of 0x%03h gave 0x%08h with response %0d, expected 0x%08h with %0d",
                     addr, data, resp, data_expected, resp_expected));
    end
  endtask

  task automatic write_strobe_expect(input logic [31:0] data, input logic [3:0] strb, input int order,
                                     input logic [31:0] config_expected);
    logic [1:0] resp;
    bit done;
    u_axi.write(REG_CONFIG, data, strb, order, resp, done);
    if (!done || resp !== RESP_OKAY) fail($sformatf("CONFIG write 0x%08h strobe %b answered %0d", data, strb, resp));
    u_axi.read_expect(REG_CONFIG, config_expected, CONFIG_FIELDS);
  endtask

  task automatic check_registers_idle();
    logic [31:0] config_before;
    logic [31:0] config_after;
    logic [31:0] data;
    logic [1:0] read_resp;
    logic [1:0] write_resp;
    bit read_done;
    bit write_done;
    int write_cycle;

    // reset values
    u_axi.read_expect(REG_ID, ID_VALUE, '1);
    u_axi.read_expect(REG_CONFIG, CONFIG_RESET, '1);
    u_axi.read_expect(REG_CONTROL, 32'h0, '1);
    u_axi.read_expect(REG_STATUS, 32'h0, 32'h7);
    u_axi.read_expect(REG_ERRORS, 32'h0, '1);
    u_axi.read_expect(REG_SYMBOLS, 32'h0, '1);
    u_axi.read_expect(REG_BURSTS, 32'h0, '1);
    u_axi.read_value(REG_STALLS, data);
    u_axi.read_expect(REG_CONFIG | 12'h3, CONFIG_RESET, '1);

    // read-only and unlisted addresses
    u_axi.write_expect(REG_ID, 32'h0, RESP_SLVERR);
    u_axi.write_expect(REG_STATUS, 32'h7, RESP_SLVERR);
    u_axi.write_expect(REG_SYMBOLS, 32'h1, RESP_SLVERR);
    u_axi.write_expect(REG_STALLS, 32'h1, RESP_SLVERR);
    u_axi.write_expect(REG_BURSTS, 32'h1, RESP_SLVERR);
    u_axi.read_expect(REG_ID, ID_VALUE, '1);
    u_axi.read_expect(REG_BURSTS, 32'h0, '1);
    u_axi.write_expect(12'h020, 32'hFFFF_FFFF, RESP_DECERR);
    u_axi.write_expect(12'hFFC, 32'hFFFF_FFFF, RESP_DECERR);
    read_raw_expect(12'h020, 32'h0, RESP_DECERR);
    read_raw_expect(12'h800, 32'h0, RESP_DECERR);

    // settings out of range change nothing
    u_axi.write_expect(REG_CONFIG, 32'h0000_0E00, RESP_SLVERR);
    u_axi.write_expect(REG_CONFIG, 32'h0000_0E50, RESP_SLVERR);
    u_axi.write_expect(REG_CONFIG, 32'h0000_0020, RESP_SLVERR);
    u_axi.write_expect(REG_CONFIG, 32'h0000_1320, RESP_SLVERR);
    u_axi.read_expect(REG_CONFIG, CONFIG_RESET, CONFIG_FIELDS);

    // byte strobes and the order of address and data
    u_axi.data_lag_max = 3;
    write_strobe_expect(32'hFFFF_0541, 4'b0010, 1, 32'h0000_0520);
    write_strobe_expect(32'hFFFF_FF33, 4'b0001, 2, 32'h0000_0533);
    write_strobe_expect(32'h0000_1213, 4'b0011, 0, 32'h0000_1213);
    u_axi.data_lag_max = 0;

    // a read taken with a write returns the value from before it
    config_before = 32'h0000_1213;
    config_after = 32'h0000_0112;
    @(negedge clk);
    fork
      u_axi.write(REG_CONFIG, config_after, 4'hF, 0, write_resp, write_done);
      u_axi.read(REG_CONFIG, data, read_resp, read_done);
    join
    if (!write_done || !read_done || write_resp !== RESP_OKAY || read_resp !== RESP_OKAY) begin
      fail("a read and a write issued together did not both complete");
    end
    write_cycle = (u_axi.aw_cycle > u_axi.w_cycle) ? u_axi.aw_cycle : u_axi.w_cycle;
    if ((data & CONFIG_FIELDS) !== ((u_axi.ar_cycle <= write_cycle) ? config_before : config_after)) begin
      fail($sformatf("CONFIG read at cycle %0d beside a write at cycle %0d gave 0x%08h", u_axi.ar_cycle, write_cycle, data));
    end
    u_axi.read_expect(REG_CONFIG, config_after, CONFIG_FIELDS);
  endtask

  // ---------------------------------------------------------------------------------------------
  // tests

  task automatic test_single();
    set_budget(1);
    check_registers_idle();
    u_upstream.junk = 1'b1;
    u_downstream.junk = 1'b1;
    smooth_traffic();
    write_config();
    run_burst(0);
  endtask

  // head and tail of a chain of four, and the workload, measure the steady state
  task automatic test_throughput();
    set_budget(1);
    if (!role_takes_reduce(role)) u_upstream.junk = 1'b1;
    if (!role_sends_reduce(role)) u_downstream.junk = 1'b1;
    smooth_traffic();
    write_config();
    run_burst(0);
    report_subcarrier_cycles();
  endtask

  // Random stalls at every frame phase, with totals flowing through long starvation. Samples
  // come a little slower than the frames use them, so the sample buffer runs dry at random
  // points of the frame.
  task automatic test_stalls();
    set_budget(2);
    smooth_traffic();
    u_samples.gap_percent = 100;
    u_samples.gap_max = 14;
    u_samples.starve_every = 4 * lanes * 5 + 3;
    u_samples.starve_cycles = 37;
    u_estimates.gap_percent = 30;
    u_estimates.gap_max = 20;
    u_symbols.ready_percent = 70;
    u_symbols.hold_every = 4 * 7;
    u_symbols.hold_cycles = 23;
    u_downstream.credit_delay_max = 8;
    u_downstream.chain_jitter = 16;
    u_downstream.gap_percent = 10;
    u_downstream.gap_max = 4;
    u_upstream.credit_delay_max = 6;
    u_upstream.gap_percent = 15;
    u_upstream.gap_max = 6;
    u_upstream.starve_every = 4 * lanes * 9 + 5;
    u_upstream.starve_cycles = 37;
    u_axi.response_delay_max = 3;
    write_config();
    run_burst(0);
    if (u_samples.starves == 0) fail("no long starvation was applied");
    if (stalls_seen == 0) fail("STALLS stays at zero through sample starvation");
    $display("stall cycles %0d, %0d long starvations", stalls_seen, u_samples.starves);
  endtask

  // symbol backpressure for several frames at a time
  task automatic test_backpressure();
    set_budget(3);
    smooth_traffic();
    u_symbols.ready_percent = 50;
    u_symbols.hold_every = 4 * lanes * 3;
    u_symbols.hold_cycles = 300;
    write_config();
    run_burst(0);
    if (u_symbols.holds == 0) fail("no long backpressure was applied");
    if (stalls_seen == 0) fail("STALLS stays at zero through symbol backpressure");
    $display("stall cycles %0d, %0d long holds", stalls_seen, u_symbols.holds);
  endtask

  // Neighbours that leave reset long after this node and start before it, totals in zero-gap
  // bunches at the full link rate, and beats held back so that the pass-through can be judged.
  // The port checks see that no credit leaves before the start.
  task automatic test_links();
    set_budget(2);
    smooth_traffic();
    wait_cycles(300);
    u_downstream.bunch = LINK_CREDITS;
    u_downstream.bunch_timeout = 200;
    u_downstream.credit_delay_max = 1;
    u_upstream.credit_delay_max = 1;
    u_upstream.probe_wait = 600;
    for (int i = 1; i <= 4; i++) u_upstream.probe_list.push_back(link_beats * i / 5);
    write_config();
    run_burst(40);
    if (u_chain.probes_judged < 3) fail($sformatf("only %0d of %0d reduce beats held back could be judged", u_chain.probes_judged, u_chain.probes_seen));
    if (u_chain.return_judged < link_beats / 2) fail($sformatf("only %0d return beats could be judged", u_chain.return_judged));
    if (u_downstream.longest_run < LINK_CREDITS) fail($sformatf("the longest run of totals had %0d beats", u_downstream.longest_run));
    $display("pass-through: reduce %0d cycles at most over %0d beats held back, return %0d cycles at most over %0d beats",
             u_chain.probe_latency_max, u_chain.probes_judged, u_chain.return_latency_max, u_chain.return_judged);
    $display("longest run of totals without a gap: %0d beats", u_downstream.longest_run);
  endtask

  // bursts that end with no further input, one estimate set for every symbol
  task automatic test_burst_end();
    set_budget(2);
    u_downstream.junk = 1'b1;
    smooth_traffic();
    u_upstream.probe_wait = 600;
    for (int i = 1; i <= 3; i++) u_upstream.probe_list.push_back(link_beats * i / 4);
    write_config();
    run_burst(0);
    if (u_chain.probes_judged < 2) fail($sformatf("only %0d of %0d reduce beats held back could be judged", u_chain.probes_judged, u_chain.probes_seen));
    $display("pass-through to return_out: %0d cycles at most over %0d beats held back", u_chain.probe_latency_max, u_chain.probes_judged);

    // the next burst's first beats wait on the ports and the node stays idle
    wait_cycles(300);
    u_axi.read_expect(REG_STATUS, 32'h0, 32'h1);
    u_axi.read_expect(REG_BURSTS, 32'(bursts_done), '1);

    // a second burst, with no new initial credits
    run_burst(0);
  endtask

  // AXI reset alone in mid-traffic, and settings refused while the core runs
  task automatic test_axi_reset();
    logic [31:0] other;
    set_budget(1);
    smooth_traffic();
    u_axi.response_delay_max = 3;
    write_config();
    start_burst(0);

    wait_until_symbols(symbol_beats / 4);
    other = (config_value & ~32'h70) | ((32'(depth % aeq_pkg::DEPTH_MAX) + 1) << 4);
    u_axi.write_expect(REG_CONFIG, other, RESP_SLVERR);
    u_axi.read_expect(REG_CONFIG, config_value, CONFIG_FIELDS);
    u_axi.write_expect(REG_CONTROL, 32'h1, RESP_SLVERR);

    wait_until_symbols(symbol_beats * 2 / 5);
    axi_reset(8 + int'($urandom_range(4, 0)), random_phase());
    u_axi.read_expect(REG_CONFIG, CONFIG_RESET, '1);
    u_axi.read_expect(REG_STATUS, 32'h1, 32'h5);
    u_axi.write_expect(REG_CONFIG, config_value, RESP_SLVERR);
    u_axi.read_expect(REG_CONFIG, CONFIG_RESET, '1);

    wait_burst_done();
    check_after_burst();
    write_config();
  endtask

  // Error flags, then a core reset in mid-traffic and a clean restart. The flags are read and
  // cleared the way software would.
  task automatic test_errors();
    int deadline;
    int quiet;
    int held;
    set_budget(3);
    smooth_traffic();
    write_config();

    // misframed beats on both links; the beats are still used, so the results stay exact
    start_burst(0);
    watch_start();
    while (u_upstream.sent < link_beats / 4) watch_tick("a quarter of the upstream beats");
    u_upstream.misframe_index = u_upstream.sent + 5;
    u_downstream.loose_first_index = u_upstream.sent + 5;
    while (u_downstream.sent < link_beats / 2) watch_tick("half of the totals");
    u_downstream.misframe_index = u_downstream.sent + 5;
    u_upstream.loose_first_index = u_downstream.sent + 5;
    wait_burst_done();
    errors_expected = (32'h1 << ERROR_REDUCE_MISFRAME) | (32'h1 << ERROR_RETURN_MISFRAME);
    check_after_burst();
    u_axi.write_expect(REG_ERRORS, errors_expected, RESP_OKAY);
    errors_expected = '0;
    u_axi.read_expect(REG_ERRORS, 32'h0, '1);

    // fill the return buffer: no return_out credit comes back
    smooth_traffic();
    u_upstream.hold_credits = 1'b1;
    start_burst(0);
    watch_start();
    quiet = 0;
    held = -1;
    while (quiet < 64) begin
      watch_tick("a full return buffer");
      if (u_downstream.return_credits == 0 && held == u_downstream.sent) quiet++;
      else quiet = 0;
      held = u_downstream.sent;
    end
    u_downstream.overflow_request = 1'b1;
    while (u_downstream.overflow_cycle < 0) watch_tick("the beat past the return buffer");
    wait_cycles(16);
    u_axi.read_expect(REG_ERRORS, 32'h1 << ERROR_RETURN_OVERFLOW, '1);

    // fill the reduce buffer: no reduce_out credit comes back either
    u_downstream.hold_credits = 1'b1;
    quiet = 0;
    held = -1;
    deadline = cycle + NO_PROGRESS_LIMIT;
    while (quiet < 64) begin
      @(posedge clk);
      if (cycle > deadline) fail($sformatf("the reduce buffer did not fill: %s", traffic_state()));
      if (u_upstream.reduce_credits == 0 && held == u_upstream.sent) quiet++;
      else quiet = 0;
      held = u_upstream.sent;
    end
    u_upstream.overflow_request = 1'b1;
    while (u_upstream.overflow_cycle < 0) @(posedge clk);
    wait_cycles(16);
    u_axi.read_expect(REG_ERRORS, (32'h1 << ERROR_RETURN_OVERFLOW) | (32'h1 << ERROR_REDUCE_OVERFLOW), '1);

    // core reset in mid-traffic; STATUS shows it while rst_n is low
    fork
      core_reset(24 + int'($urandom_range(8, 0)), random_phase());
      begin
        wait (rst_n === 1'b0);
        wait_cycles(2);
        u_axi.read_expect(REG_STATUS, 32'h4, 32'h7);
      end
    join
    wait_core_out_of_reset();
    u_axi.read_expect(REG_STATUS, 32'h0, 32'h7);
    u_axi.read_expect(REG_ERRORS, 32'h0, '1);
    u_axi.read_expect(REG_BURSTS, 32'h0, '1);
    u_axi.read_expect(REG_SYMBOLS, 32'h0, '1);
    u_axi.read_expect(REG_CONFIG, config_value, CONFIG_FIELDS);

    // clean restart: 16 initial credits on each link before any beat
    smooth_traffic();
    u_upstream.send_after = 40;
    start_burst(0);
    wait_cycles(38);
    if (u_upstream.reduce_credits != LINK_CREDITS || u_downstream.return_credits != LINK_CREDITS) begin
      fail($sformatf("after the restart the DUT gave %0d reduce_in and %0d return_in credits, expected %0d each",
                     u_upstream.reduce_credits, u_downstream.return_credits, LINK_CREDITS));
    end
    wait_burst_done();
    check_after_burst();
  endtask

  // One-cycle error events on both phases of axi_clk, each seen and cleared, and a start that
  // acts once.
  task automatic check_error_event(input int bit_index, input string what);
    wait_cycles(24);
    u_axi.read_expect(REG_ERRORS, 32'h1 << bit_index, '1);
    u_axi.write_expect(REG_ERRORS, 32'h1 << bit_index, RESP_OKAY);
    u_axi.read_expect(REG_ERRORS, 32'h0, '1);
    $display("%s seen at cycle %0d", what, cycle);
  endtask

  task automatic test_events();
    int index;
    set_budget(2);
    smooth_traffic();
    write_config();
    u_axi.read_expect(REG_STATUS, 32'h0, 32'h7);
    u_upstream.send_after = 40;
    u_upstream.probe_wait = 600;
    start_burst(0);
    wait_cycles(38);
    if (u_upstream.reduce_credits != LINK_CREDITS || u_downstream.return_credits != LINK_CREDITS) begin
      fail($sformatf("the start gave %0d reduce_in and %0d return_in credits, expected %0d each",
                     u_upstream.reduce_credits, u_downstream.return_credits, LINK_CREDITS));
    end
    u_axi.read_expect(REG_STATUS, 32'h3, 32'h7);

    watch_start();
    for (int phase = 0; phase < 2; phase++) begin
      // a misframed reduce beat, held back so that its check happens as it arrives
      index = u_upstream.sent + 16;
      if (index >= link_beats) fail($sformatf("the burst ended before every error event was placed: %s", traffic_state()));
      u_upstream.misframe_index = index;
      u_upstream.misframe_phase = phase;
      u_upstream.probe_list.push_back(index);
      u_downstream.loose_first_index = index;
      while (u_upstream.misframe_cycle < 0 || u_upstream.misframe_index != index) watch_tick("a misframed reduce beat");
      if (u_upstream.misframe_cycle % 2 != phase) fail("the misframed reduce beat missed its phase");
      check_error_event(ERROR_REDUCE_MISFRAME, $sformatf("reduce misframe on axi_clk phase %0d", phase));
      u_upstream.misframe_cycle = -1;

      // a misframed total
      index = u_downstream.sent + 8;
      if (index >= link_beats) fail($sformatf("the burst ended before every error event was placed: %s", traffic_state()));
      u_downstream.misframe_index = index;
      u_downstream.misframe_phase = phase;
      u_upstream.loose_first_index = index;
      while (u_downstream.misframe_cycle < 0) watch_tick("a misframed total");
      if (u_downstream.misframe_cycle % 2 != phase) fail("the misframed total missed its phase");
      check_error_event(ERROR_RETURN_MISFRAME, $sformatf("return misframe on axi_clk phase %0d", phase));
      u_downstream.misframe_cycle = -1;

      // sample_last inside a symbol; the flag is ignored there
      index = u_samples.taken + 6;
      if ((index + 1) % (4 * subcarriers_per_symbol) == 0) index++;
      if (index >= sample_beats - 1) fail($sformatf("the burst ended before every error event was placed: %s", traffic_state()));
      u_samples.framing_taken_cycle = -1;
      u_samples.framing_phase = phase;
      u_samples.framing_index = index;
      while (u_samples.framing_taken_cycle < 0) watch_tick("a sample beat with a stray last flag");
      if (u_samples.framing_taken_cycle % 2 != phase) fail($sformatf("the sample beat with a stray last flag missed its phase: taken at cycle %0d, index %0d", u_samples.framing_taken_cycle, index));
      check_error_event(ERROR_SAMPLE_FRAMING, $sformatf("sample framing on axi_clk phase %0d", phase));
      u_samples.framing_index = -1;
    end

    wait_burst_done();
    check_after_burst();

    // the start acted once: no second burst follows
    wait_cycles(400);
    u_axi.read_expect(REG_STATUS, 32'h2, 32'h7);
    u_axi.read_expect(REG_BURSTS, 32'h1, '1);
  endtask

  // A reset of each domain, and of both, in each clk cycle of a transfer. Transfer 0 writes
  // CONFIG, 1 reads ERRORS from the core domain, 2 writes the start command, which may or may
  // not reach a core that is being reset.
  task automatic reset_in_transfer(input int transfer, input int domain, input int offset);
    logic [31:0] config_before;
    logic [31:0] target;
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] resp;
    bit done;

    u_axi.read_value(REG_CONFIG, config_before);
    target = ((config_before & CONFIG_FIELDS) == 32'h0000_0120) ? 32'h0000_0230 : 32'h0000_0120;
    done = 1'b0;
    @(negedge clk);
    fork
      begin
        case (transfer)
          0: u_axi.write(REG_CONFIG, target, 4'hF, 0, resp, done);
          1: u_axi.read(REG_ERRORS, data, resp, done);
          default: u_axi.write(REG_CONTROL, 32'h1, 4'hF, 0, resp, done);
        endcase
      end
      begin
        // the transfer was posted at the falling edge and is presented at the next axi_clk edge
        @(posedge axi_clk);
        #(offset * period_ns + period_ns / 4.0);
        if (domain != 0) begin
          rst_n = 1'b0;
          abort_traffic();
        end
        if (domain != 1) axi_rst_n = 1'b0;
        #(16 * period_ns);
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
      end
    join
    if (domain == 1 && !done) fail($sformatf("transfer %0d got no response (reset domain %0d)", transfer, domain));
    if (done && resp !== RESP_OKAY) fail($sformatf("transfer %0d answered %0d", transfer, resp));
    if (done && transfer == 1 && data !== 32'h0) fail($sformatf("ERRORS read 0x%08h", data));

    // first access after the reset
    u_axi.read_expect(REG_ID, ID_VALUE, '1);
    if (domain != 0) wait_core_out_of_reset();

    // CONFIG is in the AXI domain: an AXI reset clears it, a core reset leaves it
    u_axi.read_value(REG_CONFIG, data);
    data &= CONFIG_FIELDS;
    if (transfer == 0 && domain == 1) begin
      if (data !== target) fail($sformatf("CONFIG 0x%08h after an answered write of 0x%08h", data, target));
    end else if (domain != 1) begin
      if (data !== CONFIG_RESET) fail($sformatf("CONFIG 0x%08h after an AXI reset", data));
    end else if (data !== (config_before & CONFIG_FIELDS)) begin
      fail($sformatf("CONFIG 0x%08h after a core reset, 0x%08h before", data, config_before));
    end
    u_axi.read_expect(REG_ERRORS, 32'h0, '1);

    // a start that got through leaves the core waiting for estimates; clear it with a reset
    u_axi.read_value(REG_STATUS, status);
    if (status[STATUS_RUNNING]) begin
      if (transfer != 2) fail($sformatf("the core runs after a reset in transfer %0d", transfer));
      core_reset(16, random_phase());
      wait_core_out_of_reset();
      u_axi.read_expect(REG_STATUS, 32'h0, 32'h7);
    end
  endtask

  task automatic test_resets();
    set_budget(2);
    watchdog_limit += 40000;
    smooth_traffic();

    for (int domain = 0; domain < 3; domain++) begin
      for (int transfer = 0; transfer < 3; transfer++) begin
        for (int offset = 0; offset < 12; offset++) begin
          reset_in_transfer(transfer, domain, offset);
        end
      end
    end
    $display("resets in every cycle of %0d transfers done at cycle %0d", 3 * 3 * 12, cycle);

    // both resets together, at the minimum length, in mid-traffic
    write_config();
    start_burst(0);
    wait_until_symbols(symbol_beats / 3);
    both_resets(16, random_phase());
    u_axi.read_expect(REG_ID, ID_VALUE, '1);
    wait_core_out_of_reset();
    u_axi.read_expect(REG_CONFIG, CONFIG_RESET, '1);
    u_axi.read_expect(REG_ERRORS, 32'h0, '1);
    u_axi.read_expect(REG_BURSTS, 32'h0, '1);
    write_config();
    run_burst(0);
  endtask

  // Link beat that opens the messages of a frame, counted from the start of the burst
  function automatic int frame_first_beat(input int frame);
    int beats;
    int groups;
    int spare_cycles;
    groups = symbols * subcarriers_per_symbol / lanes;
    spare_cycles = 16 * 12 / lanes + ((lanes == 1) ? 192 : 96);
    beats = aeq_pkg::DIAG_BEATS;
    for (int f = 0; f < frame; f++) begin
      for (int step = 0; step < 4; step++) begin
        if (f >= step * depth && f - step * depth < groups) beats += aeq_pkg::MESSAGE_BEATS;
      end
      for (int b = 1; b < bundles; b++) begin
        if (f == (b * spare_cycles + 11) / 12 - 1) beats += aeq_pkg::DIAG_BEATS;
      end
    end
    return beats;
  endfunction

  // Three bursts without a reset, so the update's operand slots and reciprocal banks carry over.
  // Messages take the three slots in turn, and a burst of this case leaves the next one two
  // slots on. In the second burst the totals of the last message of bundle 0 in the first
  // symbol are held back until the first message of bundle 1 has taken a bank. In the third,
  // the first vector message waits in the last slot for its reciprocals with its totals in
  // hand, while its bank still holds those of bundle 1.
  task automatic test_recip_banks();
    int held;

    if (bundles < 2 || role != ROLE_MIDDLE) fail($sformatf("case %s is not a middle node with two bundles or more", case_name));
    set_budget(3);
    smooth_traffic();
    write_config();
    run_burst(0);

    smooth_traffic();
    u_downstream.chain_delay = 4;
    held = frame_first_beat(SUBCARRIERS_PER_BUNDLE / lanes) - aeq_pkg::MESSAGE_BEATS;
    u_upstream.probe_wait = 200;
    u_upstream.probe_list.push_back(held);
    run_burst(0);
    if (u_chain.probes_seen < 1) fail($sformatf("reduce_in beat %0d was not held back", held));

    smooth_traffic();
    run_burst(0);
    $display("three bursts, reduce_in beat %0d held back in the second", held);
  endtask

  // Broadcast words straight onto the spare tile. Gram staging entries of every number, odd ones
  // from lane 0 too, are written with the operand A at 4096, so each entry takes its lane's
  // operand B. Words with gram_v past the last lane 0 entry and no op must leave the entries
  // alone. The six staging words are then written and checked on the tile's memory port.
  localparam logic [7:0] OPERAND_ADDR = 8'hF0;
  localparam logic [7:0] STAGING_ADDR = 8'hF8;
  localparam int STAGING_WORDS = aeq_pkg::USERS / 2;

  bcast_word_t gram_words [$];

  function automatic logic [31:0] gram_value(input int k);
    return {16'(-(k * 291 + 64)), 16'(k * 1110 + 17)};
  endfunction

  function automatic void push_idle_words(input int count, input int gram_v);
    bcast_word_t word;
    word = '0;
    word.ctrl.gram_v = 4'(gram_v);
    repeat (count) gram_words.push_back(word);
  endfunction

  task automatic test_tile_pins();
    localparam int OPS = 8;
    int op_entry [OPS] = '{0, 1, 3, 6, 5, 8, 7, 10};
    logic [31:0] expected [aeq_pkg::USERS];
    logic [63:0] written [STAGING_WORDS];
    bit seen [STAGING_WORDS];
    bcast_word_t word;
    int value;
    int w;

    set_budget(1);
    for (int e = 0; e < aeq_pkg::USERS; e++) expected[e] = 'x;

    // operand A into the tile memory through the estimate staging word
    word = '0;
    word.ctrl.est_valid = 1'b1;
    word.data[31:0] = 32'h0000_1000;
    gram_words.push_back(word);
    word.ctrl.est_half = 1'b1;
    gram_words.push_back(word);
    word = '0;
    word.ctrl.mem_en = 1'b1;
    word.ctrl.mem_we = 1'b1;
    word.ctrl.mem_addr = OPERAND_ADDR;
    gram_words.push_back(word);
    push_idle_words(2, 0);

    // one-word Gram sums, lane l into entry gram_v + l
    value = 0;
    for (int i = 0; i < OPS; i++) begin
      word = '0;
      word.ctrl.op_valid = 1'b1;
      word.ctrl.op_gram = 1'b1;
      word.ctrl.op_first = 1'b1;
      word.ctrl.op_last = 1'b1;
      word.ctrl.op_conj = 1'b1;
      word.ctrl.op_kind = aeq_pkg::KIND_GRAM;
      word.ctrl.gram_v = 4'(op_entry[i]);
      word.ctrl.mem_en = 1'b1;
      word.ctrl.mem_addr = OPERAND_ADDR;
      for (int l = 0; l < aeq_pkg::LANES; l++) begin
        word.data[32*l +: 32] = gram_value(value);
        if (op_entry[i] + l < aeq_pkg::USERS) expected[op_entry[i] + l] = gram_value(value);
        value++;
      end
      gram_words.push_back(word);
      push_idle_words(3, 0);
    end
    push_idle_words(aeq_pkg::TILE_STAGE_LATENCY, 0);
    push_idle_words(2, aeq_pkg::USERS - 1);
    push_idle_words(aeq_pkg::TILE_STAGE_LATENCY, 0);

    // staging words to memory
    for (int i = 0; i < STAGING_WORDS; i++) begin
      word = '0;
      word.ctrl.mem_en = 1'b1;
      word.ctrl.mem_we = 1'b1;
      word.ctrl.mem_sel = 1'b1;
      word.ctrl.gram_v = 4'(i);
      word.ctrl.mem_addr = STAGING_ADDR + 8'(i);
      gram_words.push_back(word);
      seen[i] = 1'b0;
    end
    push_idle_words(8, 0);

    // clock the tile through a reset, then play the words one a cycle
    @(negedge clk);
    tile_clock_on = 1'b1;
    tile_rst_n = 1'b0;
    tile_word = '0;
    wait_cycles(8);
    after_edge(-1);
    tile_rst_n = 1'b1;
    foreach (gram_words[i]) begin
      tile_word = gram_words[i];
      after_edge(-1);
      if (tile_mem_en && tile_mem_we && tile_mem_addr >= STAGING_ADDR && tile_mem_addr < STAGING_ADDR + 8'(STAGING_WORDS)) begin
        w = int'(tile_mem_addr - STAGING_ADDR);
        written[w] = tile_mem_wdata;
        seen[w] = 1'b1;
      end
      if (tile_result_valid) fail("the spare tile sent a result");
    end
    for (int i = 0; i < STAGING_WORDS; i++) begin
      if (!seen[i]) fail($sformatf("the tile wrote no staging word %0d", i));
      if (written[i] !== {expected[2*i+1], expected[2*i]}) begin
        fail($sformatf("the tile wrote staging word %0d as %h, expected entries %0d and %0d as %h",
                       i, written[i], 2 * i + 1, 2 * i, {expected[2*i+1], expected[2*i]}));
      end
    end
    $display("%0d Gram ops and %0d staging words checked on the spare tile", OPS, STAGING_WORDS);

    // A reset of one word drops every result still in the tile, whichever word it hits.
    for (int offset = 1; offset <= aeq_pkg::TILE_RESULT_LATENCY + aeq_pkg::LANES; offset++) begin
      word = '0;
      word.ctrl.op_valid = 1'b1;
      word.ctrl.op_first = 1'b1;
      word.ctrl.op_last = 1'b1;
      word.ctrl.op_kind = aeq_pkg::KIND_MF;
      word.ctrl.mem_en = 1'b1;
      word.ctrl.mem_addr = OPERAND_ADDR;
      word.data = {aeq_pkg::LANES{gram_value(offset)}};
      tile_word = word;
      after_edge(-1);
      tile_word = '0;
      repeat (offset - 1) after_edge(-1);
      tile_rst_n = 1'b0;
      after_edge(-1);
      tile_rst_n = 1'b1;
      repeat (aeq_pkg::TILE_RESULT_LATENCY + 2 * aeq_pkg::LANES) begin
        after_edge(-1);
        if (tile_result_valid) fail($sformatf("the spare tile sent a result after a one-word reset %0d words behind its op", offset));
      end
    end
    @(negedge clk);
    tile_clock_on = 1'b0;
    $display("one-word resets at %0d offsets checked", aeq_pkg::TILE_RESULT_LATENCY + aeq_pkg::LANES);
  endtask

  // Bursts of different cases with no core reset between them, each with its own CONFIG and
  // estimate set. Every setting and buffer of the core must be taken afresh at a start. The
  // first beats of each burst wait on the ports from the end of the burst before, taken from
  // the next queued case.
  string back_to_back_cases [4] = '{"middle4_c1_sat", "middle8_c2", "middle8_d3", "middle4_c1_sat"};

  task automatic queue_back_to_back();
    foreach (back_to_back_cases[i]) queue_case(back_to_back_cases[i]);
  endtask

  task automatic test_back_to_back();
    int first_role;

    foreach (back_to_back_cases[i]) begin
      load_named_case(back_to_back_cases[i]);
      if (i == 0) first_role = role;
      if (role != first_role) fail($sformatf("case %s has another role, which needs a core reset", case_name));
      set_budget(1);
      smooth_traffic();
      write_config();
      run_burst(0);
      $display("burst %0d on case %s done at cycle %0d", i, case_name, cycle);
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
    chain_check_enable = 1'b0;
    bursts_done = 0;
    subcarriers_done = 0;
    errors_expected = '0;
    config_value = CONFIG_RESET;
    start_cycle = 0;
    stalls_seen = 0;
    setup_done = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "single";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    u_samples.seed = seed + 1;
    u_estimates.seed = seed + 2;
    u_symbols.seed = seed + 3;
    u_upstream.seed = seed + 4;
    u_downstream.seed = seed + 5;
    u_axi.seed = seed + 6;

    // both resets from time zero for exactly their minimum length
    #(16 * period_ns + period_ns / 4.0);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_core_out_of_reset();
    u_samples.name = "samples";
    u_estimates.name = "estimates";
    load_case();

    case (test_name)
      "single", "head", "tail", "workload", "stalls", "backpressure", "links", "burst_end", "axi_reset", "errors",
      "events", "resets", "recip_banks", "tile_pins", "back_to_back", "bursts", "axi": setup_done = 1'b1;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

  task automatic finish_run();
    $display("test %s on case %s done at cycle %0d", test_name, case_name, cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // Each test runs in a process of its own, which keeps the compiled model small. A run first
  // queues the case of every burst it starts, a burst that a core reset gives up included.
  initial begin
    wait (setup_done);
    if (test_name == "single") begin
      queue_case(case_name);
      test_single();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "head" || test_name == "tail" || test_name == "workload") begin
      queue_case(case_name);
      test_throughput();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "stalls") begin
      queue_case(case_name);
      test_stalls();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "backpressure") begin
      queue_case(case_name);
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "links") begin
      queue_case(case_name);
      test_links();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "burst_end") begin
      queue_case(case_name, 2);
      test_burst_end();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "axi_reset") begin
      queue_case(case_name);
      test_axi_reset();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "errors") begin
      queue_case(case_name, 3);
      test_errors();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "events") begin
      // the second burst is never started, and its first beats wait on the ports at the end
      queue_case(case_name, 2);
      test_events();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "resets") begin
      queue_case(case_name, 2);
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "recip_banks") begin
      queue_case(case_name, 3);
      test_recip_banks();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "tile_pins") begin
      test_tile_pins();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "back_to_back") begin
      queue_back_to_back();
      test_back_to_back();
      finish_run();
    end
  end

  // Runs that join two tests, so that each level's list stays within twelve runs
  initial begin
    wait (setup_done);
    if (test_name == "bursts") begin
      queue_case(case_name, 3);
      queue_back_to_back();
      test_recip_banks();
      test_back_to_back();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "axi") begin
      queue_case(case_name, 4);
      test_axi_reset();
      test_errors();
      finish_run();
    end
  end

endmodule
