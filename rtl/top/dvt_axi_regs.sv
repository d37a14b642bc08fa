// AXI4-Lite slave and register map. A write is taken when both AW and W are valid, a read when AR is valid,
// each with one transfer outstanding. The ready signals are registered, so a channel's ready rises the
// cycle after its valid and the handshake follows. The ready and response valid outputs are held at 0
// while axi_reset is 1. Counters and status come from the core domain, which is synchronous to clk_axi,
// and are read directly.
module dvt_axi_regs
  import dvt_pkg::*;
(
  input  logic        clk_axi,
  input  logic        axi_reset,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        enable,
  output logic [14:0] cos_cut,
  output logic [13:0] sin_cut,
  output logic [13:0] ip_min,
  output logic [13:0] ip_max,
  output logic [3:0]  quality,
  output logic [10:0] count_threshold,
  output logic [4:0]  bin_threshold,
  input  logic [31:0] events_taken,
  input  logic [31:0] events_dropped,
  input  logic [31:0] tags_sent,
  input  logic [31:0] tracks_dropped,
  input  logic [31:0] jets_dropped,
  input  logic        status_in_sync,
  input  logic        status_sweep,
  input  logic        status_core_reset
);

  // Word index of each register (byte address / 4)
  localparam logic [5:0] CONTROL_INDEX = 6'h00;
  localparam logic [5:0] COS_CUT_INDEX = 6'h01;
  localparam logic [5:0] SIN_CUT_INDEX = 6'h02;
  localparam logic [5:0] IP_MIN_INDEX = 6'h03;
  localparam logic [5:0] IP_MAX_INDEX = 6'h04;
  localparam logic [5:0] QUALITY_INDEX = 6'h05;
  localparam logic [5:0] COUNT_THRESHOLD_INDEX = 6'h06;
  localparam logic [5:0] BIN_THRESHOLD_INDEX = 6'h07;
  localparam logic [5:0] EVENTS_TAKEN_INDEX = 6'h08;
  localparam logic [5:0] EVENTS_DROPPED_INDEX = 6'h09;
  localparam logic [5:0] TAGS_SENT_INDEX = 6'h0A;
  localparam logic [5:0] TRACKS_DROPPED_INDEX = 6'h0B;
  localparam logic [5:0] JETS_DROPPED_INDEX = 6'h0C;
  localparam logic [5:0] STATUS_INDEX = 6'h0D;
  localparam logic [5:0] ID_INDEX = 6'h0E;

  localparam logic [31:0] ID_VALUE = 32'h4456_5401;
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  logic        write_ready;
  logic        write_response_valid;
  logic        write_accept;
  logic [5:0]  write_index;
  logic        write_error;
  logic [14:0] write_mask;

  logic        read_ready;
  logic        read_response_valid;
  logic        read_accept;
  logic [5:0]  read_index;
  logic        read_error;
  logic [31:0] read_value;

  // Write channel
  // AWREADY and WREADY are one register, so AW and W are always taken together. The registers that drive
  // the ready and response valid outputs can be set at the edge at which axi_reset rises and are cleared
  // only at the next one, so the outputs are gated with the reset to keep that first cycle of the reset
  // free of handshakes.
  assign s_axi_awready = write_ready && !axi_reset;
  assign s_axi_wready = write_ready && !axi_reset;
  assign write_accept = s_axi_awready && s_axi_awvalid && s_axi_wvalid;

  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= s_axi_awvalid && s_axi_wvalid && !write_ready && !write_response_valid;
    end
  end

  assign write_index = s_axi_awaddr[7:2];
  assign write_error = (s_axi_awaddr[1:0] != 2'b00) || (write_index > BIN_THRESHOLD_INDEX);

  // No register reaches above bit 14, so strobes 2 and 3 select nothing.
  assign write_mask = {{7{s_axi_wstrb[1]}}, {8{s_axi_wstrb[0]}}};

  // Register map
  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      enable <= 1'b1;
      cos_cut <= COS_CUT_RESET;
      sin_cut <= SIN_CUT_RESET;
      ip_min <= IP_MIN_RESET;
      ip_max <= IP_MAX_RESET;
      quality <= QUALITY_RESET;
      count_threshold <= COUNT_THRESHOLD_RESET;
      bin_threshold <= BIN_THRESHOLD_RESET;
    end else if (write_accept && !write_error) begin
      case (write_index)
        CONTROL_INDEX: enable <= (s_axi_wdata[0] & write_mask[0]) | (enable & !write_mask[0]);
        COS_CUT_INDEX: cos_cut <= (s_axi_wdata[14:0] & write_mask[14:0]) | (cos_cut & ~write_mask[14:0]);
        SIN_CUT_INDEX: sin_cut <= (s_axi_wdata[13:0] & write_mask[13:0]) | (sin_cut & ~write_mask[13:0]);
        IP_MIN_INDEX: ip_min <= (s_axi_wdata[13:0] & write_mask[13:0]) | (ip_min & ~write_mask[13:0]);
        IP_MAX_INDEX: ip_max <= (s_axi_wdata[13:0] & write_mask[13:0]) | (ip_max & ~write_mask[13:0]);
        QUALITY_INDEX: quality <= (s_axi_wdata[3:0] & write_mask[3:0]) | (quality & ~write_mask[3:0]);
        COUNT_THRESHOLD_INDEX: count_threshold <= (s_axi_wdata[10:0] & write_mask[10:0]) | (count_threshold & ~write_mask[10:0]);
        default: bin_threshold <= (s_axi_wdata[4:0] & write_mask[4:0]) | (bin_threshold & ~write_mask[4:0]);
      endcase
    end
  end

  // Write response
  assign s_axi_bvalid = write_response_valid && !axi_reset;

  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      write_response_valid <= 1'b0;
      s_axi_bresp <= RESPONSE_OKAY;
    end else if (write_accept) begin
      write_response_valid <= 1'b1;
      s_axi_bresp <= write_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end else if (s_axi_bready) begin
      write_response_valid <= 1'b0;
    end
  end

  // Read channel
  assign s_axi_arready = read_ready && !axi_reset;
  assign read_accept = s_axi_arready && s_axi_arvalid;

  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= s_axi_arvalid && !read_ready && !read_response_valid;
    end
  end

  assign read_index = s_axi_araddr[7:2];
  assign read_error = (s_axi_araddr[1:0] != 2'b00) || (read_index > ID_INDEX);

  // A write taken in the same cycle lands at the same edge, so the read returns the value before it.
  always_comb begin
    case (read_index)
      CONTROL_INDEX: read_value = {31'd0, enable};
      COS_CUT_INDEX: read_value = {17'd0, cos_cut};
      SIN_CUT_INDEX: read_value = {18'd0, sin_cut};
      IP_MIN_INDEX: read_value = {18'd0, ip_min};
      IP_MAX_INDEX: read_value = {18'd0, ip_max};
      QUALITY_INDEX: read_value = {28'd0, quality};
      COUNT_THRESHOLD_INDEX: read_value = {21'd0, count_threshold};
      BIN_THRESHOLD_INDEX: read_value = {27'd0, bin_threshold};
      EVENTS_TAKEN_INDEX: read_value = events_taken;
      EVENTS_DROPPED_INDEX: read_value = events_dropped;
      TAGS_SENT_INDEX: read_value = tags_sent;
      TRACKS_DROPPED_INDEX: read_value = tracks_dropped;
      JETS_DROPPED_INDEX: read_value = jets_dropped;
      STATUS_INDEX: read_value = {29'd0, status_core_reset, status_sweep, status_in_sync};
      ID_INDEX: read_value = ID_VALUE;
      default: read_value = 32'd0;
    endcase
  end

  assign s_axi_rvalid = read_response_valid && !axi_reset;

  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      read_response_valid <= 1'b0;
      s_axi_rresp <= RESPONSE_OKAY;
    end else if (read_accept) begin
      read_response_valid <= 1'b1;
      s_axi_rresp <= read_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end else if (s_axi_rready) begin
      read_response_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (read_accept) begin
      s_axi_rdata <= read_error ? 32'd0 : read_value;
    end
  end

endmodule
