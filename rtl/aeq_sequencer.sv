// Sequencer of the node. It buffers the sample and estimate streams and walks
// the burst schedule (prologue, frames of MF, GX0, GX1, GX2 and spare steps,
// then the flush frames), sending one broadcast word a cycle to the tiles.
// Each word passes three stalled stages: issue, command (the in-flight memory
// read is made here) and operand (the read word is picked into the broadcast
// register). The stall is decided one word ahead from buffer levels and
// credits, and the restart cycle at its end replays the read whose word the
// operand stage did not take.
module aeq_sequencer
  import aeq_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  role_t              cfg_role,
  input  logic [2:0]         cfg_depth,
  input  logic [4:0]         cfg_bundles,
  input  logic               start,
  output logic               running,
  output logic               burst_done,

  input  logic               sample_valid,
  output logic               sample_ready,
  input  logic               sample_last,
  input  logic [STREAM_W-1:0] sample_data,
  input  logic               estimate_valid,
  output logic               estimate_ready,
  input  logic [STREAM_W-1:0] estimate_data,
  output logic               sample_framing,

  output logic               stall,
  output logic [BCAST_W-1:0] bcast_data,
  output bcast_ctrl_t        bcast_ctrl,
  output logic               stall_copy,
  output logic [BCAST_W-1:0] bcast_data_copy,
  output bcast_ctrl_t        bcast_ctrl_copy,

  output logic               local_push,
  output logic               local_kind,
  output logic               local_first,
  input  logic               local_freed,
  output logic               desc_push,
  output descriptor_t        desc,
  input  logic [2:0]         xk_done,
  input  logic               symbol_freed,

  output logic               mf_en,
  output logic               mf_we,
  output logic [7:0]         mf_addr,
  output logic [127:0]       mf_wdata,
  input  logic [127:0]       mf_rdata,
  output logic               it_en,
  output logic               it_we,
  output logic [7:0]         it_addr,
  output logic [127:0]       it_wdata,
  input  logic [127:0]       it_rdata,

  input  logic               upd_mf_en,
  input  logic               upd_mf_we,
  input  logic [7:0]         upd_mf_addr,
  input  logic [127:0]       upd_mf_wdata,
  output logic               upd_mf_grant,
  input  logic               upd_it_en,
  input  logic               upd_it_we,
  input  logic [7:0]         upd_it_addr,
  input  logic [127:0]       upd_it_wdata,
  output logic               upd_it_grant
);

  // schedule sizes
  localparam int WORDS_PER_ANTENNA = USERS / LANES;
  localparam int PASSES_PER_ROW = (4 + LANES - 1) / LANES;
  localparam int GX_START = STEP_MF_CYCLES;
  localparam int SPARE_START = STEP_MF_CYCLES + 3 * STEP_GX_CYCLES;
  localparam int GROUP_BEATS = 4 * LANES;
  localparam int SAMPLE_BEATS = 2 * GROUP_BEATS;
  localparam int SAMPLE_INDEX_W = $clog2(SAMPLE_BEATS);
  localparam int ESTIMATE_BEATS = 6;
  localparam int STAGE_WAIT = (TILE_STAGE_LATENCY > 0) ? TILE_STAGE_LATENCY : 1;
  localparam int STAGE_COUNT_W = $clog2(STAGE_WAIT + 1);
  localparam int VECTOR_STRIDE = 3 * LANES;
  localparam int VECTOR_SPAN = RING_GROUPS * VECTOR_STRIDE;
  localparam int LOCAL_W = $clog2(LOCAL_DEPTH + 1);
  localparam int SYMBOL_W = $clog2(SYMBOL_GROUPS + 1);
  localparam int WDATA_COPIES = 4;
  localparam int WDATA_SLICE = 128 / WDATA_COPIES;

  // The diagonal of a bundle is sent STAGE_WAIT words after its last Gram
  // pass, which may fall in the next frame's MF step. It must still come out
  // before that step's results, and after the results of the GX2 step.
  if (TILE_STAGE_LATENCY > STEP_MF_CYCLES - 1) begin : g_stage_too_long
    $error("TILE_STAGE_LATENCY leaves no room for the diagonal before the MF results");
  end
  if (STAGE_WAIT < LANES - 1) begin : g_stage_too_short
    $error("TILE_STAGE_LATENCY lets the diagonal meet the GX2 results");
  end

  // A stall for room can come while the message before is still in the tiles,
  // so the buffer must hold two messages.
  if (2 * MESSAGE_BEATS > LOCAL_DEPTH) begin : g_local_too_small
    $error("LOCAL_DEPTH must hold two vector messages");
  end

  typedef enum logic [1:0] {
    PHASE_IDLE     = 2'd0,
    PHASE_PROLOGUE = 2'd1,
    PHASE_FRAMES   = 2'd2
  } phase_t;

  typedef enum logic [2:0] {
    SOURCE_NONE     = 3'd0,
    SOURCE_SAMPLE   = 3'd1,
    SOURCE_ESTIMATE = 3'd2,
    SOURCE_ROW      = 3'd3,
    SOURCE_XWORD    = 3'd4
  } source_t;

  // group counters of one step
  typedef struct packed {
    logic [3:0] slot;
    logic [6:0] position;
    logic [4:0] bundle;
    logic [7:0] tile_base;
    logic [7:0] vector_base;
  } group_t;

  typedef struct packed {
    logic [3:0] slot;
    logic [6:0] position;
    logic [7:0] vector_base;
  } group_step_t;

  typedef struct packed {
    logic [4:0] bundle;
    logic [7:0] tile_base;
  } group_bundle_t;

  // operand choice carried from issue to the broadcast register
  typedef struct packed {
    source_t          source;
    logic [3:0]       index;
    logic             read_iter;
    logic [LANES-1:0] load_word;
    logic             free_samples;
    logic             free_estimates;
  } operand_t;

  typedef struct packed {
    logic         en;
    logic         we;
    logic [7:0]   addr;
    logic [127:0] wdata;
  } command_t;

  typedef struct packed {
    logic       read;
    logic [7:0] addr;
  } replay_t;

  // read of the word after each frame cycle
  typedef struct packed {
    logic       read;
    logic [1:0] step;
    logic [1:0] lane;
    logic [5:0] offset;
  } read_plan_t;

  localparam int PLAN_W = $bits(read_plan_t);

  function automatic logic [64*PLAN_W-1:0] make_read_plan();
    logic [64*PLAN_W-1:0] plan;
    read_plan_t entry;
    int ahead;
    plan = '0;
    for (int c = 0; c < 64; c++) begin
      entry = '0;
      for (int k = 0; k < 3; k++) begin
        ahead = c + 1 - (GX_START + k * STEP_GX_CYCLES) + LANES - 1;
        if (ahead >= 0 && ahead < 12 && ahead % 4 < LANES) begin
          entry.read = 1'b1;
          entry.step = 2'(k);
          entry.lane = 2'(ahead % 4);
          entry.offset = 6'((k == 0 ? MF_X0_BASE : ITER_XK_BASE) + 3 * (ahead % 4) + ahead / 4);
        end
      end
      plan[c*PLAN_W +: PLAN_W] = entry;
    end
    return plan;
  endfunction

  localparam logic [64*PLAN_W-1:0] READ_PLAN = make_read_plan();

  // word positions that a lane can take straight from a memory word
  function automatic logic [3:0] lane_positions(input int lane);
    logic [3:0] positions;
    positions = '0;
    for (int index = 0; index < 16; index++) begin
      if ((index * LANES + lane) % 16 < 4) begin
        positions[(index * LANES + lane) % 4] = 1'b1;
      end
    end
    if (lane == LANES - 1) begin
      positions[0] = 1'b1;
    end
    return positions;
  endfunction

  // Each estimate beat is freed by the last word that reads it, the word that
  // holds user 4j + 3 of beat j. Freeing a whole antenna at its last word
  // refills a half too late at three lanes, and every antenna would stall.
  function automatic logic [15:0] estimate_free_words();
    logic [15:0] words;
    words = '0;
    for (int beat = 0; beat < 3; beat++) begin
      words[(4 * beat + 3) / LANES] = 1'b1;
    end
    return words;
  endfunction

  localparam logic [15:0] ESTIMATE_FREE_WORDS = estimate_free_words();

  function automatic logic [31:0] widen(input logic [23:0] value);
    return {{4{value[23]}}, value[23:12], {4{value[11]}}, value[11:0]};
  endfunction

  function automatic logic [127:0] widen_beat(input logic [STREAM_W-1:0] beat);
    logic [127:0] row;
    for (int i = 0; i < 4; i++) begin
      row[32*i +: 32] = widen(beat[24*i +: 24]);
    end
    return row;
  endfunction

  function automatic group_t next_group(input group_t group, input logic [4:0] bundles);
    group_t following;
    following = group;
    following.slot = group.slot + 4'd1;
    if (group.vector_base == 8'(VECTOR_SPAN - VECTOR_STRIDE)) begin
      following.vector_base = '0;
    end else begin
      following.vector_base = group.vector_base + 8'(VECTOR_STRIDE);
    end
    if (group.position == 7'(GROUPS_PER_BUNDLE - 1)) begin
      following.position = '0;
      if (group.bundle == bundles - 5'd1) begin
        following.bundle = '0;
        following.tile_base = '0;
      end else begin
        following.bundle = group.bundle + 5'd1;
        following.tile_base = group.tile_base + 8'(TILE_WORDS_PER_BUNDLE);
      end
    end else begin
      following.position = group.position + 7'd1;
    end
    return following;
  endfunction

  // The role does not change the schedule.
  logic unused_role;

  assign unused_role = ^cfg_role;

  // stall registers
  // stall drives only the port. advance is its complement for our own clock
  // gates and muxes, so synthesis must keep the two apart. The tiles east of
  // the spine take stall_copy and the broadcast copies, so that each tree
  // from these registers reaches one side of the array only.
  logic advance;
  logic restart;
  logic cause;
  logic stall_next;
  logic restart_next;

  // clock gates of the stalled stages
  logic issue_clk;
  logic command_clk;
  logic operand_clk;
  logic gate_enable;

  assign gate_enable = advance || !rst_n;

  aeq_clock_gate u_gate_issue (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  aeq_clock_gate u_gate_command (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  aeq_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  // burst settings
  logic [3:0] depth_1;
  logic [3:0] depth_2;
  logic [3:0] depth_3;
  logic [4:0] bundles;
  logic       settings_clk;

  aeq_clock_gate u_gate_settings (
    .clk         (clk),
    .enable      (start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      depth_1 <= 4'(DEPTH_RESET);
      depth_2 <= 4'(2 * DEPTH_RESET);
      depth_3 <= 4'(3 * DEPTH_RESET);
      bundles <= 5'(BUNDLES_RESET);
    end else begin
      depth_1 <= {1'b0, cfg_depth};
      depth_2 <= {cfg_depth, 1'b0};
      depth_3 <= {1'b0, cfg_depth} + {cfg_depth, 1'b0};
      bundles <= cfg_bundles;
    end
  end

  // sample buffer
  logic [STREAM_W-1:0] sample_buffer [SAMPLE_BEATS];
  logic                sample_take;
  logic [SAMPLE_INDEX_W-1:0] sample_slot;
  logic [6:0]          sample_position;
  logic [4:0]          sample_bundle;
  logic                sample_symbol_end;
  logic                sample_group_end;
  logic                sample_wanted;
  logic [$clog2(SAMPLE_BEATS+1)-1:0] sample_count;
  logic [$clog2(SAMPLE_BEATS+1)-1:0] sample_count_next;
  logic [1:0]          group_ready;
  logic [1:0]          group_last;
  logic                samples_freed;

  assign sample_take = sample_valid && sample_ready;
  assign sample_symbol_end = sample_slot[1:0] == 2'd3 && sample_position == 7'(SUBCARRIERS_PER_BUNDLE - 1)
                             && sample_bundle == bundles - 5'd1;
  assign sample_group_end = sample_slot == SAMPLE_INDEX_W'(GROUP_BEATS - 1)
                            || sample_slot == SAMPLE_INDEX_W'(SAMPLE_BEATS - 1);

  // A beat is counted when it is taken and written one cycle later from a
  // plain input register, so the port's late arrival never meets the fanout
  // of the buffer's write enables.
  logic [STREAM_W-1:0]       sample_input;
  logic                      sample_input_valid;
  logic [SAMPLE_INDEX_W-1:0] sample_input_slot;

  always_ff @(posedge clk) begin
    sample_input <= sample_data;
    sample_input_slot <= sample_slot;
    if (!rst_n) begin
      sample_input_valid <= 1'b0;
    end else begin
      sample_input_valid <= sample_take;
    end
  end

  // entries, a gate each
  for (genvar entry = 0; entry < SAMPLE_BEATS; entry++) begin : g_sample_entry
    logic sample_clk;

    aeq_clock_gate u_gate_sample (
      .clk         (clk),
      .enable      (sample_input_valid && sample_input_slot == SAMPLE_INDEX_W'(entry)),
      .test_enable (scan_en),
      .gated_clk   (sample_clk)
    );

    logic [STREAM_W-1:0] stored;

    always_ff @(posedge sample_clk) begin
      stored <= sample_input;
    end

    assign sample_buffer[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_slot <= '0;
      sample_position <= '0;
      sample_bundle <= '0;
      sample_wanted <= 1'b0;
      group_last <= '0;
      sample_framing <= 1'b0;
    end else begin
      sample_framing <= sample_take && sample_last && !sample_symbol_end;
      if (start) begin
        sample_slot <= '0;
        sample_position <= '0;
        sample_bundle <= '0;
        sample_wanted <= 1'b1;
      end else if (sample_take) begin
        if (sample_slot == SAMPLE_INDEX_W'(SAMPLE_BEATS - 1)) begin
          sample_slot <= '0;
        end else begin
          sample_slot <= sample_slot + 1'b1;
        end
        if (sample_group_end) begin
          group_last[sample_slot >= SAMPLE_INDEX_W'(GROUP_BEATS)] <= sample_last && sample_symbol_end;
        end
        if (sample_slot[1:0] == 2'd3) begin
          if (sample_position == 7'(SUBCARRIERS_PER_BUNDLE - 1)) begin
            sample_position <= '0;
            if (sample_bundle == bundles - 5'd1) begin
              sample_bundle <= '0;
            end else begin
              sample_bundle <= sample_bundle + 5'd1;
            end
          end else begin
            sample_position <= sample_position + 7'd1;
          end
        end
        if (sample_last && sample_symbol_end) begin
          sample_wanted <= 1'b0;
        end
      end
    end
  end

  // estimate buffer
  logic [STREAM_W-1:0] estimate_buffer [2][3];
  logic                estimate_take;
  logic [1:0]          estimate_beat;
  logic                estimate_slot;
  logic [9:0]          estimates_left;
  logic [2:0]          estimate_count;
  logic [2:0]          estimate_count_next;
  logic [1:0]          antennas_ready;
  logic                estimates_freed;

  assign estimate_take = estimate_valid && estimate_ready;

  logic [STREAM_W-1:0] estimate_input;
  logic                estimate_input_valid;
  logic                estimate_input_slot;
  logic [1:0]          estimate_input_beat;

  always_ff @(posedge clk) begin
    estimate_input <= estimate_data;
    estimate_input_slot <= estimate_slot;
    estimate_input_beat <= estimate_beat;
    if (!rst_n) begin
      estimate_input_valid <= 1'b0;
    end else begin
      estimate_input_valid <= estimate_take;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_estimate_half
    for (genvar beat = 0; beat < 3; beat++) begin : g_estimate_beat
      logic estimate_clk;

      aeq_clock_gate u_gate_estimate (
        .clk         (clk),
        .enable      (estimate_input_valid && estimate_input_slot == 1'(half) && estimate_input_beat == 2'(beat)),
        .test_enable (scan_en),
        .gated_clk   (estimate_clk)
      );

      logic [STREAM_W-1:0] stored;

      always_ff @(posedge estimate_clk) begin
        stored <= estimate_input;
      end

      assign estimate_buffer[half][beat] = stored;
    end
  end

  function automatic logic [STREAM_W-1:0] estimate_beat_word(input logic half, input logic [1:0] beat);
    if (beat == 2'd0) begin
      return estimate_buffer[half][0];
    end
    if (beat == 2'd1) begin
      return estimate_buffer[half][1];
    end
    return estimate_buffer[half][2];
  endfunction

  // beat and remaining count
  logic estimate_step_clk;

  aeq_clock_gate u_gate_estimate_step (
    .clk         (clk),
    .enable      (start || estimate_take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (estimate_step_clk)
  );

  always_ff @(posedge estimate_step_clk) begin
    if (!rst_n) begin
      estimate_beat <= '0;
      estimates_left <= '0;
    end else if (start) begin
      estimate_beat <= '0;
      estimates_left <= {cfg_bundles, 5'b0} + {1'b0, cfg_bundles, 4'b0};
    end else begin
      estimates_left <= estimates_left - 10'd1;
      if (estimate_beat == 2'd2) begin
        estimate_beat <= '0;
      end else begin
        estimate_beat <= estimate_beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      estimate_slot <= 1'b0;
    end else if (start) begin
      estimate_slot <= 1'b0;
    end else if (estimate_take && estimate_beat == 2'd2) begin
      estimate_slot <= !estimate_slot;
    end
  end

  // issue stage
  phase_t     phase;
  logic [5:0] cycle;
  logic [3:0] frame_count;
  logic       ending;
  logic [3:0] tail;
  logic       mf_on;
  logic [2:0] gx_on;
  logic       mf_half;
  group_t     mf_group;
  group_t     gx_group [3];
  logic       spare_active;
  logic [4:0] spare_bundle;
  logic       spare_final;
  logic [7:0] spare_base;
  logic       spare_gram;
  logic [3:0] antenna;
  logic [3:0] word;
  logic [1:0] row;
  logic [1:0] pass;
  logic       estimate_half;
  logic       est_write_pending;
  logic [7:0] est_write_addr;
  logic [2:0] gram_writes_left;
  logic [2:0] gram_write_index;
  logic [7:0] gram_write_base;
  logic       diag_pending;
  logic [4:0] diag_bundle;
  logic [STAGE_COUNT_W-1:0] stage_count;

  phase_t     phase_next;
  logic [5:0] cycle_next;
  logic [3:0] frame_count_next;
  logic       ending_next;
  logic [3:0] tail_next;
  logic       mf_on_next;
  logic [2:0] gx_on_next;
  logic       mf_half_next;
  logic       spare_active_next;
  logic       spare_gram_next;
  logic [3:0] antenna_next;
  logic [3:0] word_next;
  logic [1:0] row_next;
  logic [1:0] pass_next;
  logic       estimate_half_next;
  logic       est_write_pending_next;
  logic [2:0] gram_writes_left_next;
  logic [2:0] gram_write_index_next;
  logic       diag_pending_next;
  logic [STAGE_COUNT_W-1:0] stage_count_next;

  // word issued from the issue stage
  bcast_ctrl_t issue_ctrl;
  operand_t    issue_operand;
  logic        issue_half;
  logic [2:0]  issue_tile_offset;
  command_t    issue_mf;
  logic        issue_it_en;
  logic [7:0]  issue_it_addr;

  // message of the issued word
  logic        issue_burst_end;
  descriptor_t issue_desc;
  logic        issue_first;

  // decision points of the issued word and of the one after it
  // A message takes its room in the local partial buffer at its last op, not
  // at the start of its step. At a step start the two messages before it can
  // still be inside the frozen tile pipelines, holding the whole buffer, and
  // the stall would never end.
  logic        spare_word;
  logic        bundle_done;
  logic        antenna_done;
  logic        diag_now;
  logic        diag_after;
  logic        here_mf;
  logic [2:0]  here_gx;
  logic        here_message;
  logic        here_antenna;
  logic        after_mf;
  logic [2:0]  after_gx;
  logic        after_message;
  logic        after_antenna;
  logic        target_mf;
  logic [2:0]  target_gx;
  logic        target_message;
  logic        target_diag;
  logic        target_antenna;

  assign spare_word = phase == PHASE_PROLOGUE || (phase == PHASE_FRAMES && cycle >= 6'(SPARE_START));
  assign antenna_done = !spare_gram && word == 4'(WORDS_PER_ANTENNA - 1);
  assign bundle_done = spare_gram && row == 2'd2 && pass == 2'(PASSES_PER_ROW - 1) && antenna == 4'd15;
  assign diag_now = diag_pending && stage_count >= STAGE_COUNT_W'(STAGE_WAIT);
  assign diag_after = diag_pending_next && stage_count_next >= STAGE_COUNT_W'(STAGE_WAIT);

  always_comb begin
    here_mf = phase == PHASE_FRAMES && cycle == 6'd0 && mf_on;
    here_message = phase == PHASE_FRAMES && cycle == 6'(GX_START - 1) && mf_on;
    after_message = phase == PHASE_FRAMES && cycle == 6'(GX_START - 2) && mf_on;
    for (int k = 0; k < 3; k++) begin
      here_gx[k] = phase == PHASE_FRAMES && cycle == 6'(GX_START + k * STEP_GX_CYCLES) && gx_on[k];
      if (phase == PHASE_FRAMES && gx_on[k] && cycle == 6'(GX_START + (k + 1) * STEP_GX_CYCLES - 1)) begin
        here_message = 1'b1;
      end
      if (phase == PHASE_FRAMES && gx_on[k] && cycle == 6'(GX_START + (k + 1) * STEP_GX_CYCLES - 2)) begin
        after_message = 1'b1;
      end
    end
    here_antenna = spare_word && spare_active && !spare_gram && word == 4'd0;

    after_mf = 1'b0;
    after_gx = '0;
    after_antenna = 1'b0;
    case (phase)
      PHASE_IDLE: begin
        after_antenna = start;
      end
      PHASE_PROLOGUE: begin
        after_mf = bundle_done;
        after_antenna = antenna_done && antenna != 4'd15;
      end
      PHASE_FRAMES: begin
        if (cycle == 6'd63) begin
          after_mf = !ending;
        end
        for (int k = 0; k < 3; k++) begin
          if (cycle == 6'(GX_START + k * STEP_GX_CYCLES - 1)) begin
            after_gx[k] = gx_on[k];
          end
        end
        if (cycle == 6'(SPARE_START - 1)) begin
          after_antenna = spare_active && !spare_gram && word == 4'd0;
        end else if (cycle >= 6'(SPARE_START) && cycle != 6'd63) begin
          after_antenna = spare_active
                          && ((antenna_done && antenna != 4'd15)
                              || (bundle_done && !spare_final));
        end
      end
      default: begin
      end
    endcase

    target_mf = advance ? after_mf : here_mf;
    target_gx = advance ? after_gx : here_gx;
    target_message = advance ? after_message : here_message;
    target_diag = advance ? diag_after : diag_now;
    target_antenna = advance ? after_antenna : here_antenna;
  end

  // place of the issued word in the GX steps
  logic [2:0] gx_here;
  logic [3:0] gx_user [3];
  logic [3:0] frames_after;
  logic [3:0] tail_after;

  always_comb begin
    int step_word;
    for (int k = 0; k < 3; k++) begin
      step_word = int'(cycle) - (GX_START + k * STEP_GX_CYCLES);
      gx_here[k] = step_word >= 0 && step_word < STEP_GX_CYCLES;
      gx_user[k] = 4'(step_word);
    end
  end

  // x(k) reads, planned one word ahead
  // Lane l reads word w of its x(k) LANES - 1 - l words ahead of op 4w, so
  // the last lane takes the word straight from the memory and the others from
  // their lane word registers. The first reads of a step fall in the last
  // words of the step before. No read falls in the first words of a frame, so
  // a plan made from the cycle count alone holds across frame ends.
  logic             plan_read;
  logic             plan_iter;
  logic [LANES-1:0] plan_lane;
  logic [7:0]       plan_addr;
  logic             plan_read_next;
  logic [LANES-1:0] plan_lane_next;
  logic [7:0]       plan_addr_next;
  read_plan_t       plan_entry;

  logic             plan_step_on;
  logic [7:0]       plan_base;

  assign plan_entry = READ_PLAN[cycle*PLAN_W +: PLAN_W];

  always_comb begin
    case (plan_entry.step)
      2'd0: begin
        plan_step_on = gx_on[0];
        plan_base = gx_group[0].vector_base;
      end
      2'd1: begin
        plan_step_on = gx_on[1];
        plan_base = gx_group[1].vector_base;
      end
      default: begin
        plan_step_on = gx_on[2];
        plan_base = gx_group[2].vector_base;
      end
    endcase
  end

  assign plan_read_next = plan_entry.read && plan_step_on;
  assign plan_lane_next = LANES'(1 << plan_entry.lane);
  assign plan_addr_next = plan_base + 8'(plan_entry.offset);

  assign frames_after = (frame_count == 4'd15) ? frame_count : frame_count + 4'd1;
  assign tail_after = ending ? tail + 4'd1 : 4'd0;

  // issue decode
  always_comb begin
    phase_next = phase;
    cycle_next = cycle;
    frame_count_next = frame_count;
    ending_next = ending;
    tail_next = tail;
    mf_on_next = mf_on;
    gx_on_next = gx_on;
    mf_half_next = mf_half;
    spare_active_next = spare_active;
    spare_gram_next = spare_gram;
    antenna_next = antenna;
    word_next = word;
    row_next = row;
    pass_next = pass;
    estimate_half_next = estimate_half;
    est_write_pending_next = est_write_pending;
    gram_writes_left_next = gram_writes_left;
    gram_write_index_next = gram_write_index;
    diag_pending_next = diag_pending;
    stage_count_next = stage_count;

    issue_ctrl = '0;
    issue_operand = '0;
    issue_half = 1'b0;
    issue_tile_offset = '0;
    issue_mf = '0;
    issue_it_en = 1'b0;
    issue_it_addr = '0;
    issue_burst_end = 1'b0;
    issue_desc = '0;
    issue_first = 1'b0;

    if (stage_count < STAGE_COUNT_W'(STAGE_WAIT)) begin
      stage_count_next = stage_count + 1'b1;
    end

    // burst start
    if (phase == PHASE_IDLE && start) begin
      phase_next = PHASE_PROLOGUE;
      cycle_next = '0;
      frame_count_next = '0;
      ending_next = 1'b0;
      tail_next = '0;
      mf_on_next = 1'b0;
      gx_on_next = '0;
      mf_half_next = 1'b0;
      spare_active_next = 1'b1;
      spare_gram_next = 1'b0;
      antenna_next = '0;
      word_next = '0;
      row_next = '0;
      pass_next = '0;
      estimate_half_next = 1'b0;
    end

    // matched filter step
    if (phase == PHASE_FRAMES && cycle < 6'(GX_START) && mf_on) begin
      issue_ctrl.op_valid = 1'b1;
      issue_ctrl.op_conj = 1'b1;
      issue_ctrl.op_half = cycle[0];
      issue_ctrl.op_first = cycle == 6'd0;
      issue_ctrl.op_last = cycle == 6'd15;
      issue_ctrl.op_kind = KIND_MF;
      if (!cycle[0]) begin
        issue_ctrl.mem_en = 1'b1;
        issue_ctrl.mem_addr = mf_group.tile_base;
        issue_tile_offset = cycle[3:1];
      end
      issue_operand.source = SOURCE_SAMPLE;
      issue_operand.index = cycle[3:0];
      issue_half = mf_half;
      if (cycle == 6'd0 && group_last[mf_half]) begin
        ending_next = 1'b1;
        tail_next = '0;
      end
      if (cycle == 6'd15) begin
        issue_first = mf_group.bundle == 5'd0 && mf_group.position == 7'd0;
        issue_desc.kind = MSG_MF;
        issue_desc.slot = mf_group.slot;
        issue_desc.bundle = mf_group.bundle;
        issue_desc.first = issue_first;
        issue_desc.last = group_last[mf_half];
        issue_operand.free_samples = 1'b1;
        mf_half_next = !mf_half;
      end
    end

    // G x(k) steps
    for (int k = 0; k < 3; k++) begin
      if (phase == PHASE_FRAMES && gx_on[k] && gx_here[k]) begin
        issue_ctrl.op_valid = 1'b1;
        issue_ctrl.op_half = gx_user[k][0];
        issue_ctrl.op_first = gx_user[k] == 4'd0;
        issue_ctrl.op_last = gx_user[k] == 4'd11;
        issue_ctrl.op_kind = KIND_GX;
        if (!gx_user[k][0]) begin
          issue_ctrl.mem_en = 1'b1;
          issue_ctrl.mem_addr = gx_group[k].tile_base + 8'(TILE_GRAM_OFFSET);
          issue_tile_offset = gx_user[k][3:1];
        end
        issue_operand.source = SOURCE_XWORD;
        issue_operand.index = gx_user[k];
        if (gx_user[k] == 4'd11) begin
          issue_desc.kind = 3'(int'(MSG_GX0) + k);
          issue_desc.slot = gx_group[k].slot;
          issue_desc.bundle = gx_group[k].bundle;
          issue_desc.last = ending && tail == (k == 0 ? depth_1 : (k == 1 ? depth_2 : depth_3));
        end
      end
    end

    // in-flight reads of x(k)
    if (phase == PHASE_FRAMES && plan_read) begin
      if (plan_iter) begin
        issue_it_en = 1'b1;
        issue_it_addr = plan_addr;
        issue_operand.read_iter = 1'b1;
      end else begin
        issue_mf.en = 1'b1;
        issue_mf.addr = plan_addr;
      end
      issue_operand.load_word = plan_lane;
    end

    // spare work
    if (spare_word && spare_active) begin
      if (!spare_gram) begin
        issue_ctrl.est_valid = 1'b1;
        issue_ctrl.est_group = word;
        issue_ctrl.est_half = antenna[0];
        issue_operand.source = SOURCE_ESTIMATE;
        issue_operand.index = word;
        issue_half = estimate_half;
        if (word < 4'd3) begin
          issue_mf.en = 1'b1;
          issue_mf.we = 1'b1;
          issue_mf.addr = 8'(MF_ROWS_BASE) + 8'(3 * antenna) + 8'(word);
          issue_mf.wdata = widen_beat(estimate_beat_word(estimate_half, word[1:0]));
        end
        issue_operand.free_estimates = ESTIMATE_FREE_WORDS[word];
        if (antenna_done) begin
          estimate_half_next = !estimate_half;
          word_next = '0;
          if (antenna[0]) begin
            est_write_pending_next = 1'b1;
          end
          if (antenna == 4'd15) begin
            spare_gram_next = 1'b1;
            antenna_next = '0;
            row_next = '0;
            pass_next = '0;
          end else begin
            antenna_next = antenna + 4'd1;
          end
        end else begin
          word_next = word + 4'd1;
        end
      end else begin
        issue_ctrl.op_valid = 1'b1;
        issue_ctrl.op_gram = 1'b1;
        issue_ctrl.op_conj = 1'b1;
        issue_ctrl.op_half = antenna[0];
        issue_ctrl.op_first = antenna == 4'd0;
        issue_ctrl.op_last = antenna == 4'd15;
        issue_ctrl.op_kind = KIND_GRAM;
        if (!antenna[0]) begin
          issue_ctrl.mem_en = 1'b1;
          issue_ctrl.mem_addr = spare_base;
          issue_tile_offset = antenna[3:1];
        end
        issue_mf.en = 1'b1;
        issue_mf.addr = 8'(MF_ROWS_BASE) + 8'(3 * antenna) + 8'(row);
        issue_operand.source = SOURCE_ROW;
        issue_operand.index = 4'(pass);
        antenna_next = antenna + 4'd1;
        if (antenna == 4'd15) begin
          issue_ctrl.gram_v = 4'(4 * row) + 4'(LANES * pass);
          stage_count_next = STAGE_COUNT_W'(1);
          if (pass == 2'(PASSES_PER_ROW - 1)) begin
            pass_next = '0;
            row_next = row + 2'd1;
          end else begin
            pass_next = pass + 2'd1;
          end
        end
        if (bundle_done) begin
          gram_writes_left_next = 3'd6;
          gram_write_index_next = '0;
          diag_pending_next = 1'b1;
          spare_gram_next = 1'b0;
          antenna_next = '0;
          word_next = '0;
          if (spare_final) begin
            spare_active_next = 1'b0;
          end
        end
      end
    end

    // Tile memory writes ride on words that leave the tile memory free. The
    // estimate word must go before the next antenna's captures, and the Gram
    // row only once the tile has staged the last pass.
    if (!issue_ctrl.mem_en) begin
      if (est_write_pending) begin
        issue_ctrl.mem_en = 1'b1;
        issue_ctrl.mem_we = 1'b1;
        issue_ctrl.mem_sel = 1'b0;
        issue_ctrl.mem_addr = est_write_addr;
        est_write_pending_next = 1'b0;
      end else if (gram_writes_left != 3'd0 && stage_count >= STAGE_COUNT_W'(STAGE_WAIT)
                   && !(issue_ctrl.op_last && issue_ctrl.op_gram)) begin
        issue_ctrl.mem_en = 1'b1;
        issue_ctrl.mem_we = 1'b1;
        issue_ctrl.mem_sel = 1'b1;
        issue_ctrl.gram_v = 4'(gram_write_index);
        issue_ctrl.mem_addr = gram_write_base;
        issue_tile_offset = gram_write_index;
        gram_writes_left_next = gram_writes_left - 3'd1;
        gram_write_index_next = gram_write_index + 3'd1;
      end
    end

    // diagonal message
    if (diag_now) begin
      issue_ctrl.diag_emit = 1'b1;
      issue_desc.kind = MSG_DIAG;
      issue_desc.bundle = diag_bundle;
      diag_pending_next = 1'b0;
    end

    // frame ends
    if (phase == PHASE_PROLOGUE && bundle_done) begin
      phase_next = PHASE_FRAMES;
      cycle_next = '0;
      frame_count_next = '0;
      mf_on_next = 1'b1;
      gx_on_next = '0;
    end

    if (phase == PHASE_FRAMES) begin
      cycle_next = cycle + 6'd1;
      if (cycle == 6'd63) begin
        if (ending && tail == depth_3) begin
          phase_next = PHASE_IDLE;
          issue_burst_end = 1'b1;
        end else begin
          frame_count_next = frames_after;
          tail_next = tail_after;
          mf_on_next = !ending;
          gx_on_next[0] = frames_after >= depth_1 && (!ending || tail_after <= depth_1);
          gx_on_next[1] = frames_after >= depth_2 && (!ending || tail_after <= depth_2);
          gx_on_next[2] = frames_after >= depth_3 && (!ending || tail_after <= depth_3);
        end
      end
    end
  end

  always_ff @(posedge issue_clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      cycle <= '0;
      frame_count <= '0;
      ending <= 1'b0;
      tail <= '0;
      mf_on <= 1'b0;
      gx_on <= '0;
      mf_half <= 1'b0;
      spare_active <= 1'b0;
      spare_gram <= 1'b0;
      antenna <= '0;
      word <= '0;
      row <= '0;
      pass <= '0;
      estimate_half <= 1'b0;
      est_write_pending <= 1'b0;
      gram_writes_left <= '0;
      gram_write_index <= '0;
      diag_pending <= 1'b0;
      stage_count <= STAGE_COUNT_W'(STAGE_WAIT);
      plan_read <= 1'b0;
      plan_iter <= 1'b0;
      plan_lane <= '0;
      plan_addr <= '0;
    end else begin
      phase <= phase_next;
      cycle <= cycle_next;
      frame_count <= frame_count_next;
      ending <= ending_next;
      tail <= tail_next;
      mf_on <= mf_on_next;
      gx_on <= gx_on_next;
      mf_half <= mf_half_next;
      spare_active <= spare_active_next;
      spare_gram <= spare_gram_next;
      antenna <= antenna_next;
      word <= word_next;
      row <= row_next;
      pass <= pass_next;
      estimate_half <= estimate_half_next;
      est_write_pending <= est_write_pending_next;
      gram_writes_left <= gram_writes_left_next;
      gram_write_index <= gram_write_index_next;
      diag_pending <= diag_pending_next;
      stage_count <= stage_count_next;
      plan_read <= plan_read_next;
      plan_iter <= plan_entry.step != 2'd0;
      plan_lane <= plan_lane_next;
      plan_addr <= plan_addr_next;
    end
  end

  // group counters
  // The step fields of a group load at the last word of its step, and the
  // bundle fields only when the position wraps, so each half has its own gate.
  group_step_t   mf_step;
  group_bundle_t mf_bundle;
  group_step_t   gx_step [3];
  group_bundle_t gx_bundle [3];
  logic          burst_start;

  assign burst_start = phase == PHASE_IDLE && start;

  always_comb begin
    mf_group.slot = mf_step.slot;
    mf_group.position = mf_step.position;
    mf_group.vector_base = mf_step.vector_base;
    mf_group.bundle = mf_bundle.bundle;
    mf_group.tile_base = mf_bundle.tile_base;
    for (int k = 0; k < 3; k++) begin
      gx_group[k].slot = gx_step[k].slot;
      gx_group[k].position = gx_step[k].position;
      gx_group[k].vector_base = gx_step[k].vector_base;
      gx_group[k].bundle = gx_bundle[k].bundle;
      gx_group[k].tile_base = gx_bundle[k].tile_base;
    end
  end

  group_t mf_following;
  logic   mf_step_load;
  logic   mf_bundle_load;
  logic   mf_step_clk;
  logic   mf_bundle_clk;

  assign mf_following = next_group(mf_group, bundles);
  assign mf_step_load = advance && (burst_start || (phase == PHASE_FRAMES && mf_on && cycle == 6'd15));
  assign mf_bundle_load = mf_step_load && (burst_start || mf_group.position == 7'(GROUPS_PER_BUNDLE - 1));

  aeq_clock_gate u_gate_mf_step (
    .clk         (clk),
    .enable      (mf_step_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (mf_step_clk)
  );

  aeq_clock_gate u_gate_mf_bundle (
    .clk         (clk),
    .enable      (mf_bundle_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (mf_bundle_clk)
  );

  always_ff @(posedge mf_step_clk) begin
    if (!rst_n) begin
      mf_step <= '0;
    end else if (burst_start) begin
      mf_step <= '0;
    end else begin
      mf_step.slot <= mf_following.slot;
      mf_step.position <= mf_following.position;
      mf_step.vector_base <= mf_following.vector_base;
    end
  end

  always_ff @(posedge mf_bundle_clk) begin
    if (!rst_n) begin
      mf_bundle <= '0;
    end else if (burst_start || mf_bundle.bundle == bundles - 5'd1) begin
      mf_bundle <= '0;
    end else begin
      mf_bundle.bundle <= mf_bundle.bundle + 5'd1;
      mf_bundle.tile_base <= mf_bundle.tile_base + 8'(TILE_WORDS_PER_BUNDLE);
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_gx_group
    group_t gx_following;
    logic   step_load;
    logic   bundle_load;
    logic   gx_step_clk;
    logic   gx_bundle_clk;
    group_step_t   step;
    group_bundle_t bundle;

    assign gx_following = next_group(gx_group[k], bundles);
    assign step_load = advance && (burst_start || (phase == PHASE_FRAMES && gx_on[k]
                                                   && cycle == 6'(GX_START + (k + 1) * STEP_GX_CYCLES - 1)));
    assign bundle_load = step_load && (burst_start || gx_group[k].position == 7'(GROUPS_PER_BUNDLE - 1));

    aeq_clock_gate u_gate_gx_step (
      .clk         (clk),
      .enable      (step_load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gx_step_clk)
    );

    aeq_clock_gate u_gate_gx_bundle (
      .clk         (clk),
      .enable      (bundle_load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gx_bundle_clk)
    );

    always_ff @(posedge gx_step_clk) begin
      if (!rst_n) begin
        step <= '0;
      end else if (burst_start) begin
        step <= '0;
      end else begin
        step.slot <= gx_following.slot;
        step.position <= gx_following.position;
        step.vector_base <= gx_following.vector_base;
      end
    end

    always_ff @(posedge gx_bundle_clk) begin
      if (!rst_n) begin
        bundle <= '0;
      end else if (burst_start || bundle.bundle == bundles - 5'd1) begin
        bundle <= '0;
      end else begin
        bundle.bundle <= bundle.bundle + 5'd1;
        bundle.tile_base <= bundle.tile_base + 8'(TILE_WORDS_PER_BUNDLE);
      end
    end

    assign gx_step[k] = step;
    assign gx_bundle[k] = bundle;
  end

  // spare work counters
  logic bundle_end;
  logic spare_load;
  logic bundle_end_load;
  logic est_write_load;
  logic spare_clk;
  logic bundle_end_clk;
  logic est_write_clk;

  assign bundle_end = spare_word && spare_active && bundle_done;
  assign spare_load = advance && (burst_start || bundle_end);
  assign bundle_end_load = advance && bundle_end;
  assign est_write_load = advance && spare_word && spare_active && antenna_done && antenna[0];

  aeq_clock_gate u_gate_spare (
    .clk         (clk),
    .enable      (spare_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  aeq_clock_gate u_gate_bundle_end (
    .clk         (clk),
    .enable      (bundle_end_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bundle_end_clk)
  );

  aeq_clock_gate u_gate_est_write (
    .clk         (clk),
    .enable      (est_write_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (est_write_clk)
  );

  always_ff @(posedge spare_clk) begin
    if (!rst_n) begin
      spare_bundle <= '0;
      spare_final <= 1'b0;
      spare_base <= '0;
    end else if (burst_start) begin
      spare_bundle <= '0;
      spare_final <= cfg_bundles == 5'd1;
      spare_base <= '0;
    end else begin
      spare_bundle <= spare_bundle + 5'd1;
      spare_final <= spare_bundle + 5'd2 == bundles;
      spare_base <= spare_base + 8'(TILE_WORDS_PER_BUNDLE);
    end
  end

  always_ff @(posedge bundle_end_clk) begin
    if (!rst_n) begin
      gram_write_base <= '0;
      diag_bundle <= '0;
    end else begin
      gram_write_base <= spare_base + 8'(TILE_GRAM_OFFSET);
      diag_bundle <= spare_bundle;
    end
  end

  always_ff @(posedge est_write_clk) begin
    if (!rst_n) begin
      est_write_addr <= '0;
    end else begin
      est_write_addr <= spare_base + 8'(antenna[3:1]);
    end
  end

  // command stage
  bcast_ctrl_t command_ctrl;
  operand_t    command_operand;
  logic        command_half;
  logic [2:0]  command_tile_offset;
  command_t    command_mf;
  logic        command_it_en;
  logic [7:0]  command_it_addr;
  replay_t     replay_mf;
  replay_t     replay_it;

  always_ff @(posedge command_clk) begin
    command_ctrl <= issue_ctrl;
    command_operand <= issue_operand;
    command_half <= issue_half;
    command_tile_offset <= issue_tile_offset;
    command_mf <= issue_mf;
    command_it_en <= issue_it_en;
    command_it_addr <= issue_it_addr;
    replay_mf.read <= command_mf.en && !command_mf.we;
    replay_mf.addr <= command_mf.addr;
    replay_it.read <= command_it_en;
    replay_it.addr <= command_it_addr;
    if (!rst_n) begin
      command_ctrl <= '0;
      command_operand <= '0;
      command_mf.en <= 1'b0;
      command_it_en <= 1'b0;
      replay_mf.read <= 1'b0;
      replay_it.read <= 1'b0;
    end
  end

  // in-flight memory ports
  // The write data mux takes its select from copies of the grant, each for a
  // quarter of the word, to keep the fanout off the path to the macro.
  logic [WDATA_COPIES-1:0] wdata_update;

  // In the restart cycle the port repeats the last read made before the stall,
  // whose word the operand stage is still owed.
  assign mf_en = upd_mf_grant ? upd_mf_en : (restart ? replay_mf.read : command_mf.en);
  assign mf_we = upd_mf_grant ? upd_mf_we : (!restart && command_mf.we);
  assign mf_addr = upd_mf_grant ? upd_mf_addr : (restart ? replay_mf.addr : command_mf.addr);

  for (genvar c = 0; c < WDATA_COPIES; c++) begin : g_wdata
    assign mf_wdata[c*WDATA_SLICE +: WDATA_SLICE] = wdata_update[c] ? upd_mf_wdata[c*WDATA_SLICE +: WDATA_SLICE]
                                                                      : command_mf.wdata[c*WDATA_SLICE +: WDATA_SLICE];
  end

  assign it_en = upd_it_grant ? upd_it_en : (restart ? replay_it.read : command_it_en);
  assign it_we = upd_it_grant && upd_it_we;
  assign it_addr = upd_it_grant ? upd_it_addr : (restart ? replay_it.addr : command_it_addr);
  assign it_wdata = upd_it_wdata;

  // buffered operands
  // Samples and estimates are picked in the command stage. Their entries stay
  // in place until the operand stage frees them, so only the memory words are
  // left for the mux in front of the broadcast register.
  logic [BCAST_W-1:0]        command_direct;
  logic [SAMPLE_INDEX_W-1:0] sample_read [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_direct
    logic [3:0] user;

    assign user = 4'(command_operand.index * LANES + l);
    assign sample_read[l] = SAMPLE_INDEX_W'(command_half ? GROUP_BEATS + 4 * l : 4 * l)
                            + SAMPLE_INDEX_W'(command_operand.index[3:2]);

    always_comb begin
      if (command_operand.source == SOURCE_SAMPLE) begin
        command_direct[32*l +: 32] = widen(sample_buffer[sample_read[l]][24*command_operand.index[1:0] +: 24]);
      end else begin
        command_direct[32*l +: 32] = widen(estimate_beat_word(command_half, user[3:2])[24*user[1:0] +: 24]);
      end
    end
  end

  // operand stage
  // The memory words reach the broadcast register through one AND-OR level.
  // Their selects, one per memory and word position, are decoded in the
  // command stage and registered beside the operand choice, so only the
  // macros' read data are late here.
  bcast_ctrl_t        operand_ctrl;
  source_t            operand_source;
  logic [1:0]         operand_position;
  logic               operand_free_samples;
  logic               operand_free_estimates;
  logic [BCAST_W-1:0] operand_direct;
  logic [127:0]       lane_word [LANES];
  logic [BCAST_W-1:0] operand_data;
  logic [3:0]         command_pick_mf [LANES];
  logic [3:0]         command_pick_it [LANES];
  logic [3:0]         pick_mf [LANES];
  logic [3:0]         pick_it [LANES];
  logic [LANES-1:0]   command_load_mf;
  logic [LANES-1:0]   command_load_it;
  logic [LANES-1:0]   load_mf;
  logic [LANES-1:0]   load_it;
  logic [LANES-1:0]   load_hold;

  for (genvar l = 0; l < LANES; l++) begin : g_pick
    logic [3:0] user;
    logic       bypass;
    logic [3:0] pick;

    assign user = 4'(command_operand.index * LANES + l);
    assign bypass = l == LANES - 1 && command_operand.index[1:0] == 2'd0;

    always_comb begin
      for (int position = 0; position < 4; position++) begin
        pick[position] = (command_operand.source == SOURCE_ROW && user < 4'd4 && user[1:0] == 2'(position))
                         || (command_operand.source == SOURCE_XWORD && bypass && position == 0);
      end
    end

    assign command_pick_mf[l] = command_operand.read_iter ? 4'd0 : pick;
    assign command_pick_it[l] = command_operand.read_iter ? pick : 4'd0;
    assign command_load_mf[l] = command_operand.load_word[l] && !command_operand.read_iter;
    assign command_load_it[l] = command_operand.load_word[l] && command_operand.read_iter;
  end

  // The tile memory address leaves the issue stage as a base and a word
  // offset, and is summed here, off the issue decode.
  always_ff @(posedge operand_clk) begin
    operand_ctrl <= command_ctrl;
    operand_ctrl.mem_addr <= command_ctrl.mem_addr + 8'(command_tile_offset);
    operand_source <= command_operand.source;
    operand_position <= command_operand.index[1:0];
    operand_free_samples <= command_operand.free_samples;
    operand_free_estimates <= command_operand.free_estimates;
    operand_direct <= command_direct;
    pick_mf <= command_pick_mf;
    pick_it <= command_pick_it;
    load_mf <= command_load_mf;
    load_it <= command_load_it;
    load_hold <= ~command_operand.load_word;
    if (!rst_n) begin
      operand_ctrl <= '0;
      operand_source <= SOURCE_NONE;
      operand_position <= '0;
      operand_free_samples <= 1'b0;
      operand_free_estimates <= 1'b0;
      pick_mf <= '{default: '0};
      pick_it <= '{default: '0};
      load_mf <= '0;
      load_it <= '0;
      load_hold <= '1;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam logic [3:0] POSITIONS = lane_positions(l);

    logic [127:0] word_in;
    logic         bypass;
    logic [31:0]  from_memory;
    logic [31:0]  from_registers;

    assign bypass = l == LANES - 1 && operand_position == 2'd0;

    // A lane that reads two words ahead parks the word for one word.
    if (LANES - 1 - l >= 2) begin : g_early
      logic [127:0] early_word;
      logic         early_full;

      assign word_in = ({128{load_mf[l]}} & mf_rdata)
                       | ({128{load_it[l]}} & it_rdata)
                       | ({128{load_hold[l]}} & early_word);

      always_ff @(posedge operand_clk) begin
        early_word <= word_in;
        if (early_full) begin
          lane_word[l] <= early_word;
        end
        early_full <= !load_hold[l];
        if (!rst_n) begin
          early_full <= 1'b0;
        end
      end
    end else begin : g_word
      assign word_in = ({128{load_mf[l]}} & mf_rdata)
                       | ({128{load_it[l]}} & it_rdata)
                       | ({128{load_hold[l]}} & lane_word[l]);

      always_ff @(posedge operand_clk) begin
        lane_word[l] <= word_in;
      end
    end

    always_comb begin
      from_memory = '0;
      for (int position = 0; position < 4; position++) begin
        if (POSITIONS[position]) begin
          from_memory = from_memory
                        | ({32{pick_mf[l][position]}} & mf_rdata[32*position +: 32])
                        | ({32{pick_it[l][position]}} & it_rdata[32*position +: 32]);
        end
      end
    end

    always_comb begin
      case (operand_source)
        SOURCE_SAMPLE, SOURCE_ESTIMATE: begin
          from_registers = operand_direct[32*l +: 32];
        end
        SOURCE_XWORD: begin
          from_registers = bypass ? 32'd0 : lane_word[l][32*operand_position +: 32];
        end
        default: begin
          from_registers = 32'd0;
        end
      endcase
    end

    assign operand_data[32*l +: 32] = from_memory | from_registers;
  end

  // broadcast register
  always_ff @(posedge operand_clk) begin
    bcast_data <= operand_data;
    bcast_ctrl <= operand_ctrl;
    bcast_data_copy <= operand_data;
    bcast_ctrl_copy <= operand_ctrl;
    if (!rst_n) begin
      bcast_ctrl <= '0;
      bcast_ctrl_copy <= '0;
    end
  end

  assign samples_freed = advance && operand_free_samples;
  assign estimates_freed = advance && operand_free_estimates;

  // burst end
  // The issue stage is done after the last flush frame, but the burst runs on
  // until the symbol buffer has given back the room of every group, that is
  // until the beat with symbol_last has left. Software that waits for idle
  // and then resets the core would otherwise lose the symbols still queued.
  logic draining;
  logic burst_end;

  // stream readiness
  // The ready outputs are registers, so room is counted after this cycle's
  // beat and frees.
  logic running_next;

  assign running_next = (running || start) && !burst_end;

  always_comb begin
    sample_count_next = sample_count;
    if (sample_take) begin
      sample_count_next = sample_count_next + 1'b1;
    end
    if (samples_freed) begin
      sample_count_next = sample_count_next - ($bits(sample_count))'(GROUP_BEATS);
    end
    estimate_count_next = estimate_count;
    if (estimate_take) begin
      estimate_count_next = estimate_count_next + 3'd1;
    end
    if (estimates_freed) begin
      estimate_count_next = estimate_count_next - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      draining <= 1'b0;
      burst_done <= 1'b0;
      sample_count <= '0;
      estimate_count <= '0;
      sample_ready <= 1'b0;
      estimate_ready <= 1'b0;
    end else begin
      running <= running_next;
      draining <= (draining && !burst_end) || (advance && issue_burst_end);
      burst_done <= burst_end;
      sample_count <= sample_count_next;
      estimate_count <= estimate_count_next;
      sample_ready <= running_next && (start || (sample_wanted && !(sample_take && sample_last && sample_symbol_end)))
                      && sample_count_next < ($bits(sample_count))'(SAMPLE_BEATS);
      estimate_ready <= running_next
                        && (start ? cfg_bundles != 5'd0 : estimates_left != 10'd0 && !(estimate_take && estimates_left == 10'd1))
                        && estimate_count_next < 3'(ESTIMATE_BEATS);
    end
  end

  // resources counted for the stall
  logic [LOCAL_W-1:0]  local_credit;
  logic [SYMBOL_W-1:0] symbol_credit;
  logic [3:0]          xk_ready [3];
  logic [LOCAL_W-1:0]  local_spent;

  always_comb begin
    local_spent = '0;
    if (advance && here_message) begin
      local_spent = LOCAL_W'(MESSAGE_BEATS);
    end
    if (advance && diag_now) begin
      local_spent = LOCAL_W'(DIAG_BEATS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_credit <= LOCAL_W'(LOCAL_DEPTH);
      symbol_credit <= SYMBOL_W'(SYMBOL_GROUPS);
      for (int k = 0; k < 3; k++) begin
        xk_ready[k] <= '0;
      end
      group_ready <= '0;
      antennas_ready <= '0;
    end else begin
      local_credit <= local_credit + LOCAL_W'(local_freed) - local_spent;
      symbol_credit <= symbol_credit + SYMBOL_W'(symbol_freed) - SYMBOL_W'(advance && here_gx[2]);
      for (int k = 0; k < 3; k++) begin
        xk_ready[k] <= xk_ready[k] + 4'(xk_done[k]) - 4'(advance && here_gx[k]);
      end
      group_ready <= group_ready + 2'(sample_take && sample_group_end) - 2'(advance && here_mf);
      antennas_ready <= antennas_ready + 2'(estimate_take && estimate_beat == 2'd2) - 2'(advance && here_antenna);
    end
  end

  assign burst_end = draining && symbol_credit == SYMBOL_W'(SYMBOL_GROUPS);

  // stall decision
  always_comb begin
    cause = 1'b0;
    if (target_mf && group_ready == 2'd0) begin
      cause = 1'b1;
    end
    for (int k = 0; k < 3; k++) begin
      if (target_gx[k] && xk_ready[k] == 4'd0) begin
        cause = 1'b1;
      end
    end
    if (target_gx[2] && symbol_credit == '0) begin
      cause = 1'b1;
    end
    if (target_message && local_credit < LOCAL_W'(MESSAGE_BEATS)) begin
      cause = 1'b1;
    end
    if (target_diag && local_credit < LOCAL_W'(DIAG_BEATS)) begin
      cause = 1'b1;
    end
    if (target_antenna && antennas_ready == 2'd0) begin
      cause = 1'b1;
    end
  end

  assign stall_next = cause || (!advance && !restart);
  assign restart_next = !advance && !restart && !cause;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
      stall_copy <= 1'b0;
      advance <= 1'b1;
      restart <= 1'b0;
    end else begin
      stall <= stall_next;
      stall_copy <= stall_next;
      advance <= !stall_next;
      restart <= restart_next;
    end
  end

  // grants, decided with the stall for the next cycle
  logic mf_command_next;
  logic it_command_next;
  logic mf_grant_next;

  // The sequencer's own accesses of the issued word, taken apart from the
  // decode to keep the grant off its longest paths.
  logic issue_mf_access;
  logic issue_it_access;

  assign issue_mf_access = (phase == PHASE_FRAMES && plan_read && !plan_iter)
                           || (spare_word && spare_active && (spare_gram || word < 4'd3));
  assign issue_it_access = phase == PHASE_FRAMES && plan_read && plan_iter;
  assign mf_command_next = advance ? issue_mf_access : command_mf.en;
  assign it_command_next = advance ? issue_it_access : command_it_en;
  assign mf_grant_next = stall_next ? !restart_next : !mf_command_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_mf_grant <= 1'b0;
      upd_it_grant <= 1'b0;
      wdata_update <= '0;
    end else begin
      upd_mf_grant <= mf_grant_next;
      upd_it_grant <= stall_next ? !restart_next : !it_command_next;
      wdata_update <= {WDATA_COPIES{mf_grant_next}};
    end
  end

  // message descriptors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_push <= 1'b0;
      desc_push <= 1'b0;
    end else begin
      local_push <= advance && (here_message || diag_now);
      desc_push <= advance && (here_message || diag_now);
    end
  end

  always_ff @(posedge clk) begin
    local_kind <= diag_now;
    local_first <= issue_first;
    desc <= issue_desc;
  end

endmodule
