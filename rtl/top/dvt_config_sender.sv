// Configuration sender. It keeps the last value sent of every cut and threshold with a valid bit, and each
// cycle sends the lowest register whose map value differs from its sent copy or whose valid bit is clear:
// cuts over the configuration bus to the tiles, thresholds to the peak finder's shadow copies. A core reset
// clears the valid bits, so the whole map goes out again, and any later write is sent by the same compare.
module dvt_config_sender
  import dvt_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic [14:0] cos_cut,
  input  logic [13:0] sin_cut,
  input  logic [13:0] ip_min,
  input  logic [13:0] ip_max,
  input  logic [3:0]  quality,
  input  logic [10:0] count_threshold,
  input  logic [4:0]  bin_threshold,
  output logic        cfg_valid,
  output logic [2:0]  cfg_addr,
  output logic [15:0] cfg_data,
  output logic        cfg_reset,
  output logic [10:0] count_threshold_shadow,
  output logic [4:0]  bin_threshold_shadow,
  output logic        in_sync
);

  // Register order: the five tile cuts at their bus addresses, then the two thresholds
  localparam int REGISTERS = 7;
  localparam int COUNT_INDEX = 5;
  localparam int BIN_INDEX = 6;

  logic [14:0] sent_cos_cut;
  logic [13:0] sent_sin_cut;
  logic [13:0] sent_ip_min;
  logic [13:0] sent_ip_max;
  logic [3:0]  sent_quality;
  logic [REGISTERS-1:0] sent_valid;

  logic [REGISTERS-1:0] differs;
  logic        was_in_sync;
  logic [REGISTERS-1:0] select;
  logic [2:0]  select_index;
  logic [15:0] select_data;
  logic [15:0] cos_cut_word;

  // Compare with the map
  // The map lives on clk_axi, which is clk divided by two with aligned edges, so it is read directly.
  assign differs[CFG_COS_CUT] = !sent_valid[CFG_COS_CUT] || (sent_cos_cut != cos_cut);
  assign differs[CFG_SIN_CUT] = !sent_valid[CFG_SIN_CUT] || (sent_sin_cut != sin_cut);
  assign differs[CFG_IP_MIN] = !sent_valid[CFG_IP_MIN] || (sent_ip_min != ip_min);
  assign differs[CFG_IP_MAX] = !sent_valid[CFG_IP_MAX] || (sent_ip_max != ip_max);
  assign differs[CFG_QUALITY] = !sent_valid[CFG_QUALITY] || (sent_quality != quality);
  assign differs[COUNT_INDEX] = !sent_valid[COUNT_INDEX] || (count_threshold_shadow != count_threshold);
  assign differs[BIN_INDEX] = !sent_valid[BIN_INDEX] || (bin_threshold_shadow != bin_threshold);

  // in_sync is not registered, so it holds for the map of the cycle in which it is sampled.
  assign in_sync = !(|differs);

  // Nothing is sent in the cycle after one in which the map was in step. The scheduler may have started an
  // event on that cycle's map, and a register sent now would reach tile 0's shadow copy one edge before the
  // event's first word copies shadow to active there. From the next cycle on, a write lands in each tile's
  // shadow at the earliest at the edge of that copy, after it, because the bus and the stream both advance
  // one tile a cycle.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      was_in_sync <= 1'b0;
    end else begin
      was_in_sync <= in_sync;
    end
  end

  // Lowest differing register
  assign select = was_in_sync ? '0 : differs & (~differs + 1'b1);

  always_comb begin
    select_index = 3'd0;
    for (int i = REGISTERS - 1; i >= 0; i--) begin
      if (differs[i]) begin
        select_index = 3'(i);
      end
    end
  end

  // COS_CUT is signed, so it is sign-extended on the bus.
  assign cos_cut_word = {cos_cut[14], cos_cut};

  always_comb begin
    case (select_index)
      CFG_COS_CUT: select_data = cos_cut_word;
      CFG_SIN_CUT: select_data = {2'b00, sin_cut};
      CFG_IP_MIN: select_data = {2'b00, ip_min};
      CFG_IP_MAX: select_data = {2'b00, ip_max};
      default: select_data = {12'd0, quality};
    endcase
  end

  // Sent copies
  always_ff @(posedge clk) begin
    if (core_reset) begin
      sent_valid <= '0;
    end else begin
      sent_valid <= sent_valid | select;
    end
  end

  always_ff @(posedge clk) begin
    if (select[CFG_COS_CUT]) begin
      sent_cos_cut <= cos_cut;
    end
    if (select[CFG_SIN_CUT]) begin
      sent_sin_cut <= sin_cut;
    end
    if (select[CFG_IP_MIN]) begin
      sent_ip_min <= ip_min;
    end
    if (select[CFG_IP_MAX]) begin
      sent_ip_max <= ip_max;
    end
    if (select[CFG_QUALITY]) begin
      sent_quality <= quality;
    end
    if (select[COUNT_INDEX]) begin
      count_threshold_shadow <= count_threshold;
    end
    if (select[BIN_INDEX]) begin
      bin_threshold_shadow <= bin_threshold;
    end
  end

  // Configuration bus to the first tile
  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= |select[CFG_QUALITY:CFG_COS_CUT];
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr <= select_index;
    cfg_data <= select_data;
    cfg_reset <= core_reset;
  end

endmodule
