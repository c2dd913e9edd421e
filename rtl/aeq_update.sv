// Iterate update: turns the totals on the return link into reciprocals,
// iterates and symbols. Every return message is paired with the descriptor
// that the sequencer pushed for it and takes one of three operand slots as
// soon as that descriptor is in. One read sequencer for each memory fills the
// slots in message order with x(0), x(k) and the bundle's reciprocals, so we
// read up to two messages ahead and compute a beat as soon as its words are
// in. Results are packed into memory words and written back through the
// update's memory ports, or, for x(3), queued on the symbol stream.
module aeq_update
  import aeq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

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
  // The return buffer holds two messages. On the nodes next to the tail the
  // totals of GX0 and GX1 land while the sequencer holds most cycles of the
  // iterate memory, and every beat we cannot take keeps a return credit from
  // the node downstream, which at four PHY cycles a hop throttles the link.
  localparam int RETURN_DEPTH = 2 * MESSAGE_BEATS;
  localparam int RETURN_INDEX_W = $clog2(RETURN_DEPTH);
  localparam int RETURN_COUNT_W = $clog2(RETURN_DEPTH + 1);
  localparam int WRITE_DEPTH = 6;
  localparam int WRITE_INDEX_W = $clog2(WRITE_DEPTH);
  localparam int WRITE_COUNT_W = $clog2(WRITE_DEPTH + 1);
  localparam int ARITH_STAGES = 5;
  localparam int SLOT_OPERAND_W = 34;
  localparam int RECIP_FIELD_W = RECIP_W + RECIP_EXP_W;
  localparam int BEAT_USERS = 3;
  localparam int SLOTS = 3;
  localparam int SLOT_W = $clog2(SLOTS);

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

  // vector words a message reads from each memory
  function automatic logic [READ_W-1:0] vector_reads(input logic [2:0] kind);
    case (kind)
      MSG_GX1, MSG_GX2: vector_reads = READ_W'(WORDS);
      default: vector_reads = '0;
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
  logic [DESC_PTR_W-1:0] allocate_ptr;
  logic [DESC_PTR_W-1:0] compute_ptr;

  for (genvar entry = 0; entry < DESC_DEPTH; entry++) begin : g_desc_entry
    logic        desc_clk;
    descriptor_t stored;

    aeq_clock_gate u_gate_desc (
      .clk         (clk),
      .enable      (desc_push && desc_write_ptr[DESC_INDEX_W-1:0] == DESC_INDEX_W'(entry)),
      .test_enable (scan_en),
      .gated_clk   (desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      stored <= desc;
    end

    assign desc_mem[entry] = stored;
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
  logic [LINK_W-1:0]          return_mem [RETURN_DEPTH];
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
  assign total_ready = intake_ptr != desc_write_ptr && return_count != RETURN_COUNT_W'(RETURN_DEPTH);
  assign intake_take = total_valid && total_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_misframe <= 1'b0;
    end else begin
      return_misframe <= intake_take && total_first != intake_first;
    end
  end

  logic intake_clk;

  aeq_clock_gate u_gate_intake (
    .clk         (clk),
    .enable      (intake_take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    if (!rst_n) begin
      intake_ptr <= '0;
      intake_lane <= '0;
      intake_beat <= '0;
    end else if (intake_end) begin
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

  // return buffer
  for (genvar entry = 0; entry < RETURN_DEPTH; entry++) begin : g_return_entry
    logic              return_clk;
    logic [LINK_W-1:0] stored;

    aeq_clock_gate u_gate_return (
      .clk         (clk),
      .enable      (intake_take && return_write_index == RETURN_INDEX_W'(entry)),
      .test_enable (scan_en),
      .gated_clk   (return_clk)
    );

    always_ff @(posedge return_clk) begin
      stored <= total_data;
    end

    assign return_mem[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_write_index <= '0;
      return_read_index <= '0;
      return_count <= '0;
    end else begin
      if (intake_take) begin
        return_write_index <= (return_write_index == RETURN_INDEX_W'(RETURN_DEPTH - 1))
                              ? '0 : return_write_index + 1'b1;
      end
      if (return_pop) begin
        return_read_index <= (return_read_index == RETURN_INDEX_W'(RETURN_DEPTH - 1))
                             ? '0 : return_read_index + 1'b1;
      end
      return_count <= return_count + RETURN_COUNT_W'(intake_take) - RETURN_COUNT_W'(return_pop);
    end
  end

  always_comb begin
    return_head = '0;
    for (int entry = 0; entry < RETURN_DEPTH; entry++) begin
      if (return_read_index == RETURN_INDEX_W'(entry)) begin
        return_head = return_mem[entry];
      end
    end
  end

  // operand slots
  // Message n uses slot n mod SLOTS. A slot is allocated as soon as the
  // message's descriptor is in and the slot is free, and freed when the
  // message's last beat enters the arithmetic.
  message_t                  slot_message [SLOTS];
  logic [SLOTS-1:0]          slot_busy;
  logic [SLOTS-1:0]          slot_recips_landed;
  logic [SLOTS-1:0]          slot_from_iterate;
  logic [SLOTS-1:0]          slot_bank;
  logic [SLOTS-1:0]          slot_reads_recips;
  logic [READ_W-1:0]         slot_words [SLOTS];
  logic [READ_W-1:0]         slot_granted [SLOTS];
  logic [SLOT_OPERAND_W-1:0] operand_sum [SLOTS][LANES][USERS];
  logic [SLOT_W-1:0]         allocate_slot;
  logic [SLOT_W-1:0]         compute_slot;

  // reciprocal banks
  // Each bank holds the reciprocals of one bundle, so consecutive messages
  // of a bundle read them only once. A diagonal message clears the tags
  // because it rewrites the reciprocals of its bundle.
  logic [1:0]                bank_valid;
  logic [4:0]                bank_bundle [2];
  logic [RECIP_FIELD_W-1:0]  bank_recip [2][USERS];
  logic [1:0]                bank_match;
  logic [1:0]                bank_used;

  // allocation
  message_t               allocate_message;
  logic                   allocate;
  logic                   allocate_vector;
  logic                   allocate_hit;
  logic                   allocate_bank;
  logic                   allocate_bank_ready;
  logic                   allocate_recip_ready;
  logic [MAX_BUNDLES-1:0] recip_ready;

  assign allocate_message.last = desc_mem[allocate_ptr[DESC_INDEX_W-1:0]].last;
  assign allocate_message.bundle = desc_mem[allocate_ptr[DESC_INDEX_W-1:0]].bundle;
  assign allocate_message.group = desc_mem[allocate_ptr[DESC_INDEX_W-1:0]].slot;
  assign allocate_message.kind = desc_mem[allocate_ptr[DESC_INDEX_W-1:0]].kind;
  assign allocate_vector = allocate_message.kind != MSG_DIAG;

  // Indices past the end of these arrays never occur, and the selects are
  // written out so that they are defined for every index.
  always_comb begin
    allocate_recip_ready = 1'b0;
    for (int bundle = 0; bundle < MAX_BUNDLES; bundle++) begin
      if (allocate_message.bundle == 5'(bundle)) begin
        allocate_recip_ready = recip_ready[bundle];
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_match[bank] = bank_valid[bank] && bank_bundle[bank] == allocate_message.bundle;
    end
  end

  // A message that misses takes a bank that no message in a slot still uses,
  // and waits while both are in use.
  always_comb begin
    bank_used = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_busy[slot] && slot_message[slot].kind != MSG_DIAG) begin
        bank_used[slot_bank[slot]] = 1'b1;
      end
    end
  end

  assign allocate_hit = |bank_match;
  assign allocate_bank = allocate_hit ? bank_match[1] : bank_used[0];
  assign allocate_bank_ready = allocate_hit || !(&bank_used);

  always_comb begin
    allocate = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (allocate_slot == SLOT_W'(slot)) begin
        allocate = allocate_ptr != desc_write_ptr && !slot_busy[slot]
                   && (!allocate_vector || (allocate_recip_ready && allocate_bank_ready));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_ptr <= '0;
      allocate_slot <= '0;
      bank_valid <= '0;
    end else if (allocate) begin
      allocate_ptr <= allocate_ptr + 1'b1;
      allocate_slot <= (allocate_slot == SLOT_W'(SLOTS - 1)) ? '0 : allocate_slot + 1'b1;
      if (!allocate_vector) begin
        bank_valid <= '0;
      end else if (!allocate_hit) begin
        bank_valid[allocate_bank] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate && allocate_vector && !allocate_hit) begin
      bank_bundle[allocate_bank] <= allocate_message.bundle;
    end
  end

  // slot selects
  logic [2:0]        filter_kind;
  logic [3:0]        filter_group;
  logic [2:0]        iterate_kind;
  logic [3:0]        iterate_group;
  logic [4:0]        iterate_bundle;
  message_t          compute_message;
  logic              iterate_reads_recips;
  logic              iterate_bank;
  logic [READ_W-1:0] iterate_granted_words;
  logic              compute_busy;
  logic              compute_recips_landed;
  logic [READ_W-1:0] compute_words;
  logic              compute_bank;
  logic [SLOT_W-1:0] filter_slot;
  logic [SLOT_W-1:0] iterate_slot;

  always_comb begin
    filter_kind = '0;
    filter_group = '0;
    iterate_kind = '0;
    iterate_group = '0;
    iterate_bundle = '0;
    iterate_reads_recips = 1'b0;
    iterate_bank = 1'b0;
    iterate_granted_words = '0;
    compute_message = '0;
    compute_busy = 1'b0;
    compute_recips_landed = 1'b0;
    compute_words = '0;
    compute_bank = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (filter_slot == SLOT_W'(slot)) begin
        filter_kind = slot_message[slot].kind;
        filter_group = slot_message[slot].group;
      end
      if (iterate_slot == SLOT_W'(slot)) begin
        iterate_kind = slot_message[slot].kind;
        iterate_group = slot_message[slot].group;
        iterate_bundle = slot_message[slot].bundle;
        iterate_reads_recips = slot_reads_recips[slot];
        iterate_bank = slot_bank[slot];
        iterate_granted_words = slot_granted[slot];
      end
      if (compute_slot == SLOT_W'(slot)) begin
        compute_message = slot_message[slot];
        compute_busy = slot_busy[slot];
        compute_recips_landed = slot_recips_landed[slot];
        compute_words = slot_words[slot];
        compute_bank = slot_bank[slot];
      end
    end
  end

  // read sequencers
  // Each memory has its own read sequencer, which walks the allocated
  // messages in order, so either port can read ahead while the other waits
  // for its grant. The iterate side reads the reciprocals of a message that
  // missed the banks first, then its x(k) words. A message with nothing to
  // read from a memory still takes that sequencer one cycle, against at
  // least two on the compute side, so a slot is never freed under a
  // sequencer that has not passed it.
  logic [DESC_PTR_W-1:0] filter_ptr;
  logic [READ_W-1:0]     filter_index;
  logic [READ_W-1:0]     filter_total;
  logic                  filter_active;
  logic                  filter_read_pending;
  logic                  filter_next_message;

  logic [DESC_PTR_W-1:0] iterate_ptr;
  logic [READ_W-1:0]     iterate_index;
  logic [READ_W-1:0]     iterate_first_word;
  logic [READ_W-1:0]     iterate_total;
  logic [READ_W-1:0]     iterate_word;
  logic                  iterate_in_recips;
  logic                  iterate_active;
  logic                  iterate_read_pending;
  logic                  iterate_next_message;

  assign filter_active = filter_ptr != allocate_ptr;
  assign filter_total = filter_reads(filter_kind);
  assign filter_read_pending = filter_active && filter_index != filter_total;

  assign iterate_active = iterate_ptr != allocate_ptr;
  assign iterate_first_word = iterate_reads_recips ? READ_W'(2) : '0;
  assign iterate_total = iterate_first_word + vector_reads(iterate_kind);
  assign iterate_in_recips = iterate_index < iterate_first_word;
  assign iterate_word = iterate_index - iterate_first_word;

  // An x(k) word is read only after the x(0) word of the same place has been
  // granted. It then lands in a later cycle and can be added in place.
  assign iterate_read_pending = iterate_active && iterate_index != iterate_total
                                && (iterate_in_recips || iterate_word < iterate_granted_words);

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
  logic [SLOT_W-1:0]          filter_request_slot;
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
  logic [SLOT_W-1:0]          iterate_request_slot;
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

  // A sequencer moves to the next message with the last read of this one.
  assign filter_next_message = filter_active
                               && (filter_load_read ? filter_index + 1'b1 == filter_total
                                                    : filter_index == filter_total);
  assign iterate_next_message = iterate_active
                                && (iterate_load_read ? iterate_index + 1'b1 == iterate_total
                                                      : iterate_index == iterate_total);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_ptr <= '0;
      filter_slot <= '0;
      filter_index <= '0;
      iterate_ptr <= '0;
      iterate_slot <= '0;
      iterate_index <= '0;
    end else begin
      if (filter_next_message) begin
        filter_ptr <= filter_ptr + 1'b1;
        filter_slot <= (filter_slot == SLOT_W'(SLOTS - 1)) ? '0 : filter_slot + 1'b1;
        filter_index <= '0;
      end else if (filter_load_read) begin
        filter_index <= filter_index + 1'b1;
      end
      if (iterate_next_message) begin
        iterate_ptr <= iterate_ptr + 1'b1;
        iterate_slot <= (iterate_slot == SLOT_W'(SLOTS - 1)) ? '0 : iterate_slot + 1'b1;
        iterate_index <= '0;
      end else if (iterate_load_read) begin
        iterate_index <= iterate_index + 1'b1;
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
        upd_mf_addr <= vector_address(MF_X0_BASE, filter_group, int'(filter_index));
      end
    end
  end

  logic filter_write_clk;

  aeq_clock_gate u_gate_filter_write (
    .clk         (clk),
    .enable      (filter_load_write),
    .test_enable (scan_en),
    .gated_clk   (filter_write_clk)
  );

  always_ff @(posedge filter_write_clk) begin
    upd_mf_wdata <= write_head.data;
  end

  always_ff @(posedge clk) begin
    if (filter_load_write) begin
      filter_request_done <= write_head.done[0];
    end else if (filter_load_read) begin
      filter_request_done <= 1'b0;
      filter_request_slot <= filter_slot;
      filter_request_lane <= LANE_W'(filter_index / READ_W'(3));
      filter_request_word <= 2'(filter_index % READ_W'(3));
      filter_request_double <= filter_kind == MSG_GX0;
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
        if (iterate_in_recips) begin
          upd_it_addr <= 8'(ITER_RECIP_BASE + 2 * int'(iterate_bundle) + int'(iterate_index));
        end else begin
          upd_it_addr <= vector_address(ITER_XK_BASE, iterate_group, int'(iterate_word));
        end
      end
    end
  end

  logic iterate_write_clk;

  aeq_clock_gate u_gate_iterate_write (
    .clk         (clk),
    .enable      (iterate_load_write || iterate_load_recip),
    .test_enable (scan_en),
    .gated_clk   (iterate_write_clk)
  );

  always_ff @(posedge iterate_write_clk) begin
    if (iterate_load_write) begin
      upd_it_wdata <= write_head.data;
    end else begin
      upd_it_wdata <= recip_word_data;
    end
  end

  always_ff @(posedge clk) begin
    if (iterate_load_write) begin
      iterate_request_done <= write_head.done[2:1];
      iterate_request_recip_last <= 1'b0;
    end else if (iterate_load_recip) begin
      iterate_request_done <= '0;
      iterate_request_recip_last <= recip_word_last;
      iterate_request_bundle <= recip_word_bundle;
    end else if (iterate_load_read) begin
      iterate_request_done <= '0;
      iterate_request_recip_last <= 1'b0;
      iterate_request_slot <= iterate_slot;
      iterate_request_bank <= iterate_bank;
      iterate_request_recip <= iterate_in_recips;
      iterate_request_half <= iterate_index[0];
      iterate_request_lane <= LANE_W'(iterate_word / READ_W'(3));
      iterate_request_word <= 2'(iterate_word % READ_W'(3));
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
      // vector message before it has already been allocated.
      if (allocate && !allocate_vector && allocate_message.bundle == '0) begin
        recip_ready <= '0;
      end
    end
  end

  // read data
  // Read words are registered once before they are placed in a slot to keep
  // the macro's output delay off the slot adders.
  logic                  filter_read_valid;
  logic [SLOT_W-1:0]     filter_read_slot;
  logic [LANE_W-1:0]     filter_read_lane;
  logic [1:0]            filter_read_word;
  logic                  filter_read_double;
  logic                  filter_capture_valid;
  logic [SLOT_W-1:0]     filter_capture_slot;
  logic [LANE_W-1:0]     filter_capture_lane;
  logic [1:0]            filter_capture_word;
  logic                  filter_capture_double;
  logic [127:0]          filter_capture_data;

  logic                  iterate_read_valid;
  logic [SLOT_W-1:0]     iterate_read_slot;
  logic                  iterate_read_bank;
  logic                  iterate_read_recip;
  logic                  iterate_read_half;
  logic [LANE_W-1:0]     iterate_read_lane;
  logic [1:0]            iterate_read_word;
  logic                  iterate_capture_valid;
  logic [SLOT_W-1:0]     iterate_capture_slot;
  logic                  iterate_capture_bank;
  logic                  iterate_capture_recip;
  logic                  iterate_capture_half;
  logic [LANE_W-1:0]     iterate_capture_lane;
  logic [1:0]            iterate_capture_word;
  logic [127:0]          iterate_capture_data;

  // Slot words to be written from the read registers, decoded a cycle early
  // so that each group of operand registers is enabled by a register of its
  // own. Word w of lane l of slot s is bit (s * LANES + l) * 3 + w.
  localparam int PLACES = SLOTS * LANES * 3;

  logic [PLACES-1:0]     filter_place;
  logic [PLACES-1:0]     iterate_place;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_read_valid <= 1'b0;
      filter_capture_valid <= 1'b0;
      iterate_read_valid <= 1'b0;
      iterate_capture_valid <= 1'b0;
      filter_place <= '0;
      iterate_place <= '0;
    end else begin
      filter_read_valid <= filter_granted && !upd_mf_we;
      filter_capture_valid <= filter_read_valid;
      iterate_read_valid <= iterate_granted && !upd_it_we;
      iterate_capture_valid <= iterate_read_valid;
      for (int place = 0; place < PLACES; place++) begin
        filter_place[place] <= filter_read_valid
                               && (int'(filter_read_slot) * LANES + int'(filter_read_lane)) * 3
                                  + int'(filter_read_word) == place;
        iterate_place[place] <= iterate_read_valid && !iterate_read_recip
                                && (int'(iterate_read_slot) * LANES + int'(iterate_read_lane)) * 3
                                   + int'(iterate_read_word) == place;
      end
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

  logic filter_capture_clk;
  logic iterate_capture_clk;

  aeq_clock_gate u_gate_filter_capture (
    .clk         (clk),
    .enable      (filter_read_valid),
    .test_enable (scan_en),
    .gated_clk   (filter_capture_clk)
  );

  aeq_clock_gate u_gate_iterate_capture (
    .clk         (clk),
    .enable      (iterate_read_valid),
    .test_enable (scan_en),
    .gated_clk   (iterate_capture_clk)
  );

  always_ff @(posedge filter_capture_clk) begin
    filter_capture_data <= mf_rdata;
  end

  always_ff @(posedge iterate_capture_clk) begin
    iterate_capture_data <= it_rdata;
  end

  // slot fill
  logic                      iterate_place_recip;
  logic                      iterate_place_vector;
  logic [SLOT_OPERAND_W-1:0] iterate_sum [4];

  assign iterate_place_recip = iterate_capture_valid && iterate_capture_recip;
  assign iterate_place_vector = iterate_capture_valid && !iterate_capture_recip;

  // x(k) is added to the x(0) already in the slot
  // We pick the x(0) word out of the slots while the x(k) word is still in
  // the read register, to keep the slot select off the adders. The x(0) word
  // was placed at least a cycle before that, because its read was granted
  // before the x(k) read was asked for.
  for (genvar user = 0; user < 4; user++) begin : g_iterate_sum
    logic [SLOT_OPERAND_W-1:0] held;
    logic [SLOT_OPERAND_W-1:0] word;

    always_ff @(posedge clk) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          for (int place = 0; place < 3; place++) begin
            if (iterate_read_slot == SLOT_W'(slot) && iterate_read_lane == LANE_W'(lane)
                && iterate_read_word == 2'(place)) begin
              held <= operand_sum[slot][lane][4 * place + user];
            end
          end
        end
      end
    end

    assign word = widen(iterate_capture_data[32*user +: 32], 1'b0);
    assign iterate_sum[user] = {held[33:17] + word[33:17], held[16:0] + word[16:0]};
  end

  // one gate for each slot word
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      for (genvar place = 0; place < 3; place++) begin : g_place
        localparam int INDEX = (slot * LANES + lane) * 3 + place;

        logic                      place_clk;
        logic [SLOT_OPERAND_W-1:0] stored [4];

        aeq_clock_gate u_gate_place (
          .clk         (clk),
          .enable      (filter_place[INDEX] || iterate_place[INDEX]),
          .test_enable (scan_en),
          .gated_clk   (place_clk)
        );

        always_ff @(posedge place_clk) begin
          for (int user = 0; user < 4; user++) begin
            if (filter_place[INDEX]) begin
              stored[user] <= widen(filter_capture_data[32*user +: 32], filter_capture_double);
            end else begin
              stored[user] <= iterate_sum[user];
            end
          end
        end

        for (genvar user = 0; user < 4; user++) begin : g_user
          assign operand_sum[slot][lane][4 * place + user] = stored[user];
        end
      end
    end
  end

  // one gate for each half of a bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic                     recip_clk;
      logic [RECIP_FIELD_W-1:0] stored [6];

      aeq_clock_gate u_gate_recip (
        .clk         (clk),
        .enable      (iterate_place_recip && iterate_capture_bank == 1'(bank)
                      && iterate_capture_half == 1'(half)),
        .test_enable (scan_en),
        .gated_clk   (recip_clk)
      );

      always_ff @(posedge recip_clk) begin
        for (int user = 0; user < 6; user++) begin
          stored[user] <= iterate_capture_data[RECIP_FIELD_W*user +: RECIP_FIELD_W];
        end
      end

      for (genvar user = 0; user < 6; user++) begin : g_user
        assign bank_recip[bank][6 * half + user] = stored[user];
      end
    end
  end

  // slot state
  // A vector word is complete once its x(0) has landed, or for GX1 and GX2
  // once its x(k) has been added. Words complete in order, so a count of
  // them is enough for the compute side to start on the first beats of a
  // message while its later words are still being read.
  logic compute_end_pop;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (allocate && allocate_slot == SLOT_W'(slot)) begin
        slot_message[slot] <= allocate_message;
        slot_bank[slot] <= allocate_bank;
        slot_reads_recips[slot] <= allocate_vector && !allocate_hit;
        slot_from_iterate[slot] <= vector_reads(allocate_message.kind) != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compute_slot <= '0;
      slot_busy <= '0;
      slot_recips_landed <= '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_words[slot] <= '0;
        slot_granted[slot] <= '0;
      end
    end else begin
      if (compute_end_pop) begin
        compute_slot <= (compute_slot == SLOT_W'(SLOTS - 1)) ? '0 : compute_slot + 1'b1;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (allocate && allocate_slot == SLOT_W'(slot)) begin
          slot_busy[slot] <= 1'b1;
          slot_recips_landed[slot] <= !allocate_vector || allocate_hit;
          slot_words[slot] <= '0;
          slot_granted[slot] <= '0;
        end else begin
          if (compute_end_pop && compute_slot == SLOT_W'(slot)) begin
            slot_busy[slot] <= 1'b0;
          end
          if (iterate_place_recip && iterate_capture_half && iterate_capture_slot == SLOT_W'(slot)) begin
            slot_recips_landed[slot] <= 1'b1;
          end
          if (filter_granted && !upd_mf_we && filter_request_slot == SLOT_W'(slot)) begin
            slot_granted[slot] <= slot_granted[slot] + 1'b1;
          end
          if (slot_from_iterate[slot] ? iterate_place_vector && iterate_capture_slot == SLOT_W'(slot)
                                      : filter_capture_valid && filter_capture_slot == SLOT_W'(slot)) begin
            slot_words[slot] <= slot_words[slot] + 1'b1;
          end
        end
      end
    end
  end

  // compute issue
  logic [LANE_W-1:0]  compute_lane;
  logic [1:0]         compute_beat;
  logic               compute_ready;
  logic               compute_diag;
  logic               compute_end;
  logic               compute_needs_word;
  logic [READ_W-1:0]  compute_need;
  logic               issue_vector;
  logic               issue_diag;
  logic               recip_beat_ready;

  // Beat j of a lane takes users 3j to 3j + 2, which end in word j, or in
  // word 2 for the last beat.
  assign compute_need = READ_W'(3 * int'(compute_lane))
                        + ((compute_beat == 2'd3) ? READ_W'(2) : READ_W'(compute_beat));
  assign compute_ready = compute_busy && compute_recips_landed && return_count != '0
                         && (compute_message.kind == MSG_MF || compute_diag || compute_words > compute_need);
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
    .scan_en     (scan_en),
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
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (compute_slot == SLOT_W'(slot) && compute_lane == LANE_W'(lane)) begin
            compute_operand[user] = operand_sum[slot][lane][3 * compute_beat + user];
          end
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
      {issue_exponent[user], issue_mantissa[user]} <= bank_recip[compute_bank][3 * compute_beat + user];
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
  logic [31:0]  carry_high;
  logic [31:0]  carry_middle;
  logic [31:0]  carry_low;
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

  // carry thirds
  logic carry_high_clk;
  logic carry_middle_clk;
  logic carry_low_clk;

  aeq_clock_gate u_gate_carry_high (
    .clk         (clk),
    .enable      (done_valid && done_tag.beat == 2'd0),
    .test_enable (scan_en),
    .gated_clk   (carry_high_clk)
  );

  aeq_clock_gate u_gate_carry_middle (
    .clk         (clk),
    .enable      (done_valid && done_tag.beat <= 2'd1),
    .test_enable (scan_en),
    .gated_clk   (carry_middle_clk)
  );

  aeq_clock_gate u_gate_carry_low (
    .clk         (clk),
    .enable      (done_valid && done_tag.beat != 2'd3),
    .test_enable (scan_en),
    .gated_clk   (carry_low_clk)
  );

  always_ff @(posedge carry_high_clk) begin
    carry_high <= result[2];
  end

  always_ff @(posedge carry_middle_clk) begin
    if (done_tag.beat == 2'd0) begin
      carry_middle <= result[1];
    end else begin
      carry_middle <= result[2];
    end
  end

  always_ff @(posedge carry_low_clk) begin
    case (done_tag.beat)
      2'd0: carry_low <= result[0];
      2'd1: carry_low <= result[1];
      default: carry_low <= result[2];
    endcase
  end

  assign carry = {carry_high, carry_middle, carry_low};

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
  for (genvar entry = 0; entry < WRITE_DEPTH; entry++) begin : g_write_entry
    logic         write_clk;
    write_entry_t stored;

    aeq_clock_gate u_gate_write (
      .clk         (clk),
      .enable      (write_push && write_write_index == WRITE_INDEX_W'(entry)),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      stored <= write_entry;
    end

    assign write_mem[entry] = stored;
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
    .scan_en      (scan_en),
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
  // The checks start once a reset has been seen, because before it the
  // state is whatever power-up left.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(desc_push && desc_write_ptr - compute_ptr == DESC_PTR_W'(DESC_DEPTH)))
        else $error("descriptor queue overflow");
      assert (!(intake_take && return_count == RETURN_COUNT_W'(RETURN_DEPTH)))
        else $error("return buffer overflow");
      assert (!(write_push && write_count == WRITE_COUNT_W'(WRITE_DEPTH)))
        else $error("write queue overflow");
      assert (allocate_ptr - filter_ptr <= allocate_ptr - compute_ptr
              && allocate_ptr - iterate_ptr <= allocate_ptr - compute_ptr)
        else $error("a read sequencer fell behind the compute side");
      assert (!(filter_capture_valid && iterate_place_vector && filter_capture_slot == iterate_capture_slot
                && filter_capture_lane == iterate_capture_lane && filter_capture_word == iterate_capture_word))
        else $error("x(0) and x(k) of one word placed together");
      assert (!(filter_capture_valid && iterate_read_valid && !iterate_read_recip
                && filter_capture_slot == iterate_read_slot && filter_capture_lane == iterate_read_lane
                && filter_capture_word == iterate_read_word))
        else $error("x(0) placed after its x(k) word was read");
    end
  end
`endif

endmodule
