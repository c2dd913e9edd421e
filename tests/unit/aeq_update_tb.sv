// Unit testbench of the iterate update
`timescale 1ps / 1ps

module aeq_update_tb;
  import aeq_pkg::*;

  localparam int CLOCK_PS = 678;
  localparam int WORDS = 3 * LANES;
  localparam int MAX_GROUPS = 512;
  localparam int TIMEOUT_CYCLES = 200000;
  localparam int SUM_MIN = -(1 << 19);
  localparam int SUM_MAX = (1 << 19) - 8;

  typedef enum int {
    GRANT_FULL,
    GRANT_TABLE,
    GRANT_RANDOM
  } grant_mode_t;

  typedef enum int {
    GAP_NONE,
    GAP_RANDOM,
    GAP_RUNS
  } gap_mode_t;

  typedef enum int {
    DIAG_RANDOM,
    DIAG_CORNER
  } diag_mode_t;

  typedef struct {
    string       name;
    int          depth;
    int          groups;
    int          symbol_groups;
    int          bundles;
    int          diag_lead;
    grant_mode_t grant_mode;
    int          grant_percent;
    gap_mode_t   gap_mode;
    int          ready_percent;
    diag_mode_t  diag_mode;
    int          corner_percent;
    int          misframe_percent;
    int          latency;
    int          spacing;
    int          frame_cycles;
    int          max_stalls;
    real         min_rate;
  } test_t;

  typedef struct packed {
    longint       due;
    logic         message_end;
    logic [1:0]   k;
    logic [15:0]  group;
    logic         corrupt;
    logic         first;
    logic [119:0] data;
  } beat_t;

  typedef struct packed {
    logic [1:0]   k;
    logic [127:0] data;
  } expected_word_t;

  typedef struct packed {
    logic        last;
    logic [95:0] data;
  } expected_symbol_t;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CLOCK_PS / 2) clk = ~clk;

  // unit under test
  logic                desc_push = 1'b0;
  descriptor_t         desc = '0;
  logic                total_valid;
  logic                total_first;
  logic [LINK_W-1:0]   total_data;
  logic                total_ready;
  logic [2:0]          xk_done;
  logic                symbol_freed;
  logic                symbol_sent;
  logic                upd_mf_en;
  logic                upd_mf_we;
  logic [7:0]          upd_mf_addr;
  logic [127:0]        upd_mf_wdata;
  logic                upd_mf_grant;
  logic [127:0]        mf_rdata;
  logic                upd_it_en;
  logic                upd_it_we;
  logic [7:0]          upd_it_addr;
  logic [127:0]        upd_it_wdata;
  logic                upd_it_grant;
  logic [127:0]        it_rdata;
  logic                symbol_valid;
  logic                symbol_ready;
  logic                symbol_last;
  logic [STREAM_W-1:0] symbol_data;
  logic                return_misframe;

  // The tasks drive these right after a clock edge. Verilator lets a gated
  // register see such a change at that same edge, so the unit gets them 1 ps
  // later.
  logic                dut_rst_n;
  logic                dut_desc_push;
  descriptor_t         dut_desc;

  assign #1 dut_rst_n = rst_n;
  assign #1 dut_desc_push = desc_push;
  assign #1 dut_desc = desc;

  aeq_update dut (
    .clk             (clk),
    .rst_n           (dut_rst_n),
    .scan_en         (1'b0),
    .desc_push       (dut_desc_push),
    .desc            (dut_desc),
    .total_valid     (total_valid),
    .total_first     (total_first),
    .total_data      (total_data),
    .total_ready     (total_ready),
    .xk_done         (xk_done),
    .symbol_freed    (symbol_freed),
    .symbol_sent     (symbol_sent),
    .upd_mf_en       (upd_mf_en),
    .upd_mf_we       (upd_mf_we),
    .upd_mf_addr     (upd_mf_addr),
    .upd_mf_wdata    (upd_mf_wdata),
    .upd_mf_grant    (upd_mf_grant),
    .mf_rdata        (mf_rdata),
    .upd_it_en       (upd_it_en),
    .upd_it_we       (upd_it_we),
    .upd_it_addr     (upd_it_addr),
    .upd_it_wdata    (upd_it_wdata),
    .upd_it_grant    (upd_it_grant),
    .it_rdata        (it_rdata),
    .symbol_valid    (symbol_valid),
    .symbol_ready    (symbol_ready),
    .symbol_last     (symbol_last),
    .symbol_data     (symbol_data),
    .return_misframe (return_misframe)
  );

  // test state
  test_t            test;
  int               errors = 0;
  int               passed = 0;
  int               failed = 0;
  longint           cycle = 0;

  // memories and the sequencer's share of their ports
  // In cycles that the update does not get, the sequencer side reads at
  // random, and writes estimate rows, so a misplaced read returns a wrong word.
  logic         sequencer_mf_en = 1'b0;
  logic         sequencer_mf_we = 1'b0;
  logic [7:0]   sequencer_mf_addr = '0;
  logic [127:0] sequencer_mf_wdata = '0;
  logic [7:0]   sequencer_mf_addr_used;
  logic         sequencer_it_en = 1'b0;
  logic [7:0]   sequencer_it_addr = '0;
  logic         mf_access;
  logic         it_access;

  assign mf_access = upd_mf_en && upd_mf_grant;
  assign it_access = upd_it_en && upd_it_grant;

  fakeram_256x128 u_mf_ram (
    .clk     (clk),
    .ce_in   (mf_access || sequencer_mf_en),
    .we_in   (mf_access ? upd_mf_we : sequencer_mf_we),
    .addr_in (mf_access ? upd_mf_addr : sequencer_mf_addr_used),
    .wd_in   (mf_access ? upd_mf_wdata : sequencer_mf_wdata),
    .rd_out  (mf_rdata)
  );

  fakeram_256x128 u_it_ram (
    .clk     (clk),
    .ce_in   (it_access || sequencer_it_en),
    .we_in   (it_access ? upd_it_we : 1'b0),
    .addr_in (it_access ? upd_it_addr : sequencer_it_addr),
    .wd_in   (upd_it_wdata),
    .rd_out  (it_rdata)
  );

  // slot table position of the next cycle, frozen while the sequencer waits
  logic   issue_waiting = 1'b0;
  longint frame_start = 0;
  longint frame_stall = 0;

  function automatic int slot_cycle();
    if (test.frame_cycles == 0) begin
      return int'((cycle + 1) % FRAME_CYCLES);
    end
    return int'((cycle + 1 - frame_start - frame_stall) % FRAME_CYCLES);
  endfunction

  // Sequencer slots: x(0) reads for GX0 and the spare step on the
  // matched-filter memory, x(1) and x(2) reads for GX1 and GX2 on the iterate
  // memory. An access reaches the memory one cycle after the word that
  // issues it.
  function automatic logic sequencer_access(input int frame_cycle, input logic iterate);
    int word;
    word = (frame_cycle + FRAME_CYCLES - 1) % FRAME_CYCLES;
    if (!iterate && word >= FRAME_CYCLES - STEP_SPARE_CYCLES) begin
      return 1'b1;
    end
    // lane l reads word w of its x(k) LANES - 1 - l words ahead of op 4w
    for (int k = 0; k < 3; k++) begin
      int ahead;
      ahead = word - (STEP_MF_CYCLES + k * STEP_GX_CYCLES) + LANES - 1;
      if (ahead >= 0 && ahead < STEP_GX_CYCLES && ahead % 4 < LANES && iterate == (k != 0)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic grant_now(input int frame_cycle, input logic iterate);
    int chance;
    chance = int'($urandom_range(99, 0));
    case (test.grant_mode)
      GRANT_FULL: return 1'b1;
      GRANT_TABLE: begin
        // While the sequencer waits, the update gets every cycle.
        if (issue_waiting && test.frame_cycles > 0) begin
          return 1'b1;
        end
        if (sequencer_access(frame_cycle, iterate)) begin
          return 1'b0;
        end
        return chance < test.grant_percent;
      end
      default: return chance < test.grant_percent;
    endcase
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      upd_mf_grant <= 1'b0;
      upd_it_grant <= 1'b0;
      sequencer_mf_en <= 1'b0;
      sequencer_it_en <= 1'b0;
    end else begin
      logic mf_grant_next;
      logic it_grant_next;
      mf_grant_next = grant_now(slot_cycle(), 1'b0);
      it_grant_next = grant_now(slot_cycle(), 1'b1);
      upd_mf_grant <= mf_grant_next;
      upd_it_grant <= it_grant_next;
      sequencer_mf_en <= !mf_grant_next && $urandom_range(3, 0) != 0;
      sequencer_mf_we <= $urandom_range(2, 0) == 0;
      sequencer_mf_addr <= 8'($urandom_range(255, 0));
      sequencer_mf_wdata <= {$urandom, $urandom, $urandom, $urandom};
      sequencer_it_en <= !it_grant_next && $urandom_range(1, 0) == 1;
      sequencer_it_addr <= 8'($urandom_range(255, 0));
    end
  end

  // estimate rows are the only words the sequencer side writes
  always_comb begin
    if (sequencer_mf_we) begin
      sequencer_mf_addr_used = 8'(int'(sequencer_mf_addr) % (MF_X0_BASE - MF_ROWS_BASE));
    end else begin
      sequencer_mf_addr_used = sequencer_mf_addr;
    end
  end

  // chain side
  beat_t  beat_queue [$];
  beat_t  offered;
  int     gap = 0;
  int     run_left = 0;
  longint beats_taken = 0;
  longint last_beat_taken [3][MAX_GROUPS];
  longint turnaround_max = 0;
  longint beats_stalled = 0;
  int     misframes_expected = 0;
  int     misframes_seen = 0;
  int     misframes_expected_base = 0;
  int     misframes_seen_base = 0;

  function automatic int next_gap();
    case (test.gap_mode)
      GAP_NONE: return 0;
      GAP_RANDOM: begin
        int roll;
        roll = int'($urandom_range(99, 0));
        if (roll < 60) begin
          return 0;
        end
        if (roll < 90) begin
          return int'($urandom_range(3, 1));
        end
        return int'($urandom_range(20, 5));
      end
      default: begin
        if (run_left > 0) begin
          run_left--;
          return 0;
        end
        run_left = int'($urandom_range(60, 20));
        return int'($urandom_range(80, 10));
      end
    endcase
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
      total_first <= 1'b0;
      total_data <= '0;
      gap <= 0;
    end else begin
      logic taken;
      taken = total_valid && total_ready;
      if (taken) begin
        beats_taken <= beats_taken + 1;
        if (offered.message_end && offered.k != 2'd3) begin
          last_beat_taken[offered.k][offered.group] = cycle;
        end
        if (offered.corrupt) begin
          misframes_expected <= misframes_expected + 1;
        end
      end else if (total_valid) begin
        beats_stalled <= beats_stalled + 1;
      end
      if (taken || !total_valid) begin
        if (gap > 0) begin
          total_valid <= 1'b0;
          gap <= gap - 1;
        end else if (beat_queue.size() > 0 && beat_queue[0].due <= cycle) begin
          offered = beat_queue.pop_front();
          total_valid <= 1'b1;
          total_first <= offered.first;
          total_data <= offered.data;
          gap <= next_gap();
        end else begin
          total_valid <= 1'b0;
        end
      end
    end
  end

  // symbol side
  expected_symbol_t symbol_queue [$];
  int               symbol_beats = 0;
  int               symbols_sent = 0;
  int               groups_freed = 0;
  int               stall_left = 0;
  logic             held_valid = 1'b0;
  logic [95:0]      held_data;
  logic             held_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      symbol_ready <= 1'b0;
    end else begin
      if (stall_left > 0) begin
        stall_left <= stall_left - 1;
        symbol_ready <= 1'b0;
      end else if (test.ready_percent < 50 && $urandom_range(199, 0) == 0) begin
        stall_left <= int'($urandom_range(300, 100));
        symbol_ready <= 1'b0;
      end else begin
        symbol_ready <= $urandom_range(99, 0) < test.ready_percent;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && (!symbol_valid || symbol_data != held_data || symbol_last != held_last)) begin
        $display("[%0d] symbol beat changed while held", cycle);
        errors++;
      end
      held_valid <= symbol_valid && !symbol_ready;
      held_data <= symbol_data;
      held_last <= symbol_last;
      if (symbol_valid && symbol_ready) begin
        if (symbol_queue.size() == 0) begin
          $display("[%0d] unexpected symbol beat", cycle);
          errors++;
        end else begin
          expected_symbol_t expected;
          expected = symbol_queue.pop_front();
          if (symbol_data !== expected.data || symbol_last !== expected.last) begin
            $display("[%0d] symbol beat %0d: got %h last %b, expected %h last %b", cycle,
                     symbol_beats, symbol_data, symbol_last, expected.data, expected.last);
            errors++;
          end
        end
        symbol_beats <= symbol_beats + 1;
      end
      if (symbol_sent) begin
        symbols_sent <= symbols_sent + 1;
        if (symbols_sent + 1 > symbol_beats / 4) begin
          $display("[%0d] symbol_sent before a subcarrier left", cycle);
          errors++;
        end
      end
      if (symbol_freed) begin
        groups_freed <= groups_freed + 1;
        if (groups_freed + 1 > symbol_beats / MESSAGE_BEATS) begin
          $display("[%0d] symbol_freed before a group left", cycle);
          errors++;
        end
      end
    end
  end

  // memory write check
  // index 0 is the matched-filter memory, 1 the iterate memory
  expected_word_t expected_words [2][256][$];
  int             words_written [3] = '{0, 0, 0};
  logic [2:0]     done_due = '0;
  int             done_count [3] = '{0, 0, 0};

  task automatic check_write(input logic iterate, input logic [7:0] addr, input logic [127:0] data,
                             inout logic [2:0] due);
    expected_word_t expected;
    string memory;
    memory = iterate ? "iterate" : "matched-filter";
    if (expected_words[iterate][addr].size() == 0) begin
      $display("[%0d] unexpected write to %s memory at %0d", cycle, memory, addr);
      errors++;
      return;
    end
    expected = expected_words[iterate][addr].pop_front();
    if (data !== expected.data) begin
      $display("[%0d] %s memory word %0d: got %h, expected %h", cycle, memory, addr, data,
               expected.data);
      errors++;
    end
    if (expected.k != 2'd3) begin
      words_written[expected.k]++;
      if (words_written[expected.k] % WORDS == 0) begin
        due[expected.k] = 1'b1;
      end
    end
  endtask

  function automatic logic read_address_valid(input logic iterate, input logic [7:0] addr);
    if (iterate) begin
      return int'(addr) < 3 * LANES * RING_GROUPS
             || (int'(addr) >= ITER_RECIP_BASE && int'(addr) < ITER_RECIP_BASE + 2 * MAX_BUNDLES);
    end
    return int'(addr) >= MF_X0_BASE && int'(addr) < MF_X0_BASE + 3 * LANES * RING_GROUPS;
  endfunction

  function automatic logic [136:0] request_of(input logic we, input logic [7:0] addr,
                                              input logic [127:0] data);
    return {we, addr, we ? data : 128'b0};
  endfunction

  logic         mf_waiting = 1'b0;
  logic         it_waiting = 1'b0;
  logic [136:0] mf_waiting_request;
  logic [136:0] it_waiting_request;

  always @(posedge clk) begin
    if (rst_n) begin
      logic [2:0] due;
      due = '0;
      if (xk_done !== done_due) begin
        $display("[%0d] xk_done %b, expected %b", cycle, xk_done, done_due);
        errors++;
      end
      for (int k = 0; k < 3; k++) begin
        done_count[k] <= done_count[k] + int'(xk_done[k]);
        if (xk_done[k]) begin
          longint turnaround;
          turnaround = cycle - last_beat_taken[k][done_count[k] - done_base[k]];
          if (done_count[k] - done_base[k] >= 4 && turnaround > turnaround_max) begin
            turnaround_max = turnaround;
          end
        end
      end
      if (mf_access && upd_mf_we) begin
        check_write(1'b0, upd_mf_addr, upd_mf_wdata, due);
      end
      if (it_access && upd_it_we) begin
        check_write(1'b1, upd_it_addr, upd_it_wdata, due);
      end
      if (mf_access && !upd_mf_we && !read_address_valid(1'b0, upd_mf_addr)) begin
        $display("[%0d] read outside the x(0) ring at %0d", cycle, upd_mf_addr);
        errors++;
      end
      if (it_access && !upd_it_we && !read_address_valid(1'b1, upd_it_addr)) begin
        $display("[%0d] read outside the iterate and reciprocal words at %0d", cycle, upd_it_addr);
        errors++;
      end
      done_due <= due;

      // a request is held until granted
      if (mf_waiting && (!upd_mf_en || request_of(upd_mf_we, upd_mf_addr, upd_mf_wdata) != mf_waiting_request)) begin
        $display("[%0d] matched-filter request changed before its grant", cycle);
        errors++;
      end
      if (it_waiting && (!upd_it_en || request_of(upd_it_we, upd_it_addr, upd_it_wdata) != it_waiting_request)) begin
        $display("[%0d] iterate request changed before its grant", cycle);
        errors++;
      end
      mf_waiting <= upd_mf_en && !upd_mf_grant;
      it_waiting <= upd_it_en && !upd_it_grant;
      mf_waiting_request <= request_of(upd_mf_we, upd_mf_addr, upd_mf_wdata);
      it_waiting_request <= request_of(upd_it_we, upd_it_addr, upd_it_wdata);

      // framing and return buffer
      if (return_misframe) begin
        misframes_seen <= misframes_seen + 1;
        if (misframes_seen - misframes_seen_base + 1 > misframes_expected - misframes_expected_base) begin
          $display("[%0d] return_misframe without a misframed beat", cycle);
          errors++;
        end
      end
      if (int'(dut.return_count) > 2 * MESSAGE_BEATS) begin
        $display("[%0d] return buffer holds %0d beats", cycle, dut.return_count);
        errors++;
      end
    end
  end

  // golden model
  int     recip_mantissa [MAX_BUNDLES][USERS];
  int     recip_exponent [MAX_BUNDLES][USERS];
  int     iterate_real [4][MAX_GROUPS][LANES][USERS];
  int     iterate_imag [4][MAX_GROUPS][LANES][USERS];
  int     ties_negative = 0;
  int     ties_positive = 0;
  int     clamped_high = 0;
  int     clamped_low = 0;

  function automatic void reciprocal(input int diagonal, output int mantissa, output int exponent);
    longint clamped;
    clamped = (diagonal >= 1) ? longint'(diagonal) : 64'sd1;
    exponent = 0;
    while ((64'sd1 <<< (exponent + 1)) <= clamped) begin
      exponent++;
    end
    mantissa = int'((64'sd1 <<< (exponent + 15)) / clamped);
  endfunction

  function automatic longint rhu(input longint value, input int shift);
    longint half;
    half = 64'sd1 <<< (shift - 1);
    if ((value & ((64'sd1 <<< shift) - 1)) == half) begin
      if (value < 0) begin
        ties_negative++;
      end else begin
        ties_positive++;
      end
    end
    return (value + half) >>> shift;
  endfunction

  function automatic int sat16(input longint value);
    if (value > 32767) begin
      clamped_high++;
      return 32767;
    end
    if (value < -32768) begin
      clamped_low++;
      return -32768;
    end
    return int'(value);
  endfunction

  function automatic int corner_total(input int diagonal);
    int corners [14] = '{SUM_MIN, SUM_MAX, 0, 1, -1, 2, -2, 3, -3, 6, -6, 4097, -4097, 1 << 18};
    int roll;
    roll = int'($urandom_range(99, 0));
    if (roll < test.corner_percent) begin
      return corners[$urandom_range(13, 0)];
    end
    if (roll < test.corner_percent + 15) begin
      return int'($urandom_range(SUM_MAX - SUM_MIN, 0)) + SUM_MIN;
    end
    begin
      longint span;
      longint value;
      span = 8 * longint'((diagonal > 0) ? diagonal : 1);
      value = longint'($urandom_range(32'(2 * span), 0)) - span;
      if (value > SUM_MAX) begin
        value = SUM_MAX;
      end
      if (value < SUM_MIN) begin
        value = SUM_MIN;
      end
      return int'(value);
    end
  endfunction

  // In the corner mode bundles 0 and 1 take every corner value in turn
  function automatic int random_diagonal(input int bundle, input int user);
    int corners [16] = '{0, -1, SUM_MIN, 1, 2, 3, 4096, 8192, 1 << 18, (1 << 18) + 1,
                         (1 << 18) + 12345, SUM_MAX, (1 << 18) - 1, 12345, 100000, 5};
    int exponent;
    if (test.diag_mode == DIAG_CORNER && bundle < 2) begin
      return corners[(bundle * USERS + user) % 16];
    end
    exponent = int'($urandom_range(18, 0));
    return int'($urandom_range(32'((1 << exponent) - 1), 0)) + (1 << exponent) - ((exponent == 18) ? 8 : 0);
  endfunction

  // sequencer side
  int diagonal [MAX_BUNDLES][USERS];
  int groups_reserved = 0;
  int done_base [3] = '{0, 0, 0};
  int total_real [LANES][USERS];
  int total_imag [LANES][USERS];

  // Beats of a message come one a cycle, no earlier than the latency after
  // issue and no closer than the spacing to the previous message.
  longint message_due = 0;
  longint stall_cycles = 0;
  longint startup_stall_cycles = 0;
  int     frame_index = 0;

  // Frame pacing: the steps of a frame issue at their own offsets, and a
  // step that waits delays the rest of the frame as the global stall would.
  function automatic int step_offset(input int step);
    return (step == 0) ? 0 : STEP_MF_CYCLES + (step - 1) * STEP_GX_CYCLES;
  endfunction

  task automatic wait_step(input int offset);
    if (test.frame_cycles > 0) begin
      while (cycle < frame_start + longint'(offset) + frame_stall) begin
        @(posedge clk);
      end
    end
  endtask

  function automatic longint first_beat_due();
    longint due;
    due = cycle + longint'(test.latency);
    if (due < message_due + longint'(test.spacing)) begin
      due = message_due + longint'(test.spacing);
    end
    message_due = due;
    return due;
  endfunction

  task automatic push_descriptor(input descriptor_t entry);
    desc <= entry;
    desc_push <= 1'b1;
    @(posedge clk);
    desc_push <= 1'b0;
  endtask

  task automatic push_diagonal(input int bundle);
    beat_t beat;
    longint due;
    due = first_beat_due();
    for (int user = 0; user < USERS; user++) begin
      diagonal[bundle][user] = random_diagonal(bundle, user);
      reciprocal(diagonal[bundle][user], recip_mantissa[bundle][user], recip_exponent[bundle][user]);
    end
    for (int half = 0; half < DIAG_BEATS; half++) begin
      expected_word_t word;
      word = '0;
      beat = '0;
      for (int i = 0; i < 6; i++) begin
        int user;
        user = 6 * half + i;
        beat.data[20*i +: 20] = 20'(diagonal[bundle][user]);
        word.data[21*i +: 21] = {5'(recip_exponent[bundle][user]), 16'(recip_mantissa[bundle][user])};
      end
      word.k = 2'd3;
      expected_words[1][ITER_RECIP_BASE + 2 * bundle + half].push_back(word);
      beat.first = $urandom_range(99, 0) < test.misframe_percent;
      beat.corrupt = beat.first;
      beat.due = due + longint'(half);
      beat.k = 2'd3;
      beat_queue.push_back(beat);
    end
    push_descriptor('{last: 1'b0, first: 1'b0, bundle: 5'(bundle), slot: 4'b0, kind: MSG_DIAG});
  endtask

  task automatic push_vector(input message_kind_t kind, input int group, input int bundle,
                             input logic first, input logic last);
    int k;
    int slot;
    longint due;
    longint issue_wait;
    k = int'(kind);
    slot = group % RING_GROUPS;

    // issue rules of the sequencer
    issue_wait = cycle;
    issue_waiting = 1'b1;
    if (kind != MSG_MF) begin
      while (done_count[k - 1] - done_base[k - 1] < group + 1) begin
        @(posedge clk);
      end
    end
    if (kind == MSG_GX2) begin
      while (groups_reserved - groups_freed >= SYMBOL_GROUPS) begin
        @(posedge clk);
      end
      groups_reserved++;
    end
    issue_waiting = 1'b0;

    // the first two frames wait for the reciprocals of bundle 0
    if (frame_index < 2) begin
      startup_stall_cycles += cycle - issue_wait;
    end else begin
      stall_cycles += cycle - issue_wait;
    end
    frame_stall += cycle - issue_wait;

    // the descriptor goes out with the step's last op
    wait_step(step_offset(k + 1) - 1);

    for (int lane = 0; lane < LANES; lane++) begin
      for (int user = 0; user < USERS; user++) begin
        int mantissa;
        int shift;
        int parts [2];
        mantissa = recip_mantissa[bundle][user];
        shift = recip_exponent[bundle][user] + RECIP_BIAS;
        total_real[lane][user] = corner_total(diagonal[bundle][user]);
        total_imag[lane][user] = corner_total(diagonal[bundle][user]);
        for (int part = 0; part < 2; part++) begin
          longint product;
          product = longint'((part == 0) ? total_real[lane][user] : total_imag[lane][user])
                    * longint'(mantissa);
          if (kind == MSG_MF) begin
            parts[part] = sat16(rhu(product, shift));
          end else begin
            longint start;
            longint previous;
            start = (part == 0) ? iterate_real[0][group][lane][user] : iterate_imag[0][group][lane][user];
            previous = (part == 0) ? iterate_real[k - 1][group][lane][user]
                                   : iterate_imag[k - 1][group][lane][user];
            parts[part] = sat16(start + previous - rhu(product, shift));
          end
        end
        iterate_real[k][group][lane][user] = parts[0];
        iterate_imag[k][group][lane][user] = parts[1];
      end
    end

    // expected results
    for (int lane = 0; lane < LANES; lane++) begin
      if (kind == MSG_GX2) begin
        for (int beat_index = 0; beat_index < 4; beat_index++) begin
          expected_symbol_t symbol;
          for (int i = 0; i < 3; i++) begin
            int user;
            user = 3 * beat_index + i;
            symbol.data[32*i +: 32] = {16'(iterate_imag[3][group][lane][user]),
                                       16'(iterate_real[3][group][lane][user])};
          end
          symbol.last = last && lane == LANES - 1 && beat_index == 3;
          symbol_queue.push_back(symbol);
        end
      end else begin
        for (int word_index = 0; word_index < 3; word_index++) begin
          expected_word_t word;
          int addr;
          word.k = 2'(k);
          for (int i = 0; i < 4; i++) begin
            int user;
            user = 4 * word_index + i;
            word.data[32*i +: 32] = {16'(iterate_imag[k][group][lane][user]),
                                     16'(iterate_real[k][group][lane][user])};
          end
          addr = 3 * (LANES * slot + lane) + word_index;
          if (kind == MSG_MF) begin
            expected_words[0][MF_X0_BASE + addr].push_back(word);
          end else begin
            expected_words[1][ITER_XK_BASE + addr].push_back(word);
          end
        end
      end
    end

    // return beats
    due = first_beat_due();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int beat_index = 0; beat_index < 4; beat_index++) begin
        beat_t beat;
        logic framing;
        beat = '0;
        for (int i = 0; i < 3; i++) begin
          int user;
          user = 3 * beat_index + i;
          beat.data[40*i +: 40] = {20'(total_imag[lane][user]), 20'(total_real[lane][user])};
        end
        framing = kind == MSG_MF && first && lane == 0 && beat_index == 0;
        beat.corrupt = $urandom_range(99, 0) < test.misframe_percent
                       || (test.misframe_percent > 0 && framing);
        beat.first = framing ^ beat.corrupt;
        beat.due = due + longint'(4 * lane + beat_index);
        beat.k = 2'(k);
        beat.group = 16'(group);
        beat.message_end = lane == LANES - 1 && beat_index == 3;
        beat_queue.push_back(beat);
      end
    end

    push_descriptor('{last: last, first: first, bundle: 5'(bundle), slot: 4'(slot), kind: kind});
  endtask

  function automatic int bundle_of(input int group);
    return ((group % test.symbol_groups) * test.bundles) / test.symbol_groups;
  endfunction

  function automatic logic drained();
    for (int addr = 0; addr < 256; addr++) begin
      if (expected_words[0][addr].size() != 0 || expected_words[1][addr].size() != 0) begin
        return 1'b0;
      end
    end
    return beat_queue.size() == 0 && !total_valid && symbol_queue.size() == 0;
  endfunction

  task automatic run_test(input test_t config_in);
    int     errors_before;
    int     last_group;
    int     diag_frame [MAX_BUNDLES];
    int     waited;
    int     beats_before;

    int     sent_before;
    int     freed_before;
    longint taken_before;
    longint stalled_before;
    real    rate;

    test = config_in;
    test_start = cycle;
    errors_before = errors;
    last_group = test.groups - 1;
    for (int k = 0; k < 3; k++) begin
      done_base[k] = done_count[k];
    end
    turnaround_max = 0;
    beats_before = symbol_beats;
    misframes_expected_base = misframes_expected;
    misframes_seen_base = misframes_seen;
    sent_before = symbols_sent;
    freed_before = groups_freed;
    taken_before = beats_taken;
    stalled_before = beats_stalled;

    // diagonal messages lead the first group of their bundle
    for (int bundle = 0; bundle < test.bundles; bundle++) begin
      int first_group;
      first_group = (bundle * test.symbol_groups + test.bundles - 1) / test.bundles;
      diag_frame[bundle] = (first_group - test.diag_lead > 0) ? first_group - test.diag_lead : 0;
    end

    @(posedge clk);
    push_diagonal(0);
    stall_cycles = 0;
    startup_stall_cycles = 0;
    for (int frame = 0; frame <= last_group + 3 * test.depth; frame++) begin
      frame_index = frame;
      frame_start = cycle;
      frame_stall = 0;
      for (int k = 0; k < 4; k++) begin
        int group;
        group = frame - k * test.depth;
        wait_step(step_offset(k));
        if (group >= 0 && group <= last_group) begin
          push_vector(message_kind_t'(k), group, bundle_of(group), group % test.symbol_groups == 0,
                      group == last_group);
        end
      end
      wait_step(step_offset(4));
      for (int bundle = 1; bundle < test.bundles; bundle++) begin
        if (diag_frame[bundle] == frame) begin
          push_diagonal(bundle);
        end
      end
      wait_step(test.frame_cycles);
    end

    waited = 0;
    while (!drained() && waited < TIMEOUT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    repeat (40) @(posedge clk);

    if (!drained()) begin
      $display("test '%s' did not finish", test.name);
      errors++;
    end
    for (int k = 0; k < 3; k++) begin
      if (done_count[k] - done_base[k] != test.groups) begin
        $display("xk_done[%0d] pulsed %0d times for %0d groups", k, done_count[k] - done_base[k],
                 test.groups);
        errors++;
      end
    end
    if (symbols_sent - sent_before != test.groups * LANES
        || groups_freed - freed_before != test.groups
        || symbol_beats - beats_before != test.groups * MESSAGE_BEATS) begin
      $display("symbol counts: %0d beats, %0d sent, %0d freed for %0d groups",
               symbol_beats - beats_before, symbols_sent - sent_before, groups_freed - freed_before,
               test.groups);
      errors++;
    end
    if (misframes_seen - misframes_seen_base != misframes_expected - misframes_expected_base) begin
      $display("return_misframe pulsed %0d times for %0d misframed beats",
               misframes_seen - misframes_seen_base, misframes_expected - misframes_expected_base);
      errors++;
    end
    rate = real'(beats_taken - taken_before)
           / real'(beats_taken - taken_before + beats_stalled - stalled_before);
    if (rate < test.min_rate) begin
      $display("beats were taken in %.2f of the offered cycles, below %.2f", rate, test.min_rate);
      errors++;
    end

    if (test.max_stalls >= 0 && stall_cycles > longint'(test.max_stalls)) begin
      $display("the sequencer waited %0d cycles for the update", stall_cycles);
      errors++;
    end

    if (errors == errors_before) begin
      passed++;
      if (test.frame_cycles > 0) begin
        $display("PASS %s (%0d cycles of start-up wait, none later, x(k) written %0d cycles after the last beat from group 4 on)",
                 test.name, startup_stall_cycles, turnaround_max);
      end else begin
        $display("PASS %s (%.2f of offered beats taken at once)", test.name, rate);
      end
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", test.name, errors - errors_before);
    end
  endtask

  // watchdog
  longint test_start = 0;

  always @(posedge clk) begin
    if (rst_n && cycle - test_start > longint'(TIMEOUT_CYCLES)) begin
      $display("test '%s' stopped after %0d cycles: return buffer %0d, descriptors %0d to %0d, allocated %0d, compute %0d",
               test.name, TIMEOUT_CYCLES, dut.return_count, dut.compute_ptr, dut.desc_write_ptr,
               dut.allocate_ptr, dut.compute_ptr);
      failed++;
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
  end

  // tests
  initial begin
    test = '{name: "reset", depth: 1, groups: 1, symbol_groups: 1, bundles: 1, diag_lead: 1,
             grant_mode: GRANT_FULL, grant_percent: 100, gap_mode: GAP_NONE, ready_percent: 100,
             diag_mode: DIAG_RANDOM, corner_percent: 0, misframe_percent: 0, latency: 0, spacing: 0, frame_cycles: 0, max_stalls: -1, min_rate: 0.0};
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    run_test('{name: "reciprocal corners", depth: 1, groups: 12, symbol_groups: 12, bundles: 3,
               diag_lead: 2, grant_mode: GRANT_FULL, grant_percent: 100, gap_mode: GAP_RANDOM,
               ready_percent: 100, diag_mode: DIAG_CORNER, corner_percent: 20,
               misframe_percent: 0, latency: 24, spacing: 0, frame_cycles: 0, max_stalls: -1, min_rate: 0.0});
    run_test('{name: "slot-table grants", depth: 2, groups: 40, symbol_groups: 20, bundles: 4,
               diag_lead: 6, grant_mode: GRANT_TABLE, grant_percent: 80, gap_mode: GAP_RANDOM,
               ready_percent: 70, diag_mode: DIAG_RANDOM, corner_percent: 5,
               misframe_percent: 0, latency: 24, spacing: 0, frame_cycles: 0, max_stalls: -1, min_rate: 0.0});
    run_test('{name: "zero-gap runs, sparse grants", depth: 3, groups: 48, symbol_groups: 48,
               bundles: 2, diag_lead: 20, grant_mode: GRANT_RANDOM, grant_percent: 40,
               gap_mode: GAP_NONE, ready_percent: 90, diag_mode: DIAG_RANDOM, corner_percent: 5,
               misframe_percent: 0, latency: 10, spacing: 0, frame_cycles: 0, max_stalls: -1, min_rate: 0.0});
    run_test('{name: "symbol backpressure", depth: 4, groups: 40, symbol_groups: 40, bundles: 3,
               diag_lead: 10, grant_mode: GRANT_TABLE, grant_percent: 90, gap_mode: GAP_RUNS,
               ready_percent: 15, diag_mode: DIAG_RANDOM, corner_percent: 5,
               misframe_percent: 0, latency: 24, spacing: 0, frame_cycles: 0, max_stalls: -1, min_rate: 0.0});
    run_test('{name: "misframed beats", depth: 2, groups: 24, symbol_groups: 8, bundles: 2,
               diag_lead: 3, grant_mode: GRANT_RANDOM, grant_percent: 70, gap_mode: GAP_RANDOM,
               ready_percent: 80, diag_mode: DIAG_RANDOM, corner_percent: 5,
               misframe_percent: 5, latency: 24, spacing: 0, frame_cycles: 0, max_stalls: -1, min_rate: 0.0});
    run_test('{name: "ties and saturation", depth: 1, groups: 16, symbol_groups: 16, bundles: 2,
               diag_lead: 1, grant_mode: GRANT_RANDOM, grant_percent: 60, gap_mode: GAP_RUNS,
               ready_percent: 100, diag_mode: DIAG_CORNER, corner_percent: 60,
               misframe_percent: 0, latency: 24, spacing: 0, frame_cycles: 0, max_stalls: -1, min_rate: 0.0});
    run_test('{name: "eighteen bundles", depth: 2, groups: 36, symbol_groups: 36, bundles: 18,
               diag_lead: 1, grant_mode: GRANT_TABLE, grant_percent: 85, gap_mode: GAP_RANDOM,
               ready_percent: 90, diag_mode: DIAG_RANDOM, corner_percent: 5,
               misframe_percent: 0, latency: 24, spacing: 0, frame_cycles: 0, max_stalls: -1, min_rate: 0.0});
    // Returns come back 10 to 58 cycles after the descriptor, which moves
    // them against the slot table.
    for (int depth = DEPTH_MIN; depth <= DEPTH_MAX; depth++) begin
      for (int latency = 10; latency <= 58; latency += 16) begin
        test_t paced;
        // with D = 1 the return and the update's turnaround must fit in one frame
        if (depth == 1 && latency > 10) begin
          continue;
        end
        paced = '{name: "", depth: depth, groups: 48, symbol_groups: 24, bundles: 2,
                  diag_lead: 16, grant_mode: GRANT_TABLE, grant_percent: 100, gap_mode: GAP_NONE,
                  ready_percent: 100, diag_mode: DIAG_RANDOM, corner_percent: 5,
                  misframe_percent: 0, latency: latency, spacing: 0, frame_cycles: FRAME_CYCLES,
                  max_stalls: 0, min_rate: 0.0};
        paced.name = $sformatf("frame pace, D = %0d, return after %0d cycles", depth, latency);
        run_test(paced);
      end
    end
    run_test('{name: "full-rate burst", depth: 4, groups: 64, symbol_groups: 64, bundles: 2,
               diag_lead: 30, grant_mode: GRANT_FULL, grant_percent: 100, gap_mode: GAP_NONE,
               ready_percent: 100, diag_mode: DIAG_RANDOM, corner_percent: 5,
               misframe_percent: 0, latency: 10, spacing: 0, frame_cycles: 0, max_stalls: -1, min_rate: 0.6});

    if (ties_negative == 0 || ties_positive == 0 || clamped_high == 0 || clamped_low == 0) begin
      $display("coverage: %0d negative ties, %0d positive ties, %0d high clamps, %0d low clamps",
               ties_negative, ties_positive, clamped_high, clamped_low);
      failed++;
    end else begin
      passed++;
      $display("PASS coverage (%0d negative ties, %0d positive ties, %0d high and %0d low clamps)",
               ties_negative, ties_positive, clamped_high, clamped_low);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
