// Shared constants and the failure hook of the top-level testbench
package aeq_tb_pkg;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_CONTROL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_ERRORS = 12'h010;
  localparam logic [11:0] REG_SYMBOLS = 12'h014;
  localparam logic [11:0] REG_STALLS = 12'h018;
  localparam logic [11:0] REG_BURSTS = 12'h01C;

  localparam logic [31:0] ID_VALUE = 32'h4145_5101;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_0E20;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // STATUS and ERRORS bits
  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_CREDITS_SENT = 1;
  localparam int STATUS_CORE_RESET = 2;
  localparam int ERROR_REDUCE_OVERFLOW = 0;
  localparam int ERROR_REDUCE_MISFRAME = 1;
  localparam int ERROR_RETURN_OVERFLOW = 2;
  localparam int ERROR_RETURN_MISFRAME = 3;
  localparam int ERROR_SAMPLE_FRAMING = 4;

  // roles
  localparam int ROLE_SINGLE = 0;
  localparam int ROLE_HEAD = 1;
  localparam int ROLE_MIDDLE = 2;
  localparam int ROLE_TAIL = 3;

  // vector storage
  localparam int STREAM_BEATS_MAX = 16384;
  localparam int LINK_BEATS_MAX = 32768;
  localparam int LINK_CREDITS = 16;
  localparam int PASS_THROUGH_CYCLES = 3;

  // params.hex words
  localparam int PARAM_LANES = 0;
  localparam int PARAM_ROLE = 1;
  localparam int PARAM_DEPTH = 2;
  localparam int PARAM_BUNDLES = 3;
  localparam int PARAM_SYMBOLS = 4;
  localparam int PARAM_NODES = 5;
  localparam int PARAM_NODE_INDEX = 6;
  localparam int PARAM_SAMPLE_BEATS = 7;
  localparam int PARAM_ESTIMATE_BEATS = 8;
  localparam int PARAM_LINK_BEATS = 9;
  localparam int PARAM_SYMBOL_BEATS = 10;
  localparam int PARAM_CHAIN_DELAY = 11;
  localparam int PARAM_SEED = 12;
  localparam int PARAM_WORDS = 13;

  function automatic bit role_sends_reduce(int role);
    return role == ROLE_HEAD || role == ROLE_MIDDLE;
  endfunction

  function automatic bit role_takes_reduce(int role);
    return role == ROLE_MIDDLE || role == ROLE_TAIL;
  endfunction

  function automatic bit role_takes_return(int role);
    return role == ROLE_HEAD || role == ROLE_MIDDLE;
  endfunction

  function automatic bit role_sends_return(int role);
    return role == ROLE_MIDDLE || role == ROLE_TAIL;
  endfunction

  // The run stops at the first mismatch, so the message names the beat and the cycle.
  task automatic fail(input string message);
    $error("%s", message);
    $display("BENCH FAIL");
    $finish;
  endtask

endpackage
