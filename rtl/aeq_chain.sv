// Chain interface. Tile results are packed into 120-bit beats in the local
// partial buffer. The reduce stage adds each of them to the matching beat from
// upstream and sends the sum on, or, at the tail, turns it onto the return side.
// Totals from downstream are forwarded upstream and copied to the update from one
// return buffer, whose entries are freed once both have happened.
module aeq_chain
  import aeq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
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
  localparam int DESC_COUNT_W = $clog2(DESCRIPTORS + 1);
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

  always_ff @(posedge clk) begin
    if (reduce_in_valid) begin
      reduce_in_beat_q <= {reduce_in_first, reduce_in_data};
    end
    if (return_in_valid) begin
      return_in_beat_q <= {return_in_first, return_in_data};
    end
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
  logic [DESC_COUNT_W-1:0] descriptor_count;
  logic [LANE_W-1:0]       lane;
  logic                    head_diag;
  logic                    head_first;
  logic                    result_take;
  logic                    message_done;

  assign head_diag = descriptor_diag[descriptor_read_ptr];
  assign head_first = descriptor_first[descriptor_read_ptr];
  assign result_take = !stall && (|result_valid) && descriptor_count != '0;
  assign message_done = head_diag || lane == LANE_W'(LANES - 1);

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
      descriptor_count <= '0;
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
      descriptor_count <= descriptor_count
                          + DESC_COUNT_W'(local_push)
                          - DESC_COUNT_W'(result_take && message_done);
    end
  end

  // result register
  logic                         result_q_valid;
  logic                         result_q_diag;
  logic                         result_q_first;
  logic [USERS*RESULT_W-1:0]    result_q_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_q_valid <= 1'b0;
    end else begin
      result_q_valid <= result_take;
    end
  end

  always_ff @(posedge clk) begin
    if (result_take) begin
      result_q_diag <= head_diag;
      result_q_first <= head_first && (head_diag || lane == '0);
      result_q_data <= result_data;
    end
  end

  // pack results into beats
  // A diagonal cycle keeps only the real parts, six users a beat.
  logic [BEAT_W-1:0] packed_beat [CYCLE_BEATS];
  logic [2:0]        packed_count;

  always_comb begin
    for (int j = 0; j < CYCLE_BEATS; j++) begin
      packed_beat[j][LINK_W-1:0] = result_q_data[j*LINK_W +: LINK_W];
      if (result_q_diag && j < DIAG_CYCLE_BEATS) begin
        for (int i = 0; i < FIELDS; i++) begin
          packed_beat[j][i*SUM_W +: SUM_W] = result_q_data[(j*FIELDS + i)*RESULT_W +: SUM_W];
        end
      end
      packed_beat[j][LINK_W] = result_q_first && j == 0;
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
  localparam int BANKS = CYCLE_BEATS;
  localparam int ROWS = LOCAL_DEPTH / BANKS;
  localparam int BANK_W = $clog2(BANKS);
  localparam int ROW_W = $clog2(ROWS);

  logic [BEAT_W-1:0]        local_bank [BANKS][ROWS];
  logic [LOCAL_PTR_W-1:0]   local_write_ptr;
  logic [LOCAL_PTR_W-1:0]   local_read_ptr;
  logic [LOCAL_PTR_W-1:0]   local_next_read;
  logic [LOCAL_COUNT_W-1:0] local_count;
  logic [BEAT_W-1:0]        local_head;
  logic [BANK_W-1:0]        bank_offset [BANKS];
  logic [LOCAL_PTR_W-1:0]   bank_slot [BANKS];
  logic                     bank_write [BANKS];
  logic [BEAT_W-1:0]        bank_beat [BANKS];
  logic [BANK_W-1:0]        head_bank;
  logic [ROW_W-1:0]         head_row;
  logic                     head_written;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_offset[b] = BANK_W'(b) - local_write_ptr[BANK_W-1:0];
      bank_slot[b] = local_write_ptr + LOCAL_PTR_W'(bank_offset[b]);
      bank_write[b] = result_q_valid && 3'(bank_offset[b]) < packed_count;
      bank_beat[b] = packed_beat[bank_offset[b]];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (bank_write[b]) begin
        local_bank[b][bank_slot[b][LOCAL_PTR_W-1:BANK_W]] <= bank_beat[b];
      end
    end
  end

  // the head register follows the read pointer, taking a beat written in the same cycle
  assign local_next_read = local_read_ptr + LOCAL_PTR_W'(reduce_fire);
  assign head_bank = local_next_read[BANK_W-1:0];
  assign head_row = local_next_read[LOCAL_PTR_W-1:BANK_W];
  assign head_written = bank_write[head_bank] && bank_slot[head_bank] == local_next_read;

  always_ff @(posedge clk) begin
    if (head_written) begin
      local_head <= bank_beat[head_bank];
    end else begin
      local_head <= local_bank[head_bank][head_row];
    end
  end

  // reduce receiver buffer, with its head register as above
  logic [BEAT_W-1:0]  reduce_buffer [LINK_DEPTH];
  logic [PTR_W-1:0]   reduce_write_ptr;
  logic [PTR_W-1:0]   reduce_read_ptr;
  logic [PTR_W-1:0]   reduce_next_read;
  logic [COUNT_W-1:0] reduce_count;
  logic [BEAT_W-1:0]  reduce_head;
  logic               reduce_accept;

  assign reduce_accept = reduce_in_valid_q && reduce_count != FULL;
  assign reduce_next_read = reduce_read_ptr + PTR_W'(reduce_free);

  always_ff @(posedge clk) begin
    if (reduce_accept) begin
      reduce_buffer[reduce_write_ptr] <= reduce_in_beat_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reduce_accept && reduce_write_ptr == reduce_next_read) begin
      reduce_head <= reduce_in_beat_q;
    end else begin
      reduce_head <= reduce_buffer[reduce_next_read];
    end
  end

  // reduce stage
  logic [COUNT_W-1:0] reduce_credits;
  logic [COUNT_W-1:0] return_held;
  logic               reduce_send;
  logic [LINK_W-1:0]  upstream;
  logic [LINK_W-1:0]  sum;

  assign reduce_fire = local_count != '0
                       && (!uses_reduce_in || reduce_count != '0)
                       && (uses_reduce_out ? (reduce_credits != '0 || reduce_credit_q) : return_held != FULL);
  assign reduce_send = reduce_fire && uses_reduce_out;
  assign reduce_free = reduce_fire && uses_reduce_in;
  assign upstream = uses_reduce_in ? reduce_head[LINK_W-1:0] : '0;

  always_comb begin
    for (int i = 0; i < FIELDS; i++) begin
      sum[i*SUM_W +: SUM_W] = local_head[i*SUM_W +: SUM_W] + upstream[i*SUM_W +: SUM_W];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_write_ptr <= '0;
      local_read_ptr <= '0;
      local_count <= '0;
      reduce_write_ptr <= '0;
      reduce_read_ptr <= '0;
      reduce_count <= '0;
      reduce_credits <= '0;
      local_freed <= 1'b0;
      reduce_overflow <= 1'b0;
      reduce_misframe <= 1'b0;
      reduce_out_valid <= 1'b0;
      reduce_out_first <= 1'b0;
      reduce_out_data <= '0;
    end else begin
      if (result_q_valid) begin
        local_write_ptr <= local_write_ptr + LOCAL_PTR_W'(packed_count);
      end
      if (reduce_fire) begin
        local_read_ptr <= local_read_ptr + 1'b1;
      end
      local_count <= local_count
                     + (result_q_valid ? LOCAL_COUNT_W'(packed_count) : '0)
                     - LOCAL_COUNT_W'(reduce_fire);

      if (reduce_accept) begin
        reduce_write_ptr <= reduce_write_ptr + 1'b1;
      end
      if (reduce_free) begin
        reduce_read_ptr <= reduce_read_ptr + 1'b1;
      end
      reduce_count <= reduce_count + COUNT_W'(reduce_accept) - COUNT_W'(reduce_free);

      // credits are counted whatever the role, because a started neighbour
      // can grant them before this node has loaded its role
      reduce_credits <= reduce_credits + COUNT_W'(reduce_credit_q) - COUNT_W'(reduce_send);

      local_freed <= reduce_fire;
      reduce_overflow <= reduce_in_valid_q && reduce_count == FULL;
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
  logic [BEAT_W-1:0]  return_buffer [LINK_DEPTH];
  logic [PTR_W-1:0]   return_write_ptr;
  logic [PTR_W-1:0]   forward_ptr;
  logic [PTR_W-1:0]   update_ptr;
  logic [COUNT_W-1:0] forward_count;
  logic [COUNT_W-1:0] update_count;
  logic [COUNT_W-1:0] return_credits;
  logic               return_from_pins;
  logic               return_from_sum;
  logic               return_push;
  logic [BEAT_W-1:0]  return_write_beat;
  logic               return_credit_avail;
  logic               turn_direct;
  logic               forward_fire;
  logic               forward_any;
  logic               update_load;
  logic               held_free;
  logic               return_free;

  assign return_from_pins = return_in_valid_q && return_held != FULL;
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

  always_ff @(posedge clk) begin
    if (return_push) begin
      return_buffer[return_write_ptr] <= return_write_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_write_ptr <= '0;
      forward_ptr <= '0;
      update_ptr <= '0;
      forward_count <= '0;
      update_count <= '0;
      return_held <= '0;
      return_credits <= '0;
      return_overflow <= 1'b0;
      return_out_valid <= 1'b0;
      return_out_first <= 1'b0;
      return_out_data <= '0;
      total_valid <= 1'b0;
    end else begin
      if (return_push) begin
        return_write_ptr <= return_write_ptr + 1'b1;
      end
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
      return_held <= return_held + COUNT_W'(return_push) - COUNT_W'(held_free);
      return_credits <= return_credits + COUNT_W'(return_credit_q) - COUNT_W'(forward_any);
      return_overflow <= return_in_valid_q && return_held == FULL;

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

  always_ff @(posedge clk) begin
    if (update_load) begin
      {total_first, total_data} <= return_buffer[update_ptr];
    end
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
