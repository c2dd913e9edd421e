// Unit testbench of the chain interface
`timescale 1ps / 1ps

module aeq_chain_tb;
  import aeq_pkg::*;

  localparam int CLOCK_PS = 678;
  localparam int BEAT_W = LINK_W + 1;
  localparam int FIELDS = LINK_W / SUM_W;
  localparam int CYCLE_BEATS = USERS * RESULT_W / LINK_W;
  localparam int DIAG_CYCLE_BEATS = USERS * SUM_W / LINK_W;
  localparam int RING = 8;
  localparam longint NEVER = 64'sd1 << 40;
  localparam int DESCRIPTORS = 4;
  localparam int RESULT_DELAY = 3;
  localparam int MAX_REPORTS = 8;

  typedef logic [BEAT_W-1:0] beat_t;

  typedef struct {
    string  name;
    role_t  role;
    int     messages;
    int     diag_percent;
    int     first_percent;
    int     return_beats;
    int     send_percent;
    int     free_percent;
    int     ready_percent;
    int     stall_percent;
    int     issue_percent;
    int     phy_max;
    int     grant_after;
    int     start_delay;
    bit     hold_stall;
    bit     hold_issue;
    bit     hold_ready;
    bit     hold_frees;
    bit     reduce_extra;
    bit     return_extra;
    int     misframe_beat;
    int     abort_after;
    int     timeout;
  } test_t;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CLOCK_PS / 2) clk = ~clk;

  // unit under test
  logic                      start = 1'b0;
  role_t                     cfg_role = ROLE_SINGLE;
  logic                      reduce_in_valid = 1'b0;
  logic                      reduce_in_first = 1'b0;
  logic [LINK_W-1:0]         reduce_in_data = '0;
  logic                      reduce_in_credit;
  logic                      reduce_out_valid;
  logic                      reduce_out_first;
  logic [LINK_W-1:0]         reduce_out_data;
  logic                      reduce_out_credit = 1'b0;
  logic                      return_in_valid = 1'b0;
  logic                      return_in_first = 1'b0;
  logic [LINK_W-1:0]         return_in_data = '0;
  logic                      return_in_credit;
  logic                      return_out_valid;
  logic                      return_out_first;
  logic [LINK_W-1:0]         return_out_data;
  logic                      return_out_credit = 1'b0;
  logic                      stall = 1'b0;
  logic [USERS-1:0]          result_valid = '0;
  logic [USERS*RESULT_W-1:0] result_data = '0;
  logic                      local_push = 1'b0;
  logic                      local_kind = 1'b0;
  logic                      local_first = 1'b0;
  logic                      local_freed;
  logic                      total_valid;
  logic                      total_first;
  logic [LINK_W-1:0]         total_data;
  logic                      total_ready = 1'b0;
  logic                      reduce_overflow;
  logic                      reduce_misframe;
  logic                      return_overflow;
  logic                      credits_sent;

  aeq_chain dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .start             (start),
    .cfg_role          (cfg_role),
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
    .stall             (stall),
    .result_valid      (result_valid),
    .result_data       (result_data),
    .local_push        (local_push),
    .local_kind        (local_kind),
    .local_first       (local_first),
    .local_freed       (local_freed),
    .total_valid       (total_valid),
    .total_first       (total_first),
    .total_data        (total_data),
    .total_ready       (total_ready),
    .reduce_overflow   (reduce_overflow),
    .reduce_misframe   (reduce_misframe),
    .return_overflow   (return_overflow),
    .credits_sent      (credits_sent)
  );

  // bookkeeping
  test_t  cfg;
  longint cycle = 0;
  bit     env_on = 1'b0;
  bit     released = 1'b0;
  longint first_start = NEVER;
  longint grant_cycle = NEVER;
  int     errors = 0;
  int     passed = 0;
  int     failed = 0;
  int     worst_latency [2] = '{0, 0};
  int     bound_beats [2] = '{0, 0};

  function automatic void error(input string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("  cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic bit uses_reduce_in(input role_t role);
    return role == ROLE_MIDDLE || role == ROLE_TAIL;
  endfunction

  function automatic bit uses_reduce_out(input role_t role);
    return role == ROLE_HEAD || role == ROLE_MIDDLE;
  endfunction

  function automatic bit uses_return_in(input role_t role);
    return role == ROLE_HEAD || role == ROLE_MIDDLE;
  endfunction

  function automatic bit uses_return_out(input role_t role);
    return role == ROLE_MIDDLE || role == ROLE_TAIL;
  endfunction

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic logic [LINK_W-1:0] random_link_word();
    logic [LINK_W-1:0] word;
    for (int i = 0; i < LINK_W; i += 30) begin
      word[i +: 30] = 30'($urandom);
    end
    return word;
  endfunction

  function automatic beat_t add_beats(input beat_t own, input beat_t upstream);
    beat_t sum;
    sum[LINK_W] = own[LINK_W];
    for (int i = 0; i < FIELDS; i++) begin
      sum[i*SUM_W +: SUM_W] = own[i*SUM_W +: SUM_W] + upstream[i*SUM_W +: SUM_W];
    end
    return sum;
  endfunction

  // streams of one test
  beat_t                     local_beats [$];
  beat_t                     upstream_beats [$];
  beat_t                     return_beats [$];
  beat_t                     reduce_expect [$];
  beat_t                     return_expect [$];
  beat_t                     total_expect [$];
  bit                        message_diag [$];
  bit                        message_first [$];
  logic [USERS*RESULT_W-1:0] cycle_data [$];
  int                        cycle_message [$];
  int                        cycle_first_beat [$];
  int                        cycle_beats [$];
  bit                        cycle_last [$];
  int                        message_beats [$];

  function automatic void generate_streams();
    int beat_index;
    local_beats.delete();
    upstream_beats.delete();
    return_beats.delete();
    reduce_expect.delete();
    return_expect.delete();
    total_expect.delete();
    message_diag.delete();
    message_first.delete();
    cycle_data.delete();
    cycle_message.delete();
    cycle_first_beat.delete();
    cycle_beats.delete();
    cycle_last.delete();
    message_beats.delete();

    beat_index = 0;
    for (int m = 0; m < cfg.messages; m++) begin
      bit diag;
      bit first;
      diag = chance(cfg.diag_percent);
      first = m == 0 || chance(cfg.first_percent);
      message_diag.push_back(diag);
      message_first.push_back(first);
      message_beats.push_back(diag ? DIAG_BEATS : MESSAGE_BEATS);
      for (int lane = 0; lane < (diag ? 1 : LANES); lane++) begin
        logic [USERS*RESULT_W-1:0] data;
        for (int i = 0; i < USERS * RESULT_W; i += 30) begin
          data[i +: 30] = 30'($urandom);
        end
        cycle_data.push_back(data);
        cycle_message.push_back(m);
        cycle_first_beat.push_back(beat_index);
        cycle_beats.push_back(diag ? DIAG_CYCLE_BEATS : CYCLE_BEATS);
        cycle_last.push_back(diag || lane == LANES - 1);
        for (int j = 0; j < (diag ? DIAG_CYCLE_BEATS : CYCLE_BEATS); j++) begin
          beat_t beat;
          if (diag) begin
            for (int i = 0; i < FIELDS; i++) begin
              beat[i*SUM_W +: SUM_W] = data[(FIELDS*j + i)*RESULT_W +: SUM_W];
            end
          end else begin
            beat[LINK_W-1:0] = data[j*LINK_W +: LINK_W];
          end
          beat[LINK_W] = first && lane == 0 && j == 0;
          local_beats.push_back(beat);
          beat_index++;
        end
      end
    end

    if (uses_reduce_in(cfg.role)) begin
      foreach (local_beats[n]) begin
        beat_t beat;
        beat[LINK_W-1:0] = random_link_word();
        beat[LINK_W] = local_beats[n][LINK_W] ^ (n == cfg.misframe_beat);
        upstream_beats.push_back(beat);
      end
      if (cfg.reduce_extra) begin
        upstream_beats.push_back({1'b0, random_link_word()});
      end
    end
    if (uses_return_in(cfg.role)) begin
      for (int n = 0; n < cfg.return_beats; n++) begin
        return_beats.push_back({chance(10), random_link_word()});
      end
      if (cfg.return_extra) begin
        return_beats.push_back({1'b0, random_link_word()});
      end
    end

    case (cfg.role)
      ROLE_SINGLE: begin
        foreach (local_beats[n]) total_expect.push_back(local_beats[n]);
      end
      ROLE_HEAD: begin
        foreach (local_beats[n]) reduce_expect.push_back(local_beats[n]);
        for (int n = 0; n < cfg.return_beats; n++) total_expect.push_back(return_beats[n]);
      end
      ROLE_MIDDLE: begin
        foreach (local_beats[n]) reduce_expect.push_back(add_beats(local_beats[n], upstream_beats[n]));
        for (int n = 0; n < cfg.return_beats; n++) begin
          return_expect.push_back(return_beats[n]);
          total_expect.push_back(return_beats[n]);
        end
      end
      default: begin
        foreach (local_beats[n]) begin
          return_expect.push_back(add_beats(local_beats[n], upstream_beats[n]));
          total_expect.push_back(add_beats(local_beats[n], upstream_beats[n]));
        end
      end
    endcase
  endfunction

  // environment state
  // Sender 0 drives reduce_in and sender 1 return_in; receiver 0 takes
  // reduce_out and receiver 1 return_out. Each direction of each link has its
  // own fixed latency, as a PHY between two nodes would.
  int     sender_credits [2];
  int     sender_next [2];
  int     sender_beat_latency [2];
  int     sender_credit_latency [2];
  longint sender_idle_since [2];
  beat_t  sender_beat_ring [2][RING];
  bit     sender_valid_ring [2][RING];
  bit     sender_credit_ring [2][RING];
  longint arrival [2][$];

  int     receiver_held [2];
  int     receiver_owed [2];
  int     receiver_count [2];
  int     receiver_beat_latency [2];
  int     receiver_credit_latency [2];
  bit     receiver_granted [2];
  beat_t  receiver_beat_ring [2][RING];
  bit     receiver_valid_ring [2][RING];
  bit     receiver_credit_ring [2][RING];

  int     issued;
  int     room;
  int     outstanding;
  int     next_cycle;
  longint word;
  longint push_word [$];
  longint taken [$];
  int     taken_beats;
  int     freed;
  bit     presenting;
  int     stall_run;
  int     totals;
  int     reduce_overflows;
  int     reduce_misframes;
  int     return_overflows;
  int     sent_in_stall;

  // pin-level credit accounting for the pass-through bound
  int     credit_pulses_through [2];
  int     out_beats [2];
  bit     must_send [2];
  int     bound_beat [2];
  int     total_loads;
  bit     total_valid_before;
  bit     total_taken_before;

  function automatic void environment_clear();
    for (int k = 0; k < 2; k++) begin
      sender_credits[k] = 0;
      sender_next[k] = 0;
      sender_beat_latency[k] = $urandom_range(cfg.phy_max);
      sender_credit_latency[k] = $urandom_range(cfg.phy_max);
      sender_idle_since[k] = NEVER;
      arrival[k].delete();
      receiver_held[k] = 0;
      receiver_owed[k] = 0;
      receiver_count[k] = 0;
      receiver_beat_latency[k] = $urandom_range(cfg.phy_max);
      receiver_credit_latency[k] = $urandom_range(cfg.phy_max);
      receiver_granted[k] = 1'b0;
      for (int r = 0; r < RING; r++) begin
        sender_beat_ring[k][r] = '0;
        sender_valid_ring[k][r] = 1'b0;
        sender_credit_ring[k][r] = 1'b0;
        receiver_beat_ring[k][r] = '0;
        receiver_valid_ring[k][r] = 1'b0;
        receiver_credit_ring[k][r] = 1'b0;
      end
      credit_pulses_through[k] = 0;
      out_beats[k] = 0;
      must_send[k] = 1'b0;
      bound_beat[k] = -1;
    end
    total_loads = 0;
    total_valid_before = 1'b0;
    total_taken_before = 1'b0;
    issued = 0;
    room = LOCAL_DEPTH;
    outstanding = 0;
    next_cycle = 0;
    word = 0;
    push_word.delete();
    taken.delete();
    foreach (local_beats[n]) taken.push_back(NEVER);
    taken_beats = 0;
    freed = 0;
    presenting = 1'b0;
    stall_run = 0;
    totals = 0;
    reduce_overflows = 0;
    reduce_misframes = 0;
    return_overflows = 0;
    sent_in_stall = 0;
  endfunction

  function automatic int sender_stream_size(input int k);
    return k == 0 ? upstream_beats.size() : return_beats.size();
  endfunction

  function automatic beat_t sender_beat(input int k, input int n);
    return k == 0 ? upstream_beats[n] : return_beats[n];
  endfunction

  function automatic bit sender_extra(input int k);
    return k == 0 ? cfg.reduce_extra : cfg.return_extra;
  endfunction

  function automatic bit receiver_used(input int k);
    return k == 0 ? uses_reduce_out(cfg.role) : uses_return_out(cfg.role);
  endfunction

  function automatic int receiver_expect_size(input int k);
    return k == 0 ? reduce_expect.size() : return_expect.size();
  endfunction

  function automatic beat_t receiver_expect(input int k, input int n);
    return k == 0 ? reduce_expect[n] : return_expect[n];
  endfunction

  function automatic bit all_done();
    return receiver_count[0] == reduce_expect.size()
           && receiver_count[1] == return_expect.size()
           && totals == total_expect.size()
           && freed == local_beats.size()
           && sender_next[0] == upstream_beats.size()
           && sender_next[1] == return_beats.size();
  endfunction

  // every beat freed and every credit home
  function automatic bit drained();
    for (int k = 0; k < 2; k++) begin
      if (receiver_held[k] != 0 || receiver_owed[k] != 0) begin
        return 1'b0;
      end
      for (int r = 0; r < RING; r++) begin
        if (receiver_credit_ring[k][r] || sender_credit_ring[k][r]) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // The environment works at the falling edge. It first takes the unit's
  // outputs of the current cycle, then drives the inputs of the same cycle.
  always @(negedge clk) begin
    longint p;
    logic   out_valid [2];
    beat_t  out_beat [2];
    logic   in_credit [2];
    p = cycle;

    out_valid[0] = reduce_out_valid;
    out_valid[1] = return_out_valid;
    out_beat[0] = {reduce_out_first, reduce_out_data};
    out_beat[1] = {return_out_first, return_out_data};
    in_credit[0] = reduce_in_credit;
    in_credit[1] = return_in_credit;

    if (env_on) begin
      // outputs that the role does not use stay at zero
      if (!uses_reduce_out(cfg_role) && (reduce_out_valid || reduce_out_first || reduce_out_data != '0)) begin
        error("reduce_out driven by a role that does not use it");
      end
      if (!uses_return_out(cfg_role) && (return_out_valid || return_out_first || return_out_data != '0)) begin
        error("return_out driven by a role that does not use it");
      end
      if (!uses_reduce_in(cfg_role) && reduce_in_credit) begin
        error("reduce_in_credit pulsed by a role that does not use it");
      end
      if (!uses_return_in(cfg_role) && return_in_credit) begin
        error("return_in_credit pulsed by a role that does not use it");
      end

      // The descriptor count is a thermometer code of the messages still
      // waiting for results. Only its low bit reaches the ports, and no
      // result comes without a message, so a wrong count shows nowhere else.
      if (dut.descriptor_pending !== DESCRIPTORS'((1 << outstanding) - 1)) begin
        error($sformatf("descriptor count %b with %0d messages waiting", dut.descriptor_pending, outstanding));
      end

      // initial credits: none before the start, then sixteen in a row
      for (int k = 0; k < 2; k++) begin
        bit used;
        used = k == 0 ? uses_reduce_in(cfg.role) : uses_return_in(cfg.role);
        if (p < first_start + 2 && in_credit[k]) begin
          error($sformatf("credit on receiver %0d before the initial credits", k));
        end
        if (p >= first_start + 2 && p < first_start + 2 + LINK_DEPTH && in_credit[k] != used) begin
          error($sformatf("initial credit %0d of receiver %0d is %0b", p - first_start - 2, k, in_credit[k]));
        end
      end
      if (credits_sent != (p >= first_start + 2 + LINK_DEPTH)) begin
        error($sformatf("credits_sent is %0b", credits_sent));
      end

      if (reduce_out_valid && stall) sent_in_stall++;
      if (reduce_overflow) reduce_overflows++;
      if (reduce_misframe) reduce_misframes++;
      if (return_overflow) return_overflows++;

      // pass-through bound: a beat that could be sent in cycle p - 1 is on the pins now
      for (int k = 0; k < 2; k++) begin
        assert (!must_send[k] || out_valid[k])
        else error($sformatf("%s beat %0d held although it could pass",
                             k == 0 ? "reduce" : "return", out_beats[k]));
      end

      // our outputs reach the neighbours
      for (int k = 0; k < 2; k++) begin
        if (out_valid[k]) begin
          int n;
          n = out_beats[k];
          if (n == bound_beat[k]) begin
            int latency;
            latency = int'(p - (cfg.role == ROLE_TAIL ? arrival[0][n] : arrival[k][n]));
            bound_beats[k]++;
            if (latency > worst_latency[k]) begin
              worst_latency[k] = latency;
            end
          end
          out_beats[k]++;
          receiver_beat_ring[k][(p + receiver_beat_latency[k]) % RING] = out_beat[k];
          receiver_valid_ring[k][(p + receiver_beat_latency[k]) % RING] = 1'b1;
        end
        if (receiver_valid_ring[k][p % RING]) begin
          int    n;
          beat_t beat;
          receiver_valid_ring[k][p % RING] = 1'b0;
          beat = receiver_beat_ring[k][p % RING];
          n = receiver_count[k];
          if (!receiver_used(k)) begin
            error($sformatf("beat on unused output %0d", k));
          end else if (n >= receiver_expect_size(k)) begin
            error($sformatf("extra beat on output %0d", k));
          end else if (beat !== receiver_expect(k, n)) begin
            error($sformatf("output %0d beat %0d is %h, expected %h", k, n, beat, receiver_expect(k, n)));
          end
          if (receiver_held[k] >= LINK_DEPTH) begin
            error($sformatf("output %0d sent a beat without credit", k));
          end
          receiver_held[k]++;
          receiver_count[k]++;
        end
      end

      // our credits reach the senders
      for (int k = 0; k < 2; k++) begin
        if (in_credit[k]) begin
          sender_credit_ring[k][(p + sender_credit_latency[k]) % RING] = 1'b1;
        end
        if (sender_credit_ring[k][p % RING]) begin
          sender_credit_ring[k][p % RING] = 1'b0;
          sender_credits[k]++;
          if (sender_credits[k] > LINK_DEPTH) begin
            error($sformatf("sender %0d holds more credits than the buffer", k));
          end
        end
      end

      // entries the unit has copied to the update's register
      if (total_valid && (!total_valid_before || total_taken_before)) begin
        total_loads++;
      end

      if (local_freed) begin
        freed++;
        room++;
        if (freed > taken_beats) begin
          error("local_freed for a beat that was never delivered");
        end
      end

      // may the unit send beat n in cycle p? Judged from its pins alone.
      for (int k = 0; k < 2; k++) begin
        int n;
        int available;
        n = out_beats[k];
        available = credit_pulses_through[k] - n;
        must_send[k] = 1'b0;
        if (k == 0 && uses_reduce_out(cfg.role) && n < reduce_expect.size()) begin
          must_send[k] = taken[n] + 2 <= p && available > 0;
          if (cfg.role == ROLE_MIDDLE) begin
            must_send[k] = must_send[k] && n < arrival[0].size() && arrival[0][n] + 2 <= p;
          end
        end
        if (k == 1 && cfg.role == ROLE_MIDDLE && n < return_expect.size()) begin
          must_send[k] = n < arrival[1].size() && arrival[1][n] + 2 <= p && available > 0;
        end
        // A tail forwards older totals first. The next one turns straight
        // round if it has room in the return buffer, which holds every total
        // until the update has taken it.
        if (k == 1 && cfg.role == ROLE_TAIL && available > 0) begin
          int held;
          held = freed - (n < total_loads ? n : total_loads);
          if (n < freed) begin
            must_send[k] = 1'b1;
          end else if (n < return_expect.size() && n < arrival[0].size()) begin
            must_send[k] = arrival[0][n] + 2 <= p && taken[n] + 2 <= p && held < LINK_DEPTH;
          end
        end
        // a beat that could go as soon as it was in the buffer sets the bound
        if (must_send[k] && cfg.role == ROLE_MIDDLE && arrival[k][n] + 2 == p) begin
          bound_beat[k] = n;
        end
        if (must_send[k] && cfg.role == ROLE_TAIL && k == 1 && n < arrival[0].size() && arrival[0][n] + 2 == p) begin
          bound_beat[k] = n;
        end
      end

      // inputs of cycle p: senders
      reduce_in_valid = 1'b0;
      reduce_in_first = 1'b0;
      return_in_valid = 1'b0;
      return_in_first = 1'b0;
      for (int k = 0; k < 2; k++) begin
        bit go;
        bit extra;
        go = 1'b0;
        extra = 1'b0;
        if (sender_next[k] < sender_stream_size(k)) begin
          extra = sender_extra(k) && sender_next[k] == sender_stream_size(k) - 1;
          if (extra) begin
            // the beat without credit follows once the buffer has been full a while
            if (sender_credits[k] == 0 && sender_idle_since[k] == NEVER) begin
              sender_idle_since[k] = p;
            end
            go = sender_idle_since[k] != NEVER && p >= sender_idle_since[k] + 20;
          end else begin
            go = sender_credits[k] > 0 && chance(cfg.send_percent);
          end
        end
        if (go) begin
          longint due;
          due = p + sender_beat_latency[k];
          sender_beat_ring[k][due % RING] = sender_beat(k, sender_next[k]);
          sender_valid_ring[k][due % RING] = 1'b1;
          if (!extra) begin
            sender_credits[k]--;
          end
          sender_next[k]++;
        end
        if (sender_valid_ring[k][p % RING]) begin
          sender_valid_ring[k][p % RING] = 1'b0;
          arrival[k].push_back(p);
          if (k == 0) begin
            reduce_in_valid = 1'b1;
            {reduce_in_first, reduce_in_data} = sender_beat_ring[k][p % RING];
          end else begin
            return_in_valid = 1'b1;
            {return_in_first, return_in_data} = sender_beat_ring[k][p % RING];
          end
        end
      end

      // receivers: grants, frees and credit pulses
      reduce_out_credit = 1'b0;
      return_out_credit = 1'b0;
      for (int k = 0; k < 2; k++) begin
        if (receiver_used(k) && !receiver_granted[k] && p >= grant_cycle) begin
          receiver_granted[k] = 1'b1;
          receiver_owed[k] += LINK_DEPTH;
        end
        if (receiver_held[k] > 0 && (!cfg.hold_frees || released) && chance(cfg.free_percent)) begin
          receiver_held[k]--;
          receiver_owed[k]++;
        end
        if (receiver_owed[k] > 0) begin
          receiver_owed[k]--;
          receiver_credit_ring[k][(p + receiver_credit_latency[k]) % RING] = 1'b1;
        end
        if (receiver_credit_ring[k][p % RING]) begin
          receiver_credit_ring[k][p % RING] = 1'b0;
          credit_pulses_through[k]++;
          if (k == 0) begin
            reduce_out_credit = 1'b1;
          end else begin
            return_out_credit = 1'b1;
          end
        end
      end

      // update
      total_ready = (!cfg.hold_ready || released) && chance(cfg.ready_percent);
      total_valid_before = total_valid;
      total_taken_before = total_valid && total_ready;
      if (total_valid && total_ready) begin
        beat_t beat;
        beat = {total_first, total_data};
        if (totals >= total_expect.size()) begin
          error("extra total");
        end else if (beat !== total_expect[totals]) begin
          error($sformatf("total %0d is %h, expected %h", totals, beat, total_expect[totals]));
        end
        totals++;
      end

      // sequencer: results, stall and descriptors
      if (!presenting && next_cycle < cycle_data.size()
          && cycle_message[next_cycle] < issued
          && word >= push_word[cycle_message[next_cycle]] + RESULT_DELAY) begin
        presenting = 1'b1;
      end
      if (cfg.hold_stall && next_cycle == cycle_data.size()) begin
        stall = 1'b1;
      end else if (stall_run > 0) begin
        stall_run--;
        stall = 1'b1;
      end else if (chance(cfg.stall_percent)) begin
        stall_run = $urandom_range(4);
        stall = 1'b1;
      end else begin
        stall = 1'b0;
      end
      result_valid = presenting ? '1 : '0;
      if (presenting) begin
        result_data = cycle_data[next_cycle];
      end
      if (presenting && !stall) begin
        for (int j = 0; j < cycle_beats[next_cycle]; j++) begin
          taken[cycle_first_beat[next_cycle] + j] = p;
        end
        taken_beats += cycle_beats[next_cycle];
        if (cycle_last[next_cycle]) begin
          outstanding--;
        end
        next_cycle++;
        presenting = 1'b0;
      end
      if (!stall) begin
        word++;
      end

      local_push = 1'b0;
      if (issued < cfg.messages
          && (!cfg.hold_issue || released)
          && room >= message_beats[issued]
          && outstanding < DESCRIPTORS
          && p > first_start
          && chance(cfg.issue_percent)) begin
        local_push = 1'b1;
        local_kind = message_diag[issued];
        local_first = message_first[issued];
        room -= message_beats[issued];
        outstanding++;
        push_word.push_back(word);
        issued++;
      end
    end else begin
      reduce_in_valid = 1'b0;
      return_in_valid = 1'b0;
      reduce_out_credit = 1'b0;
      return_out_credit = 1'b0;
      stall = 1'b0;
      result_valid = '0;
      total_ready = 1'b0;
      local_push = 1'b0;
    end
  end

  // test sequence
  function automatic test_t defaults(input string name, input role_t role);
    test_t t;
    t.name = name;
    t.role = role;
    t.messages = 40;
    t.diag_percent = 25;
    t.first_percent = 10;
    t.return_beats = role == ROLE_HEAD || role == ROLE_MIDDLE ? 200 : 0;
    t.send_percent = 60;
    t.free_percent = 60;
    t.ready_percent = 70;
    t.stall_percent = 10;
    t.issue_percent = 30;
    t.phy_max = 4;
    t.grant_after = 0;
    t.start_delay = 20;
    t.hold_stall = 1'b0;
    t.hold_issue = 1'b0;
    t.hold_ready = 1'b0;
    t.hold_frees = 1'b0;
    t.reduce_extra = 1'b0;
    t.return_extra = 1'b0;
    t.misframe_beat = -1;
    t.abort_after = 0;
    t.timeout = 20000;
    return t;
  endfunction

  task automatic next_cycle_edge();
    @(posedge clk);
    #1;
  endtask

  task automatic expect_count(input string what, input int seen, input int wanted);
    if (seen != wanted) begin
      error($sformatf("%s: %0d, expected %0d", what, seen, wanted));
    end
  endtask

  // Waits, with the test's timeout, until a condition given by name holds.
  task automatic wait_for(input string what, input int limit);
    longint deadline;
    deadline = cycle + limit;
    forever begin
      bit met;
      case (what)
        "done": met = all_done();
        "drained": met = drained();
        "reduce overflow": met = reduce_overflows > 0;
        "return overflow": met = return_overflows > 0;
        "first window": met = receiver_count[0] + receiver_count[1] >= LINK_DEPTH * (receiver_used(0) + receiver_used(1))
                              && cycle > first_start + 100;
        default: met = 1'b1;
      endcase
      if (met) begin
        break;
      end
      if (cycle >= deadline) begin
        error($sformatf("timed out waiting for %s", what));
        break;
      end
      next_cycle_edge();
    end
  endtask

  task automatic run_test(input test_t t);
    int held_counts [2];
    cfg = t;
    errors = 0;
    generate_streams();
    environment_clear();

    // reset the whole chain, then start once every node is out of reset
    env_on = 1'b0;
    released = 1'b0;
    first_start = NEVER;
    grant_cycle = NEVER;
    rst_n = 1'b0;
    start = 1'b0;
    cfg_role = ROLE_SINGLE;
    repeat (20) next_cycle_edge();
    rst_n = 1'b1;
    env_on = 1'b1;
    grant_cycle = cycle + t.start_delay + t.grant_after;
    repeat (t.start_delay) next_cycle_edge();
    start = 1'b1;
    cfg_role = t.role;
    first_start = cycle;
    next_cycle_edge();
    start = 1'b0;

    if (t.abort_after > 0) begin
      repeat (t.abort_after) next_cycle_edge();
      env_on = 1'b0;
      $display("%-34s reset in traffic after %0d cycles", t.name, t.abort_after);
      return;
    end

    if (t.hold_frees) begin
      // with only the initial credits, exactly a buffer's worth may pass
      wait_for("first window", t.timeout);
      repeat (50) next_cycle_edge();
      held_counts[0] = receiver_count[0];
      held_counts[1] = receiver_count[1];
      if (receiver_used(0)) expect_count("beats on reduce_out with initial credits", held_counts[0], LINK_DEPTH);
      if (receiver_used(1)) expect_count("beats on return_out with initial credits", held_counts[1], LINK_DEPTH);
      released = 1'b1;
    end
    if (t.reduce_extra) begin
      wait_for("reduce overflow", t.timeout);
      released = 1'b1;
    end
    if (t.return_extra) begin
      wait_for("return overflow", t.timeout);
      released = 1'b1;
    end
    if (t.hold_ready && !released) begin
      repeat (400) next_cycle_edge();
      released = 1'b1;
    end
    if (t.hold_issue && !released) begin
      repeat (200) next_cycle_edge();
      released = 1'b1;
    end

    wait_for("done", t.timeout);
    wait_for("drained", t.timeout);
    repeat (20) next_cycle_edge();

    // a later start sends no credits again
    start = 1'b1;
    next_cycle_edge();
    start = 1'b0;
    repeat (40) next_cycle_edge();

    // every credit is back where it started
    if (uses_reduce_in(t.role)) expect_count("credits held upstream on reduce", sender_credits[0], LINK_DEPTH);
    if (uses_return_in(t.role)) expect_count("credits held downstream on return", sender_credits[1], LINK_DEPTH);
    if (uses_reduce_out(t.role)) expect_count("reduce_out credits in the unit", int'(dut.reduce_credits), LINK_DEPTH);
    if (uses_return_out(t.role)) expect_count("return_out credits in the unit", int'(dut.return_credits), LINK_DEPTH);
    expect_count("reduce_overflow pulses", reduce_overflows, t.reduce_extra ? 1 : 0);
    expect_count("return_overflow pulses", return_overflows, t.return_extra ? 1 : 0);
    expect_count("reduce_misframe pulses", reduce_misframes, t.misframe_beat >= 0 ? 1 : 0);
    expect_count("local beats freed", freed, local_beats.size());
    if (t.hold_stall && sent_in_stall == 0) begin
      error("no beat passed while the stall was held");
    end
    expect_count("beats on reduce_out", receiver_count[0], reduce_expect.size());
    expect_count("beats on return_out", receiver_count[1], return_expect.size());
    expect_count("totals", totals, total_expect.size());

    if (errors == 0) begin
      passed++;
      $display("%-34s ok    (%0d local beats, %0d totals)", t.name, local_beats.size(), totals);
    end else begin
      failed++;
      $display("%-34s FAILED (%0d errors)", t.name, errors);
    end
    env_on = 1'b0;
  endtask

  initial begin
    test_t t;

    run_test(defaults("single, random", ROLE_SINGLE));
    run_test(defaults("head, random", ROLE_HEAD));
    run_test(defaults("middle, random", ROLE_MIDDLE));
    run_test(defaults("tail, random", ROLE_TAIL));

    t = defaults("middle, full rate", ROLE_MIDDLE);
    t.send_percent = 100;
    t.free_percent = 100;
    t.ready_percent = 100;
    t.stall_percent = 0;
    t.issue_percent = 100;
    t.phy_max = 0;
    run_test(t);

    t = defaults("middle, slow credits, long PHY", ROLE_MIDDLE);
    t.free_percent = 8;
    t.phy_max = 4;
    run_test(t);

    t = defaults("tail, return held back", ROLE_TAIL);
    t.hold_frees = 1'b1;
    t.messages = 12;
    run_test(t);

    // a late neighbour: long after reset, still no credit before the start
    t = defaults("head, late start", ROLE_HEAD);
    t.start_delay = 300;
    run_test(t);

    // neighbours started first grant their credits before this node loads its role
    t = defaults("head, neighbour started first", ROLE_HEAD);
    t.grant_after = -15;
    t.hold_frees = 1'b1;
    t.messages = 12;
    t.return_beats = 40;
    run_test(t);

    t = defaults("middle, neighbours started first", ROLE_MIDDLE);
    t.grant_after = -15;
    t.hold_frees = 1'b1;
    t.messages = 12;
    t.return_beats = 40;
    run_test(t);

    // a stalled node keeps passing beats through
    t = defaults("middle, stall held", ROLE_MIDDLE);
    t.messages = LOCAL_DEPTH / MESSAGE_BEATS;
    t.diag_percent = 0;
    t.hold_stall = 1'b1;
    t.send_percent = 20;
    run_test(t);

    // forwarding does not wait for the update
    t = defaults("middle, update held off", ROLE_MIDDLE);
    t.hold_ready = 1'b1;
    t.return_beats = 100;
    run_test(t);

    // a tail turns totals round only while the update frees their entries
    t = defaults("tail, update held off", ROLE_TAIL);
    t.hold_ready = 1'b1;
    run_test(t);

    // diagonal messages of two beats fill the buffer exactly at any lane count
    t = defaults("middle, reduce overflow", ROLE_MIDDLE);
    t.messages = LINK_DEPTH / DIAG_BEATS;
    t.diag_percent = 100;
    t.hold_issue = 1'b1;
    t.reduce_extra = 1'b1;
    t.return_beats = 0;
    run_test(t);

    t = defaults("head, return overflow", ROLE_HEAD);
    t.hold_ready = 1'b1;
    // the update's register holds one total beyond the buffer
    t.return_beats = LINK_DEPTH + 1;
    t.return_extra = 1'b1;
    t.messages = 4;
    run_test(t);

    t = defaults("middle, misframed beat", ROLE_MIDDLE);
    t.misframe_beat = 21;
    run_test(t);

    t = defaults("tail, misframed beat", ROLE_TAIL);
    t.misframe_beat = 5;
    run_test(t);

    // a chain reset in mid-traffic, then a clean run
    t = defaults("middle, reset in traffic", ROLE_MIDDLE);
    t.abort_after = 300;
    run_test(t);
    run_test(defaults("middle, after the reset", ROLE_MIDDLE));

    $display("pin to pin with credit and partial waiting: reduce_out %0d beats, worst %0d cycles; return_out %0d beats, worst %0d cycles",
             bound_beats[0], worst_latency[0], bound_beats[1], worst_latency[1]);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
