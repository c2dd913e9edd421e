// Iterate update: turns the totals on the return link into reciprocals,
// iterates and symbols. Every return message is paired with the descriptor
// that the sequencer pushed for it. While we compute one message, the
// operands of the next (its x(0), x(k) and the bundle's reciprocals) are read
// into the other of two operand slots, so the beats of a message can go
// through at one a cycle. Results are packed into memory words and written
// back through the update's memory ports, or, for x(3), queued on the symbol
// stream.
module aeq_update
  import aeq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                desc_push,
  input  descriptor_t         desc,

  input  logic                total_valid,
  input  logic                total_first,
  input  logic [LINK_W-1:0]   total_data,
  output logic                total_ready,

  output logic [2:0]          xk_done,
  output logic                symbol_freed,
  output logic                symbol_sent,

  output logic                upd_mf_en,
  output logic                upd_mf_we,
  output logic [7:0]          upd_mf_addr,
  output logic [127:0]        upd_mf_wdata,
  input  logic                upd_mf_grant,
  input  logic [127:0]        mf_rdata,

  output logic                upd_it_en,
  output logic                upd_it_we,
  output logic [7:0]          upd_it_addr,
  output logic [127:0]        upd_it_wdata,
  input  logic                upd_it_grant,
  input  logic [127:0]        it_rdata,

  output logic                symbol_valid,
  input  logic                symbol_ready,
  output logic                symbol_last,
  output logic [STREAM_W-1:0] symbol_data,

  output logic                return_misframe
);

  localparam int DESC_DEPTH = 32;
  localparam int DESC_INDEX_W = $clog2(DESC_DEPTH);
  localparam int DESC_PTR_W = DESC_INDEX_W + 1;
  localparam int LANE_W = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int WORDS = 3 * LANES;
  localparam int READS = 2 + 2 * WORDS;
  localparam int READ_W = $clog2(READS + 1);
  localparam int RETURN_INDEX_W = $clog2(MESSAGE_BEATS);
  localparam int RETURN_COUNT_W = $clog2(MESSAGE_BEATS + 1);
  localparam int WRITE_DEPTH = 6;
  localparam int WRITE_INDEX_W = $clog2(WRITE_DEPTH);
  localparam int WRITE_COUNT_W = $clog2(WRITE_DEPTH + 1);
  localparam int ARITH_STAGES = 4;
  localparam int SLOT_OPERAND_W = 34;
  localparam int RECIP_FIELD_W = RECIP_W + RECIP_EXP_W;
  localparam int BEAT_USERS = 3;

  typedef struct packed {
    logic       last;
    logic [4:0] bundle;
    logic [3:0] group;
    logic [2:0] kind;
  } message_t;

  typedef struct packed {
    logic         to_iterate;
    logic [2:0]   done;
    logic [7:0]   addr;
    logic [127:0] data;
  } write_entry_t;

  typedef struct packed {
    logic [1:0]        kind;
    logic [3:0]        group;
    logic [LANE_W-1:0] lane;
    logic [1:0]        beat;
    logic              message_end;
    logic              burst_last;
  } beat_tag_t;

  // reads a message needs from each memory
  function automatic logic [READ_W-1:0] iterate_reads(input logic [2:0] kind);
    case (kind)
      MSG_MF, MSG_GX0: iterate_reads = READ_W'(2);
      MSG_GX1, MSG_GX2: iterate_reads = READ_W'(2 + WORDS);
      default: iterate_reads = '0;
    endcase
  endfunction

  function automatic logic [READ_W-1:0] filter_reads(input logic [2:0] kind);
    case (kind)
      MSG_GX0, MSG_GX1, MSG_GX2: filter_reads = READ_W'(WORDS);
      default: filter_reads = '0;
    endcase
  endfunction

  function automatic logic [7:0] vector_address(input int base, input logic [3:0] group, input int index);
    return 8'(base + 3 * LANES * int'(group) + index);
  endfunction

  function automatic logic [SLOT_OPERAND_W-1:0] widen(input logic [31:0] value, input logic double);
    logic [16:0] real_part;
    logic [16:0] imag_part;
    real_part = {value[15], value[15:0]};
    imag_part = {value[31], value[31:16]};
    if (double) begin
      real_part = {value[15:0], 1'b0};
      imag_part = {value[31:16], 1'b0};
    end
    return {imag_part, real_part};
  endfunction

  // descriptor queue
  descriptor_t           desc_mem [DESC_DEPTH];
  logic [DESC_PTR_W-1:0] desc_write_ptr;
  logic [DESC_PTR_W-1:0] intake_ptr;
  logic [DESC_PTR_W-1:0] fetch_ptr;
  logic [DESC_PTR_W-1:0] compute_ptr;

  always_ff @(posedge clk) begin
    if (desc_push) begin
      desc_mem[desc_write_ptr[DESC_INDEX_W-1:0]] <= desc;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_write_ptr <= '0;
    end else if (desc_push) begin
      desc_write_ptr <= desc_write_ptr + 1'b1;
    end
  end

  // intake and framing check
  logic [2:0]                 intake_kind;
  logic                       intake_first_set;
  logic                       intake_diag;
  logic                       intake_end;
  logic                       intake_first;
  logic                       intake_take;
  logic [LANE_W-1:0]          intake_lane;
  logic [1:0]                 intake_beat;
  logic [LINK_W-1:0]          return_mem [MESSAGE_BEATS];
  logic [RETURN_INDEX_W-1:0]  return_write_index;
  logic [RETURN_INDEX_W-1:0]  return_read_index;
  logic [RETURN_COUNT_W-1:0]  return_count;
  logic [LINK_W-1:0]          return_head;
  logic                       return_pop;

  assign intake_kind = desc_mem[intake_ptr[DESC_INDEX_W-1:0]].kind;
  assign intake_first_set = desc_mem[intake_ptr[DESC_INDEX_W-1:0]].first;
  assign intake_diag = intake_kind == MSG_DIAG;
  assign intake_end = intake_diag ? intake_beat == 2'd1
                                  : intake_beat == 2'd3 && intake_lane == LANE_W'(LANES - 1);
  assign intake_first = intake_beat == 2'd0 && intake_lane == '0
                        && intake_kind == MSG_MF && intake_first_set;
  assign total_ready = intake_ptr != desc_write_ptr && return_count != RETURN_COUNT_W'(MESSAGE_BEATS);
  assign intake_take = total_valid && total_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_ptr <= '0;
      intake_lane <= '0;
      intake_beat <= '0;
      return_misframe <= 1'b0;
    end else begin
      return_misframe <= intake_take && total_first != intake_first;
      if (intake_take) begin
        if (intake_end) begin
          intake_ptr <= intake_ptr + 1'b1;
          intake_lane <= '0;
          intake_beat <= '0;
        end else if (intake_beat == 2'd3) begin
          intake_lane <= intake_lane + 1'b1;
          intake_beat <= '0;
        end else begin
          intake_beat <= intake_beat + 1'b1;
        end
      end
    end
  end

  // return buffer
  always_ff @(posedge clk) begin
    if (intake_take) begin
      return_mem[return_write_index] <= total_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_write_index <= '0;
      return_read_index <= '0;
      return_count <= '0;
    end else begin
      if (intake_take) begin
        return_write_index <= (return_write_index == RETURN_INDEX_W'(MESSAGE_BEATS - 1))
                              ? '0 : return_write_index + 1'b1;
      end
      if (return_pop) begin
        return_read_index <= (return_read_index == RETURN_INDEX_W'(MESSAGE_BEATS - 1))
                             ? '0 : return_read_index + 1'b1;
      end
      return_count <= return_count + RETURN_COUNT_W'(intake_take) - RETURN_COUNT_W'(return_pop);
    end
  end

  always_comb begin
    return_head = '0;
    for (int entry = 0; entry < MESSAGE_BEATS; entry++) begin
      if (return_read_index == RETURN_INDEX_W'(entry)) begin
        return_head = return_mem[entry];
      end
    end
  end

  // operand slots
  // Message n uses slot n mod 2. A slot is allocated when the fetch starts
  // the message and freed when its last beat enters the arithmetic.
  message_t                  slot_message [2];
  logic [1:0]                slot_busy;
  logic [1:0]                slot_loaded;
  logic [READ_W-1:0]         slot_landed [2];
  logic [READ_W-1:0]         slot_reads [2];
  logic [1:0]                slot_bank;
  logic [SLOT_OPERAND_W-1:0] operand_sum [2][LANES][USERS];

  // reciprocal banks
  // Each bank holds the reciprocals of one bundle, so consecutive messages
  // of a bundle read them only once. A diagonal message clears the tags
  // because it rewrites the reciprocals of its bundle.
  logic [1:0]                bank_valid;
  logic [4:0]                bank_bundle [2];
  logic [RECIP_FIELD_W-1:0]  bank_recip [2][USERS];
  logic [1:0]                bank_match;
  logic                      fetch_hit;
  logic                      fetch_new_bank;

  // fetch
  message_t               fetch_next;
  logic                   fetch_allocate;
  logic                   fetch_busy;
  logic [2:0]             fetch_kind;
  logic [3:0]             fetch_group;
  logic [4:0]             fetch_bundle;
  logic                   fetch_slot;
  logic                   fetch_bank;
  logic [READ_W-1:0]      fetch_iterate_index;
  logic [READ_W-1:0]      fetch_filter_index;
  logic [READ_W-1:0]      fetch_filter_granted;
  logic [READ_W-1:0]      fetch_iterate_total;
  logic [READ_W-1:0]      fetch_filter_total;
  logic [READ_W-1:0]      iterate_vector_index;
  logic                   iterate_read_pending;
  logic                   filter_read_pending;
  logic [MAX_BUNDLES-1:0] recip_ready;
  logic                   fetch_recip_ready;

  assign fetch_next.last = desc_mem[fetch_ptr[DESC_INDEX_W-1:0]].last;
  assign fetch_next.bundle = desc_mem[fetch_ptr[DESC_INDEX_W-1:0]].bundle;
  assign fetch_next.group = desc_mem[fetch_ptr[DESC_INDEX_W-1:0]].slot;
  assign fetch_next.kind = desc_mem[fetch_ptr[DESC_INDEX_W-1:0]].kind;
  assign fetch_allocate = !fetch_busy && fetch_ptr != desc_write_ptr && !slot_busy[fetch_ptr[0]]
                          && (fetch_next.kind == MSG_DIAG || fetch_recip_ready);

  // Indices past the end of these arrays never occur, and the selects are
  // written out so that they are defined for every index.
  always_comb begin
    fetch_recip_ready = 1'b0;
    for (int bundle = 0; bundle < MAX_BUNDLES; bundle++) begin
      if (fetch_next.bundle == 5'(bundle)) begin
        fetch_recip_ready = recip_ready[bundle];
      end
    end
  end
  assign fetch_iterate_total = iterate_reads(fetch_kind);

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_match[bank] = bank_valid[bank] && bank_bundle[bank] == fetch_next.bundle;
    end
  end

  assign fetch_hit = |bank_match && fetch_next.kind != MSG_DIAG;
  assign fetch_new_bank = fetch_hit ? bank_match[1] : !slot_bank[!fetch_ptr[0]];
  assign fetch_filter_total = filter_reads(fetch_kind);

  // An x(k) word is read only after the x(0) word of the same place has been
  // granted. It then lands in a later cycle and can be added in place.
  assign iterate_read_pending = fetch_busy && fetch_iterate_index != fetch_iterate_total
                                && (fetch_iterate_index < READ_W'(2)
                                    || fetch_iterate_index - READ_W'(2) < fetch_filter_granted);
  assign filter_read_pending = fetch_busy && fetch_filter_index != fetch_filter_total;
  assign iterate_vector_index = fetch_iterate_index - READ_W'(2);

  // memory ports
  write_entry_t               write_mem [WRITE_DEPTH];
  logic [WRITE_INDEX_W-1:0]   write_read_index;
  logic [WRITE_INDEX_W-1:0]   write_write_index;
  logic [WRITE_COUNT_W-1:0]   write_count;
  logic [WRITE_COUNT_W-1:0]   write_reserved;
  write_entry_t               write_head;
  logic                       write_head_valid;
  logic                       write_push;
  write_entry_t               write_entry;
  logic                       write_pop;

  logic                       filter_free;
  logic                       filter_load_write;
  logic                       filter_load_read;
  logic                       filter_granted;
  logic                       filter_request_done;
  logic                       filter_request_slot;
  logic [LANE_W-1:0]          filter_request_lane;
  logic [1:0]                 filter_request_word;
  logic                       filter_request_double;

  logic                       iterate_free;
  logic                       iterate_load_write;
  logic                       iterate_load_recip;
  logic                       iterate_load_read;
  logic                       iterate_granted;
  logic [2:1]                 iterate_request_done;
  logic                       iterate_request_recip_last;
  logic [4:0]                 iterate_request_bundle;
  logic                       iterate_request_slot;
  logic                       iterate_request_bank;
  logic                       iterate_request_recip;
  logic                       iterate_request_half;
  logic [LANE_W-1:0]          iterate_request_lane;
  logic [1:0]                 iterate_request_word;

  logic                       recip_word_valid;
  logic [7:0]                 recip_word_addr;
  logic [127:0]               recip_word_data;
  logic                       recip_word_last;
  logic [4:0]                 recip_word_bundle;

  always_comb begin
    write_head = '0;
    for (int entry = 0; entry < WRITE_DEPTH; entry++) begin
      if (write_read_index == WRITE_INDEX_W'(entry)) begin
        write_head = write_mem[entry];
      end
    end
  end
  assign write_head_valid = write_count != '0;

  assign filter_free = !upd_mf_en || upd_mf_grant;
  assign filter_load_write = filter_free && write_head_valid && !write_head.to_iterate;
  assign filter_load_read = filter_free && !filter_load_write && filter_read_pending;
  assign filter_granted = upd_mf_en && upd_mf_grant;

  assign iterate_free = !upd_it_en || upd_it_grant;
  assign iterate_load_write = iterate_free && write_head_valid && write_head.to_iterate;
  assign iterate_load_recip = iterate_free && !iterate_load_write && recip_word_valid;
  assign iterate_load_read = iterate_free && !iterate_load_write && !iterate_load_recip
                             && iterate_read_pending;
  assign iterate_granted = upd_it_en && upd_it_grant;

  assign write_pop = filter_load_write || iterate_load_write;

  // fetch sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_ptr <= '0;
      fetch_busy <= 1'b0;
    end else if (fetch_allocate) begin
      fetch_ptr <= fetch_ptr + 1'b1;
      fetch_busy <= fetch_next.kind != MSG_DIAG;
    end else if (fetch_busy && fetch_iterate_index == fetch_iterate_total
                 && fetch_filter_index == fetch_filter_total) begin
      fetch_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_allocate) begin
      fetch_kind <= fetch_next.kind;
      fetch_group <= fetch_next.group;
      fetch_bundle <= fetch_next.bundle;
      fetch_slot <= fetch_ptr[0];
      fetch_bank <= fetch_new_bank;
      fetch_iterate_index <= fetch_hit ? READ_W'(2) : '0;
      fetch_filter_index <= '0;
      fetch_filter_granted <= '0;
    end else begin
      if (iterate_load_read) begin
        fetch_iterate_index <= fetch_iterate_index + 1'b1;
      end
      if (filter_load_read) begin
        fetch_filter_index <= fetch_filter_index + 1'b1;
      end
      if (filter_granted && !upd_mf_we && filter_request_slot == fetch_slot) begin
        fetch_filter_granted <= fetch_filter_granted + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= '0;
      slot_bank <= '0;
    end else if (fetch_allocate) begin
      if (fetch_next.kind == MSG_DIAG) begin
        bank_valid <= '0;
      end else begin
        slot_bank[fetch_ptr[0]] <= fetch_new_bank;
        if (!fetch_hit) begin
          bank_valid[fetch_new_bank] <= 1'b1;
          bank_bundle[fetch_new_bank] <= fetch_next.bundle;
        end
      end
    end
  end

  // matched-filter memory request
  // The sequencer drives the macro pins from these while it grants the
  // update, even without a request, so the command is reset as well.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_mf_en <= 1'b0;
      upd_mf_we <= 1'b0;
      upd_mf_addr <= '0;
    end else begin
      if (filter_free) begin
        upd_mf_en <= filter_load_write || filter_load_read;
      end
      if (filter_load_write) begin
        upd_mf_we <= 1'b1;
        upd_mf_addr <= write_head.addr;
      end else if (filter_load_read) begin
        upd_mf_we <= 1'b0;
        upd_mf_addr <= vector_address(MF_X0_BASE, fetch_group, int'(fetch_filter_index));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (filter_load_write) begin
      upd_mf_wdata <= write_head.data;
      filter_request_done <= write_head.done[0];
    end else if (filter_load_read) begin
      filter_request_done <= 1'b0;
      filter_request_slot <= fetch_slot;
      filter_request_lane <= LANE_W'(fetch_filter_index / READ_W'(3));
      filter_request_word <= 2'(fetch_filter_index % READ_W'(3));
      filter_request_double <= fetch_kind == MSG_GX0;
    end
  end

  // iterate memory request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_it_en <= 1'b0;
      upd_it_we <= 1'b0;
      upd_it_addr <= '0;
    end else begin
      if (iterate_free) begin
        upd_it_en <= iterate_load_write || iterate_load_recip || iterate_load_read;
      end
      if (iterate_load_write) begin
        upd_it_we <= 1'b1;
        upd_it_addr <= write_head.addr;
      end else if (iterate_load_recip) begin
        upd_it_we <= 1'b1;
        upd_it_addr <= recip_word_addr;
      end else if (iterate_load_read) begin
        upd_it_we <= 1'b0;
        if (fetch_iterate_index < READ_W'(2)) begin
          upd_it_addr <= 8'(ITER_RECIP_BASE + 2 * int'(fetch_bundle) + int'(fetch_iterate_index));
        end else begin
          upd_it_addr <= vector_address(ITER_XK_BASE, fetch_group, int'(iterate_vector_index));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (iterate_load_write) begin
      upd_it_wdata <= write_head.data;
      iterate_request_done <= write_head.done[2:1];
      iterate_request_recip_last <= 1'b0;
    end else if (iterate_load_recip) begin
      upd_it_wdata <= recip_word_data;
      iterate_request_done <= '0;
      iterate_request_recip_last <= recip_word_last;
      iterate_request_bundle <= recip_word_bundle;
    end else if (iterate_load_read) begin
      iterate_request_done <= '0;
      iterate_request_recip_last <= 1'b0;
      iterate_request_slot <= fetch_slot;
      iterate_request_bank <= fetch_bank;
      iterate_request_recip <= fetch_iterate_index < READ_W'(2);
      iterate_request_half <= fetch_iterate_index[0];
      iterate_request_lane <= LANE_W'(iterate_vector_index / READ_W'(3));
      iterate_request_word <= 2'(iterate_vector_index % READ_W'(3));
    end
  end

  // written words and finished bundles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xk_done <= '0;
      recip_ready <= '0;
    end else begin
      xk_done[0] <= filter_granted && upd_mf_we && filter_request_done;
      xk_done[1] <= iterate_granted && upd_it_we && iterate_request_done[1];
      xk_done[2] <= iterate_granted && upd_it_we && iterate_request_done[2];
      for (int bundle = 0; bundle < MAX_BUNDLES; bundle++) begin
        if (iterate_granted && upd_it_we && iterate_request_recip_last
            && iterate_request_bundle == 5'(bundle)) begin
          recip_ready[bundle] <= 1'b1;
        end
      end
      // A new burst starts with the diagonal message of bundle 0, and every
      // vector message before it has already been fetched.
      if (fetch_allocate && fetch_next.kind == MSG_DIAG && fetch_next.bundle == '0) begin
        recip_ready <= '0;
      end
    end
  end

  // read data
  // Read words are registered once before they are placed in a slot to keep
  // the macro's output delay off the slot adders.
  logic                  filter_read_valid;
  logic                  filter_read_slot;
  logic [LANE_W-1:0]     filter_read_lane;
  logic [1:0]            filter_read_word;
  logic                  filter_read_double;
  logic                  filter_capture_valid;
  logic                  filter_capture_slot;
  logic [LANE_W-1:0]     filter_capture_lane;
  logic [1:0]            filter_capture_word;
  logic                  filter_capture_double;
  logic [127:0]          filter_capture_data;

  logic                  iterate_read_valid;
  logic                  iterate_read_slot;
  logic                  iterate_read_bank;
  logic                  iterate_read_recip;
  logic                  iterate_read_half;
  logic [LANE_W-1:0]     iterate_read_lane;
  logic [1:0]            iterate_read_word;
  logic                  iterate_capture_valid;
  logic                  iterate_capture_slot;
  logic                  iterate_capture_bank;
  logic                  iterate_capture_recip;
  logic                  iterate_capture_half;
  logic [LANE_W-1:0]     iterate_capture_lane;
  logic [1:0]            iterate_capture_word;
  logic [127:0]          iterate_capture_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_read_valid <= 1'b0;
      filter_capture_valid <= 1'b0;
      iterate_read_valid <= 1'b0;
      iterate_capture_valid <= 1'b0;
    end else begin
      filter_read_valid <= filter_granted && !upd_mf_we;
      filter_capture_valid <= filter_read_valid;
      iterate_read_valid <= iterate_granted && !upd_it_we;
      iterate_capture_valid <= iterate_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    filter_read_slot <= filter_request_slot;
    filter_read_lane <= filter_request_lane;
    filter_read_word <= filter_request_word;
    filter_read_double <= filter_request_double;
    filter_capture_slot <= filter_read_slot;
    filter_capture_lane <= filter_read_lane;
    filter_capture_word <= filter_read_word;
    filter_capture_double <= filter_read_double;
    iterate_read_slot <= iterate_request_slot;
    iterate_read_bank <= iterate_request_bank;
    iterate_read_recip <= iterate_request_recip;
    iterate_read_half <= iterate_request_half;
    iterate_read_lane <= iterate_request_lane;
    iterate_read_word <= iterate_request_word;
    iterate_capture_slot <= iterate_read_slot;
    iterate_capture_bank <= iterate_read_bank;
    iterate_capture_recip <= iterate_read_recip;
    iterate_capture_half <= iterate_read_half;
    iterate_capture_lane <= iterate_read_lane;
    iterate_capture_word <= iterate_read_word;
  end

  always_ff @(posedge clk) begin
    if (filter_read_valid) begin
      filter_capture_data <= mf_rdata;
    end
    if (iterate_read_valid) begin
      iterate_capture_data <= it_rdata;
    end
  end

  // slot fill
  logic                      iterate_place_recip;
  logic                      iterate_place_vector;
  logic [SLOT_OPERAND_W-1:0] iterate_sum [4];

  assign iterate_place_recip = iterate_capture_valid && iterate_capture_recip;
  assign iterate_place_vector = iterate_capture_valid && !iterate_capture_recip;

  // x(k) is added to the x(0) already in the slot
  for (genvar user = 0; user < 4; user++) begin : g_iterate_sum
    logic [SLOT_OPERAND_W-1:0] held;
    logic [SLOT_OPERAND_W-1:0] word;

    always_comb begin
      held = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int place = 0; place < 3; place++) begin
          if (iterate_capture_lane == LANE_W'(lane) && iterate_capture_word == 2'(place)) begin
            held = operand_sum[iterate_capture_slot][lane][4 * place + user];
          end
        end
      end
    end

    assign word = widen(iterate_capture_data[32*user +: 32], 1'b0);
    assign iterate_sum[user] = {held[33:17] + word[33:17], held[16:0] + word[16:0]};
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int user = 0; user < USERS; user++) begin
          if (filter_capture_valid && filter_capture_slot == 1'(slot)
              && filter_capture_lane == LANE_W'(lane) && filter_capture_word == 2'(user / 4)) begin
            operand_sum[slot][lane][user] <= widen(filter_capture_data[32*(user%4) +: 32],
                                                   filter_capture_double);
          end else if (iterate_place_vector && iterate_capture_slot == 1'(slot)
                       && iterate_capture_lane == LANE_W'(lane) && iterate_capture_word == 2'(user / 4)) begin
            operand_sum[slot][lane][user] <= iterate_sum[user%4];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int user = 0; user < USERS; user++) begin
        if (iterate_place_recip && iterate_capture_bank == 1'(bank)
            && iterate_capture_half == 1'(user / 6)) begin
          bank_recip[bank][user] <= iterate_capture_data[RECIP_FIELD_W*(user%6) +: RECIP_FIELD_W];
        end
      end
    end
  end

  // slot state
  logic compute_end_pop;
  logic compute_slot;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (fetch_allocate && fetch_ptr[0] == 1'(slot)) begin
        slot_message[slot] <= fetch_next;
        slot_reads[slot] <= iterate_reads(fetch_next.kind) + filter_reads(fetch_next.kind)
                            - (fetch_hit ? READ_W'(2) : '0);
      end
    end
  end

  logic [READ_W-1:0] slot_landed_next [2];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_landed_next[slot] = slot_landed[slot]
                               + READ_W'(filter_capture_valid && filter_capture_slot == 1'(slot))
                               + READ_W'(iterate_capture_valid && iterate_capture_slot == 1'(slot));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_loaded <= '0;
      for (int slot = 0; slot < 2; slot++) begin
        slot_landed[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (fetch_allocate && fetch_ptr[0] == 1'(slot)) begin
          slot_busy[slot] <= 1'b1;
          slot_landed[slot] <= '0;
          slot_loaded[slot] <= fetch_next.kind == MSG_DIAG
                               || (fetch_next.kind == MSG_MF && fetch_hit);
        end else begin
          if (compute_end_pop && compute_slot == 1'(slot)) begin
            slot_busy[slot] <= 1'b0;
          end
          slot_landed[slot] <= slot_landed_next[slot];
          slot_loaded[slot] <= slot_landed_next[slot] == slot_reads[slot];
        end
      end
    end
  end

  // compute issue
  message_t           compute_message;
  logic [LANE_W-1:0]  compute_lane;
  logic [1:0]         compute_beat;
  logic               compute_ready;
  logic               compute_diag;
  logic               compute_end;
  logic               compute_needs_word;
  logic               issue_vector;
  logic               issue_diag;
  logic               recip_beat_ready;

  assign compute_slot = compute_ptr[0];
  assign compute_message = slot_message[compute_slot];
  assign compute_ready = slot_busy[compute_slot] && slot_loaded[compute_slot] && return_count != '0;
  assign compute_diag = compute_message.kind == MSG_DIAG;
  assign compute_end = compute_diag ? compute_beat == 2'd1
                                    : compute_beat == 2'd3 && compute_lane == LANE_W'(LANES - 1);
  assign compute_needs_word = compute_beat != 2'd0 && compute_message.kind != MSG_GX2;
  assign issue_vector = compute_ready && !compute_diag
                        && (!compute_needs_word || write_reserved != WRITE_COUNT_W'(WRITE_DEPTH));
  assign issue_diag = compute_ready && compute_diag && recip_beat_ready;
  assign return_pop = issue_vector || issue_diag;
  assign compute_end_pop = return_pop && compute_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compute_ptr <= '0;
      compute_lane <= '0;
      compute_beat <= '0;
    end else if (return_pop) begin
      if (compute_end) begin
        compute_ptr <= compute_ptr + 1'b1;
        compute_lane <= '0;
        compute_beat <= '0;
      end else if (compute_beat == 2'd3) begin
        compute_lane <= compute_lane + 1'b1;
        compute_beat <= '0;
      end else begin
        compute_beat <= compute_beat + 1'b1;
      end
    end
  end

  aeq_update_recip u_recip (
    .clk         (clk),
    .rst_n       (rst_n),
    .beat_push   (issue_diag),
    .beat_ready  (recip_beat_ready),
    .beat_data   (return_head),
    .beat_half   (compute_beat[0]),
    .beat_bundle (compute_message.bundle),
    .word_valid  (recip_word_valid),
    .word_taken  (iterate_load_recip),
    .word_addr   (recip_word_addr),
    .word_data   (recip_word_data),
    .word_last   (recip_word_last),
    .word_bundle (recip_word_bundle)
  );

  // arithmetic
  beat_tag_t                 stage_tag [ARITH_STAGES+1];
  logic [ARITH_STAGES:0]     stage_valid;
  logic [2*SUM_W-1:0]        issue_total [BEAT_USERS];
  logic [RECIP_W-1:0]        issue_mantissa [BEAT_USERS];
  logic [RECIP_EXP_W-1:0]    issue_exponent [BEAT_USERS];
  logic [SLOT_OPERAND_W-1:0]      issue_operand [BEAT_USERS];
  logic                      issue_matched_filter;
  logic [31:0]               result [BEAT_USERS];
  logic [SLOT_OPERAND_W-1:0] compute_operand [BEAT_USERS];

  always_comb begin
    for (int user = 0; user < BEAT_USERS; user++) begin
      compute_operand[user] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (compute_lane == LANE_W'(lane)) begin
          compute_operand[user] = operand_sum[compute_slot][lane][3 * compute_beat + user];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[ARITH_STAGES-1:0], issue_vector};
    end
  end

  always_ff @(posedge clk) begin
    stage_tag[0].kind <= compute_message.kind[1:0];
    stage_tag[0].group <= compute_message.group;
    stage_tag[0].lane <= compute_lane;
    stage_tag[0].beat <= compute_beat;
    stage_tag[0].message_end <= compute_end;
    stage_tag[0].burst_last <= compute_message.last;
    issue_matched_filter <= compute_message.kind == MSG_MF;
    for (int user = 0; user < BEAT_USERS; user++) begin
      issue_total[user] <= return_head[2*SUM_W*user +: 2*SUM_W];
      {issue_exponent[user], issue_mantissa[user]} <= bank_recip[slot_bank[compute_slot]][3 * compute_beat + user];
      issue_operand[user] <= compute_operand[user];
    end
    for (int stage = 1; stage <= ARITH_STAGES; stage++) begin
      stage_tag[stage] <= stage_tag[stage-1];
    end
  end

  for (genvar user = 0; user < BEAT_USERS; user++) begin : g_arith
    aeq_update_arith u_arith (
      .clk            (clk),
      .total          (issue_total[user]),
      .mantissa       (issue_mantissa[user]),
      .exponent       (issue_exponent[user]),
      .operand        (issue_operand[user]),
      .matched_filter (issue_matched_filter),
      .result         (result[user])
    );
  end

  // word packing
  // Beat j carries users 3j to 3j+2 and a word users 4w to 4w+3, so beats 1
  // to 3 each complete one word and the carry holds the users in between.
  beat_tag_t    done_tag;
  logic         done_valid;
  logic [95:0]  carry;
  logic [127:0] packed_word;
  logic         done_vector;

  assign done_tag = stage_tag[ARITH_STAGES];
  assign done_valid = stage_valid[ARITH_STAGES];
  assign done_vector = done_valid && done_tag.kind != 2'(MSG_GX2);

  always_comb begin
    case (done_tag.beat)
      2'd1: packed_word = {result[0], carry[95:0]};
      2'd2: packed_word = {result[1], result[0], carry[63:0]};
      default: packed_word = {result[2], result[1], result[0], carry[31:0]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (done_valid) begin
      case (done_tag.beat)
        2'd0: carry <= {result[2], result[1], result[0]};
        2'd1: carry[63:0] <= {result[2], result[1]};
        2'd2: carry[31:0] <= result[2];
        default: ;
      endcase
    end
  end

  assign write_push = done_vector && done_tag.beat != 2'd0;
  assign write_entry.to_iterate = done_tag.kind != 2'(MSG_MF);
  assign write_entry.done = {done_tag.message_end && done_tag.kind == 2'(MSG_GX1),
                             done_tag.message_end && done_tag.kind == 2'(MSG_GX0),
                             done_tag.message_end && done_tag.kind == 2'(MSG_MF)};
  assign write_entry.addr = vector_address((done_tag.kind == 2'(MSG_MF)) ? MF_X0_BASE : ITER_XK_BASE,
                                           done_tag.group,
                                           3 * int'(done_tag.lane) + int'(done_tag.beat) - 1);
  assign write_entry.data = packed_word;

  // write queue
  // Room is reserved when a beat that completes a word enters the
  // arithmetic, so a result never waits for the queue.
  always_ff @(posedge clk) begin
    if (write_push) begin
      write_mem[write_write_index] <= write_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_write_index <= '0;
      write_read_index <= '0;
      write_count <= '0;
      write_reserved <= '0;
    end else begin
      if (write_push) begin
        write_write_index <= (write_write_index == WRITE_INDEX_W'(WRITE_DEPTH - 1))
                             ? '0 : write_write_index + 1'b1;
      end
      if (write_pop) begin
        write_read_index <= (write_read_index == WRITE_INDEX_W'(WRITE_DEPTH - 1))
                            ? '0 : write_read_index + 1'b1;
      end
      write_count <= write_count + WRITE_COUNT_W'(write_push) - WRITE_COUNT_W'(write_pop);
      write_reserved <= write_reserved + WRITE_COUNT_W'(issue_vector && compute_needs_word)
                        - WRITE_COUNT_W'(write_pop);
    end
  end

  // symbols
  aeq_update_symbols u_symbols (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (done_valid && done_tag.kind == 2'(MSG_GX2)),
    .push_last    (done_tag.message_end && done_tag.burst_last),
    .push_data    ({result[2], result[1], result[0]}),
    .symbol_valid (symbol_valid),
    .symbol_ready (symbol_ready),
    .symbol_last  (symbol_last),
    .symbol_data  (symbol_data),
    .symbol_sent  (symbol_sent),
    .symbol_freed (symbol_freed)
  );

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(desc_push && desc_write_ptr - compute_ptr == DESC_PTR_W'(DESC_DEPTH)))
        else $error("descriptor queue overflow");
      assert (!(intake_take && return_count == RETURN_COUNT_W'(MESSAGE_BEATS)))
        else $error("return buffer overflow");
      assert (!(write_push && write_count == WRITE_COUNT_W'(WRITE_DEPTH)))
        else $error("write queue overflow");
      assert (!(filter_capture_valid && iterate_place_vector && filter_capture_slot == iterate_capture_slot
                && filter_capture_lane == iterate_capture_lane && filter_capture_word == iterate_capture_word))
        else $error("x(0) and x(k) of one word placed together");
    end
  end
`endif

endmodule
