// Chain interface. Tile results are packed into 120-bit beats in the local
// partial buffer. The reduce stage adds each of them to the matching beat from
// upstream and sends the sum on, or, at the tail, turns it onto the return side.
// Totals from downstream are forwarded upstream and copied to the update from one
// return buffer, whose entries are freed once both have happened. Registers
// that load only now and then, such as the pin and result registers and the
// link buffers' entries, are clocked through gates that open when they load.
module aeq_chain
  import aeq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      start,
  input  role_t                     cfg_role,

  input  logic                      reduce_in_valid,
  input  logic                      reduce_in_first,
  input  logic [LINK_W-1:0]         reduce_in_data,
  output logic                      reduce_in_credit,
  output logic                      reduce_out_valid,
  output logic                      reduce_out_first,
  output logic [LINK_W-1:0]         reduce_out_data,
  input  logic                      reduce_out_credit,

  input  logic                      return_in_valid,
  input  logic                      return_in_first,
  input  logic [LINK_W-1:0]         return_in_data,
  output logic                      return_in_credit,
  output logic                      return_out_valid,
  output logic                      return_out_first,
  output logic [LINK_W-1:0]         return_out_data,
  input  logic                      return_out_credit,

  input  logic                      stall,
  input  logic [USERS-1:0]          result_valid,
  input  logic [USERS*RESULT_W-1:0] result_data,
  input  logic                      local_push,
  input  logic                      local_kind,
  input  logic                      local_first,
  output logic                      local_freed,

  output logic                      total_valid,
  output logic                      total_first,
  output logic [LINK_W-1:0]         total_data,
  input  logic                      total_ready,

  output logic                      reduce_overflow,
  output logic                      reduce_misframe,
  output logic                      return_overflow,
  output logic                      credits_sent
);

  localparam int BEAT_W = LINK_W + 1;
  localparam int FIELDS = LINK_W / SUM_W;
  localparam int CYCLE_BEATS = USERS * RESULT_W / LINK_W;
  localparam int DIAG_CYCLE_BEATS = USERS * SUM_W / LINK_W;
  localparam int PTR_W = $clog2(LINK_DEPTH);
  localparam int COUNT_W = $clog2(LINK_DEPTH + 1);
  localparam int LOCAL_PTR_W = $clog2(LOCAL_DEPTH);
  localparam int LOCAL_COUNT_W = $clog2(LOCAL_DEPTH + 1);
  localparam int DESCRIPTORS = 4;
  localparam int DESC_PTR_W = $clog2(DESCRIPTORS);
  localparam int LANE_W = LANES > 1 ? $clog2(LANES) : 1;
  localparam logic [COUNT_W-1:0] FULL = COUNT_W'(LINK_DEPTH);

  // role
  // The role is loaded together with the start and decoded into registers,
  // which are ready for the initial credits one cycle after the start.
  logic uses_reduce_in;
  logic uses_reduce_out;
  logic uses_return_in;
  logic uses_return_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uses_reduce_in <= 1'b0;
      uses_reduce_out <= 1'b0;
      uses_return_in <= 1'b0;
      uses_return_out <= 1'b0;
    end else begin
      uses_reduce_in <= cfg_role == ROLE_MIDDLE || cfg_role == ROLE_TAIL;
      uses_reduce_out <= cfg_role == ROLE_HEAD || cfg_role == ROLE_MIDDLE;
      uses_return_in <= cfg_role == ROLE_HEAD || cfg_role == ROLE_MIDDLE;
      uses_return_out <= cfg_role == ROLE_MIDDLE || cfg_role == ROLE_TAIL;
    end
  end

  // pin registers
  logic              reduce_in_valid_q;
  logic [BEAT_W-1:0] reduce_in_beat_q;
  logic              return_in_valid_q;
  logic [BEAT_W-1:0] return_in_beat_q;
  logic              reduce_credit_q;
  logic              return_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduce_in_valid_q <= 1'b0;
      return_in_valid_q <= 1'b0;
      reduce_credit_q <= 1'b0;
      return_credit_q <= 1'b0;
    end else begin
      reduce_in_valid_q <= reduce_in_valid && uses_reduce_in;
      return_in_valid_q <= return_in_valid && uses_return_in;
      reduce_credit_q <= reduce_out_credit;
      return_credit_q <= return_out_credit;
    end
  end

  logic reduce_beat_clk;
  logic return_beat_clk;

  aeq_clock_gate u_gate_reduce_beat (
    .clk         (clk),
    .enable      (reduce_in_valid),
    .test_enable (scan_en),
    .gated_clk   (reduce_beat_clk)
  );

  aeq_clock_gate u_gate_return_beat (
    .clk         (clk),
    .enable      (return_in_valid),
    .test_enable (scan_en),
    .gated_clk   (return_beat_clk)
  );

  always_ff @(posedge reduce_beat_clk) begin
    reduce_in_beat_q <= {reduce_in_first, reduce_in_data};
  end

  always_ff @(posedge return_beat_clk) begin
    return_in_beat_q <= {return_in_first, return_in_data};
  end

  // initial credits
  // They are counted out from the cycle after the start, so the sixteen pulses
  // are on the pins 2 to 17 cycles after it.
  logic               start_seen;
  logic               credit_init;
  logic [COUNT_W-1:0] init_remaining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      credit_init <= 1'b0;
      init_remaining <= '0;
    end else begin
      credit_init <= start && !start_seen;
      if (start) begin
        start_seen <= 1'b1;
      end
      if (credit_init) begin
        init_remaining <= FULL;
      end else if (init_remaining != '0) begin
        init_remaining <= init_remaining - 1'b1;
      end
    end
  end

  assign credits_sent = start_seen && !credit_init && init_remaining == '0;

  // descriptor queue
  logic [DESCRIPTORS-1:0]  descriptor_diag;
  logic [DESCRIPTORS-1:0]  descriptor_first;
  logic [DESC_PTR_W-1:0]   descriptor_write_ptr;
  logic [DESC_PTR_W-1:0]   descriptor_read_ptr;
  logic [DESCRIPTORS-1:0]  descriptor_pending;
  logic [LANE_W-1:0]       lane;
  logic                    head_diag;
  logic                    head_first;
  logic                    result_take;
  logic                    message_done;
  logic [DESCRIPTORS-1:0]  pending_pushed;
  logic [DESCRIPTORS-1:0]  pending_popped;

  assign head_diag = descriptor_diag[descriptor_read_ptr];
  assign head_first = descriptor_first[descriptor_read_ptr];
  assign result_take = !stall && (|result_valid) && descriptor_pending[0];
  assign message_done = head_diag || lane == LANE_W'(LANES - 1);

  // The descriptors waiting are counted as a thermometer code, bit i set
  // while more than i wait. The take comes late from the farthest tile, and
  // with a binary count synthesis put it on the carry chain of the count's
  // adder. Here it only selects between values formed ahead of it.
  assign pending_pushed = local_push ? {descriptor_pending[DESCRIPTORS-2:0], 1'b1} : descriptor_pending;
  assign pending_popped = local_push ? descriptor_pending : {1'b0, descriptor_pending[DESCRIPTORS-1:1]};

  always_ff @(posedge clk) begin
    if (local_push) begin
      descriptor_diag[descriptor_write_ptr] <= local_kind;
      descriptor_first[descriptor_write_ptr] <= local_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_write_ptr <= '0;
      descriptor_read_ptr <= '0;
      descriptor_pending <= '0;
      lane <= '0;
    end else begin
      if (local_push) begin
        descriptor_write_ptr <= descriptor_write_ptr + 1'b1;
      end
      if (result_take && message_done) begin
        descriptor_read_ptr <= descriptor_read_ptr + 1'b1;
        lane <= '0;
      end else if (result_take) begin
        lane <= lane + 1'b1;
      end
      if (result_take && message_done) begin
        descriptor_pending <= pending_popped;
      end else begin
        descriptor_pending <= pending_pushed;
      end
    end
  end

  // result register
  // Results are packed into beats as they are taken, so the local buffer and
  // its head register are fed straight from registers. A diagonal cycle keeps
  // only the real parts, six users a beat.
  logic                      result_q_valid;
  logic                      result_q_diag;
  logic                      result_q_first;
  logic [LINK_W-1:0]         result_q_beat [CYCLE_BEATS];
  logic [LINK_W-1:0]         result_packed [CYCLE_BEATS];
  logic [BEAT_W-1:0]         packed_beat [CYCLE_BEATS];
  logic [2:0]                packed_count;

  always_comb begin
    for (int j = 0; j < CYCLE_BEATS; j++) begin
      result_packed[j] = result_data[j*LINK_W +: LINK_W];
      if (head_diag && j < DIAG_CYCLE_BEATS) begin
        for (int i = 0; i < FIELDS; i++) begin
          result_packed[j][i*SUM_W +: SUM_W] = result_data[(j*FIELDS + i)*RESULT_W +: SUM_W];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_q_valid <= 1'b0;
    end else begin
      result_q_valid <= result_take;
    end
  end

  logic result_clk;

  aeq_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (result_take),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_q_diag <= head_diag;
    result_q_first <= head_first && (head_diag || lane == '0);
    result_q_beat <= result_packed;
  end

  always_comb begin
    for (int j = 0; j < CYCLE_BEATS; j++) begin
      packed_beat[j] = {result_q_first && j == 0, result_q_beat[j]};
    end
    packed_count = result_q_diag ? 3'(DIAG_CYCLE_BEATS) : 3'(CYCLE_BEATS);
  end

  // reduce stage controls, decided further down
  logic reduce_fire;
  logic reduce_free;

  // local partial buffer
  // Four banks, chosen by the low bits of the beat address, take the beats of
  // one result cycle side by side. The oldest beat is kept in a register of
  // its own, which keeps the buffer read off the path through the adders.
  // The row count need not be a power of two, so the row field of each
  // pointer wraps on its own and the bank field carries into it.
  localparam int BANKS = CYCLE_BEATS;
  localparam int ROWS = LOCAL_DEPTH / BANKS;
  localparam int BANK_W = $clog2(BANKS);
  localparam int ROW_W = $clog2(ROWS);

  if (BANKS != LOCAL_BANKS || ROWS * BANKS != LOCAL_DEPTH) begin : g_local_rows
    $error("LOCAL_DEPTH must be whole rows of the local buffer's banks");
  end

  function automatic logic [ROW_W-1:0] row_after(input logic [ROW_W-1:0] row);
    return (row == ROW_W'(ROWS - 1)) ? '0 : row + 1'b1;
  endfunction

  logic [BEAT_W-1:0]        local_bank [BANKS][ROWS];
  logic [LOCAL_PTR_W-1:0]   local_write_ptr;
  logic [LOCAL_PTR_W-1:0]   local_write_next;
  logic [LOCAL_PTR_W-1:0]   local_read_ptr;
  logic [LOCAL_PTR_W-1:0]   local_read_next;
  logic [LOCAL_COUNT_W-1:0] local_count;
  logic [LOCAL_COUNT_W-1:0] local_count_next;
  logic                     local_waiting;
  logic [BEAT_W-1:0]        local_head;
  logic [ROW_W-1:0]         write_row;
  logic [ROW_W-1:0]         write_row_after;
  logic [BANK_W-1:0]        write_bank;
  logic [BANK_W:0]          write_bank_sum;
  logic [ROW_W-1:0]         read_row;
  logic [ROW_W-1:0]         read_row_after;
  logic [BANK_W-1:0]        read_bank;
  logic                     read_wrap;
  logic [BANKS-1:0]         head_ahead;
  logic [BANK_W-1:0]        bank_offset_next [BANKS];
  logic [ROW_W-1:0]         bank_row [BANKS];
  logic [BEAT_W-1:0]        bank_beat [BANKS];
  logic [BEAT_W-1:0]        bank_oldest_beat [BANKS];
  logic [CYCLE_BEATS-1:0]   beat_select [BANKS];
  logic [2:0]               take_count;
  logic [BANKS-1:0]         bank_fill;
  logic [BANKS-1:0]         bank_lead;
  logic [ROWS-1:0]          bank_head_row [BANKS];
  logic [BANKS-1:0]         head_select;
  logic [BEAT_W-1:0]        local_stay;
  logic [BEAT_W-1:0]        local_advance;

  assign write_row = local_write_ptr[LOCAL_PTR_W-1:BANK_W];
  assign write_bank = local_write_ptr[BANK_W-1:0];
  assign write_row_after = row_after(write_row);
  assign read_row = local_read_ptr[LOCAL_PTR_W-1:BANK_W];
  assign read_bank = local_read_ptr[BANK_W-1:0];
  assign read_row_after = row_after(read_row);

  // A bank behind the write pointer's bank takes its beat in the next row.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_offset_next[b] = BANK_W'(b) - local_write_next[BANK_W-1:0];
      bank_row[b] = (BANK_W'(b) < write_bank) ? write_row_after : write_row;
      bank_beat[b] = '0;
      for (int j = 0; j < CYCLE_BEATS; j++) begin
        bank_beat[b] = bank_beat[b] | ({BEAT_W{beat_select[b][j]}} & packed_beat[j]);
      end
    end
  end

  // Each bank's rows take their clock through a gate on the bank's fill
  // flag, a register. The rows keep their row selects as hold multiplexers,
  // because a row's enable picks the write row or the next and compares it,
  // which leaves too little of the cycle for a gate of its own.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic bank_clk;

    aeq_clock_gate u_gate_bank (
      .clk         (clk),
      .enable      (bank_fill[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    for (genvar row = 0; row < ROWS; row++) begin : g_row
      logic [BEAT_W-1:0] stored;

      always_ff @(posedge bank_clk) begin
        if (bank_row[b] == ROW_W'(row)) begin
          stored <= bank_beat[b];
        end
      end

      assign local_bank[b][row] = stored;
    end
  end

  // head register
  // The next head is the oldest beat or the one after it, and these lie in
  // neighbouring banks. Each bank offers its own oldest beat, and reduce_fire
  // only picks between two of them at the end. A beat written in the same
  // cycle is the oldest of its bank when fewer than four beats lie ahead of
  // its slot (bank_lead). The selects, rows and write flags are registers,
  // set from the pointers of the next cycle.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (bank_lead[b]) begin
        bank_oldest_beat[b] = bank_beat[b];
      end else begin
        bank_oldest_beat[b] = '0;
        for (int r = 0; r < ROWS; r++) begin
          bank_oldest_beat[b] = bank_oldest_beat[b] | ({BEAT_W{bank_head_row[b][r]}} & local_bank[b][r]);
        end
      end
    end
    local_stay = '0;
    local_advance = '0;
    for (int b = 0; b < BANKS; b++) begin
      local_stay = local_stay | ({BEAT_W{head_select[b]}} & bank_oldest_beat[b]);
      local_advance = local_advance | ({BEAT_W{head_select[b]}} & bank_oldest_beat[(b + 1) % BANKS]);
    end
  end

  always_ff @(posedge clk) begin
    if (reduce_fire) begin
      local_head <= local_advance;
    end else begin
      local_head <= local_stay;
    end
  end

  assign take_count = head_diag ? 3'(DIAG_CYCLE_BEATS) : 3'(CYCLE_BEATS);
  assign write_bank_sum = {1'b0, write_bank} + (result_q_valid ? (BANK_W + 1)'(packed_count) : '0);
  assign local_write_next = {write_bank_sum[BANK_W] ? write_row_after : write_row, write_bank_sum[BANK_W-1:0]};
  assign read_wrap = reduce_fire && read_bank == BANK_W'(BANKS - 1);
  assign local_read_next = {read_wrap ? read_row_after : read_row, read_bank + BANK_W'(reduce_fire)};

  // The oldest beat of a bank lies in the read row or the next. Both rows
  // come from registers, and reduce_fire only picks between them.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      head_ahead[b] = read_wrap || BANK_W'(b) < local_read_next[BANK_W-1:0];
    end
  end
  assign local_count_next = local_count
                            + (result_q_valid ? LOCAL_COUNT_W'(packed_count) : '0)
                            - LOCAL_COUNT_W'(reduce_fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_write_ptr <= '0;
      local_read_ptr <= '0;
      local_count <= '0;
      local_waiting <= 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        beat_select[b] <= CYCLE_BEATS'(1) << b;
        bank_head_row[b] <= ROWS'(1);
      end
      bank_fill <= '0;
      bank_lead <= '0;
      head_select <= BANKS'(1);
    end else begin
      local_write_ptr <= local_write_next;
      local_read_ptr <= local_read_next;
      local_count <= local_count_next;
      local_waiting <= local_count_next != '0;
      for (int b = 0; b < BANKS; b++) begin
        beat_select[b] <= CYCLE_BEATS'(1) << bank_offset_next[b];
        bank_fill[b] <= result_take && 3'(bank_offset_next[b]) < take_count;
        bank_lead[b] <= result_take && 3'(bank_offset_next[b]) < take_count
                        && local_count_next + LOCAL_COUNT_W'(bank_offset_next[b]) < LOCAL_COUNT_W'(BANKS);
        bank_head_row[b] <= ROWS'(1) << (head_ahead[b] ? read_row_after : read_row);
      end
      head_select <= BANKS'(1) << local_read_next[BANK_W-1:0];
    end
  end

  // reduce receiver buffer
  // Each entry is written under a one-hot slot register that already holds
  // the room check, so the enable of each entry's clock gate is one gate
  // from the input register. The head register reads two candidates
  // from the even and odd entries, as the local buffer does.
  logic [BEAT_W-1:0]      reduce_buffer [LINK_DEPTH];
  logic [PTR_W-1:0]       reduce_write_ptr;
  logic [PTR_W-1:0]       reduce_write_next;
  logic [LINK_DEPTH-1:0]  reduce_write_slot;
  logic [PTR_W-1:0]       reduce_read_ptr;
  logic [COUNT_W-1:0]     reduce_count;
  logic [COUNT_W-1:0]     reduce_count_next;
  logic                   reduce_room;
  logic                   reduce_waiting;
  logic [BEAT_W-1:0]      reduce_head;
  logic                   reduce_accept;
  logic [PTR_W-1:0]       reduce_oldest [2];
  logic [BEAT_W-1:0]      reduce_oldest_beat [2];
  logic [BEAT_W-1:0]      reduce_stay;
  logic [BEAT_W-1:0]      reduce_advance;

  assign reduce_accept = reduce_in_valid_q && reduce_room;
  assign reduce_write_next = reduce_write_ptr + PTR_W'(reduce_accept);
  assign reduce_count_next = reduce_count + COUNT_W'(reduce_accept) - COUNT_W'(reduce_free);

  for (genvar i = 0; i < LINK_DEPTH; i++) begin : g_reduce_entry
    logic              entry_clk;
    logic [BEAT_W-1:0] entry_q;

    aeq_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (reduce_in_valid_q && reduce_write_slot[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= reduce_in_beat_q;
    end

    assign reduce_buffer[i] = entry_q;
  end

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      reduce_oldest[e][0] = e[0];
      reduce_oldest[e][PTR_W-1:1] = reduce_read_ptr[PTR_W-1:1] + (PTR_W-1)'(e[0] < reduce_read_ptr[0]);
      if (reduce_accept && reduce_write_ptr == reduce_oldest[e]) begin
        reduce_oldest_beat[e] = reduce_in_beat_q;
      end else begin
        reduce_oldest_beat[e] = reduce_buffer[reduce_oldest[e]];
      end
    end
  end

  assign reduce_stay = reduce_oldest_beat[reduce_read_ptr[0]];
  assign reduce_advance = reduce_oldest_beat[!reduce_read_ptr[0]];

  always_ff @(posedge clk) begin
    if (reduce_free) begin
      reduce_head <= reduce_advance;
    end else begin
      reduce_head <= reduce_stay;
    end
  end

  // reduce stage
  // The levels that decide a reduce are kept as flags beside their counters,
  // so reduce_fire is a single gate or two from registers.
  logic [COUNT_W-1:0]       reduce_credits;
  logic [COUNT_W-1:0]       reduce_credits_next;
  logic                     reduce_credit_held;
  logic [COUNT_W-1:0]       return_held;
  logic                     return_room;
  logic                     reduce_send;
  logic [LINK_W-1:0]        upstream;
  logic [LINK_W-1:0]        sum;

  assign reduce_fire = local_waiting
                       && (!uses_reduce_in || reduce_waiting)
                       && (uses_reduce_out ? (reduce_credit_held || reduce_credit_q) : return_room);
  assign reduce_send = reduce_fire && uses_reduce_out;
  assign reduce_free = reduce_fire && uses_reduce_in;
  assign upstream = uses_reduce_in ? reduce_head[LINK_W-1:0] : '0;

  always_comb begin
    for (int i = 0; i < FIELDS; i++) begin
      sum[i*SUM_W +: SUM_W] = local_head[i*SUM_W +: SUM_W] + upstream[i*SUM_W +: SUM_W];
    end
  end

  // credits are counted whatever the role, because a started neighbour can
  // grant them before this node has loaded its role
  assign reduce_credits_next = reduce_credits + COUNT_W'(reduce_credit_q) - COUNT_W'(reduce_send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduce_write_ptr <= '0;
      reduce_write_slot <= LINK_DEPTH'(1);
      reduce_read_ptr <= '0;
      reduce_count <= '0;
      reduce_room <= 1'b1;
      reduce_waiting <= 1'b0;
      reduce_credits <= '0;
      reduce_credit_held <= 1'b0;
      local_freed <= 1'b0;
      reduce_overflow <= 1'b0;
      reduce_misframe <= 1'b0;
      reduce_out_valid <= 1'b0;
      reduce_out_first <= 1'b0;
      reduce_out_data <= '0;
    end else begin
      reduce_write_ptr <= reduce_write_next;
      for (int i = 0; i < LINK_DEPTH; i++) begin
        reduce_write_slot[i] <= reduce_write_next == PTR_W'(i) && reduce_count_next != FULL;
      end
      if (reduce_free) begin
        reduce_read_ptr <= reduce_read_ptr + 1'b1;
      end
      reduce_count <= reduce_count_next;
      reduce_room <= reduce_count_next != FULL;
      reduce_waiting <= reduce_count_next != '0;

      reduce_credits <= reduce_credits_next;
      reduce_credit_held <= reduce_credits_next != '0;

      local_freed <= reduce_fire;
      reduce_overflow <= reduce_in_valid_q && !reduce_room;
      reduce_misframe <= reduce_free && reduce_head[LINK_W] != local_head[LINK_W];

      reduce_out_valid <= reduce_send;
      reduce_out_first <= reduce_send && local_head[LINK_W];
      reduce_out_data <= reduce_send ? sum : '0;
    end
  end

  // return buffer
  // Head and middle fill it from return_in, tail and single from the reduce
  // stage. Forwarding and the update each have their own read pointer. A tail
  // total with nothing older left to forward goes straight to return_out as it
  // enters the buffer, so the turn takes no longer than a pass-through.
  logic [BEAT_W-1:0]     return_buffer [LINK_DEPTH];
  logic [LINK_DEPTH-1:0] return_write_slot;
  logic [COUNT_W-1:0]    return_held_next;
  logic [PTR_W-1:0]      forward_ptr;
  logic [PTR_W-1:0]      update_ptr;
  logic [COUNT_W-1:0]    forward_count;
  logic [COUNT_W-1:0]    update_count;
  logic [COUNT_W-1:0]    return_credits;
  logic                  return_from_pins;
  logic                  return_from_sum;
  logic                  return_push;
  logic [BEAT_W-1:0]     return_write_beat;
  logic                  return_credit_avail;
  logic                  turn_direct;
  logic                  forward_fire;
  logic                  forward_any;
  logic                  update_load;
  logic                  held_free;
  logic                  return_free;

  assign return_from_pins = return_in_valid_q && return_room;
  assign return_from_sum = reduce_fire && !uses_reduce_out;
  assign return_push = return_from_pins || return_from_sum;
  assign return_write_beat = return_from_sum ? {local_head[LINK_W], sum} : return_in_beat_q;
  assign return_credit_avail = return_credits != '0 || return_credit_q;
  assign turn_direct = return_from_sum && uses_return_out && forward_count == '0 && return_credit_avail;
  assign forward_fire = uses_return_out && forward_count != '0 && return_credit_avail;
  assign forward_any = forward_fire || turn_direct;
  assign update_load = update_count != '0 && (!total_valid || total_ready);

  // an entry leaves when the pointer that lags behind passes it
  always_comb begin
    if (!uses_return_out) begin
      held_free = update_load;
    end else if (forward_count > update_count) begin
      held_free = forward_fire;
    end else if (update_count > forward_count) begin
      held_free = update_load;
    end else begin
      held_free = forward_fire && update_load;
    end
  end

  assign return_free = held_free && uses_return_in;
  assign return_held_next = return_held + COUNT_W'(return_push) - COUNT_W'(held_free);

  // one-hot write slot, as in the reduce buffer
  for (genvar i = 0; i < LINK_DEPTH; i++) begin : g_return_entry
    logic              entry_clk;
    logic [BEAT_W-1:0] entry_q;

    aeq_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (return_push && return_write_slot[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= return_write_beat;
    end

    assign return_buffer[i] = entry_q;
  end

  // write slot
  logic return_slot_clk;

  aeq_clock_gate u_gate_return_slot (
    .clk         (clk),
    .enable      (return_push || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (return_slot_clk)
  );

  always_ff @(posedge return_slot_clk) begin
    if (!rst_n) begin
      return_write_slot <= LINK_DEPTH'(1);
    end else begin
      return_write_slot <= {return_write_slot[LINK_DEPTH-2:0], return_write_slot[LINK_DEPTH-1]};
    end
  end

  // pointers, counts and pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_ptr <= '0;
      update_ptr <= '0;
      forward_count <= '0;
      update_count <= '0;
      return_held <= '0;
      return_room <= 1'b1;
      return_credits <= '0;
      return_overflow <= 1'b0;
      return_out_valid <= 1'b0;
      return_out_first <= 1'b0;
      return_out_data <= '0;
      total_valid <= 1'b0;
    end else begin
      if (forward_any) begin
        forward_ptr <= forward_ptr + 1'b1;
      end
      if (update_load) begin
        update_ptr <= update_ptr + 1'b1;
      end
      forward_count <= forward_count
                       + COUNT_W'(return_push && uses_return_out && !turn_direct)
                       - COUNT_W'(forward_fire);
      update_count <= update_count + COUNT_W'(return_push) - COUNT_W'(update_load);
      return_held <= return_held_next;
      return_room <= return_held_next != FULL;
      return_credits <= return_credits + COUNT_W'(return_credit_q) - COUNT_W'(forward_any);
      return_overflow <= return_in_valid_q && !return_room;

      return_out_valid <= forward_any;
      if (turn_direct) begin
        {return_out_first, return_out_data} <= return_write_beat;
      end else if (forward_fire) begin
        {return_out_first, return_out_data} <= return_buffer[forward_ptr];
      end else begin
        return_out_first <= 1'b0;
        return_out_data <= '0;
      end

      total_valid <= update_load || (total_valid && !total_ready);
    end
  end

  logic total_clk;

  aeq_clock_gate u_gate_total (
    .clk         (clk),
    .enable      (update_load),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    {total_first, total_data} <= return_buffer[update_ptr];
  end

  // credits owed upstream
  // A freed entry is owed until the pin is free of earlier pulses, so initial
  // and returned credits never share a cycle.
  logic [COUNT_W-1:0] reduce_owed;
  logic [COUNT_W-1:0] return_owed;
  logic               reduce_init;
  logic               return_init;
  logic               reduce_pulse;
  logic               return_pulse;

  assign reduce_init = credit_init && uses_reduce_in;
  assign return_init = credit_init && uses_return_in;
  assign reduce_pulse = reduce_owed != '0 || reduce_free || reduce_init;
  assign return_pulse = return_owed != '0 || return_free || return_init;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduce_owed <= '0;
      return_owed <= '0;
      reduce_in_credit <= 1'b0;
      return_in_credit <= 1'b0;
    end else begin
      reduce_owed <= reduce_owed
                     + COUNT_W'(reduce_free)
                     + (reduce_init ? FULL : '0)
                     - COUNT_W'(reduce_pulse);
      return_owed <= return_owed
                     + COUNT_W'(return_free)
                     + (return_init ? FULL : '0)
                     - COUNT_W'(return_pulse);
      reduce_in_credit <= reduce_pulse;
      return_in_credit <= return_pulse;
    end
  end

endmodule
