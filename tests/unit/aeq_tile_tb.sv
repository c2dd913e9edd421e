// Tile testbench: sequencer-like broadcast, tile memory model, random stalls
module aeq_tile_tb;

  import aeq_pkg::*;

  localparam int RESULT_LATENCY = TILE_RESULT_LATENCY;
  localparam int STAGE_LATENCY = TILE_STAGE_LATENCY;
  localparam int SCENARIO_BUNDLES = 3;
  localparam int FRAMES = 60;
  localparam int SCRATCH_BASE = 252;
  localparam int GROUPS = USERS / LANES;
  localparam int PASSES = (4 + LANES - 1) / LANES;
  localparam int GRAM_WORDS = USERS / 2;

  // bundle styles
  localparam int STYLE_RADIO = 0;
  localparam int STYLE_WIDE = 1;
  localparam int STYLE_EXTREME = 2;

  // actions tied to a word
  localparam int ACTION_NONE = 0;
  localparam int ACTION_DATA_LAST = 1;
  localparam int ACTION_GRAM_LAST = 2;
  localparam int ACTION_DIAG = 3;
  localparam int ACTION_LOAD_DONE = 4;

  typedef struct packed {
    logic [BCAST_W-1:0] data;
    bcast_ctrl_t        ctrl;
  } word_t;

  typedef struct packed {
    word_t                word;
    int                   action;
    logic [LANES*RESULT_W-1:0] results;
  } item_t;

  typedef struct packed {
    logic        we;
    logic [7:0]  addr;
    logic [63:0] wdata;
  } command_t;

  typedef struct packed {
    int          word;
    logic [39:0] data;
  } result_t;

  typedef struct packed {
    logic [7:0]  addr;
    logic [2:0]  staging_word;
    int          earliest;
    int          exact;
  } pending_t;

  // clock, reset and ports
  logic                          clk = 1'b0;
  logic                          rst_n;
  logic                          stall;
  logic [3:0]                    bcast_user;
  logic [BCAST_W-1:0]            bcast_data;
  logic [BCAST_CTRL_W-1:0]       bcast_ctrl;
  logic                          mem_en;
  logic                          mem_we;
  logic [7:0]                    mem_addr;
  logic [63:0]                   mem_wdata;
  logic [63:0]                   mem_rdata;
  logic                          result_valid;
  logic [RESULT_W-1:0]           result_data;
  logic [TILE_SCAN_CHAINS-1:0]   scan_out;

  always #5 clk = !clk;

  aeq_tile u_tile (
    .clk          (clk),
    .rst_n        (rst_n),
    .stall        (stall),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .bcast_user   (bcast_user),
    .bcast_data   (bcast_data),
    .bcast_ctrl   (bcast_ctrl),
    .mem_en       (mem_en),
    .mem_we       (mem_we),
    .mem_addr     (mem_addr),
    .mem_wdata    (mem_wdata),
    .mem_rdata    (mem_rdata),
    .result_valid (result_valid),
    .result_data  (result_data)
  );

  aeq_sram_256x64 u_memory (
    .clk   (clk),
    .en    (mem_en),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

  // check counters
  localparam int CHECK_RESULT = 0;
  localparam int CHECK_COMMAND = 1;
  localparam int CHECK_HELD = 2;
  localparam int CHECK_MEMORY = 3;
  localparam int CHECK_END = 4;
  localparam int CHECK_RESET = 5;
  localparam int CHECK_KINDS = 6;

  int    passed = 0;
  int    failed = 0;
  int    kind_passed [CHECK_KINDS] = '{default: 0};
  int    kind_failed [CHECK_KINDS] = '{default: 0};
  string kind_name [CHECK_KINDS] = '{"results", "memory commands", "commands held in a stall", "memory words",
                                     "end of scenario", "one-word resets"};

  function automatic void check(int kind, logic ok, string what);
    if (ok) begin
      passed++;
      kind_passed[kind]++;
    end else begin
      failed++;
      kind_failed[kind]++;
      if (failed <= 20) begin
        $display("FAIL %s", what);
      end
    end
  endfunction

  // spec arithmetic
  function automatic longint rhu(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint saturate(longint value, int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic logic [31:0] pack(int re, int im);
    return {16'(im), 16'(re)};
  endfunction

  function automatic logic [39:0] result_word(longint re, longint im);
    return {20'(im), 20'(re)};
  endfunction

  // scenario data: estimates and the golden Gram rows
  int          user;
  int          bundle_address [SCENARIO_BUNDLES];
  int          bundle_style [SCENARIO_BUNDLES];
  int          h_re [SCENARIO_BUNDLES][ANTENNAS][USERS];
  int          h_im [SCENARIO_BUNDLES][ANTENNAS][USERS];
  longint      gram_re [SCENARIO_BUNDLES][USERS];
  longint      gram_im [SCENARIO_BUNDLES][USERS];
  longint      diag [SCENARIO_BUNDLES];
  logic        loaded [SCENARIO_BUNDLES];
  logic        gram_ready [SCENARIO_BUNDLES];

  function automatic int draw(int style);
    int pick;
    case (style)
      STYLE_RADIO: begin
        return int'($urandom_range(4095)) - 2048;
      end
      STYLE_WIDE: begin
        return int'($urandom_range(65535)) - 32768;
      end
      default: begin
        pick = int'($urandom_range(3));
        return (pick == 0) ? 32767 : -32768;
      end
    endcase
  endfunction

  function automatic void make_bundles();
    for (int k = 0; k < SCENARIO_BUNDLES; k++) begin
      bundle_address[k] = 14 * ((k * 7 + user) % MAX_BUNDLES);
      bundle_style[k] = (k == 0) ? STYLE_RADIO : int'($urandom_range(2));
      loaded[k] = 1'b0;
      gram_ready[k] = 1'b0;
      for (int a = 0; a < ANTENNAS; a++) begin
        for (int v = 0; v < USERS; v++) begin
          h_re[k][a][v] = draw(bundle_style[k]);
          h_im[k][a][v] = draw(bundle_style[k]);
        end
      end

      // G(u, v) = sat16(rhu(sum conj(H(a, u)) H(a, v), 12)), diagonal rhu 11 sat17
      for (int v = 0; v < USERS; v++) begin
        longint sum_re;
        longint sum_im;
        sum_re = 0;
        sum_im = 0;
        for (int a = 0; a < ANTENNAS; a++) begin
          sum_re += longint'(h_re[k][a][user]) * h_re[k][a][v] + longint'(h_im[k][a][user]) * h_im[k][a][v];
          sum_im += longint'(h_re[k][a][user]) * h_im[k][a][v] - longint'(h_im[k][a][user]) * h_re[k][a][v];
        end
        gram_re[k][v] = saturate(rhu(sum_re, GRAM_SHIFT), 16);
        gram_im[k][v] = saturate(rhu(sum_im, GRAM_SHIFT), 16);
        if (v == user) begin
          diag[k] = saturate(rhu(sum_re, DIAG_SHIFT), PARTIAL_W);
        end
      end
    end
  endfunction

  function automatic logic [31:0] entry_value(int k, int v);
    return pack(int'(gram_re[k][v]), int'(gram_im[k][v]));
  endfunction

  // word stream and expectations
  word_t       words [$];
  command_t    expected_commands [$];
  result_t     expected_results [$];
  logic [63:0] expected_memory [int];
  pending_t    pending_writes [$];
  pending_t    probes [$];
  int          last_data_word;
  int          probe_count;
  int          exact_writes;

  // staged Gram entries as the tile holds them, for the probes
  logic [31:0] entry_new [USERS];
  logic [31:0] entry_old [USERS];
  logic        entry_known [USERS];
  logic        entry_old_known [USERS];
  int          entry_word [USERS];
  int          entry_bundle [USERS];

  function automatic word_t idle_word();
    word_t w;
    w.data = {BCAST_W{1'b0}};
    for (int i = 0; i < BCAST_W / 32; i++) begin
      w.data[32*i +: 32] = $urandom();
    end
    w.ctrl = bcast_ctrl_t'($urandom());
    w.ctrl.op_valid = 1'b0;
    w.ctrl.mem_en = 1'b0;
    w.ctrl.est_valid = 1'b0;
    w.ctrl.diag_emit = 1'b0;
    return w;
  endfunction

  function automatic item_t plain_item(word_t w);
    item_t item;
    item.word = w;
    item.action = ACTION_NONE;
    item.results = '0;
    return item;
  endfunction

  // A probe reads a staging word as the tile holds it at the probe's word.
  function automatic logic probe_value(int index, int staging_word, output logic [63:0] value);
    for (int half = 0; half < 2; half++) begin
      int e;
      e = 2 * staging_word + half;
      if (entry_known[e] && entry_word[e] + STAGE_LATENCY <= index) begin
        value[32*half +: 32] = entry_new[e];
      end else if (entry_old_known[e]) begin
        value[32*half +: 32] = entry_old[e];
      end else begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void emit(item_t item, int k);
    word_t w;
    int    index;
    w = item.word;
    index = words.size();

    // a pending Gram write rides on a word without a command
    while (probes.size() > 0 && probes[0].exact < index) begin
      void'(probes.pop_front());
    end
    if (!w.ctrl.mem_en && !(w.ctrl.op_valid && w.ctrl.op_last && w.ctrl.op_kind == KIND_GRAM)) begin
      logic [63:0] value;
      if (probes.size() > 0 && probes[0].exact == index && probe_value(index, int'(probes[0].staging_word), value)) begin
        w.ctrl.mem_en = 1'b1;
        w.ctrl.mem_we = 1'b1;
        w.ctrl.mem_sel = 1'b1;
        w.ctrl.mem_addr = probes[0].addr;
        w.ctrl.gram_v = 4'(probes[0].staging_word);
        expected_commands.push_back('{1'b1, probes[0].addr, value});
        expected_memory[int'(probes[0].addr)] = value;
        void'(probes.pop_front());
        probe_count++;
      end else if (pending_writes.size() > 0 && pending_writes[0].earliest <= index) begin
        logic [63:0] wdata;
        wdata = {entry_value(k, 2 * int'(pending_writes[0].staging_word) + 1), entry_value(k, 2 * int'(pending_writes[0].staging_word))};
        w.ctrl.mem_en = 1'b1;
        w.ctrl.mem_we = 1'b1;
        w.ctrl.mem_sel = 1'b1;
        w.ctrl.mem_addr = pending_writes[0].addr;
        w.ctrl.gram_v = 4'(pending_writes[0].staging_word);
        expected_commands.push_back('{1'b1, pending_writes[0].addr, wdata});
        expected_memory[int'(pending_writes[0].addr)] = wdata;
        if (pending_writes[0].earliest == index) begin
          exact_writes++;
        end
        void'(pending_writes.pop_front());
      end
    end else if (w.ctrl.mem_en && w.ctrl.mem_we) begin
      // column word c holds antennas 2c and 2c + 1 of the tile's user
      int          column;
      logic [63:0] wdata;
      column = int'(w.ctrl.mem_addr) - bundle_address[k];
      wdata = {pack(h_re[k][2*column+1][user], h_im[k][2*column+1][user]), pack(h_re[k][2*column][user], h_im[k][2*column][user])};
      expected_commands.push_back('{1'b1, w.ctrl.mem_addr, wdata});
      expected_memory[int'(w.ctrl.mem_addr)] = wdata;
    end else if (w.ctrl.mem_en) begin
      expected_commands.push_back('{1'b0, w.ctrl.mem_addr, 64'b0});
    end

    // results and staging
    case (item.action)
      ACTION_DATA_LAST: begin
        for (int l = 0; l < LANES; l++) begin
          expected_results.push_back('{index + RESULT_LATENCY + l, item.results[RESULT_W*l +: RESULT_W]});
        end
        last_data_word = index;
      end
      ACTION_GRAM_LAST: begin
        for (int l = 0; l < LANES; l++) begin
          int e;
          e = int'(w.ctrl.gram_v) + l;
          if (e < USERS) begin
            entry_old[e] = entry_new[e];
            entry_old_known[e] = entry_known[e];
            entry_new[e] = entry_value(k, e);
            entry_known[e] = 1'b1;
            entry_word[e] = index;
            entry_bundle[e] = k;
          end
        end
      end
      ACTION_DIAG: begin
        expected_results.push_back('{index + RESULT_LATENCY, item.results[RESULT_W-1:0]});
      end
      ACTION_LOAD_DONE: begin
        loaded[k] = 1'b1;
      end
      default: begin
      end
    endcase

    words.push_back(w);
  endfunction

  // spare work: estimate load and Gram passes of one bundle
  item_t spare_items [$];
  int    spare_bundle;
  logic  diag_sent;
  logic  staged_word [GRAM_WORDS];

  function automatic void build_spare(int k);
    logic write_merged;
    spare_items.delete();
    write_merged = 1'b0;

    // load: user v in lane v mod LANES, a column write after every odd antenna
    for (int a = 0; a < ANTENNAS; a++) begin
      for (int g = 0; g < GROUPS; g++) begin
        item_t item;
        item = plain_item(idle_word());
        for (int l = 0; l < LANES; l++) begin
          item.word.data[32*l +: 32] = pack(h_re[k][a][g*LANES+l], h_im[k][a][g*LANES+l]);
        end
        item.word.ctrl.est_valid = 1'b1;
        item.word.ctrl.est_group = 4'(g);
        item.word.ctrl.est_half = 1'(a % 2);

        // The write of antennas a - 2 and a - 1 may share the first word of antenna a.
        if (g == 0 && write_merged) begin
          item.word.ctrl.mem_en = 1'b1;
          item.word.ctrl.mem_we = 1'b1;
          item.word.ctrl.mem_sel = 1'b0;
          item.word.ctrl.mem_addr = 8'(bundle_address[k] + (a - 1) / 2);
          write_merged = 1'b0;
        end
        spare_items.push_back(item);
      end
      if (a % 2 == 1) begin
        if (a < ANTENNAS - 1 && $urandom_range(1) == 1) begin
          write_merged = 1'b1;
        end else begin
          item_t item;
          item = plain_item(idle_word());
          item.word.ctrl.mem_en = 1'b1;
          item.word.ctrl.mem_we = 1'b1;
          item.word.ctrl.mem_sel = 1'b0;
          item.word.ctrl.mem_addr = 8'(bundle_address[k] + a / 2);
          if (a == ANTENNAS - 1) begin
            item.action = ACTION_LOAD_DONE;
          end
          spare_items.push_back(item);
        end
      end
    end

    // Gram passes: lane l takes user gram_v + l, one antenna a word
    for (int j = 0; j < 3; j++) begin
      for (int p = 0; p < PASSES; p++) begin
        int base;
        base = 4 * j + p * LANES;
        for (int a = 0; a < ANTENNAS; a++) begin
          item_t item;
          item = plain_item(idle_word());
          for (int l = 0; l < LANES; l++) begin
            if (base + l < USERS) begin
              item.word.data[32*l +: 32] = pack(h_re[k][a][base+l], h_im[k][a][base+l]);
            end
          end
          item.word.ctrl.op_valid = 1'b1;
          item.word.ctrl.op_gram = 1'b1;
          item.word.ctrl.op_first = (a == 0);
          item.word.ctrl.op_last = (a == ANTENNAS - 1);
          item.word.ctrl.op_conj = 1'b1;
          item.word.ctrl.op_half = 1'(a % 2);
          item.word.ctrl.op_kind = KIND_GRAM;
          item.word.ctrl.gram_v = 4'(base);
          if (a % 2 == 0) begin
            item.word.ctrl.mem_en = 1'b1;
            item.word.ctrl.mem_we = 1'b0;
            item.word.ctrl.mem_addr = 8'(bundle_address[k] + a / 2);
          end
          if (a == ANTENNAS - 1) begin
            item.action = ACTION_GRAM_LAST;
          end
          spare_items.push_back(item);
        end
      end
    end

    for (int w = 0; w < GRAM_WORDS; w++) begin
      staged_word[w] = 1'b0;
    end
    diag_sent = 1'b0;
    spare_bundle = k;
  endfunction

  // Once both entries of a staging word are staged in this bundle, its write is
  // due TILE_STAGE_LATENCY words after the later GRAM op_last, and a probe one
  // word earlier must still see the entries of the bundle before.
  function automatic void schedule_gram_writes(int k);
    for (int w = 0; w < GRAM_WORDS; w++) begin
      if (!staged_word[w] && entry_bundle[2*w] == k && entry_bundle[2*w+1] == k) begin
        int ready;
        ready = (entry_word[2*w] > entry_word[2*w+1] ? entry_word[2*w] : entry_word[2*w+1]) + STAGE_LATENCY;
        staged_word[w] = 1'b1;
        probes.push_back('{8'(SCRATCH_BASE + w % 4), 3'(w), 0, ready - 1});
        pending_writes.push_back('{8'(bundle_address[k] + TILE_GRAM_OFFSET + w), 3'(w), ready, -1});
      end
    end
  endfunction

  function automatic logic all_staged();
    for (int w = 0; w < GRAM_WORDS; w++) begin
      if (!staged_word[w]) begin
        return 1'b0;
      end
    end
    return pending_writes.size() == 0;
  endfunction

  // An op that reads its A word must not be the last word of a spare step,
  // because the op after it reuses that word and another step would read first.
  // A probe that is due takes the word of a spare command.
  function automatic item_t next_spare(int left);
    item_t item;
    if (spare_items.size() > 0) begin
      logic probe_due;
      probe_due = probes.size() > 0 && probes[0].exact == words.size() && spare_items[0].word.ctrl.mem_en;
      if (!probe_due && !(left == 1 && spare_items[0].word.ctrl.op_valid && spare_items[0].word.ctrl.mem_en)) begin
        return spare_items.pop_front();
      end
    end
    item = plain_item(idle_word());
    if (spare_items.size() == 0 && spare_bundle < SCENARIO_BUNDLES && !diag_sent && all_staged() && words.size() > last_data_word + LANES - 1) begin
      item.word.ctrl.diag_emit = 1'b1;
      item.action = ACTION_DIAG;
      item.results[RESULT_W-1:0] = result_word(diag[spare_bundle], 0);
      diag_sent = 1'b1;
    end
    return item;
  endfunction

  function automatic int current_bundle();
    return spare_bundle < SCENARIO_BUNDLES ? spare_bundle : SCENARIO_BUNDLES - 1;
  endfunction

  function automatic void emit_spare(int left);
    item_t item;
    item = next_spare(left);
    emit(item, current_bundle());
    if (item.action == ACTION_GRAM_LAST) begin
      schedule_gram_writes(current_bundle());
    end
    if (spare_bundle < SCENARIO_BUNDLES && spare_items.size() == 0 && all_staged()) begin
      gram_ready[spare_bundle] = 1'b1;
    end
    if (diag_sent && spare_bundle < SCENARIO_BUNDLES) begin
      spare_bundle++;
      if (spare_bundle < SCENARIO_BUNDLES) begin
        build_spare(spare_bundle);
      end
    end
  endfunction

  // MF and GX sums over one bundle, one lane a subcarrier
  // Idle words may fall between the ops of a sum. They must leave the data
  // accumulators alone, which the sequencer's unbroken steps never show.
  int gap_percent;
  int gap_words;

  function automatic void emit_sum(logic gx, int k, int ops);
    longint sum_re [LANES];
    longint sum_im [LANES];
    int     shift;
    shift = gx ? GX_SHIFT : MF_SHIFT;
    for (int l = 0; l < LANES; l++) begin
      sum_re[l] = 0;
      sum_im[l] = 0;
    end
    for (int i = 0; i < ops; i++) begin
      item_t item;
      if (i > 0 && int'($urandom_range(99)) < gap_percent) begin
        emit(plain_item(idle_word()), current_bundle());
        gap_words++;
      end
      item = plain_item(idle_word());
      for (int l = 0; l < LANES; l++) begin
        int b_re;
        int b_im;
        b_re = draw((gx && bundle_style[k] != STYLE_EXTREME) ? STYLE_WIDE : bundle_style[k]);
        b_im = draw((gx && bundle_style[k] != STYLE_EXTREME) ? STYLE_WIDE : bundle_style[k]);
        item.word.data[32*l +: 32] = pack(b_re, b_im);
        if (gx) begin
          // G(u, v) x(v)
          sum_re[l] += gram_re[k][i] * b_re - gram_im[k][i] * b_im;
          sum_im[l] += gram_re[k][i] * b_im + gram_im[k][i] * b_re;
        end else begin
          // conj(H(a, u)) y(a)
          sum_re[l] += longint'(h_re[k][i][user]) * b_re + longint'(h_im[k][i][user]) * b_im;
          sum_im[l] += longint'(h_re[k][i][user]) * b_im - longint'(h_im[k][i][user]) * b_re;
        end
      end
      item.word.ctrl.op_valid = 1'b1;
      item.word.ctrl.op_gram = 1'b0;
      item.word.ctrl.op_first = (i == 0);
      item.word.ctrl.op_last = (i == ops - 1);
      item.word.ctrl.op_conj = !gx;
      item.word.ctrl.op_half = 1'(i % 2);
      item.word.ctrl.op_kind = gx ? KIND_GX : KIND_MF;
      if (i % 2 == 0) begin
        item.word.ctrl.mem_en = 1'b1;
        item.word.ctrl.mem_we = 1'b0;
        item.word.ctrl.mem_addr = 8'(bundle_address[k] + (gx ? TILE_GRAM_OFFSET : 0) + i / 2);
      end
      if (i == ops - 1) begin
        item.action = ACTION_DATA_LAST;
        for (int l = 0; l < LANES; l++) begin
          item.results[RESULT_W*l +: RESULT_W] = result_word(saturate(rhu(sum_re[l], shift), PARTIAL_W), saturate(rhu(sum_im[l], shift), PARTIAL_W));
        end
      end
      emit(item, current_bundle());
    end
  endfunction

  function automatic int pick_bundle(logic gx);
    int choices [$];
    for (int k = 0; k < SCENARIO_BUNDLES; k++) begin
      if (gx ? gram_ready[k] : loaded[k]) begin
        choices.push_back(k);
      end
    end
    if (choices.size() == 0 || $urandom_range(9) == 0) begin
      return -1;
    end
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  function automatic void emit_step(logic gx, int ops);
    int k;
    k = pick_bundle(gx);
    if (k < 0) begin
      for (int i = 0; i < ops; i++) begin
        emit(plain_item(idle_word()), current_bundle());
      end
    end else begin
      emit_sum(gx, k, ops);
    end
  endfunction

  // One burst-like scenario: bundle 0 in every word, then frames of MF, three
  // GX steps and a spare step that carries the later bundles.
  function automatic void build_scenario();
    words.delete();
    expected_commands.delete();
    expected_results.delete();
    pending_writes.delete();
    probes.delete();
    last_data_word = -100;
    for (int e = 0; e < USERS; e++) begin
      entry_known[e] = 1'b0;
      entry_old_known[e] = 1'b0;
      entry_word[e] = -100;
      entry_bundle[e] = -1;
    end
    make_bundles();
    build_spare(0);
    while (spare_bundle == 0) begin
      emit_spare(0);
    end
    for (int f = 0; f < FRAMES; f++) begin
      emit_step(1'b0, STEP_MF_CYCLES);
      for (int s = 0; s < 3; s++) begin
        emit_step(1'b1, STEP_GX_CYCLES);
      end
      for (int i = 0; i < STEP_SPARE_CYCLES; i++) begin
        emit_spare(STEP_SPARE_CYCLES - i);
      end
    end
    for (int i = 0; i < RESULT_LATENCY + 2 * LANES; i++) begin
      emit(plain_item(idle_word()), SCENARIO_BUNDLES - 1);
    end
  endfunction

  // broadcast register and stall, as at the top
  int   word_on_pins;
  int   next_word;
  int   stall_left;
  int   stall_percent;
  logic playing;
  logic checking;
  logic quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
      stall_left <= 0;
    end else if (stall_left > 0) begin
      stall <= 1'b1;
      stall_left <= stall_left - 1;
    end else if (int'($urandom_range(99)) < stall_percent) begin
      stall <= 1'b1;
      stall_left <= int'($urandom_range(4, 1));
    end else begin
      stall <= 1'b0;
    end

    if (!stall || !rst_n) begin
      if (playing && next_word < words.size()) begin
        bcast_data <= words[next_word].data;
        bcast_ctrl <= words[next_word].ctrl;
        word_on_pins <= next_word;
        next_word <= next_word + 1;
      end else begin
        bcast_data <= '0;
        bcast_ctrl <= '0;
        word_on_pins <= -1;
      end
    end
  end

  // memory port: fresh commands in order, the previous one held in a stall
  logic        previous_en;
  command_t    previous_pins;
  int          stalled_reads;
  int          stalled_writes;

  always_ff @(posedge clk) begin
    if (quiet) begin
      check(CHECK_END, !mem_en && !result_valid, "no command and no result in a reset");
    end
    if (rst_n && checking) begin
      if (stall) begin
        check(CHECK_HELD, mem_en == previous_en && (!mem_en || (mem_we == previous_pins.we && mem_addr == previous_pins.addr && (!mem_we || mem_wdata == previous_pins.wdata))), "memory command held in a stall");
        if (mem_en && !mem_we) begin
          stalled_reads++;
        end
        if (mem_en && mem_we) begin
          stalled_writes++;
        end
      end else if (mem_en) begin
        if (expected_commands.size() == 0) begin
          check(CHECK_COMMAND, 1'b0, $sformatf("unexpected memory command at %0d", mem_addr));
        end else begin
          command_t expected;
          expected = expected_commands.pop_front();
          check(CHECK_COMMAND, mem_we == expected.we && mem_addr == expected.addr && (!mem_we || mem_wdata == expected.wdata), $sformatf("memory command: got we %0d addr %0d data %h, expected we %0d addr %0d data %h", mem_we, mem_addr, mem_wdata, expected.we, expected.addr, expected.wdata));
        end
      end
    end
    previous_en <= mem_en;
    previous_pins <= '{mem_we, mem_addr, mem_wdata};
  end

  // result port: value and word of every result
  always_ff @(posedge clk) begin
    if (rst_n && checking && !stall && result_valid) begin
      if (expected_results.size() == 0) begin
        check(CHECK_RESULT, 1'b0, $sformatf("unexpected result %h in word %0d", result_data, word_on_pins));
      end else begin
        result_t expected;
        expected = expected_results.pop_front();
        check(CHECK_RESULT, result_data == expected.data && word_on_pins == expected.word, $sformatf("result: got %h in word %0d, expected %h in word %0d", result_data, word_on_pins, expected.data, expected.word));
      end
    end
  end

  // results around a one-word reset
  // The reset replaces the word on the pins as it is sampled. A result in
  // that word still leaves, and none may leave after it.
  logic short_resets = 1'b0;
  int   reset_word;
  int   results_before;
  int   results_after;

  always @(posedge clk) begin
    if (short_resets && result_valid) begin
      if (reset_word >= 0 && word_on_pins > reset_word) begin
        results_after++;
      end else begin
        results_before++;
      end
    end
  end

  // One MF op of one word, then idle words, with a reset of one word at the
  // given offset behind the op. A negative offset gives no reset.
  task automatic one_word_reset(int offset);
    word_t w;
    int    op_word;
    int    owed;
    string what;

    words.delete();
    words.push_back(idle_word());
    words.push_back(idle_word());
    op_word = words.size();
    w = idle_word();
    w.ctrl.op_valid = 1'b1;
    w.ctrl.op_gram = 1'b0;
    w.ctrl.op_first = 1'b1;
    w.ctrl.op_last = 1'b1;
    w.ctrl.op_kind = KIND_MF;
    words.push_back(w);
    for (int i = 0; i < RESULT_LATENCY + 2 * LANES + 4; i++) begin
      words.push_back(idle_word());
    end

    reset_word = -1;
    results_before = 0;
    results_after = 0;
    @(negedge clk);
    next_word = 0;
    playing = 1'b1;
    short_resets = 1'b1;
    if (offset >= 0) begin
      wait (word_on_pins == op_word + offset);
      reset_word = op_word + offset;
      @(negedge clk);
      rst_n = 1'b0;
      @(negedge clk);
      rst_n = 1'b1;
    end
    wait (next_word == words.size());
    repeat (4) @(negedge clk);
    short_resets = 1'b0;
    playing = 1'b0;

    owed = 0;
    for (int l = 0; l < LANES; l++) begin
      if (offset < 0 || RESULT_LATENCY + l <= offset) begin
        owed++;
      end
    end
    what = offset < 0 ? "no reset" : $sformatf("a one-word reset %0d words behind an MF op", offset);
    check(CHECK_RESET, results_before == owed && results_after == 0,
          $sformatf("%s: %0d results up to the reset and %0d after it, expected %0d and 0", what, results_before, results_after, owed));
  endtask

  // scenarios
  // Scenario s takes the highest user whose diagonal comes from lane
  // s mod LANES (the lane of the last Gram pass over its entry), so that every
  // lane's path into the diagonal register is checked.
  localparam int SCENARIOS = (LANES > 3) ? LANES : 3;
  int users [SCENARIOS];
  int diagonal_lane [USERS];

  function automatic void pick_users();
    logic taken [USERS];
    for (int u = 0; u < USERS; u++) begin
      taken[u] = 1'b0;
    end
    for (int j = 0; j < 3; j++) begin
      for (int p = 0; p < PASSES; p++) begin
        for (int l = 0; l < LANES; l++) begin
          if (4 * j + p * LANES + l < USERS) begin
            diagonal_lane[4 * j + p * LANES + l] = l;
          end
        end
      end
    end
    for (int s = 0; s < SCENARIOS; s++) begin
      users[s] = -1;
      for (int u = USERS - 1; u >= 0; u--) begin
        if (users[s] < 0 && !taken[u] && diagonal_lane[u] == s % LANES) begin
          users[s] = u;
        end
      end
      // a lane that ends no pass takes any user left
      for (int u = USERS - 1; u >= 0; u--) begin
        if (users[s] < 0 && !taken[u]) begin
          users[s] = u;
        end
      end
      taken[users[s]] = 1'b1;
    end
  endfunction

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    rst_n = 1'b0;
    playing = 1'b0;
    checking = 1'b0;
    quiet = 1'b0;
    bcast_user = 4'd0;
    stall_percent = 0;
    next_word = 0;
    probe_count = 0;
    exact_writes = 0;
    stalled_reads = 0;
    stalled_writes = 0;
    gap_percent = 10;
    pick_users();

    for (int s = 0; s < SCENARIOS; s++) begin
      user = users[s];
      probe_count = 0;
      exact_writes = 0;
      gap_words = 0;
      build_scenario();
      stall_percent = 20 * s;

      // Later scenarios first play part of their words unchecked and are
      // reset in flight, which must leave nothing behind.
      if (s > 0) begin
        int abort_word;
        int abort_delay;
        abort_word = 200 + int'($urandom_range(400));
        abort_delay = int'($urandom_range(12));
        @(negedge clk);
        bcast_user = 4'(user);
        rst_n = 1'b1;
        next_word = 0;
        playing = 1'b1;
        wait (next_word == abort_word);
        repeat (abort_delay) @(negedge clk);
      end

      // reset with the user tied on
      @(negedge clk);
      rst_n = 1'b0;
      playing = 1'b0;
      bcast_user = 4'(user);
      repeat (2) @(negedge clk);
      quiet = 1'b1;
      repeat (14) @(negedge clk);
      rst_n = 1'b1;
      repeat (2) @(negedge clk);
      quiet = 1'b0;
      next_word = 0;
      playing = 1'b1;
      checking = 1'b1;
      wait (next_word == words.size());
      repeat (RESULT_LATENCY + 4 * LANES + 8) @(negedge clk);
      wait (!stall);
      repeat (2) @(negedge clk);

      check(CHECK_END, expected_results.size() == 0, $sformatf("user %0d: %0d results missing", user, expected_results.size()));
      check(CHECK_END, expected_commands.size() == 0, $sformatf("user %0d: %0d memory commands missing", user, expected_commands.size()));
      foreach (expected_memory[address]) begin
        check(CHECK_MEMORY, u_memory.u_macro.mem[address] == expected_memory[address], $sformatf("user %0d: memory word %0d is %h, expected %h", user, address, u_memory.u_macro.mem[address], expected_memory[address]));
      end
      expected_memory.delete();
      checking = 1'b0;
      $display("user %0d (estimate lane %0d, diagonal lane %0d): %0d words, %0d idle words inside sums, %0d Gram probes, %0d writes at the earliest word",
               user, user % LANES, diagonal_lane[user], words.size(), gap_words, probe_count, exact_writes);
    end

    // one-word resets, after a run without one
    stall_percent = 0;
    wait (!stall);
    for (int offset = -1; offset < RESULT_LATENCY + LANES; offset++) begin
      one_word_reset(offset);
    end
    $display("one-word resets at %0d offsets behind an MF op", RESULT_LATENCY + LANES);

    $display("stalled cycles with a read %0d, with a write %0d", stalled_reads, stalled_writes);
    for (int c = 0; c < CHECK_KINDS; c++) begin
      $display("  %s: %0d checked, %0d wrong", kind_name[c], kind_passed[c] + kind_failed[c], kind_failed[c]);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "tile testbench failed");
    end
    $finish;
  end

endmodule
