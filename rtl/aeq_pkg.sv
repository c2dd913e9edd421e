/* verilator lint_off UNUSEDPARAM */
package aeq_pkg;

  // sizing
  localparam int LANES = 3;
  localparam int USERS = 12;
  localparam int ANTENNAS = 16;
  localparam int FRAME_CYCLES = 64;
  localparam int STEP_MF_CYCLES = 16;
  localparam int STEP_GX_CYCLES = 12;
  localparam int STEP_SPARE_CYCLES = 12;
  localparam int SUBCARRIERS_PER_BUNDLE = 96;
  localparam int GROUPS_PER_BUNDLE = SUBCARRIERS_PER_BUNDLE / LANES;
  localparam int MAX_BUNDLES = 18;

  // stream and link widths
  localparam int STREAM_W = 96;
  localparam int LINK_W = 120;
  localparam int BCAST_W = 32 * LANES;
  localparam int RESULT_W = 40;

  // number formats
  localparam int SAMPLE_W = 12;
  localparam int OPERAND_W = 16;
  localparam int PARTIAL_W = 17;
  localparam int SUM_W = 20;
  localparam int MF_SHIFT = 11;
  localparam int GX_SHIFT = 10;
  localparam int GRAM_SHIFT = 12;
  localparam int DIAG_SHIFT = 11;
  localparam int RECIP_W = 16;
  localparam int RECIP_EXP_W = 5;
  localparam int RECIP_BIAS = 4;

  // chain
  localparam int LINK_DEPTH = 16;
  localparam int MESSAGE_BEATS = 4 * LANES;
  localparam int DIAG_BEATS = 2;
  localparam int LOCAL_BANKS = USERS * RESULT_W / LINK_W;
  // The local partial buffer holds one frame of messages (four vector
  // messages and a diagonal one) in whole rows of its banks, 52 beats at three
  // lanes. With less, a real chain stalls in every frame while its tail waits
  // on the update.
  localparam int LOCAL_DEPTH = LOCAL_BANKS * ((4 * MESSAGE_BEATS + DIAG_BEATS + LOCAL_BANKS - 1) / LOCAL_BANKS);

  // settings and their reset values
  localparam int DEPTH_MIN = 1;
  localparam int DEPTH_MAX = 4;
  localparam int DEPTH_RESET = 2;
  localparam int BUNDLES_RESET = 14;
  typedef enum logic [1:0] {
    ROLE_SINGLE = 2'd0,
    ROLE_HEAD   = 2'd1,
    ROLE_MIDDLE = 2'd2,
    ROLE_TAIL   = 2'd3
  } role_t;

  // message kinds on the reduce and return links
  typedef enum logic [2:0] {
    MSG_MF   = 3'd0,
    MSG_GX0  = 3'd1,
    MSG_GX1  = 3'd2,
    MSG_GX2  = 3'd3,
    MSG_DIAG = 3'd4
  } message_kind_t;

  // in-flight groups and memory maps
  localparam int RING_GROUPS = 16;
  localparam int SYMBOL_GROUPS = 3;
  localparam int TILE_WORDS_PER_BUNDLE = 14;
  localparam int TILE_GRAM_OFFSET = 8;
  localparam int MF_ROWS_BASE = 0;
  localparam int MF_X0_BASE = 48;
  localparam int ITER_XK_BASE = 0;
  localparam int ITER_RECIP_BASE = 160;

  // scan chains
  localparam int TILE_SCAN_CHAINS = 2;
  localparam int TOP_OWN_CHAINS = 6;
  localparam int TOP_SCAN_CHAINS = USERS * TILE_SCAN_CHAINS + TOP_OWN_CHAINS;

  // broadcast control word, sequencer to tiles
  typedef struct packed {
    logic       diag_emit;
    logic       est_half;
    logic [3:0] est_group;
    logic       est_valid;
    logic [7:0] mem_addr;
    logic       mem_sel;
    logic       mem_we;
    logic       mem_en;
    logic [3:0] gram_v;
    logic [1:0] op_kind;
    logic       op_half;
    logic       op_conj;
    logic       op_last;
    logic       op_first;
    logic       op_gram;
    logic       op_valid;
  } bcast_ctrl_t;
  localparam int BCAST_CTRL_W = $bits(bcast_ctrl_t);

  localparam logic [1:0] KIND_MF = 2'd0;
  localparam logic [1:0] KIND_GX = 2'd1;
  localparam logic [1:0] KIND_GRAM = 2'd2;

  // broadcast words from an op_last word to its first result on the result port
  localparam int TILE_RESULT_LATENCY = 9;
  // broadcast words from a GRAM op_last word until a memory write may take the staged entry
  localparam int TILE_STAGE_LATENCY = 8;

  // message descriptor, sequencer to update
  typedef struct packed {
    logic       last;
    logic       first;
    logic [4:0] bundle;
    logic [3:0] slot;
    logic [2:0] kind;
  } descriptor_t;
  localparam int DESCRIPTOR_W = $bits(descriptor_t);

endpackage
/* verilator lint_on UNUSEDPARAM */
