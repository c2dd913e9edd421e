// Unit testbench of the sequencer with behavioural tiles, update and chain
module aeq_sequencer_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import aeq_pkg::*;

  localparam int RESULT_DELAY = TILE_RESULT_LATENCY;
  localparam int STAGE_DELAY = TILE_STAGE_LATENCY;
  localparam int WORDS_PER_ANTENNA = USERS / LANES;
  localparam int PASSES_PER_ROW = (4 + LANES - 1) / LANES;
  localparam int BUNDLE_CYCLES = ANTENNAS * WORDS_PER_ANTENNA + 3 * PASSES_PER_ROW * ANTENNAS;
  localparam int KIND_DIAG_MESSAGE = 4;

  // checks
  typedef enum int {
    CHECK_ORDER,
    CHECK_OPERANDS,
    CHECK_MEMORY,
    CHECK_RESULTS,
    CHECK_STALL,
    CHECK_STREAMS,
    CHECK_UNKNOWN,
    CHECK_COPIES,
    CHECK_COUNT
  } check_t;

  int errors [CHECK_COUNT];
  int printed;
  int passed;
  int failed;

  function automatic void fail(check_t check, string text);
    errors[check]++;
    if (printed < 40) begin
      $display("ERROR %s at %0t: %s", check.name(), $time, text);
      printed++;
    end
  endfunction

  // scenario
  typedef struct {
    string name;
    int    bundles;
    int    depth;
    int    symbols;
    int    sample_percent;
    int    estimate_percent;
    int    trip_min;
    int    trip_max;
    int    free_percent;
    int    symbol_delay;
    int    bogus_last;
    bit    reset_before;
    int    load_stalls_max;
  } scenario_t;

  scenario_t scenario;

  // messages in the order of the specification
  typedef struct {
    int kind;
    int group;
    int bundle;
    int slot;
    bit first;
    bit last;
  } message_t;

  message_t expected [$];

  function automatic int group_bundle(int group);
    return ((group * LANES) % (96 * scenario.bundles)) / 96;
  endfunction

  function automatic message_t vector_message(int kind, int group, int last_group);
    message_t message;
    message.kind = kind;
    message.group = group;
    message.bundle = group_bundle(group);
    message.slot = group % RING_GROUPS;
    message.first = kind == 0 && (group * LANES) % (96 * scenario.bundles) == 0;
    message.last = group == last_group;
    return message;
  endfunction

  function automatic void build_expected();
    int groups;
    int last_group;
    message_t diag;
    expected.delete();
    groups = scenario.symbols * 96 * scenario.bundles / LANES;
    last_group = groups - 1;
    diag = '{KIND_DIAG_MESSAGE, 0, 0, 0, 1'b0, 1'b0};
    expected.push_back(diag);
    for (int frame = 0; frame <= last_group + 3 * scenario.depth; frame++) begin
      if (frame <= last_group) begin
        expected.push_back(vector_message(0, frame, last_group));
      end
      for (int k = 1; k <= 3; k++) begin
        int group;
        group = frame - k * scenario.depth;
        if (group >= 0 && group <= last_group) begin
          expected.push_back(vector_message(k, group, last_group));
        end
      end
      for (int b = 1; b < scenario.bundles; b++) begin
        if (frame == (b * BUNDLE_CYCLES + STEP_SPARE_CYCLES - 1) / STEP_SPARE_CYCLES - 1) begin
          diag.bundle = b;
          expected.push_back(diag);
        end
      end
    end
  endfunction

  // test data
  function automatic logic [31:0] mix(int unsigned a, int unsigned b, int unsigned c);
    logic [31:0] h;
    h = a * 32'h9E3779B1 ^ (b + 32'h7F4A7C15) * 32'h85EBCA77 ^ (c + 32'h165667B1) * 32'hC2B2AE3D;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  int salt;

  function automatic logic [23:0] sample_value(int subcarrier, int antenna);
    return mix(salt, subcarrier, antenna)[23:0];
  endfunction

  function automatic logic [23:0] estimate_value(int bundle, int antenna, int user);
    return mix(salt + 1000, bundle * 16 + antenna, user)[23:0];
  endfunction

  function automatic logic [31:0] iterate_value(int k, int group, int lane, int user);
    return {2'(k), 10'(group), 2'(lane), 4'(user), mix(salt + 2000, group, k * 64 + lane * 16 + user)[13:0]};
  endfunction

  function automatic logic [31:0] gram_tag(int bundle, int user, int other);
    return {4'hC, 3'd0, 5'(bundle), 4'(user), 4'(other), 12'(salt)};
  endfunction

  function automatic logic [31:0] widen(logic [23:0] value);
    return {{4{value[23]}}, value[23:12], {4{value[11]}}, value[11:0]};
  endfunction

  // design under test
  logic               clk;
  logic               rst_n;
  role_t              cfg_role;
  logic [2:0]         cfg_depth;
  logic [4:0]         cfg_bundles;
  logic               start;
  logic               running;
  logic               burst_done;
  logic               sample_valid;
  logic               sample_ready;
  logic               sample_last;
  logic [STREAM_W-1:0] sample_data;
  logic               estimate_valid;
  logic               estimate_ready;
  logic [STREAM_W-1:0] estimate_data;
  logic               sample_framing;
  logic               stall;
  logic [BCAST_W-1:0] bcast_data;
  bcast_ctrl_t        bcast_ctrl;
  logic               stall_copy;
  logic [BCAST_W-1:0] bcast_data_copy;
  bcast_ctrl_t        bcast_ctrl_copy;
  logic               local_push;
  logic               local_kind;
  logic               local_first;
  logic               local_freed;
  logic               desc_push;
  descriptor_t        desc;
  logic [2:0]         xk_done;
  logic               symbol_freed;
  logic               mf_en;
  logic               mf_we;
  logic [7:0]         mf_addr;
  logic [127:0]       mf_wdata;
  logic [127:0]       mf_rdata;
  logic               it_en;
  logic               it_we;
  logic [7:0]         it_addr;
  logic [127:0]       it_wdata;
  logic [127:0]       it_rdata;
  logic               upd_mf_en;
  logic               upd_mf_we;
  logic [7:0]         upd_mf_addr;
  logic [127:0]       upd_mf_wdata;
  logic               upd_mf_grant;
  logic               upd_it_en;
  logic               upd_it_we;
  logic [7:0]         upd_it_addr;
  logic [127:0]       upd_it_wdata;
  logic               upd_it_grant;

  aeq_sequencer dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .cfg_role       (cfg_role),
    .cfg_depth      (cfg_depth),
    .cfg_bundles    (cfg_bundles),
    .start          (start),
    .running        (running),
    .burst_done     (burst_done),
    .sample_valid   (sample_valid),
    .sample_ready   (sample_ready),
    .sample_last    (sample_last),
    .sample_data    (sample_data),
    .estimate_valid (estimate_valid),
    .estimate_ready (estimate_ready),
    .estimate_data  (estimate_data),
    .sample_framing (sample_framing),
    .stall          (stall),
    .bcast_data     (bcast_data),
    .bcast_ctrl     (bcast_ctrl),
    .stall_copy      (stall_copy),
    .bcast_data_copy (bcast_data_copy),
    .bcast_ctrl_copy (bcast_ctrl_copy),
    .local_push     (local_push),
    .local_kind     (local_kind),
    .local_first    (local_first),
    .local_freed    (local_freed),
    .desc_push      (desc_push),
    .desc           (desc),
    .xk_done        (xk_done),
    .symbol_freed   (symbol_freed),
    .mf_en          (mf_en),
    .mf_we          (mf_we),
    .mf_addr        (mf_addr),
    .mf_wdata       (mf_wdata),
    .mf_rdata       (mf_rdata),
    .it_en          (it_en),
    .it_we          (it_we),
    .it_addr        (it_addr),
    .it_wdata       (it_wdata),
    .it_rdata       (it_rdata),
    .upd_mf_en      (upd_mf_en),
    .upd_mf_we      (upd_mf_we),
    .upd_mf_addr    (upd_mf_addr),
    .upd_mf_wdata   (upd_mf_wdata),
    .upd_mf_grant   (upd_mf_grant),
    .upd_it_en      (upd_it_en),
    .upd_it_we      (upd_it_we),
    .upd_it_addr    (upd_it_addr),
    .upd_it_wdata   (upd_it_wdata),
    .upd_it_grant   (upd_it_grant)
  );

  // in-flight memories
  fakeram_256x128 u_mf_memory (
    .clk     (clk),
    .ce_in   (mf_en),
    .we_in   (mf_we),
    .addr_in (mf_addr),
    .wd_in   (mf_wdata),
    .rd_out  (mf_rdata)
  );

  fakeram_256x128 u_iter_memory (
    .clk     (clk),
    .ce_in   (it_en),
    .we_in   (it_we),
    .addr_in (it_addr),
    .wd_in   (it_wdata),
    .rd_out  (it_rdata)
  );

  // tile memories, driven word by word from the broadcast
  logic        tile_en [USERS];
  logic        tile_we [USERS];
  logic [7:0]  tile_addr [USERS];
  logic [63:0] tile_wdata [USERS];
  logic [63:0] tile_rdata [USERS];

  for (genvar u = 0; u < USERS; u++) begin : g_tile_memory
    fakeram_256x64 u_memory (
      .clk     (clk),
      .ce_in   (tile_en[u]),
      .we_in   (tile_we[u]),
      .addr_in (tile_addr[u]),
      .wd_in   (tile_wdata[u]),
      .rd_out  (tile_rdata[u])
    );
  end

  initial begin
    clk = 1'b0;
    forever #1 clk = !clk;
  end

  // behavioural tiles
  logic [31:0] estimate_stage [USERS][2];
  logic [31:0] entry_tag [USERS][USERS];
  longint      entry_ready [USERS][USERS];
  int          diag_bundle [USERS];
  longint      diag_ready [USERS];
  logic [63:0] a_word [USERS];

  function automatic logic [63:0] tile_write_word(int user);
    int w;
    if (!bcast_ctrl.mem_sel) begin
      return {estimate_stage[user][1], estimate_stage[user][0]};
    end
    w = int'(bcast_ctrl.gram_v);
    if (w > 5) begin
      return 64'hDEAD_DEAD_DEAD_DEAD;
    end
    return {entry_tag[user][2*w+1], entry_tag[user][2*w]};
  endfunction

  always @(negedge clk) begin
    for (int u = 0; u < USERS; u++) begin
      tile_en[u] = !stall && bcast_ctrl.mem_en && rst_n;
      tile_we[u] = bcast_ctrl.mem_we;
      tile_addr[u] = bcast_ctrl.mem_addr;
      tile_wdata[u] = tile_write_word(u);
    end
  end

  // monitor state
  longint cycle_count;
  longint word_count;
  int     message_pointer;
  int     desc_count;
  bit     step_active;
  int     step_message;
  int     step_index;
  int     load_bundle;
  int     load_antenna;
  int     load_word;
  int     gram_bundle;
  int     gram_row;
  int     gram_pass;
  int     gram_antenna;
  longint last_result_word;
  longint completion_word [$];
  int     completion_message [$];
  int     framing_pulses;
  int     bursts_done;

  // operand check one word later, once the tile memory has answered
  bit          pending_valid;
  bit          pending_read;
  bit          pending_op;
  bit          pending_half;
  logic [31:0] pending_a [USERS];
  string       pending_what;

  // chain and update state
  int     local_beats;
  longint free_time [$];
  longint ready_cycle [$];
  int     update_message;
  bit     update_busy;
  int     update_writes_left;
  int     symbol_groups;
  longint symbol_free_time [$];
  int     symbols_owed;

  typedef struct {
    bit           iter;
    bit           write;
    logic [7:0]   addr;
    logic [127:0] data;
  } access_t;

  access_t mf_queue [$];
  access_t it_queue [$];
  bit      mf_junk;
  bit      it_junk;

  // stall state
  bit          last_stall;
  bit          last_mf_grant;
  bit          last_it_grant;
  logic [BCAST_W-1:0] last_data;
  bcast_ctrl_t last_ctrl;
  int          stall_run;
  bit          stall_seen;
  bit          stall_after_gram;
  int          stalls_mf;
  int          stalls_gx;
  int          stalls_load;
  int          stalls_message;
  int          stall_cycles;
  int          stalls_other;
  int          stalls_row_owed;
  int          stall_words;
  int          reset_cycles;

  task automatic reset_state();
    for (int c = 0; c < CHECK_COUNT; c++) begin
      errors[c] = 0;
    end
    word_count = 0;
    message_pointer = 0;
    desc_count = 0;
    step_active = 1'b0;
    load_bundle = 0;
    load_antenna = 0;
    load_word = 0;
    gram_bundle = 0;
    gram_row = 0;
    gram_pass = 0;
    gram_antenna = 0;
    last_result_word = -1;
    completion_word.delete();
    completion_message.delete();
    framing_pulses = 0;
    bursts_done = 0;
    pending_valid = 1'b0;
    ready_cycle.delete();
    update_message = 0;
    update_busy = 1'b0;
    stalls_mf = 0;
    stalls_gx = 0;
    stalls_load = 0;
    stalls_message = 0;
    stall_cycles = 0;
    stalls_other = 0;
    stalls_row_owed = 0;
    for (int u = 0; u < USERS; u++) begin
      diag_bundle[u] = -1;
      for (int v = 0; v < USERS; v++) begin
        entry_tag[u][v] = 32'hBAD0_0000;
        entry_ready[u][v] = 0;
      end
    end
  endtask

  // one broadcast word that passes to the tiles
  task automatic take_word();
    bcast_ctrl_t ctrl;
    logic [31:0] lane_b [LANES];
    ctrl = bcast_ctrl;
    for (int l = 0; l < LANES; l++) begin
      lane_b[l] = bcast_data[32*l +: 32];
    end
    pending_read = ctrl.mem_en && !ctrl.mem_we;
    pending_op = 1'b0;
    pending_valid = 1'b1;

    if (ctrl.op_valid && !ctrl.op_gram) begin
      message_t message;
      int kind;
      if (ctrl.op_first) begin
        if (step_active) begin
          fail(CHECK_ORDER, "op_first inside a step");
        end
        step_message = message_pointer;
        while (step_message < expected.size() && expected[step_message].kind == KIND_DIAG_MESSAGE) begin
          step_message++;
        end
        step_active = 1'b1;
        step_index = 0;
        if (step_message >= expected.size()) begin
          fail(CHECK_ORDER, "vector step after the last message");
          step_active = 1'b0;
        end
      end
      if (!step_active) begin
        fail(CHECK_ORDER, "op outside a step");
      end else begin
        message = expected[step_message];
        kind = message.kind;
        if ((kind == 0) != (ctrl.op_kind == KIND_MF) || (kind != 0 && ctrl.op_kind != KIND_GX)) begin
          fail(CHECK_ORDER, $sformatf("step kind %0d for message %0d of kind %0d", ctrl.op_kind, step_message, kind));
        end
        if (ctrl.op_half != step_index[0] || ctrl.op_conj != (kind == 0)
            || ctrl.op_first != (step_index == 0) || ctrl.op_last != (step_index == (kind == 0 ? 15 : 11))) begin
          fail(CHECK_OPERANDS, $sformatf("flags of op %0d of message %0d", step_index, step_message));
        end
        if (!step_index[0] != (ctrl.mem_en && !ctrl.mem_we)) begin
          fail(CHECK_MEMORY, $sformatf("tile read pattern at op %0d of message %0d", step_index, step_message));
        end
        if (!step_index[0] && ctrl.mem_en && !ctrl.mem_we
            && int'(ctrl.mem_addr) != 14 * message.bundle + (kind == 0 ? 0 : 8) + step_index / 2) begin
          fail(CHECK_MEMORY, $sformatf("tile read address %0d at op %0d of message %0d", ctrl.mem_addr, step_index, step_message));
        end
        for (int l = 0; l < LANES; l++) begin
          logic [31:0] want;
          if (kind == 0) begin
            want = widen(sample_value(message.group * LANES + l, step_index));
          end else begin
            want = iterate_value(kind - 1, message.group, l, step_index);
          end
          if (lane_b[l] !== want) begin
            fail(CHECK_OPERANDS, $sformatf("B of lane %0d op %0d of message %0d (kind %0d group %0d): %h, want %h",
                                           l, step_index, step_message, kind, message.group, lane_b[l], want));
          end
        end
        pending_op = 1'b1;
        pending_half = ctrl.op_half;
        pending_what = $sformatf("A of op %0d of message %0d", step_index, step_message);
        for (int u = 0; u < USERS; u++) begin
          if (kind == 0) begin
            pending_a[u] = widen(estimate_value(message.bundle, step_index, u));
          end else begin
            pending_a[u] = gram_tag(message.bundle, u, step_index);
          end
        end
        if (ctrl.op_last) begin
          if (message_pointer != step_message) begin
            fail(CHECK_ORDER, $sformatf("message %0d ends before diagonal message %0d", step_message, message_pointer));
          end
          message_pointer = step_message + 1;
          step_active = 1'b0;
          note_results(step_message, word_count + RESULT_DELAY, LANES);
        end
        step_index++;
      end
    end

    if (ctrl.diag_emit) begin
      if (message_pointer >= expected.size() || expected[message_pointer].kind != KIND_DIAG_MESSAGE) begin
        fail(CHECK_ORDER, $sformatf("diagonal sent where message %0d is expected", message_pointer));
      end else begin
        for (int u = 0; u < USERS; u++) begin
          if (diag_bundle[u] != expected[message_pointer].bundle || diag_ready[u] > word_count) begin
            fail(CHECK_MEMORY, $sformatf("diagonal of user %0d not staged for bundle %0d", u, expected[message_pointer].bundle));
          end
        end
        note_results(message_pointer, word_count + RESULT_DELAY, 1);
        message_pointer++;
      end
    end

    if (ctrl.est_valid) begin
      if (load_bundle >= scenario.bundles) begin
        fail(CHECK_ORDER, "estimate load after the last bundle");
      end
      if (int'(ctrl.est_group) != load_word || ctrl.est_half != load_antenna[0]) begin
        fail(CHECK_OPERANDS, $sformatf("estimate capture fields at antenna %0d word %0d", load_antenna, load_word));
      end
      for (int l = 0; l < LANES; l++) begin
        logic [31:0] want;
        want = widen(estimate_value(load_bundle, load_antenna, load_word * LANES + l));
        if (lane_b[l] !== want) begin
          fail(CHECK_OPERANDS, $sformatf("estimate of bundle %0d antenna %0d word %0d lane %0d",
                                         load_bundle, load_antenna, load_word, l));
        end
      end
      for (int u = 0; u < USERS; u++) begin
        if (int'(ctrl.est_group) == u / LANES) begin
          estimate_stage[u][ctrl.est_half] = lane_b[u % LANES];
        end
      end
      load_word++;
      if (load_word == WORDS_PER_ANTENNA) begin
        load_word = 0;
        load_antenna++;
        if (load_antenna == ANTENNAS) begin
          load_antenna = 0;
          load_bundle++;
        end
      end
    end

    if (ctrl.op_valid && ctrl.op_gram) begin
      if (gram_bundle >= load_bundle) begin
        fail(CHECK_ORDER, $sformatf("Gram pass of bundle %0d before its load", gram_bundle));
      end
      if (ctrl.op_half != gram_antenna[0] || !ctrl.op_conj || ctrl.op_kind != KIND_GRAM
          || ctrl.op_first != (gram_antenna == 0) || ctrl.op_last != (gram_antenna == 15)) begin
        fail(CHECK_OPERANDS, $sformatf("flags of Gram op %0d", gram_antenna));
      end
      if (!gram_antenna[0] != (ctrl.mem_en && !ctrl.mem_we)
          || (!gram_antenna[0] && int'(ctrl.mem_addr) != 14 * gram_bundle + gram_antenna / 2)) begin
        fail(CHECK_MEMORY, $sformatf("tile read of Gram op %0d of bundle %0d", gram_antenna, gram_bundle));
      end
      for (int l = 0; l < LANES; l++) begin
        int other;
        logic [31:0] want;
        other = 4 * gram_row + gram_pass * LANES + l;
        want = (other < 4 * gram_row + 4) ? widen(estimate_value(gram_bundle, gram_antenna, other)) : 32'd0;
        if (lane_b[l] !== want) begin
          fail(CHECK_OPERANDS, $sformatf("B of Gram op %0d lane %0d row %0d pass %0d bundle %0d: %h, want %h",
                                         gram_antenna, l, gram_row, gram_pass, gram_bundle, lane_b[l], want));
        end
      end
      pending_op = 1'b1;
      pending_half = ctrl.op_half;
      pending_what = $sformatf("A of Gram op %0d of bundle %0d", gram_antenna, gram_bundle);
      for (int u = 0; u < USERS; u++) begin
        pending_a[u] = widen(estimate_value(gram_bundle, gram_antenna, u));
      end
      if (ctrl.op_last) begin
        if (int'(ctrl.gram_v) != 4 * gram_row + gram_pass * LANES) begin
          fail(CHECK_OPERANDS, "gram_v of a pass");
        end
        for (int u = 0; u < USERS; u++) begin
          for (int l = 0; l < LANES; l++) begin
            int other;
            other = 4 * gram_row + gram_pass * LANES + l;
            if (other < 4 * gram_row + 4) begin
              entry_tag[u][other] = gram_tag(gram_bundle, u, other);
              entry_ready[u][other] = word_count + STAGE_DELAY;
              if (other == u) begin
                diag_bundle[u] = gram_bundle;
                diag_ready[u] = word_count + STAGE_DELAY;
              end
            end
          end
        end
      end
      gram_antenna++;
      if (gram_antenna == ANTENNAS) begin
        gram_antenna = 0;
        gram_pass++;
        if (gram_pass == PASSES_PER_ROW) begin
          gram_pass = 0;
          gram_row++;
          if (gram_row == 3) begin
            gram_row = 0;
            gram_bundle++;
          end
        end
      end
    end

    if (ctrl.mem_en && ctrl.mem_we && ctrl.mem_sel) begin
      int w;
      w = int'(ctrl.gram_v);
      if (w > 5) begin
        fail(CHECK_MEMORY, "Gram write of a word past 5");
      end else begin
        for (int u = 0; u < USERS; u++) begin
          if (entry_ready[u][2*w] > word_count || entry_ready[u][2*w+1] > word_count) begin
            fail(CHECK_MEMORY, $sformatf("Gram word %0d of user %0d written before it is staged", w, u));
          end
        end
      end
    end
  endtask

  task automatic note_results(int message, longint first_word, int count);
    if (first_word <= last_result_word) begin
      fail(CHECK_RESULTS, $sformatf("results of message %0d meet or pass earlier results", message));
    end
    last_result_word = first_word + count - 1;
    completion_word.push_back(first_word + count - 1);
    completion_message.push_back(message);
  endtask

  task automatic check_pending();
    if (!pending_valid) begin
      return;
    end
    for (int u = 0; u < USERS; u++) begin
      if (pending_read) begin
        a_word[u] = tile_rdata[u];
      end
      if (pending_op) begin
        logic [31:0] half;
        half = pending_half ? a_word[u][63:32] : a_word[u][31:0];
        if (half !== pending_a[u]) begin
          fail(CHECK_MEMORY, $sformatf("%s in tile %0d: %h, want %h", pending_what, u, half, pending_a[u]));
        end
      end
    end
    pending_valid = 1'b0;
  endtask

  // update: one message at a time, in order
  task automatic start_update(int index);
    message_t message;
    message = expected[index];
    update_busy = 1'b1;
    update_writes_left = 0;
    case (message.kind)
      0, 1, 2: begin
        for (int l = 0; l < LANES; l++) begin
          for (int w = 0; w < 3; w++) begin
            access_t access;
            access.iter = message.kind != 0;
            access.write = 1'b1;
            access.addr = 8'((message.kind == 0 ? MF_X0_BASE : ITER_XK_BASE) + 3 * (LANES * message.slot + l) + w);
            for (int i = 0; i < 4; i++) begin
              access.data[32*i +: 32] = iterate_value(message.kind, message.group, l, 4 * w + i);
            end
            if (access.iter) begin
              it_queue.push_back(access);
            end else begin
              mf_queue.push_back(access);
            end
            update_writes_left++;
          end
        end
      end
      3: begin
        symbol_groups++;
        if (symbol_groups > SYMBOL_GROUPS) begin
          fail(CHECK_STREAMS, "symbol buffer overrun");
        end
        symbol_free_time.push_back(cycle_count + longint'($urandom_range(scenario.symbol_delay / 2, scenario.symbol_delay)));
      end
      default: begin
        for (int h = 0; h < 2; h++) begin
          access_t access;
          access.iter = 1'b1;
          access.write = 1'b1;
          access.addr = 8'(ITER_RECIP_BASE + 2 * message.bundle + h);
          access.data = {$urandom, $urandom, $urandom, $urandom};
          it_queue.push_back(access);
          update_writes_left++;
        end
      end
    endcase
  endtask

  function automatic access_t junk_access(bit iter);
    access_t access;
    access.iter = iter;
    access.write = $urandom_range(0, 3) == 0;
    access.addr = access.write ? 8'($urandom_range(224, 255)) : 8'($urandom_range(0, 255));
    access.data = {$urandom, $urandom, $urandom, $urandom};
    return access;
  endfunction

  // copies for the tiles east of the spine
  // The data words are not reset, so they are compared only under op_valid.
  always @(posedge clk) begin
    if (rst_n && (stall_copy !== stall || bcast_ctrl_copy !== bcast_ctrl
                  || (bcast_ctrl.op_valid && bcast_data_copy !== bcast_data))) begin
      fail(CHECK_COPIES, $sformatf("copies differ: stall %b/%b, ctrl %h/%h, data %h/%h", stall, stall_copy,
                                   bcast_ctrl, bcast_ctrl_copy, bcast_data, bcast_data_copy));
    end
  end

  // monitor and behavioural units
  always @(posedge clk) begin
    bit local_pulse;
    bit symbol_pulse;
    logic [2:0] done_pulse;

    cycle_count++;
    local_pulse = 1'b0;
    symbol_pulse = 1'b0;
    done_pulse = '0;

    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles > 1 && (sample_ready || estimate_ready || upd_mf_grant || upd_it_grant)) begin
        fail(CHECK_STREAMS, "ready or grant high in reset");
      end
    end else begin
      reset_cycles = 0;
      if ($isunknown({stall, running, burst_done, sample_ready, estimate_ready, sample_framing, bcast_ctrl,
                      local_push, desc_push, upd_mf_grant, upd_it_grant, mf_en, mf_we, it_en, it_we})) begin
        fail(CHECK_UNKNOWN, "control output unknown");
      end
      check_pending();

      // stall rules
      if (last_stall && (bcast_data !== last_data || bcast_ctrl !== last_ctrl)) begin
        fail(CHECK_STALL, "broadcast register moved in a stall");
      end
      if (last_stall && stall && (!last_mf_grant || !last_it_grant)) begin
        fail(CHECK_STALL, "update refused a stall cycle before the restart");
      end
      if (last_stall && !stall && (last_mf_grant || last_it_grant)) begin
        fail(CHECK_STALL, "update granted the restart cycle");
      end
      if (stall) begin
        stall_run++;
        stall_cycles++;
      end else begin
        if (stall_run == 1) begin
          fail(CHECK_STALL, "stall of one cycle");
        end
        stall_run = 0;
      end
      if (!running && (sample_ready || estimate_ready)) begin
        fail(CHECK_STREAMS, "ready while idle");
      end
      if (sample_framing) begin
        framing_pulses++;
      end
      if (burst_done) begin
        bursts_done++;
      end

      // A burst ends only once the room of its last group is given back,
      // which is when the last symbol beat has left the update.
      if (desc_push && desc.kind == MSG_GX2) begin
        symbols_owed++;
      end
      if (symbol_freed) begin
        symbols_owed--;
      end
      if ((burst_done || !running) && symbols_owed != 0) begin
        fail(CHECK_STREAMS, $sformatf("%s with the symbols of %0d groups still in the update",
                                      burst_done ? "burst_done" : "idle", symbols_owed));
      end

      // descriptors
      if (desc_push != local_push) begin
        fail(CHECK_ORDER, "desc_push and local_push differ");
      end
      if (desc_push) begin
        if (desc_count >= expected.size()) begin
          fail(CHECK_ORDER, "descriptor past the last message");
        end else begin
          message_t message;
          message = expected[desc_count];
          if (int'(desc.kind) != message.kind || int'(desc.bundle) != message.bundle
              || (message.kind != KIND_DIAG_MESSAGE
                  && (int'(desc.slot) != message.slot || desc.first != message.first || desc.last != message.last))) begin
            fail(CHECK_ORDER, $sformatf("descriptor %0d: kind %0d slot %0d bundle %0d first %0d last %0d, want %0d %0d %0d %0d %0d",
                                        desc_count, desc.kind, desc.slot, desc.bundle, desc.first, desc.last,
                                        message.kind, message.slot, message.bundle, message.first, message.last));
          end
          if (local_kind != (message.kind == KIND_DIAG_MESSAGE) || local_first != message.first) begin
            fail(CHECK_ORDER, $sformatf("local message %0d kind or framing bit", desc_count));
          end
        end
        desc_count++;
      end

      // broadcast word
      // The step start that waited is the fourth word to pass after the stall,
      // and the second one made the read that the restart cycle repeats.
      if (!stall) begin
        if (stall_seen) begin
          stall_words++;
          if (stall_words == 2) begin
            stall_after_gram = bcast_ctrl.op_valid && bcast_ctrl.op_gram;
          end
          if (stall_words == 4) begin
            if (bcast_ctrl.op_first && bcast_ctrl.op_valid && bcast_ctrl.op_kind == KIND_MF) begin
              stalls_mf++;
              if (stall_after_gram) begin
                stalls_row_owed++;
              end
            end else if (bcast_ctrl.op_first && bcast_ctrl.op_valid && bcast_ctrl.op_kind == KIND_GX) begin
              stalls_gx++;
            end else if (bcast_ctrl.est_valid && bcast_ctrl.est_group == 4'd0) begin
              stalls_load++;
            end else if ((bcast_ctrl.op_valid && bcast_ctrl.op_last && !bcast_ctrl.op_gram) || bcast_ctrl.diag_emit) begin
              stalls_message++;
            end else begin
              stalls_other++;
            end
            stall_seen = 1'b0;
          end
        end
        take_word();
        word_count++;
        while (completion_word.size() != 0 && completion_word[0] < word_count) begin
          int message;
          message = completion_message.pop_front();
          void'(completion_word.pop_front());
          if (message != ready_cycle.size()) begin
            fail(CHECK_RESULTS, "results out of order");
          end
          ready_cycle.push_back(cycle_count + longint'($urandom_range(scenario.trip_min, scenario.trip_max)));
          local_beats += expected[message].kind == KIND_DIAG_MESSAGE ? DIAG_BEATS : MESSAGE_BEATS;
          if (local_beats > LOCAL_DEPTH) begin
            fail(CHECK_RESULTS, $sformatf("local partial buffer holds %0d beats", local_beats));
          end
          for (int b = 0; b < (expected[message].kind == KIND_DIAG_MESSAGE ? DIAG_BEATS : MESSAGE_BEATS); b++) begin
            free_time.push_back(cycle_count + 2);
          end
        end
      end else if (!last_stall) begin
        stall_seen = 1'b1;
        stall_words = 0;
      end

      // chain frees local beats
      if (free_time.size() != 0 && free_time[0] <= cycle_count && $urandom_range(0, 99) < scenario.free_percent) begin
        void'(free_time.pop_front());
        local_beats--;
        local_pulse = 1'b1;
      end

      // update accesses
      if (upd_mf_en && upd_mf_grant) begin
        if (mf_junk) begin
          mf_junk = 1'b0;
        end else begin
          void'(mf_queue.pop_front());
          update_writes_left--;
          if (update_writes_left == 0) begin
            done_pulse[0] = 1'b1;
            update_busy = 1'b0;
          end
        end
      end
      if (upd_it_en && upd_it_grant) begin
        if (it_junk) begin
          it_junk = 1'b0;
        end else begin
          access_t access;
          access = it_queue.pop_front();
          update_writes_left--;
          if (update_writes_left == 0) begin
            if (access.addr < 8'(ITER_RECIP_BASE)) begin
              done_pulse[expected[update_message - 1].kind] = 1'b1;
            end
            update_busy = 1'b0;
          end
        end
      end
      if (!update_busy && update_message < ready_cycle.size() && ready_cycle[update_message] <= cycle_count) begin
        start_update(update_message);
        update_message++;
        if (update_writes_left == 0) begin
          update_busy = 1'b0;
        end
      end

      // symbol buffer drains
      if (symbol_free_time.size() != 0 && symbol_free_time[0] <= cycle_count) begin
        void'(symbol_free_time.pop_front());
        symbol_groups--;
        symbol_pulse = 1'b1;
      end
    end

    // update request registers
    if (!(upd_mf_en && !upd_mf_grant)) begin
      if (mf_queue.size() != 0 && !mf_junk) begin
        upd_mf_en <= 1'b1;
        upd_mf_we <= mf_queue[0].write;
        upd_mf_addr <= mf_queue[0].addr;
        upd_mf_wdata <= mf_queue[0].data;
      end else if ($urandom_range(0, 2) == 0 && rst_n) begin
        access_t access;
        access = junk_access(1'b0);
        mf_junk = 1'b1;
        upd_mf_en <= 1'b1;
        upd_mf_we <= access.write;
        upd_mf_addr <= access.addr;
        upd_mf_wdata <= access.data;
      end else begin
        upd_mf_en <= 1'b0;
      end
    end
    if (!(upd_it_en && !upd_it_grant)) begin
      if (it_queue.size() != 0 && !it_junk) begin
        upd_it_en <= 1'b1;
        upd_it_we <= it_queue[0].write;
        upd_it_addr <= it_queue[0].addr;
        upd_it_wdata <= it_queue[0].data;
      end else if ($urandom_range(0, 2) == 0 && rst_n) begin
        access_t access;
        access = junk_access(1'b1);
        it_junk = 1'b1;
        upd_it_en <= 1'b1;
        upd_it_we <= access.write;
        upd_it_addr <= access.addr;
        upd_it_wdata <= access.data;
      end else begin
        upd_it_en <= 1'b0;
      end
    end

    local_freed <= local_pulse;
    symbol_freed <= symbol_pulse;
    xk_done <= done_pulse;
    last_stall = stall && rst_n;
    last_mf_grant = upd_mf_grant;
    last_it_grant = upd_it_grant;
    last_data = bcast_data;
    last_ctrl = bcast_ctrl;
  end

  // sample stream
  int sample_subcarrier;
  int sample_beat;
  int sample_total;
  bit samples_on;

  function automatic logic [STREAM_W-1:0] sample_beat_data(int subcarrier, int beat);
    logic [STREAM_W-1:0] data;
    for (int i = 0; i < 4; i++) begin
      data[24*i +: 24] = sample_value(subcarrier, 4 * beat + i);
    end
    return data;
  endfunction

  always @(posedge clk) begin
    if (!rst_n || !samples_on) begin
      sample_valid <= 1'b0;
    end else begin
      bit moved;
      moved = sample_valid && sample_ready;
      if (moved) begin
        sample_beat++;
        if (sample_beat == 4) begin
          sample_beat = 0;
          sample_subcarrier++;
        end
      end
      if (sample_valid && !moved) begin
        sample_valid <= 1'b1;
      end else if (sample_subcarrier < sample_total && $urandom_range(0, 99) < scenario.sample_percent) begin
        sample_valid <= 1'b1;
        sample_data <= sample_beat_data(sample_subcarrier, sample_beat);
        sample_last <= (sample_subcarrier == sample_total - 1 && sample_beat == 3)
                       || (sample_subcarrier == scenario.bogus_last && sample_beat == 3);
      end else begin
        sample_valid <= 1'b0;
      end
    end
  end

  // estimate stream
  int estimate_index;
  int estimate_total;

  always @(posedge clk) begin
    if (!rst_n || !samples_on) begin
      estimate_valid <= 1'b0;
    end else begin
      bit moved;
      moved = estimate_valid && estimate_ready;
      if (moved) begin
        estimate_index++;
      end
      if (estimate_valid && !moved) begin
        estimate_valid <= 1'b1;
      end else if (estimate_index < estimate_total && $urandom_range(0, 99) < scenario.estimate_percent) begin
        int bundle;
        int antenna;
        int beat;
        bundle = estimate_index / 48;
        antenna = (estimate_index % 48) / 3;
        beat = estimate_index % 3;
        estimate_valid <= 1'b1;
        for (int i = 0; i < 4; i++) begin
          estimate_data[24*i +: 24] <= estimate_value(bundle, antenna, 4 * beat + i);
        end
      end else begin
        estimate_valid <= 1'b0;
      end
    end
  end

  // one burst
  bit settings_change;

  task automatic run_scenario(scenario_t next);
    longint limit;
    int ended;
    scenario = next;
    salt = $urandom;
    build_expected();
    if (scenario.reset_before) begin
      rst_n = 1'b0;
      repeat (20) @(posedge clk);
      rst_n = 1'b1;
      repeat (3) @(posedge clk);
    end
    reset_state();
    sample_subcarrier = 0;
    sample_beat = 0;
    sample_total = scenario.symbols * 96 * scenario.bundles;
    estimate_index = 0;
    estimate_total = 48 * scenario.bundles;

    @(negedge clk);
    cfg_depth = 3'(scenario.depth);
    cfg_bundles = 5'(scenario.bundles);
    start = 1'b1;
    samples_on = 1'b1;
    @(negedge clk);
    start = 1'b0;

    // The settings are taken at the start, so other values on the inputs
    // during the burst must change nothing.
    if (settings_change) begin
      cfg_depth = 3'(scenario.depth % 4 + 1);
      cfg_bundles = 5'(scenario.bundles + 3);
    end

    limit = cycle_count + 400000;
    while (bursts_done == 0 && cycle_count < limit) begin
      @(posedge clk);
    end
    ended = bursts_done;
    repeat (2000) @(posedge clk);
    samples_on = 1'b0;

    if (ended == 0) begin
      fail(CHECK_ORDER, "burst did not end");
    end
    if (bursts_done != 1 || running) begin
      fail(CHECK_STREAMS, "burst_done or running wrong at the end");
    end
    if (desc_count != expected.size() || message_pointer != expected.size()) begin
      fail(CHECK_ORDER, $sformatf("%0d descriptors and %0d broadcast messages, want %0d",
                                  desc_count, message_pointer, expected.size()));
    end
    if (update_message != expected.size() || update_busy) begin
      fail(CHECK_RESULTS, $sformatf("update finished %0d of %0d messages", update_message, expected.size()));
    end
    if (load_bundle != scenario.bundles || gram_bundle != scenario.bundles) begin
      fail(CHECK_ORDER, "estimate work incomplete");
    end
    if (sample_subcarrier != sample_total || estimate_index != estimate_total) begin
      fail(CHECK_STREAMS, "streams not fully taken");
    end
    if (framing_pulses != (scenario.bogus_last >= 0 ? 1 : 0)) begin
      fail(CHECK_STREAMS, $sformatf("%0d sample_framing pulses", framing_pulses));
    end
    if (local_beats != 0 || symbol_groups != 0) begin
      fail(CHECK_RESULTS, "local or symbol buffer not empty at the end");
    end
    if (scenario.load_stalls_max >= 0 && stalls_load > scenario.load_stalls_max) begin
      fail(CHECK_STALL, $sformatf("%0d estimate loads waited with every beat offered", stalls_load));
    end

    $display("%s: %0d messages, %0d stall cycles, stalls before MF %0d (%0d replaying a row read), GX %0d, load %0d, message %0d, other %0d",
             scenario.name, expected.size(), stall_cycles, stalls_mf, stalls_row_owed, stalls_gx, stalls_load,
             stalls_message, stalls_other);
    for (int c = 0; c < CHECK_COUNT; c++) begin
      check_t check;
      check = check_t'(c);
      if (errors[c] == 0) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL %s %s: %0d errors", scenario.name, check.name(), errors[c]);
      end
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    settings_change = $test$plusargs("settings_change");
    passed = 0;
    failed = 0;
    printed = 0;
    cycle_count = 0;
    rst_n = 1'b0;
    start = 1'b0;
    cfg_role = ROLE_MIDDLE;
    cfg_depth = 3'd2;
    cfg_bundles = 5'd1;
    samples_on = 1'b0;
    sample_last = 1'b0;
    sample_data = '0;
    estimate_data = '0;
    upd_mf_en = 1'b0;
    upd_it_en = 1'b0;
    upd_mf_we = 1'b0;
    upd_it_we = 1'b0;
    upd_mf_addr = '0;
    upd_it_addr = '0;
    upd_mf_wdata = '0;
    upd_it_wdata = '0;
    local_freed = 1'b0;
    symbol_freed = 1'b0;
    xk_done = '0;
    local_beats = 0;
    symbol_groups = 0;
    symbols_owed = 0;
    stall_run = 0;
    stall_seen = 1'b0;
    reset_cycles = 0;
    last_stall = 1'b0;
    mf_junk = 1'b0;
    it_junk = 1'b0;

    run_scenario('{"c1_d2", 1, 2, 2, 50, 60, 20, 90, 70, 30, 37, 1'b1, -1});
    run_scenario('{"c2_d2_starved", 2, 2, 2, 10, 40, 20, 90, 70, 30, -1, 1'b0, -1});
    run_scenario('{"c4_d2_starved", 4, 2, 1, 6, 30, 20, 90, 100, 30, -1, 1'b0, -1});
    run_scenario('{"c2_d1_slow_update", 2, 1, 2, 80, 80, 70, 160, 30, 500, -1, 1'b1, -1});
    run_scenario('{"c3_d3", 3, 3, 1, 45, 50, 60, 250, 50, 120, -1, 1'b0, -1});

    // Every beat waits on the ports, so only the first antenna of the burst
    // may wait for its estimates.
    run_scenario('{"c3_d2_streams_full", 3, 2, 1, 100, 100, 10, 20, 100, 10, -1, 1'b0, 1});

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "sequencer unit bench failed");
    end
    $finish;
  end

endmodule
