// Register file: an AXI4-Lite slave on axi_clk, with the sticky flags and
// counters kept on clk. axi_clk is clk / 2 and synchronous, so each domain
// reads the other's registers directly over paths timed in one core cycle. A
// start reaches the core as a one-cycle request whose rising edge makes the
// start pulse, and an ERRORS clear travels as a toggle, so the core acts on
// each exactly once.
module aeq_regs
  import aeq_pkg::*;
(
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output role_t       cfg_role,
  output logic [2:0]  cfg_depth,
  output logic [4:0]  cfg_bundles,
  output logic        start,
  input  logic        running,
  input  logic        credits_sent,
  input  logic        burst_done,
  input  logic        stall,
  input  logic        symbol_sent,
  input  logic        reduce_overflow,
  input  logic        reduce_misframe,
  input  logic        return_overflow,
  input  logic        return_misframe,
  input  logic        sample_framing
);

  // register map
  localparam logic [2:0] INDEX_ID = 3'd0;
  localparam logic [2:0] INDEX_CONFIG = 3'd1;
  localparam logic [2:0] INDEX_CONTROL = 3'd2;
  localparam logic [2:0] INDEX_STATUS = 3'd3;
  localparam logic [2:0] INDEX_ERRORS = 3'd4;
  localparam logic [2:0] INDEX_SYMBOLS = 3'd5;
  localparam logic [2:0] INDEX_STALLS = 3'd6;
  localparam logic [2:0] INDEX_BURSTS = 3'd7;

  localparam logic [31:0] ID_VALUE = 32'h4145_5101;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam int ERROR_FLAGS = 5;

  // AXI side state
  logic        write_address_held;
  logic [11:2] write_address;
  logic        write_data_held;
  logic [12:0] write_data;
  logic [1:0]  write_strobe;
  logic        read_address_held;
  logic [11:2] read_address;
  logic        write_response_valid;
  logic        read_response_valid;

  role_t       config_role;
  logic [2:0]  config_depth;
  logic [4:0]  config_bundles;
  logic        start_request;
  logic        start_pending;
  logic        clear_toggle;
  logic [ERROR_FLAGS-1:0] clear_mask;

  // core side state
  logic        start_request_seen;
  logic        clear_toggle_seen;
  logic [ERROR_FLAGS-1:0] error_flags;
  logic [31:0] symbol_count;
  logic [31:0] stall_count;
  logic [31:0] burst_count;

  // handshakes
  logic write_address_take;
  logic write_data_take;
  logic write_execute;
  logic read_address_take;
  logic read_execute;

  // The reset inputs come from registers on their own clocks, so every
  // register of a domain takes a reset on the same edge. The handshake outputs
  // are gated with the AXI reset because the registers behind them clear one
  // edge later, which would miss the bound of two axi_clk edges from the pin.
  assign s_axi_awready = axi_rst_n & ~write_address_held & ~write_response_valid;
  assign s_axi_wready = axi_rst_n & ~write_data_held & ~write_response_valid;
  assign s_axi_arready = axi_rst_n & ~read_address_held & ~read_response_valid;
  assign s_axi_bvalid = axi_rst_n & write_response_valid;
  assign s_axi_rvalid = axi_rst_n & read_response_valid;

  assign write_address_take = s_axi_awvalid & s_axi_awready;
  assign write_data_take = s_axi_wvalid & s_axi_wready;
  assign write_execute = write_address_held & write_data_held;
  assign read_address_take = s_axi_arvalid & s_axi_arready;
  assign read_execute = read_address_held;

  // bits outside every field
  logic unused_bits;

  assign unused_bits = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0], s_axi_wdata[31:13], s_axi_wstrb[3:2], write_data[7]};

  // core as seen from the AXI side
  logic core_in_reset;
  logic core_busy;

  assign core_in_reset = ~rst_n;
  assign core_busy = start_pending | running;

  // register words
  logic [31:0] config_word;
  logic [31:0] status_word;
  logic [31:0] errors_word;

  always_comb begin
    config_word = '0;
    config_word[1:0] = config_role;
    config_word[6:4] = config_depth;
    config_word[12:8] = config_bundles;
  end

  always_comb begin
    status_word = '0;
    status_word[0] = core_busy;
    status_word[1] = credits_sent;
    status_word[2] = core_in_reset;
  end

  always_comb begin
    errors_word = '0;
    errors_word[ERROR_FLAGS-1:0] = error_flags;
  end

  // write decode
  logic       write_mapped;
  logic [2:0] write_index;
  role_t      role_merged;
  logic [2:0] depth_merged;
  logic [4:0] bundles_merged;
  logic       config_valid;
  logic       start_asked;
  logic       clear_asked;
  logic [1:0] write_response;

  assign write_mapped = write_address[11:5] == '0;
  assign write_index = write_address[4:2];
  assign start_asked = write_strobe[0] & write_data[0];
  assign clear_asked = write_strobe[0];

  assign role_merged = write_strobe[0] ? role_t'(write_data[1:0]) : config_role;
  assign depth_merged = write_strobe[0] ? write_data[6:4] : config_depth;
  assign bundles_merged = write_strobe[1] ? write_data[12:8] : config_bundles;

  assign config_valid = (depth_merged >= 3'(DEPTH_MIN)) & (depth_merged <= 3'(DEPTH_MAX)) & (bundles_merged != '0) & (bundles_merged <= 5'(MAX_BUNDLES));

  always_comb begin
    write_response = RESP_OKAY;
    if (!write_mapped) begin
      write_response = RESP_DECERR;
    end else begin
      case (write_index)
        INDEX_CONFIG: begin
          if (core_busy || !config_valid) begin
            write_response = RESP_SLVERR;
          end
        end
        INDEX_CONTROL: begin
          if (start_asked && core_busy) begin
            write_response = RESP_SLVERR;
          end
        end
        INDEX_ERRORS: begin
          write_response = RESP_OKAY;
        end
        default: begin
          write_response = RESP_SLVERR;
        end
      endcase
    end
  end

  // write channel
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      write_response_valid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else begin
      if (write_address_take) begin
        write_address_held <= 1'b1;
      end
      if (write_data_take) begin
        write_data_held <= 1'b1;
      end
      if (write_execute) begin
        write_address_held <= 1'b0;
        write_data_held <= 1'b0;
        write_response_valid <= 1'b1;
        s_axi_bresp <= write_response;
      end
      if (write_response_valid && s_axi_bready) begin
        write_response_valid <= 1'b0;
      end
    end
  end

  // held address and data
  logic write_address_clk;
  logic write_data_clk;

  aeq_clock_gate u_gate_write_address (
    .clk         (axi_clk),
    .enable      (write_address_take),
    .test_enable (scan_en),
    .gated_clk   (write_address_clk)
  );

  aeq_clock_gate u_gate_write_data (
    .clk         (axi_clk),
    .enable      (write_data_take),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_address_clk) begin
    write_address <= s_axi_awaddr[11:2];
  end

  always_ff @(posedge write_data_clk) begin
    write_data <= s_axi_wdata[12:0];
    write_strobe <= s_axi_wstrb[1:0];
  end

  // software registers
  logic write_ok;

  assign write_ok = write_execute & (write_response == RESP_OKAY);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      config_role <= ROLE_SINGLE;
      config_depth <= 3'(DEPTH_RESET);
      config_bundles <= 5'(BUNDLES_RESET);
      start_request <= 1'b0;
      start_pending <= 1'b0;
      clear_toggle <= 1'b0;
      clear_mask <= '0;
    end else begin
      start_request <= 1'b0;

      // The pending start stands in for running until the core shows it has
      // taken the request, or until a core reset has swallowed it.
      if (running || core_in_reset) begin
        start_pending <= 1'b0;
      end

      if (write_ok && write_index == INDEX_CONFIG) begin
        config_role <= role_merged;
        config_depth <= depth_merged;
        config_bundles <= bundles_merged;
      end
      if (write_ok && write_index == INDEX_CONTROL && start_asked) begin
        start_request <= 1'b1;
        start_pending <= 1'b1;
      end
      if (write_ok && write_index == INDEX_ERRORS && clear_asked) begin
        clear_toggle <= ~clear_toggle;
        clear_mask <= write_data[ERROR_FLAGS-1:0];
      end
    end
  end

  // read channel
  logic        read_mapped;
  logic [31:0] read_word;

  assign read_mapped = read_address[11:5] == '0;

  always_comb begin
    case (read_address[4:2])
      INDEX_ID: read_word = ID_VALUE;
      INDEX_CONFIG: read_word = config_word;
      INDEX_STATUS: read_word = status_word;
      INDEX_ERRORS: read_word = errors_word;
      INDEX_SYMBOLS: read_word = symbol_count;
      INDEX_STALLS: read_word = stall_count;
      INDEX_BURSTS: read_word = burst_count;
      default: read_word = '0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      read_address_held <= 1'b0;
      read_response_valid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      if (read_address_take) begin
        read_address_held <= 1'b1;
      end
      if (read_execute) begin
        read_address_held <= 1'b0;
        read_response_valid <= 1'b1;
        s_axi_rresp <= read_mapped ? RESP_OKAY : RESP_DECERR;
      end
      if (read_response_valid && s_axi_rready) begin
        read_response_valid <= 1'b0;
      end
    end
  end

  // A read is sampled one cycle after its address is taken, like a write is
  // executed, so a read taken together with a write returns the old value.
  logic read_address_clk;
  logic read_data_clk;

  aeq_clock_gate u_gate_read_address (
    .clk         (axi_clk),
    .enable      (read_address_take),
    .test_enable (scan_en),
    .gated_clk   (read_address_clk)
  );

  aeq_clock_gate u_gate_read_data (
    .clk         (axi_clk),
    .enable      (read_execute),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_address_clk) begin
    read_address <= s_axi_araddr[11:2];
  end

  always_ff @(posedge read_data_clk) begin
    s_axi_rdata <= read_mapped ? read_word : '0;
  end

  // start pulse and core copies
  logic start_edge;

  // The core ignores a request while it runs, so that the copies can never
  // change under a burst even if a request slips past the AXI side check.

  assign start_edge = start_request & ~start_request_seen & ~running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_request_seen <= 1'b0;
      start <= 1'b0;
    end else begin
      start_request_seen <= start_request;
      start <= start_edge;
    end
  end

  logic copies_clk;

  aeq_clock_gate u_gate_copies (
    .clk         (clk),
    .enable      (start_edge || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (copies_clk)
  );

  always_ff @(posedge copies_clk) begin
    if (!rst_n) begin
      cfg_role <= ROLE_SINGLE;
      cfg_depth <= 3'(DEPTH_RESET);
      cfg_bundles <= 5'(BUNDLES_RESET);
    end else begin
      cfg_role <= config_role;
      cfg_depth <= config_depth;
      cfg_bundles <= config_bundles;
    end
  end

  // sticky flags
  logic                   clear_now;
  logic [ERROR_FLAGS-1:0] error_events;
  logic [ERROR_FLAGS-1:0] error_clear;

  assign clear_now = clear_toggle ^ clear_toggle_seen;
  assign error_events = {sample_framing, return_misframe, return_overflow, reduce_misframe, reduce_overflow};
  assign error_clear = clear_now ? clear_mask : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_toggle_seen <= 1'b0;
      error_flags <= '0;
    end else begin
      clear_toggle_seen <= clear_toggle;
      error_flags <= (error_flags & ~error_clear) | error_events;
    end
  end

  // counters
  logic symbol_clk;
  logic stall_clk;
  logic burst_clk;

  aeq_clock_gate u_gate_symbol (
    .clk         (clk),
    .enable      (symbol_sent || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (symbol_clk)
  );

  aeq_clock_gate u_gate_stall (
    .clk         (clk),
    .enable      (stall || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stall_clk)
  );

  aeq_clock_gate u_gate_burst (
    .clk         (clk),
    .enable      (burst_done || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (burst_clk)
  );

  always_ff @(posedge symbol_clk) begin
    if (!rst_n) begin
      symbol_count <= '0;
    end else begin
      symbol_count <= symbol_count + 32'd1;
    end
  end

  always_ff @(posedge stall_clk) begin
    if (!rst_n) begin
      stall_count <= '0;
    end else begin
      stall_count <= stall_count + 32'd1;
    end
  end

  always_ff @(posedge burst_clk) begin
    if (!rst_n) begin
      burst_count <= '0;
    end else begin
      burst_count <= burst_count + 32'd1;
    end
  end

endmodule
