// Self-checking top-level testbench of dvt_top
module dvt_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Sizes and rules of the specification
  localparam int JETS = 16;
  localparam int TRACKS_PER_JET = 16;
  localparam int BINS = 32;
  localparam int RESET_STAGES = 3;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 16;
  localparam logic [31:0] ID_VALUE = 32'h4456_5401;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Register addresses
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] COS_CUT = 8'h04;
  localparam logic [7:0] SIN_CUT = 8'h08;
  localparam logic [7:0] IP_MIN = 8'h0C;
  localparam logic [7:0] IP_MAX = 8'h10;
  localparam logic [7:0] QUALITY = 8'h14;
  localparam logic [7:0] COUNT_THRESHOLD = 8'h18;
  localparam logic [7:0] BIN_THRESHOLD = 8'h1C;
  localparam logic [7:0] EVENTS_TAKEN = 8'h20;
  localparam logic [7:0] EVENTS_DROPPED = 8'h24;
  localparam logic [7:0] TAGS_SENT = 8'h28;
  localparam logic [7:0] TRACKS_DROPPED = 8'h2C;
  localparam logic [7:0] JETS_DROPPED = 8'h30;
  localparam logic [7:0] STATUS = 8'h34;
  localparam logic [7:0] ID = 8'h38;

  // Bench limits
  localparam int DRAIN_CYCLES = 1200;
  localparam int AXI_TIMEOUT = 300;
  localparam int MESSAGE_LIMIT = 40;
  localparam logic [63:0] SYNC_WORD = 64'hE000_0000_0000_0000;
  localparam int SWEEP_FIRST = -3;
  localparam int SWEEP_LAST = 11;
  localparam int TELLING_JETS = 12;

  // Track fields in the order of the track word, so that word[45:0] casts to a track
  typedef struct packed {
    logic [3:0]         quality;
    logic signed [13:0] ip;
    logic signed [13:0] sin;
    logic signed [13:0] cos;
  } track_t;

  typedef struct packed {
    logic        enable;
    logic [14:0] cos_cut;
    logic [13:0] sin_cut;
    logic [13:0] ip_min;
    logic [13:0] ip_max;
    logic [3:0]  quality;
    logic [10:0] count_threshold;
    logic [4:0]  bin_threshold;
  } map_t;

  localparam map_t DEFAULT_MAP = '{
    enable: 1'b1,
    cos_cut: 15'h0000,
    sin_cut: 14'h0008,
    ip_min: 14'h0000,
    ip_max: 14'h2000,
    quality: 4'h0,
    count_threshold: 11'd3,
    bin_threshold: 5'd4
  };

  typedef logic [63:0] word_list_t[$];
  typedef track_t track_list_t[$];
  typedef map_t map_list_t[$];
  typedef enum {CORE_ALONE, AXI_ALONE, BOTH} reset_kind_t;

  // One clk cycle of the track input, with optional changes of the reset pins in the same cycle
  typedef struct packed {
    logic        valid;
    logic [63:0] data;
    logic        drive_core_reset;
    logic        core_reset_value;
    logic        drive_axi_reset;
    logic        axi_reset_value;
  } input_slot_t;

  typedef struct {
    longint first;
    longint earliest_free;
    longint latest_free;
  } buffer_use_t;

  typedef struct {
    logic [7:0]  address;
    logic [1:0]  response;
    longint      clock_edge;
    longint      count_low;
    longint      count_high;
    logic [2:0]  status_known;
    logic [2:0]  status_value;
  } axi_request_t;

  // What a directed step expects of one event: the model's bins of its jets (each jet carrying its pair
  // copies times), the map version it must use, and notes printed with chosen tags
  class event_plan;
    int pair_bins[$];
    int copies = 1;
    int required_version = -1;
    string label = "";
    string notes[int];
    int mismatches = 0;
    bit finished = 0;
    int number = -1;
    longint event_end_cycle = -1;
    longint first_tag_cycle = -1;
    longint last_tag_cycle = -1;
  endclass

  // One event as the parser must see it, and what the bench learnt about its tags
  class event_record;
    int number;
    longint first_cycle;
    longint last_cycle;
    bit complete;
    bit enable_low_possible;
    bit enable_high_possible;
    track_t tracks[$];
    int jet_first[$];
    int jet_size[$];
    track_t open_tracks[$];
    int tracks_dropped;
    int jets_dropped;
    int tags_seen;
    longint last_tag_cycle;
    int candidate_version[$];
    int candidate_position[$];
    logic [16:0] expected[$];
    logic [31:0] file_tags[$];
    event_plan plan;
  endclass

  // Ports
  logic        clk = 1'b0;
  logic        clk_axi = 1'b0;
  logic        rst_n = 1'b0;
  logic        s_axi_aresetn = 1'b0;
  logic        trk_valid = 1'b0;
  logic [63:0] trk_data = '0;
  logic        tag_valid;
  logic [31:0] tag_data;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [7:0]  s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [7:0]  s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  dvt_top dut (
    .clk(clk),
    .clk_axi(clk_axi),
    .rst_n(rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .trk_valid(trk_valid),
    .trk_data(trk_data),
    .tag_valid(tag_valid),
    .tag_data(tag_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "workload";
  string cases_directory = "tests/cases";
  int seed = 1;
  longint cycle = 0;
  longint cycle_limit = 60000;
  int errors = 0;
  int tags_checked = 0;
  int tags_minimum = 1;
  int map_reads_checked = 0;
  int core_reset_cycles_checked = 0;
  int axi_reset_cycles_checked = 0;
  int events_with_open_map = 0;
  longint event_cycles_largest = 0;
  longint jet_latency_largest = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MESSAGE_LIMIT)
      $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  function automatic void finish_run();
    $display("%s: %0d tags checked (at least %0d needed), %0d events with a choice of map versions, %0d map reads,",
             test_name, tags_checked, tags_minimum, events_with_open_map, map_reads_checked);
    $display("%s: %0d core and %0d AXI reset cycles checked, %0d errors", test_name, core_reset_cycles_checked,
             axi_reset_cycles_checked, errors);
    if (errors == 0 && tags_checked < tags_minimum)
      fail($sformatf("only %0d tags checked", tags_checked));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  endfunction

  // Clocks: clk_axi is clk divided by two, both rising in the same time step
  initial begin : clock_generator
    real period_ns;
    real high_ns;
    period_ns = 0.891;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      clk_axi = ~clk_axi;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // Pair arithmetic

  function automatic longint seed_table(longint index);
    longint denominator;
    denominator = 257 + 2 * index;
    return (2 * 262144 + denominator) / (2 * denominator);
  endfunction

  function automatic int leading_one(longint unsigned value);
    for (int position = 63; position >= 0; position--)
      if (value[position]) return position;
    return -1;
  endfunction

  function automatic longint unsigned normalize16(longint unsigned value, output int exponent);
    exponent = leading_one(value);
    if (exponent >= 15) return value >> (exponent - 15);
    return value << (15 - exponent);
  endfunction

  // Outcome of a pair, as the model names it
  typedef enum int {VOTE, CUT, S_ZERO, NF_NOT_POSITIVE, BELOW_RANGE, ABOVE_RANGE} outcome_t;

  // Bin of the pair's vote, or -1 without a vote
  function automatic int pair_bin(track_t anchor, track_t other, map_t map);
    outcome_t outcome;
    return pair_outcome(anchor, other, map, outcome);
  endfunction

  function automatic int pair_outcome(track_t anchor, track_t other, map_t map, output outcome_t outcome);
    longint c1, s1, d1, c2, s2, d2;
    longint cos_product, sin_product, c13, sa, s13, magnitude1, magnitude2;
    longint dd, k, nf;
    longint unsigned mantissa_nf, mantissa_s, m2, mm, seed, product, error, y1, p, mantissa;
    int exponent_nf, exponent_s, e2, lp, exponent, bin;
    bit cuts;

    c1 = longint'($signed(anchor.cos));
    s1 = longint'($signed(anchor.sin));
    d1 = longint'($signed(anchor.ip));
    c2 = longint'($signed(other.cos));
    s2 = longint'($signed(other.sin));
    d2 = longint'($signed(other.ip));

    // Angle products and cuts
    cos_product = c1 * c2 + s1 * s2;
    sin_product = s1 * c2 - c1 * s2;
    c13 = cos_product >>> 13;
    sa = (sin_product < 0) ? -sin_product : sin_product;
    s13 = sa >> 13;
    magnitude1 = (d1 < 0) ? -d1 : d1;
    magnitude2 = (d2 < 0) ? -d2 : d2;
    cuts = (c13 >= longint'($signed(map.cos_cut)))
        && (s13 >= longint'(map.sin_cut))
        && (magnitude1 >= longint'(map.ip_min)) && (magnitude1 <= longint'(map.ip_max))
        && (magnitude2 >= longint'(map.ip_min)) && (magnitude2 <= longint'(map.ip_max))
        && ((anchor.quality & map.quality) == map.quality)
        && ((other.quality & map.quality) == map.quality);

    // Numerator
    dd = d1 - d2;
    k = (c1 - c2) * (c1 - c2) + (s1 - s2) * (s1 - s2);
    nf = dd * dd * 64'sd67108864 + d1 * d2 * k;
    outcome = !cuts ? CUT : (sa == 0) ? S_ZERO : (nf <= 0) ? NF_NOT_POSITIVE : VOTE;
    if (outcome != VOTE) return -1;

    // Normalisation and s^2
    mantissa_nf = normalize16(longint'(nf), exponent_nf);
    mantissa_s = normalize16(longint'(sa), exponent_s);
    m2 = mantissa_s * mantissa_s;
    if (m2 >= 64'd2147483648) begin
      e2 = 2 * exponent_s + 1;
      mm = m2 >> 16;
    end else begin
      e2 = 2 * exponent_s;
      mm = m2 >> 15;
    end

    // Reciprocal: table seed and one Newton step
    seed = seed_table(longint'((mm >> 8) & 64'd127));
    product = mm * seed;
    error = 64'd67108864 - product;
    y1 = (seed * error) >> 19;

    // Quotient and bin
    p = mantissa_nf * y1;
    lp = (p >= 64'd2147483648) ? 31 : 30;
    exponent = lp + exponent_nf - e2 - 5;
    mantissa = p >> (lp - 15);
    bin = 2 * exponent - 19 + int'(mantissa >= 40000) + int'(mantissa >= 56569);
    if (bin < 0) outcome = BELOW_RANGE;
    if (bin >= BINS) outcome = ABOVE_RANGE;
    return (outcome == VOTE) ? bin : -1;
  endfunction

  // Peak of one jet under one configuration: {tag, count, bin}
  function automatic logic [16:0] jet_result(event_record record, int slot, map_t map);
    int counts[BINS];
    int first;
    int size;
    int bin;
    int top;
    bit tag;
    foreach (counts[b]) counts[b] = 0;
    first = record.jet_first[slot];
    size = record.jet_size[slot];
    for (int i = 0; i < size; i++)
      for (int j = i + 1; j < size; j++) begin
        bin = pair_bin(record.tracks[first + i], record.tracks[first + j], map);
        if (bin >= 0) counts[bin]++;
      end
    top = 0;
    for (int b = 1; b < BINS; b++)
      if (counts[b] > counts[top]) top = b;
    tag = (counts[top] >= int'(map.count_threshold)) && (top >= int'(map.bin_threshold));
    return {tag, 11'(counts[top]), 5'(top)};
  endfunction

  // Register map model
  //
  // Every accepted write and every AXI reset adds a version. A version may be in effect from its
  // start edge (the write's handshake) and surely is from its settled edge (the B response), so a
  // reader between the two may see either value.

  map_t version_value[$];
  longint version_start[$];
  longint version_settled[$];
  int version_floor = 0;

  function automatic void add_version(map_t value, longint start, longint settled);
    version_value.push_back(value);
    version_start.push_back(start);
    version_settled.push_back(settled);
  endfunction

  function automatic map_t current_map();
    return version_value[version_value.size() - 1];
  endfunction

  // May version k be the map's value at some edge in [from, to]?
  function automatic bit version_possible(int k, longint from, longint to);
    if (version_start[k] > to) return 0;
    if (k + 1 < version_value.size() && version_settled[k + 1] >= 0 && version_settled[k + 1] < from) return 0;
    return 1;
  endfunction

  // May a read taken at this edge return version k? A write taken at the same edge is not seen.
  function automatic bit version_readable(int k, longint clock_edge);
    if (k > 0 && version_start[k] >= clock_edge) return 0;
    if (k + 1 < version_value.size() && version_settled[k + 1] >= 0 && version_settled[k + 1] < clock_edge) return 0;
    return 1;
  endfunction

  function automatic bit is_map_register(logic [7:0] address);
    return address[1:0] == 2'b00 && address <= BIN_THRESHOLD;
  endfunction

  function automatic logic [31:0] map_register(map_t map, logic [7:0] address);
    case (address)
      CONTROL: return {31'b0, map.enable};
      COS_CUT: return {17'b0, map.cos_cut};
      SIN_CUT: return {18'b0, map.sin_cut};
      IP_MIN: return {18'b0, map.ip_min};
      IP_MAX: return {18'b0, map.ip_max};
      QUALITY: return {28'b0, map.quality};
      COUNT_THRESHOLD: return {21'b0, map.count_threshold};
      BIN_THRESHOLD: return {27'b0, map.bin_threshold};
      default: return 32'b0;
    endcase
  endfunction

  function automatic map_t apply_write(map_t map, logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] mask;
    logic [31:0] value;
    mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    value = (map_register(map, address) & ~mask) | (data & mask);
    case (address)
      CONTROL: map.enable = value[0];
      COS_CUT: map.cos_cut = value[14:0];
      SIN_CUT: map.sin_cut = value[13:0];
      IP_MIN: map.ip_min = value[13:0];
      IP_MAX: map.ip_max = value[13:0];
      QUALITY: map.quality = value[3:0];
      COUNT_THRESHOLD: map.count_threshold = value[10:0];
      BIN_THRESHOLD: map.bin_threshold = value[4:0];
      default: ;
    endcase
    return map;
  endfunction

  function automatic logic [1:0] write_response(logic [7:0] address);
    return is_map_register(address) ? OKAY : SLVERR;
  endfunction

  function automatic logic [1:0] read_response(logic [7:0] address);
    return (address[1:0] == 2'b00 && address <= ID) ? OKAY : SLVERR;
  endfunction

  // Scoreboard state of the core
  event_record pending_events[$];
  event_record parsing;
  buffer_use_t buffer_uses[$];
  bit parser_synchronized = 0;
  int next_event_number = 0;
  longint last_tag_any = 0;

  // Counts since the last core reset; an event whose enable was open may be dropped or discarded
  int events_taken = 0;
  int events_dropped = 0;
  int events_dropped_unsure = 0;
  int events_discarded = 0;
  int tags_observed = 0;
  int tracks_dropped = 0;
  int jets_dropped = 0;
  longint tag_edges[$];

  // Annotations from the model's vectors, by event number
  bit annotate_file_tags = 0;
  int annotate_limit = 0;
  logic [31:0] file_tag_words[$];
  int file_tag_first[$];
  int file_tag_count[$];

  // Plans of the next events to open, in order
  event_plan plans[$];

  // Event numbers as the tags showed them
  int numbers_taken[$];
  int numbers_untagged[$];

  // Reset pins as sampled by the bench
  bit core_pin_high = 1;
  longint core_fall_edge = -1000;
  longint core_rise_edge = -1000;
  bit core_flush_due = 0;
  bit outputs_judged = 0;
  bit axi_pin_high = 1;
  bit axi_fall_seen = 0;
  longint axi_fall_edge = -1000;
  longint axi_rise_edge = -1000;
  bit axi_clear_due = 0;
  bit axi_judged = 0;
  longint write_after_axi_reset = -1;
  longint read_after_axi_reset = -1;

  // The parser takes words from the third edge after the one that first samples rst_n high
  function automatic bit core_accepts_input();
    return core_pin_high && cycle >= core_rise_edge + RESET_STAGES;
  endfunction

  // Which values of CONTROL.enable the parser may take at an event's first word: the old one up to the
  // write's B response, the new one from the cycle before its handshake
  function automatic void enable_possibilities(longint clock_edge, output bit low, output bit high);
    low = 0;
    high = 0;
    for (int k = 0; k < version_value.size(); k++)
      if (version_possible(k, clock_edge, clock_edge + 1)) begin
        if (version_value[k].enable) high = 1;
        else low = 1;
      end
  endfunction

  function automatic void open_event();
    parsing = new();
    parsing.number = next_event_number;
    next_event_number = (next_event_number + 1) % 1024;
    parsing.first_cycle = cycle;
    enable_possibilities(cycle, parsing.enable_low_possible, parsing.enable_high_possible);
    if (annotate_file_tags && parsing.number < annotate_limit && parsing.number < file_tag_first.size())
      for (int i = 0; i < file_tag_count[parsing.number]; i++)
        parsing.file_tags.push_back(file_tag_words[file_tag_first[parsing.number] + i]);
    if (plans.size() > 0) begin
      parsing.plan = plans.pop_front();
      parsing.plan.number = parsing.number;
    end
    pending_events.push_back(parsing);
  endfunction

  // Parser rules: markers, jet and event ends, tracks past the 16th and jets past JETS
  function automatic void parse_word(event_record record, logic [63:0] word);
    bit empty;
    bit jet_end;
    empty = word[61];
    jet_end = word[62] | word[63] | empty;
    if (!empty) begin
      if (record.open_tracks.size() < TRACKS_PER_JET) record.open_tracks.push_back(track_t'(word[45:0]));
      else if (record.jet_size.size() < JETS) record.tracks_dropped++;
    end
    if (jet_end) begin
      if (record.jet_size.size() < JETS) begin
        record.jet_first.push_back(record.tracks.size());
        record.jet_size.push_back(record.open_tracks.size());
        foreach (record.open_tracks[i]) record.tracks.push_back(record.open_tracks[i]);
      end else begin
        record.jets_dropped++;
      end
      record.open_tracks.delete();
    end
    if (word[63]) record.complete = 1;
  endfunction

  function automatic void watch_input();
    logic [63:0] word;
    if (trk_valid !== 1'b1) return;
    word = trk_data;
    if (!core_accepts_input()) return;
    if (!parser_synchronized) begin
      if (word[63]) parser_synchronized = 1;
      return;
    end
    if (parsing == null) open_event();
    parse_word(parsing, word);
    if (word[63]) begin
      parsing.last_cycle = cycle;
      if (parsing.plan != null) parsing.plan.event_end_cycle = cycle;
      parsing = null;
    end
  endfunction

  function automatic void watch_core_reset();
    if (!rst_n && core_pin_high) begin
      core_pin_high = 0;
      core_fall_edge = cycle;
      core_flush_due = 1;
      parsing = null;
      parser_synchronized = 0;
      next_event_number = 0;
    end else if (rst_n && !core_pin_high) begin
      core_pin_high = 1;
      core_rise_edge = cycle;
    end
  endfunction

  // AXI pins are sampled at clk_axi edges only
  function automatic void watch_axi_reset();
    if (cycle % 2 == 0) return;
    if (!s_axi_aresetn && axi_pin_high) begin
      axi_pin_high = 0;
      axi_fall_seen = 1;
      axi_fall_edge = cycle;
      axi_clear_due = 1;
      write_after_axi_reset = -1;
      read_after_axi_reset = -1;
      add_version(DEFAULT_MAP, cycle, cycle + 2 * RESET_STAGES);
    end else if (s_axi_aresetn && !axi_pin_high) begin
      axi_pin_high = 1;
      axi_rise_edge = cycle;
    end
  endfunction

  always @(posedge clk) begin : edge_monitor
    cycle = cycle + 1;
    watch_core_reset();
    watch_axi_reset();
    watch_input();
    if (cycle == cycle_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // Buffers that may or must be busy at an event's first word
  function automatic void buffer_state(longint clock_edge, output int surely_busy, output int possibly_busy);
    surely_busy = 0;
    possibly_busy = 0;
    foreach (buffer_uses[i]) begin
      if (buffer_uses[i].first > clock_edge) continue;
      if (buffer_uses[i].earliest_free > clock_edge + 1) surely_busy++;
      if (buffer_uses[i].latest_free + 1 >= clock_edge) possibly_busy++;
    end
  endfunction

  function automatic string tag_text(logic [16:0] value);
    return $sformatf("bin %0d count %0d tag %0d", value[4:0], value[15:5], value[16]);
  endfunction

  // An event leaves the queue without tags: allowed only when the rules let it be dropped or discarded
  function automatic void resolve_untagged(event_record record);
    int surely_busy;
    int possibly_busy;
    numbers_untagged.push_back(record.number);
    if (record.plan != null) begin
      record.plan.mismatches++;
      record.plan.finished = 1;
    end
    if (!record.enable_high_possible) begin
      events_discarded++;
      return;
    end
    buffer_state(record.first_cycle, surely_busy, possibly_busy);
    if (possibly_busy >= 2) begin
      if (record.enable_low_possible) events_dropped_unsure++;
      else events_dropped++;
      return;
    end
    if (record.enable_low_possible) begin
      events_discarded++;
      return;
    end
    fail($sformatf("event %0d (words at cycles %0d to %0d) sent no tag although a buffer was free at its first word",
                   record.number, record.first_cycle, record.last_cycle));
  endfunction

  // First tag of an event: it was taken, and its configuration is one of the map's versions in the window
  function automatic void begin_tagging(event_record record);
    int surely_busy;
    int possibly_busy;
    buffer_use_t usage;
    if (!record.enable_high_possible)
      fail($sformatf("event %0d sent tags although it started while CONTROL.enable was 0", record.number));
    buffer_state(record.first_cycle, surely_busy, possibly_busy);
    if (surely_busy >= 2)
      fail($sformatf("event %0d was taken although both buffers were busy at its first word (cycle %0d)",
                     record.number, record.first_cycle));
    events_taken++;
    tracks_dropped += record.tracks_dropped;
    jets_dropped += record.jets_dropped;
    // The scheduler reads a full buffer at most one track a cycle, so it cannot be free before every
    // track has been read once after the event's last word
    usage.first = record.first_cycle;
    usage.earliest_free = record.last_cycle + ((record.tracks.size() > 0) ? record.tracks.size() : 1);
    usage.latest_free = 64'h7FFF_FFFF_FFFF_FFFF;
    buffer_uses.push_back(usage);
    for (int k = version_floor; k < version_value.size(); k++)
      if (version_possible(k, record.last_cycle, cycle)) begin
        record.candidate_position.push_back(record.candidate_version.size());
        record.candidate_version.push_back(k);
        foreach (record.jet_size[slot])
          record.expected.push_back(jet_result(record, slot, version_value[k]));
      end
    if (record.candidate_version.size() > 1) events_with_open_map++;
    numbers_taken.push_back(record.number);
  endfunction

  function automatic void finish_event(event_record record);
    int lowest;
    if (record.plan != null) begin
      if (record.plan.required_version >= 0) check_required_version(record);
      if (record.tags_seen < record.jet_size.size()) record.plan.mismatches++;
      record.plan.finished = 1;
    end
    lowest = record.candidate_version[record.candidate_position[0]];
    foreach (record.candidate_position[i])
      if (record.candidate_version[record.candidate_position[i]] < lowest)
        lowest = record.candidate_version[record.candidate_position[i]];
    if (lowest > version_floor) version_floor = lowest;
    buffer_uses[buffer_uses.size() - 1].latest_free = cycle;
    if (record.jet_size.size() == JETS && record.tracks.size() == JETS * TRACKS_PER_JET
        && cycle - record.last_cycle > event_cycles_largest)
      event_cycles_largest = cycle - record.last_cycle;
    if (record.jet_size.size() == 1 && cycle - record.last_cycle > jet_latency_largest)
      jet_latency_largest = cycle - record.last_cycle;
  endfunction

  function automatic void observe_tag(logic [31:0] word);
    int number;
    int slot;
    int found;
    int jets;
    event_record record;
    logic [16:0] observed;
    int kept[$];
    string expected_text;

    tags_observed++;
    tag_edges.push_back(cycle);
    last_tag_any = cycle;
    number = word[31:22];
    slot = word[20:17];
    observed = word[16:0];
    if (word[21] != word[22])
      fail($sformatf("tag %08x: parity bit differs from event number bit 0", word));

    // Match the tag to the oldest event of its number
    found = -1;
    foreach (pending_events[i])
      if (found < 0 && pending_events[i].number == number) found = i;
    if (found < 0) begin
      fail($sformatf("tag %08x (event %0d slot %0d) matches no event that is waiting for tags", word, number, slot));
      return;
    end
    for (int i = 0; i < found; i++) begin
      record = pending_events.pop_front();
      if (record.tags_seen > 0) begin
        fail($sformatf("event %0d sent %0d of its %0d tags before event %0d began", record.number,
                       record.tags_seen, record.jet_size.size(), number));
        finish_event(record);
      end else begin
        resolve_untagged(record);
      end
    end
    record = pending_events[0];
    if (!record.complete) begin
      fail($sformatf("tag %08x before the last word of event %0d", word, number));
      return;
    end
    if (record.tags_seen == 0) begin_tagging(record);

    // Slot order and contents
    if (slot != record.tags_seen)
      fail($sformatf("event %0d: tag of slot %0d where slot %0d was due", number, slot, record.tags_seen));
    slot = record.tags_seen;
    jets = record.jet_size.size();
    foreach (record.candidate_position[i])
      if (record.expected[record.candidate_position[i] * jets + slot] == observed)
        kept.push_back(record.candidate_position[i]);
    if (kept.size() == 0) begin
      expected_text = "";
      foreach (record.candidate_position[i])
        if (i < 3)
          expected_text = {expected_text, $sformatf(" [%s under map version %0d]",
                           tag_text(record.expected[record.candidate_position[i] * jets + slot]),
                           record.candidate_version[record.candidate_position[i]])};
      fail($sformatf("event %0d slot %0d (%0d tracks): got %s, expected%s", number, slot, record.jet_size[slot],
                     tag_text(observed), expected_text));
    end else begin
      record.candidate_position = kept;
    end

    // Model vectors
    if (slot < record.file_tags.size() && word != record.file_tags[slot])
      fail($sformatf("event %0d slot %0d: tag %08x, the model's vector gives %08x", number, slot, word,
                     record.file_tags[slot]));
    if (record.plan != null) check_plan(record.plan, slot, observed);

    tags_checked++;
    record.tags_seen++;
    record.last_tag_cycle = cycle;
    if (record.tags_seen == jets) begin
      finish_event(record);
      void'(pending_events.pop_front());
    end
  endfunction

  // A jet of one model pair, its anchor sent plan.copies times: the pair's bin with that count, or no vote
  function automatic void check_plan(event_plan plan, int slot, logic [16:0] observed);
    int expected_bin;
    if (plan.first_tag_cycle < 0) plan.first_tag_cycle = cycle;
    plan.last_tag_cycle = cycle;
    if (plan.notes.exists(slot))
      $display("%s: event %0d slot %0d gives %s", plan.notes[slot], plan.number, slot, tag_text(observed));
    if (slot >= plan.pair_bins.size()) return;
    expected_bin = plan.pair_bins[slot];
    if (expected_bin >= 0 && (observed[15:5] != plan.copies || observed[4:0] != expected_bin)) begin
      plan.mismatches++;
      fail($sformatf("%s: event %0d slot %0d: got %s, the model's pair votes bin %0d in each of %0d tiles", plan.label,
                     plan.number, slot, tag_text(observed), expected_bin, plan.copies));
    end
    if (expected_bin < 0 && (observed[15:5] != 0 || observed[4:0] != 0)) begin
      plan.mismatches++;
      fail($sformatf("%s: event %0d slot %0d: got %s, the model's pair gives no vote", plan.label, plan.number, slot,
                     tag_text(observed)));
    end
  endfunction

  // The version an event had to use: every version its tags still match must hold the same values
  function automatic void check_required_version(event_record record);
    map_t required;
    map_t used;
    required = version_value[record.plan.required_version];
    foreach (record.candidate_position[i]) begin
      used = version_value[record.candidate_version[record.candidate_position[i]]];
      if (used != required) begin
        record.plan.mismatches++;
        fail($sformatf("%s: the tags of event %0d match map version %0d, not only version %0d", record.plan.label,
                       record.number, record.candidate_version[record.candidate_position[i]],
                       record.plan.required_version));
      end
    end
    if (record.candidate_position.size() == 0) record.plan.mismatches++;
  endfunction

  // Events at the head of the queue that can no longer send tags
  function automatic void resolve_timeouts();
    event_record record;
    longint since;
    if (pending_events.size() == 0) return;
    record = pending_events[0];
    if (!record.complete) return;
    if (record.tags_seen > 0) begin
      if (cycle > record.last_tag_cycle + DRAIN_CYCLES) begin
        fail($sformatf("event %0d stopped after %0d of its %0d tags", record.number, record.tags_seen,
                       record.jet_size.size()));
        finish_event(record);
        void'(pending_events.pop_front());
      end
      return;
    end
    since = (record.last_cycle > last_tag_any) ? record.last_cycle : last_tag_any;
    if (!record.enable_high_possible || cycle > since + DRAIN_CYCLES) begin
      resolve_untagged(pending_events.pop_front());
    end
  endfunction

  function automatic void clear_core_counts();
    pending_events.delete();
    buffer_uses.delete();
    events_taken = 0;
    events_dropped = 0;
    events_dropped_unsure = 0;
    events_discarded = 0;
    tags_observed = 0;
    tracks_dropped = 0;
    jets_dropped = 0;
    tag_edges.delete();
  endfunction

  // Tags and core reset: the reset reaches the logic RESET_STAGES edges after the pin falls
  function automatic void watch_tags();
    bit in_reset;
    if (core_flush_due && cycle >= core_fall_edge + RESET_STAGES) begin
      core_flush_due = 0;
      outputs_judged = 1;
      clear_core_counts();
    end
    if (!outputs_judged) return;
    in_reset = cycle >= core_fall_edge + RESET_STAGES && (!core_pin_high || cycle < core_rise_edge + RESET_STAGES);
    if (in_reset) core_reset_cycles_checked++;
    if (tag_valid !== 1'b0) begin
      if (in_reset) fail($sformatf("tag_valid is high while the core is in reset (tag %08x)", tag_data));
      else observe_tag(tag_data);
    end
    resolve_timeouts();
  endfunction

  // AXI4-Lite monitor
  //
  // It looks at the pins half a clk cycle before each clk_axi edge, so every handshake that it sees
  // happens at the next edge (cycle + 1).

  axi_request_t writes_waiting[$];
  axi_request_t reads_waiting[$];
  longint last_write_edge = -1;
  longint last_read_edge = -1;
  longint last_read_done_edge = -1;
  bit response_b_held = 0;
  logic [1:0] held_bresp = '0;
  bit response_r_held = 0;
  logic [33:0] held_read = '0;

  // The AXI logic enters reset at the second clk_axi edge after the one that first samples the pin low and
  // leaves it at the second after the one that first samples it high. No transfer and no response may
  // complete at the edges from the one after it enters to the one after it leaves.
  function automatic bit axi_in_reset(longint clock_edge);
    return axi_fall_seen && clock_edge >= axi_fall_edge + 2 * RESET_STAGES
           && (!axi_pin_high || clock_edge <= axi_rise_edge + 2 * RESET_STAGES);
  endfunction

  function automatic void accept_write(longint clock_edge);
    axi_request_t request;
    request.address = s_axi_awaddr;
    request.response = write_response(s_axi_awaddr);
    request.clock_edge = clock_edge;
    writes_waiting.push_back(request);
    last_write_edge = clock_edge;
    if (write_after_axi_reset < 0 && axi_fall_seen && axi_pin_high && clock_edge > axi_rise_edge)
      write_after_axi_reset = clock_edge;
    if (request.response == OKAY) begin
      add_version(apply_write(current_map(), s_axi_awaddr, s_axi_wdata, s_axi_wstrb), clock_edge, -1);

      // A write taken while the reset is on its way is lost again
      if (axi_fall_seen && clock_edge >= axi_fall_edge && clock_edge <= axi_fall_edge + 2 * RESET_STAGES)
        add_version(DEFAULT_MAP, clock_edge, axi_fall_edge + 2 * RESET_STAGES);
    end
  endfunction

  function automatic void complete_write(longint clock_edge);
    axi_request_t request;
    if (writes_waiting.size() == 0) begin
      fail("B response without a write");
      return;
    end
    request = writes_waiting.pop_front();
    if (s_axi_bresp != request.response)
      fail($sformatf("write to %02x: bresp %02b, expected %02b", request.address, s_axi_bresp, request.response));
    for (int k = version_value.size() - 1; k > 0; k--)
      if (version_start[k] == request.clock_edge && version_settled[k] < 0) version_settled[k] = clock_edge;
  endfunction

  // TAGS_SENT counts a tag from the second cycle after its tag_valid, so a read taken at an edge returns
  // the tags up to three edges before it, or up to the edge before it where the order is free. Counters
  // are cleared at the first edge of a core reset.
  function automatic void expected_count(longint clock_edge, output longint low, output longint high);
    low = 0;
    foreach (tag_edges[i])
      if (tag_edges[i] <= clock_edge - 3) low++;
    high = tag_edges.size();
  endfunction

  // STATUS bits that a read taken at this edge must show. The core's reset is in effect at the edges from
  // RESET_STAGES after the edge that samples rst_n low up to RESET_STAGES after the one that samples it
  // high, and STATUS[2] is that reset as it stood before the edge. The sweep and the resend start at the
  // first edge of the reset.
  function automatic void expected_status(longint clock_edge, output logic [2:0] known, output logic [2:0] value);
    longint enter;
    longint leave;
    bit released;
    enter = core_fall_edge + RESET_STAGES;
    released = core_pin_high && core_rise_edge > core_fall_edge;
    leave = released ? core_rise_edge + RESET_STAGES : 64'h7FFF_FFFF_FFFF_FFFF;
    known = 3'b100;
    value = {clock_edge >= enter && clock_edge < leave, 2'b00};
    if (clock_edge > enter && clock_edge <= leave + 120) begin
      known[1] = 1'b1;
      value[1] = 1'b1;
    end else if (released && clock_edge >= leave + 136) begin
      known[1] = 1'b1;
    end
    if (clock_edge > enter && clock_edge <= leave + 1) known[0] = 1'b1;
  endfunction

  function automatic void accept_read(longint clock_edge);
    axi_request_t request;
    request.address = s_axi_araddr;
    request.response = read_response(s_axi_araddr);
    request.clock_edge = clock_edge;
    expected_count(clock_edge, request.count_low, request.count_high);
    expected_status(clock_edge, request.status_known, request.status_value);
    reads_waiting.push_back(request);
    last_read_edge = clock_edge;
    if (read_after_axi_reset < 0 && axi_fall_seen && axi_pin_high && clock_edge > axi_rise_edge)
      read_after_axi_reset = clock_edge;
  endfunction

  function automatic void complete_read(longint clock_edge);
    axi_request_t request;
    bit matched;
    if (reads_waiting.size() == 0) begin
      fail("R response without a read");
      return;
    end
    request = reads_waiting.pop_front();
    last_read_done_edge = clock_edge;
    if (s_axi_rresp != request.response) begin
      fail($sformatf("read of %02x: rresp %02b, expected %02b", request.address, s_axi_rresp, request.response));
      return;
    end
    if (request.response != OKAY) begin
      if (s_axi_rdata != 0) fail($sformatf("read of %02x answered SLVERR with data %08x", request.address, s_axi_rdata));
      return;
    end
    if (is_map_register(request.address)) begin
      matched = 0;
      for (int k = 0; k < version_value.size(); k++)
        if (version_readable(k, request.clock_edge) && map_register(version_value[k], request.address) == s_axi_rdata)
          matched = 1;
      if (!matched)
        fail($sformatf("read of %02x returned %08x; the map held %08x", request.address, s_axi_rdata,
                       map_register(current_map(), request.address)));
      map_reads_checked++;
    end else if (request.address == ID) begin
      if (s_axi_rdata != ID_VALUE) fail($sformatf("ID reads %08x", s_axi_rdata));
    end else if (request.address == STATUS) begin
      if (s_axi_rdata[31:3] != 0) fail($sformatf("STATUS reads %08x, unused bits set", s_axi_rdata));
      if ((s_axi_rdata[2:0] & request.status_known) != request.status_value)
        fail($sformatf("STATUS read at edge %0d returned %03b, expected %03b in the bits %03b (rst_n low at %0d, high at %0d)",
                       request.clock_edge, s_axi_rdata[2:0], request.status_value, request.status_known,
                       core_fall_edge, core_rise_edge));
    end else if (request.address == TAGS_SENT) begin
      if (s_axi_rdata < request.count_low || s_axi_rdata > request.count_high)
        fail($sformatf("TAGS_SENT read at edge %0d returned %0d, expected %0d to %0d", request.clock_edge,
                       s_axi_rdata, request.count_low, request.count_high));
    end
  endfunction

  function automatic void watch_axi();
    longint clock_edge;
    bit address_taken;
    bit data_taken;
    clock_edge = cycle + 1;

    // AXI reset: pending transfers are gone once the reset reaches the logic
    if (axi_clear_due && clock_edge >= axi_fall_edge + 2 * RESET_STAGES) begin
      axi_clear_due = 0;
      axi_judged = 1;
      writes_waiting.delete();
      reads_waiting.delete();
      for (int k = 0; k < version_value.size(); k++)
        if (version_settled[k] < 0) version_settled[k] = axi_fall_edge + 2 * RESET_STAGES;
    end
    if (!axi_judged) return;
    if (axi_in_reset(clock_edge)) begin
      axi_reset_cycles_checked++;
      response_b_held = 0;
      response_r_held = 0;
      if (s_axi_awready || s_axi_wready || s_axi_arready)
        fail($sformatf("AXI ready high while the AXI logic is in reset (aw %b w %b ar %b)",
                       s_axi_awready, s_axi_wready, s_axi_arready));
      if (s_axi_bvalid || s_axi_rvalid) fail("AXI response valid while the AXI logic is in reset");
      return;
    end

    // Responses stay unchanged until taken
    if (response_b_held && (!s_axi_bvalid || s_axi_bresp != held_bresp)) fail("B response changed before bready");
    if (response_r_held && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != held_read))
      fail("R response changed before rready");
    response_b_held = s_axi_bvalid && !s_axi_bready;
    held_bresp = s_axi_bresp;
    response_r_held = s_axi_rvalid && !s_axi_rready;
    held_read = {s_axi_rresp, s_axi_rdata};

    // Handshakes at the next edge
    address_taken = s_axi_awvalid && s_axi_awready;
    data_taken = s_axi_wvalid && s_axi_wready;
    if (address_taken != data_taken)
      fail($sformatf("AW and W not taken together (AW %b, W %b)", address_taken, data_taken));
    if (address_taken && s_axi_bvalid && !s_axi_bready)
      fail("write taken while a B response is pending");
    if (s_axi_arvalid && s_axi_arready && s_axi_rvalid && !s_axi_rready)
      fail("read taken while an R response is pending");
    if (s_axi_bvalid && s_axi_bready) complete_write(clock_edge);
    if (address_taken && data_taken) accept_write(clock_edge);
    if (s_axi_rvalid && s_axi_rready) complete_read(clock_edge);
    if (s_axi_arvalid && s_axi_arready) accept_read(clock_edge);
  endfunction

  always @(negedge clk) begin : output_monitor
    watch_tags();
    if (cycle % 2 == 0) watch_axi();
  end

  // Track input driver: one slot a clk cycle, idle when the queue is empty. Words and reset pin changes
  // may also be set for a given edge, ahead of the queue, and are driven half a cycle before it.
  input_slot_t input_queue[$];
  logic [63:0] word_at[longint];
  longint core_low_at = -1;
  longint core_high_at = -1;
  longint axi_low_at = -1;
  longint axi_high_at = -1;

  always @(negedge clk) begin : input_driver
    input_slot_t slot;
    if (cycle + 1 == core_low_at) rst_n = 1'b0;
    if (cycle + 1 == core_high_at) rst_n = 1'b1;
    if (cycle + 1 == axi_low_at) s_axi_aresetn = 1'b0;
    if (cycle + 1 == axi_high_at) s_axi_aresetn = 1'b1;
    if (word_at.exists(cycle + 1)) begin
      trk_valid = 1'b1;
      trk_data = word_at[cycle + 1];
      word_at.delete(cycle + 1);
    end else if (input_queue.size() > 0) begin
      slot = input_queue.pop_front();
      trk_valid = slot.valid;
      trk_data = slot.valid ? slot.data : {$urandom, $urandom};
      if (slot.drive_core_reset) rst_n = slot.core_reset_value;
      if (slot.drive_axi_reset) s_axi_aresetn = slot.axi_reset_value;
    end else begin
      trk_valid = 1'b0;
      trk_data = {$urandom, $urandom};
    end
  end

  function automatic void queue_word(logic [63:0] word);
    input_slot_t slot;
    slot = '0;
    slot.valid = 1'b1;
    slot.data = word;
    input_queue.push_back(slot);
  endfunction

  function automatic void queue_idle(int cycles);
    repeat (cycles) input_queue.push_back(input_slot_t'(0));
  endfunction

  // Reset pin changes ride on the last queued slot, or on a new idle one
  function automatic void queue_core_reset(logic value);
    if (input_queue.size() == 0) queue_idle(1);
    input_queue[input_queue.size() - 1].drive_core_reset = 1'b1;
    input_queue[input_queue.size() - 1].core_reset_value = value;
  endfunction

  // Words spread at random over span cycles, the first word first; returns the slots used
  function automatic int queue_words(word_list_t words, int span = 0);
    int needed;
    int remaining;
    int index;
    int slots;
    if (words.size() == 0) return 0;
    if (span <= words.size()) begin
      foreach (words[i]) queue_word(words[i]);
      return words.size();
    end
    queue_word(words[0]);
    slots = 1;
    index = 1;
    needed = words.size() - 1;
    remaining = span - 1;
    while (needed > 0) begin
      if ($urandom_range(remaining - 1, 0) < needed) begin
        queue_word(words[index]);
        index++;
        needed--;
      end else begin
        queue_idle(1);
      end
      remaining--;
      slots++;
    end
    return slots;
  endfunction

  task automatic wait_input_sent();
    while (input_queue.size() > 0 || word_at.size() > 0) @(negedge clk);
    @(negedge clk);
  endtask

  task automatic send_event(word_list_t words, int span = 0);
    void'(queue_words(words, span));
    wait_input_sent();
  endtask

  function automatic int events_in_flight();
    int count;
    count = (parsing != null) ? 1 : 0;
    foreach (pending_events[i])
      if (pending_events[i] != parsing && pending_events[i].enable_high_possible) count++;
    return count;
  endfunction

  // At most one event busy, so one buffer is surely free for the next
  task automatic wait_room();
    longint start;
    start = cycle;
    while (events_in_flight() > 1) begin
      @(negedge clk);
      if (cycle > start + 20000) begin
        fail("no buffer became free within 20000 cycles");
        return;
      end
    end
  endtask

  task automatic wait_drained(int limit = 20000);
    longint start;
    start = cycle;
    wait_input_sent();
    while (pending_events.size() > 0 || parsing != null) begin
      @(negedge clk);
      if (cycle > start + limit) begin
        fail($sformatf("%0d events still wait for tags after %0d cycles", pending_events.size(), limit));
        pending_events.delete();
        return;
      end
    end
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // AXI master: drives half a clk cycle after a clk_axi edge, looks half a cycle before the next one
  task automatic axi_drive_point();
    @(negedge clk);
    while (cycle % 2 == 0) @(negedge clk);
  endtask

  task automatic axi_sample_point();
    @(negedge clk);
    while (cycle % 2 == 1) @(negedge clk);
  endtask

  // Waits for the handshake of the request on the pins, then for its response. With through_reset the
  // request stays on the pins during an AXI reset, to be taken once the reset has ended, and a response is
  // waited for until the reset reaches the slave.
  task automatic axi_finish_write(input logic [7:0] address, input bit through_reset, output logic [1:0] response,
                                  output bit aborted);
    int waited;
    aborted = 0;
    response = 2'bxx;
    waited = 0;
    forever begin
      axi_sample_point();
      if (!s_axi_aresetn && !through_reset) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        aborted = 1;
        return;
      end
      if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) break;
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %02x not taken", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        aborted = 1;
        return;
      end
    end
    axi_drive_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    waited = 0;
    forever begin
      axi_sample_point();
      if (!s_axi_aresetn && (!through_reset || axi_in_reset(cycle + 1))) begin
        s_axi_bready = 1'b0;
        aborted = 1;
        return;
      end
      if (s_axi_bvalid) break;
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("no B response to the write to %02x", address));
        s_axi_bready = 1'b0;
        aborted = 1;
        return;
      end
    end
    response = s_axi_bresp;
    axi_drive_point();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit aborted, input bit through_reset = 0);
    axi_drive_point();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    axi_finish_write(address, through_reset, response, aborted);
  endtask

  // Address and data offered apart: a positive offset puts AW first by that many clk_axi cycles, a
  // negative one puts W first
  task automatic axi_write_apart(input logic [7:0] address, input logic [31:0] data, input int offset);
    logic [1:0] response;
    bit aborted;
    axi_drive_point();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    if (offset > 0) s_axi_awvalid = 1'b1;
    else s_axi_wvalid = 1'b1;
    repeat ((offset > 0) ? offset : -offset) axi_drive_point();
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    axi_finish_write(address, 0, response, aborted);
    if (aborted) fail($sformatf("write to %02x aborted", address));
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit aborted, input bit through_reset = 0, input int ready_delay = 0);
    axi_drive_point();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    axi_finish_read(address, through_reset, ready_delay, data, response, aborted);
  endtask

  // Waits for the handshake of the read request on the pins, then for its data
  task automatic axi_finish_read(input logic [7:0] address, input bit through_reset, input int ready_delay,
                                 output logic [31:0] data, output logic [1:0] response, output bit aborted);
    int waited;
    aborted = 0;
    data = 'x;
    response = 2'bxx;
    waited = 0;
    forever begin
      axi_sample_point();
      if (!s_axi_aresetn && !through_reset) begin
        s_axi_arvalid = 1'b0;
        aborted = 1;
        return;
      end
      if (s_axi_arready) break;
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %02x not taken", address));
        s_axi_arvalid = 1'b0;
        aborted = 1;
        return;
      end
    end
    axi_drive_point();
    s_axi_arvalid = 1'b0;
    repeat (ready_delay) axi_drive_point();
    s_axi_rready = 1'b1;
    waited = 0;
    forever begin
      axi_sample_point();
      if (!s_axi_aresetn && (!through_reset || axi_in_reset(cycle + 1))) begin
        s_axi_rready = 1'b0;
        aborted = 1;
        return;
      end
      if (s_axi_rvalid) break;
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("no R response to the read of %02x", address));
        s_axi_rready = 1'b0;
        aborted = 1;
        return;
      end
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    axi_drive_point();
    s_axi_rready = 1'b0;
  endtask

  // Checked accesses: the monitor judges responses and map values
  task automatic write_register(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit aborted;
    axi_write(address, data, strobe, response, aborted);
    if (aborted && !s_axi_aresetn) fail($sformatf("write to %02x cut by an AXI reset", address));
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit aborted;
    axi_read(address, data, response, aborted);
    if (aborted && !s_axi_aresetn) fail($sformatf("read of %02x cut by an AXI reset", address));
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) fail($sformatf("%s: register %02x reads %08x, expected %08x", what, address, data, expected));
  endtask

  task automatic read_map_back();
    logic [31:0] data;
    for (int address = 0; address <= BIN_THRESHOLD; address += 4) read_register(8'(address), data);
  endtask

  // Whole map by writes, then time for the sender
  task automatic write_map(map_t map);
    for (int address = 0; address <= BIN_THRESHOLD; address += 4)
      write_register(8'(address), map_register(map, 8'(address)));
    wait_cycles(20);
  endtask

  // STATUS: [0] in sync, [1] zero sweep, [2] core in reset
  task automatic wait_core_ready();
    logic [31:0] data;
    for (int attempt = 0; attempt < 100; attempt++) begin
      read_register(STATUS, data);
      if (data == 32'h1) return;
      wait_cycles(10);
    end
    fail($sformatf("STATUS never read 1 (last %08x)", data));
  endtask

  // Counters after traffic, against the bench's own counts since the last core reset
  task automatic check_counters();
    logic [31:0] data;
    wait_drained();
    wait_cycles(8);
    read_register(EVENTS_TAKEN, data);
    if (data != events_taken) fail($sformatf("EVENTS_TAKEN reads %0d, the bench counted %0d", data, events_taken));
    read_register(EVENTS_DROPPED, data);
    if (data < events_dropped || data > events_dropped + events_dropped_unsure)
      fail($sformatf("EVENTS_DROPPED reads %0d, the bench counted %0d events without tags (%0d more unsure)",
                     data, events_dropped, events_dropped_unsure));
    read_register(TAGS_SENT, data);
    if (data != tags_observed) fail($sformatf("TAGS_SENT reads %0d, the bench saw %0d", data, tags_observed));
    read_register(TRACKS_DROPPED, data);
    if (data != tracks_dropped) fail($sformatf("TRACKS_DROPPED reads %0d, the bench counted %0d", data, tracks_dropped));
    read_register(JETS_DROPPED, data);
    if (data != jets_dropped) fail($sformatf("JETS_DROPPED reads %0d, the bench counted %0d", data, jets_dropped));
    $display("counters: %0d events taken, %0d dropped, %0d discarded, %0d tags, tracks dropped %0d, jets dropped %0d",
             events_taken, events_dropped, events_discarded, tags_observed, tracks_dropped, jets_dropped);
  endtask

  // Track words and jets

  function automatic logic [63:0] track_word(track_t track, bit jet_end, bit event_end);
    logic [14:0] spare;
    spare = 15'($urandom);
    return {event_end, jet_end, 1'b0, spare, track};
  endfunction

  function automatic logic [63:0] marker_word(bit jet_end, bit event_end);
    logic [60:0] filler;
    filler = ($urandom_range(1, 0) == 1) ? {$urandom, $urandom} : 61'b0;
    return {event_end, jet_end, 1'b1, filler};
  endfunction

  function automatic word_list_t jet_words(track_list_t tracks, bit last);
    word_list_t words;
    if (tracks.size() == 0) begin
      words.push_back(marker_word(1'b1, last));
      return words;
    end
    foreach (tracks[i]) words.push_back(track_word(tracks[i], i == tracks.size() - 1, last && i == tracks.size() - 1));
    return words;
  endfunction

  function automatic real uniform(real low, real high);
    return low + (high - low) * (real'($urandom) / 4294967296.0);
  endfunction

  function automatic real gauss();
    real first;
    first = (real'($urandom) + 1.0) / 4294967296.0;
    return $sqrt(-2.0 * $ln(first)) * $cos(6.283185307179586 * uniform(0.0, 1.0));
  endfunction

  function automatic logic signed [13:0] clamp14(real value);
    real rounded;
    rounded = $floor(value + 0.5);
    if (rounded > 8191.0) return 14'sd8191;
    if (rounded < -8192.0) return -14'sd8192;
    return 14'(longint'(rounded));
  endfunction

  // Track of direction phi through (x, y), in 20 um steps: x sin(phi) - y cos(phi) = d
  function automatic track_t track_through(real x, real y, real phi, real smear, logic [3:0] quality);
    track_t track;
    track.cos = clamp14($cos(phi) * 8192.0);
    track.sin = clamp14($sin(phi) * 8192.0);
    track.ip = clamp14(x * $sin(phi) - y * $cos(phi) + smear * gauss());
    track.quality = quality;
    return track;
  endfunction

  function automatic logic [3:0] likely_quality();
    return ($urandom_range(9, 0) < 8) ? 4'hF : 4'($urandom);
  endfunction

  // Prompt tracks around a jet axis, some of them from a displaced vertex
  function automatic track_list_t realistic_jet(int size);
    track_list_t tracks;
    real axis;
    real length;
    real x;
    real y;
    bit displaced;
    axis = uniform(-3.14159, 3.14159);
    displaced = $urandom_range(9, 0) < 6;
    length = 25.0 * $pow(2.0, uniform(0.3, 7.5));
    x = length * $cos(axis + 0.05 * gauss());
    y = length * $sin(axis + 0.05 * gauss());
    for (int i = 0; i < size; i++) begin
      if (displaced && $urandom_range(9, 0) < 6)
        tracks.push_back(track_through(x, y, axis + 0.25 * gauss(), 1.0, likely_quality()));
      else
        tracks.push_back(track_through(0.0, 0.0, axis + 0.25 * gauss(), 2.0, likely_quality()));
    end
    return tracks;
  endfunction

  // Any bit pattern: components far from unit length and extreme impact parameters
  function automatic track_list_t noise_jet(int size);
    track_list_t tracks;
    for (int i = 0; i < size; i++) tracks.push_back(track_t'({$urandom, $urandom}));
    return tracks;
  endfunction

  function automatic word_list_t event_of_sizes(int sizes[$]);
    word_list_t words;
    foreach (sizes[j]) words = {words, jet_words(realistic_jet(sizes[j]), j == sizes.size() - 1)};
    return words;
  endfunction

  function automatic word_list_t full_event();
    int sizes[$];
    repeat (JETS) sizes.push_back(TRACKS_PER_JET);
    return event_of_sizes(sizes);
  endfunction

  function automatic int kept_jets(int sizes[$]);
    return (sizes.size() < JETS) ? sizes.size() : JETS;
  endfunction

  // Markers with odd flags: without jet_end, after tracks, with filler bits, and an event end without jet_end
  function automatic word_list_t odd_marker_event();
    word_list_t words;
    track_list_t tracks;
    words = jet_words(realistic_jet(3), 1'b0);
    words.push_back(marker_word(1'b0, 1'b0));
    tracks = realistic_jet(4);
    foreach (tracks[i]) words.push_back(track_word(tracks[i], 1'b0, 1'b0));
    words.push_back(marker_word(1'b1, 1'b0));
    words.push_back(marker_word(1'b0, 1'b0));
    words.push_back(marker_word(1'b1, 1'b0));
    tracks = realistic_jet(5);
    foreach (tracks[i]) words.push_back(track_word(tracks[i], 1'b0, i == tracks.size() - 1));
    return words;
  endfunction

  function automatic word_list_t random_event();
    int sizes[$];
    word_list_t words;
    case ($urandom_range(9, 0))
      0, 1: return full_event();
      2: return odd_marker_event();
      3: begin
        repeat ($urandom_range(JETS + 4, JETS + 1)) sizes.push_back($urandom_range(TRACKS_PER_JET, 0));
        return event_of_sizes(sizes);
      end
      4: begin
        repeat ($urandom_range(4, 1)) sizes.push_back($urandom_range(TRACKS_PER_JET + 6, TRACKS_PER_JET - 2));
        return event_of_sizes(sizes);
      end
      5: begin
        repeat ($urandom_range(3, 1)) begin
          sizes.push_back($urandom_range(TRACKS_PER_JET, 2));
          words = {words, jet_words(noise_jet(sizes[sizes.size() - 1]), 1'b0)};
        end
        words[words.size() - 1][63] = 1'b1;
        return words;
      end
      default: begin
        repeat ($urandom_range(JETS, 1)) sizes.push_back($urandom_range(TRACKS_PER_JET, 0));
        return event_of_sizes(sizes);
      end
    endcase
  endfunction

  // Model vectors

  logic [127:0] hex_values[$];

  function automatic bit load_hex(string name);
    int handle;
    string line;
    logic [127:0] value;
    hex_values.delete();
    handle = $fopen({cases_directory, "/", name}, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s/%s", cases_directory, name));
      return 0;
    end
    while (!$feof(handle)) begin
      line = "";
      if ($fgets(line, handle) == 0) break;
      if ($sscanf(line, "%h", value) == 1) hex_values.push_back(value);
    end
    $fclose(handle);
    return 1;
  endfunction

  // Configuration traffic

  bit writer_stop = 0;
  bit writer_running = 0;
  bit reader_stop = 0;
  bit reader_running = 0;

  function automatic void pick_write(output logic [7:0] address, output logic [31:0] value);
    case ($urandom_range(6, 0))
      0: begin
        address = COS_CUT;
        case ($urandom_range(4, 0))
          0: value = 32'h0000;
          1: value = 32'h1000;
          2: value = 32'h1C00;
          3: value = 32'h7000;
          default: value = $urandom;
        endcase
      end
      1: begin
        address = SIN_CUT;
        case ($urandom_range(3, 0))
          0: value = 32'h0008;
          1: value = 32'h0000;
          2: value = 32'h0100;
          default: value = $urandom_range(2048, 0);
        endcase
      end
      2: begin
        address = IP_MIN;
        case ($urandom_range(3, 0))
          0, 1: value = 32'h0;
          2: value = $urandom_range(200, 0);
          default: value = $urandom;
        endcase
      end
      3: begin
        address = IP_MAX;
        case ($urandom_range(5, 0))
          0, 1: value = 32'h2000;
          2, 3: value = $urandom_range(4000, 20);
          4: value = $urandom_range(8191, 4096);
          default: value = $urandom;
        endcase
      end
      4: begin
        address = QUALITY;
        value = ($urandom_range(1, 0) == 0) ? 32'h0 : $urandom;
      end
      5: begin
        address = COUNT_THRESHOLD;
        value = ($urandom_range(3, 0) == 0) ? $urandom : $urandom_range(8, 0);
      end
      default: begin
        address = BIN_THRESHOLD;
        value = $urandom;
      end
    endcase
  endfunction

  task automatic random_writer(int gap_low, int gap_high);
    logic [7:0] address;
    logic [31:0] value;
    logic [1:0] response;
    bit aborted;
    writer_running = 1;
    while (!writer_stop) begin
      repeat ($urandom_range(gap_high, gap_low)) if (!writer_stop) @(negedge clk);
      if (writer_stop) break;
      pick_write(address, value);
      axi_write(address, value, ($urandom_range(4, 0) == 0) ? 4'($urandom) : 4'hF, response, aborted);
      if (aborted) break;
    end
    writer_running = 0;
  endtask

  task automatic random_reader(int gap_low, int gap_high);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    reader_running = 1;
    while (!reader_stop) begin
      repeat ($urandom_range(gap_high, gap_low)) if (!reader_stop) @(negedge clk);
      if (reader_stop) break;
      axi_read(($urandom_range(7, 0) == 0) ? 8'($urandom) : 8'($urandom_range(15, 0) * 4), data, response, aborted);
      if (aborted) break;
    end
    reader_running = 0;
  endtask

  // Common steps

  task automatic start_up();
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    wait_cycles(40);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    wait_cycles(8);
  endtask

  // The parser discards input up to the first event end after a core reset
  task automatic synchronize();
    queue_word(SYNC_WORD);
    wait_input_sent();
  endtask

  task automatic send_checked(int sizes[$]);
    wait_room();
    send_event(event_of_sizes(sizes));
    tags_minimum += kept_jets(sizes);
  endtask

  // Results of one jet under two maps differ
  function automatic bit jet_tells(track_list_t tracks, map_t first, map_t second);
    event_record probe;
    probe = new();
    probe.jet_first.push_back(0);
    probe.jet_size.push_back(tracks.size());
    foreach (tracks[i]) probe.tracks.push_back(tracks[i]);
    return jet_result(probe, 0, first) != jet_result(probe, 0, second);
  endfunction

  // An event whose tags under expected differ from its tags under each of others. With every_jet each
  // jet tells all of them apart, else each of them is told apart by some jet. Jets have size tracks, or a
  // random size for 0.
  function automatic word_list_t telling_event(map_t expected, map_t others[$], int jets, int size, bit every_jet);
    word_list_t words;
    track_list_t tracks;
    bit told[$];
    bit useful;
    bit all;
    int count;
    int untold;
    foreach (others[i]) begin
      told.push_back(0);
      if (others[i] == expected) fail("bench: two maps to tell apart are equal");
    end
    count = 0;
    untold = others.size();
    for (int attempt = 0; attempt < 6000 && count < jets; attempt++) begin
      if (attempt % 3 == 0)
        tracks = vertex_jet((size > 0) ? size : $urandom_range(TRACKS_PER_JET, 6), attempt % 4, attempt % 2 == 1);
      else
        tracks = realistic_jet((size > 0) ? size : $urandom_range(TRACKS_PER_JET, 4));
      useful = 0;
      all = 1;
      foreach (others[i])
        if (jet_tells(tracks, expected, others[i])) begin
          if (!told[i]) begin
            useful = 1;
            untold--;
          end
          told[i] = 1;
        end else begin
          all = 0;
        end
      if (every_jet ? all : (useful || jets - count > untold)) begin
        words = {words, jet_words(tracks, 1'b0)};
        count++;
      end
    end
    if (count < jets || untold > 0) begin
      fail($sformatf("bench: found %0d of %0d jets that tell the maps apart, %0d maps untold", count, jets, untold));
      foreach (others[i])
        if (!told[i]) $display("untold map %p, expected %p", others[i], expected);
    end
    if (words.size() > 0) words[words.size() - 1][63] = 1'b1;
    return words;
  endfunction

  // Workload: full events every 504 cycles, words spread with gaps over the first 480

  logic [63:0] file_words[$];
  int file_event_first[$];
  int file_event_length[$];

  // The bench's own tags of every model event against the model's
  function automatic void check_model_events();
    event_record record;
    logic [16:0] own;
    if (file_event_first.size() != file_tag_first.size())
      fail($sformatf("%0d model events but tags of %0d", file_event_first.size(), file_tag_first.size()));
    foreach (file_event_first[e]) begin
      if (e >= file_tag_first.size()) break;
      record = new();
      for (int w = 0; w < file_event_length[e]; w++) parse_word(record, file_words[file_event_first[e] + w]);
      if (record.jet_size.size() != file_tag_count[e])
        fail($sformatf("model event %0d: %0d jets but %0d tags", e, record.jet_size.size(), file_tag_count[e]));
      foreach (record.jet_size[slot])
        if (slot < file_tag_count[e]) begin
          own = jet_result(record, slot, DEFAULT_MAP);
          if (own != file_tag_words[file_tag_first[e] + slot][16:0])
            fail($sformatf("model event %0d slot %0d: bench gives %s, the model %s", e, slot, tag_text(own),
                           tag_text(file_tag_words[file_tag_first[e] + slot][16:0])));
        end
    end
  endfunction

  task automatic run_workload();
    word_list_t words;
    int file_events;
    int slots;
    cycle_limit = 12000;
    tags_minimum = 10 * JETS;
    start_up();
    wait_core_ready();

    // Model events and their tags
    if (!load_hex("events.memh")) return;
    foreach (hex_values[i]) begin
      if (i == 0 || hex_values[i - 1][63]) begin
        file_event_first.push_back(i);
        file_event_length.push_back(0);
      end
      file_event_length[file_event_length.size() - 1]++;
      file_words.push_back(hex_values[i][63:0]);
    end
    if (!load_hex("events_tags.memh")) return;
    foreach (hex_values[i]) begin
      if (i == 0 || hex_values[i][31:22] != hex_values[i - 1][31:22]) begin
        file_tag_first.push_back(i);
        file_tag_count.push_back(0);
      end
      file_tag_count[file_tag_count.size() - 1]++;
      file_tag_words.push_back(hex_values[i][31:0]);
    end
    check_model_events();
    file_events = (file_event_first.size() < 6) ? file_event_first.size() : 6;
    tags_minimum = (10 - file_events) * JETS;
    for (int i = 0; i < file_events; i++) tags_minimum += file_tag_count[i];
    annotate_file_tags = 1;
    annotate_limit = file_events;

    synchronize();
    for (int i = 0; i < 10; i++) begin
      words.delete();
      if (i < file_events)
        for (int w = 0; w < file_event_length[i]; w++) words.push_back(file_words[file_event_first[i] + w]);
      else
        words = full_event();
      slots = queue_words(words, 480);
      queue_idle(504 - slots);
    end
    wait_drained();
    if (events_taken != 10) fail($sformatf("%0d of 10 workload events were taken", events_taken));
    check_counters();
    $display("FIGURE event_cycles %0d", event_cycles_largest);
  endtask

  // One jet of 16 tracks at a time
  task automatic run_latency();
    cycle_limit = 5000;
    tags_minimum = 6;
    start_up();
    wait_core_ready();
    synchronize();
    for (int i = 0; i < 6; i++) begin
      send_event(jet_words(realistic_jet(TRACKS_PER_JET), 1'b1));
      wait_drained();
      wait_cycles($urandom_range(20, 5));
    end
    $display("FIGURE jet_latency_cycles %0d", jet_latency_largest);
  endtask

  // Pairs of the model. Each pair is a jet of nine tracks, its anchor eight times and then the other
  // track, so that every tile makes the pair once and the tag counts eight votes in the pair's bin.
  localparam int PAIR_COPIES = 8;
  localparam int CUT_GROUP_KINDS = 9;

  localparam track_t EXAMPLE_FIRST = '{quality: 4'h0, ip: 14'sd1000, sin: 14'sd5764, cos: 14'sd5822};
  localparam track_t EXAMPLE_SECOND = '{quality: 4'h0, ip: 14'sd1000, sin: 14'sd5822, cos: 14'sd5764};

  function automatic bit same_line(track_t first, track_t second);
    return first.cos == second.cos && first.sin == second.sin && first.ip == second.ip;
  endfunction

  function automatic int vector_bin(logic [127:0] vector);
    return vector[92] ? int'(vector[97:93]) : -1;
  endfunction

  function automatic word_list_t pair_jet(logic [127:0] vector, bit last);
    track_list_t tracks;
    repeat (PAIR_COPIES) tracks.push_back(track_t'(vector[45:0]));
    tracks.push_back(track_t'(vector[91:46]));
    return jet_words(tracks, last);
  endfunction

  // Every event sent so far has given a tag, so it has started and a map write applies only to later ones
  task automatic wait_started();
    longint start;
    start = cycle;
    wait_input_sent();
    while (parsing != null || (pending_events.size() > 0 && pending_events[$].tags_seen == 0)) begin
      @(negedge clk);
      if (cycle > start + 20000) begin
        fail("an event did not start within 20000 cycles");
        return;
      end
    end
  endtask

  // Writes the registers in which map differs from the register map
  task automatic write_differing(map_t map);
    for (int address = 0; address <= BIN_THRESHOLD; address += 4)
      if (map_register(current_map(), 8'(address)) != map_register(map, 8'(address)))
        write_register(8'(address), map_register(map, 8'(address)));
  endtask

  // One event of pair jets that must use the map as it stands
  function automatic event_plan send_pair_event(logic [127:0] vectors[$], string label);
    event_plan plan;
    plan = new();
    plan.copies = PAIR_COPIES;
    plan.label = label;
    plan.required_version = version_value.size() - 1;
    foreach (vectors[i]) begin
      plan.pair_bins.push_back(vector_bin(vectors[i]));
      void'(queue_words(pair_jet(vectors[i], i == vectors.size() - 1)));
    end
    plans.push_back(plan);
    tags_minimum += vectors.size();
    return plan;
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      1: return "COS_CUT at c13";
      2: return "SIN_CUT at s13";
      3: return "IP_MIN and IP_MAX at abs(d)";
      4: return "QUALITY";
      5: return "structured components";
      6: return "bin edges";
      7: return "no vote below 0.5 mm, from 128 mm and for s = 0";
      8: return "NF of 2 or 3 modulo 2^32";
      9: return "small S with its carry killed at bit 3";
      default: return "unknown group";
    endcase
  endfunction

  task automatic run_pairs();
    logic [127:0] vectors[$];
    logic [127:0] group[$];
    logic [127:0] example[$];
    track_t anchor;
    track_t other;
    map_t map;
    event_plan example_plan;
    event_plan kind_plans[CUT_GROUP_KINDS + 1][$];
    int kind_pairs[CUT_GROUP_KINDS + 1];
    int outcomes[outcome_t];
    outcome_t outcome;
    outcome_t outcome_names[$] = '{VOTE, BELOW_RANGE, ABOVE_RANGE, S_ZERO};
    int expected;
    int own;
    int kind;
    int mismatches;
    cycle_limit = 200000;
    tags_minimum = 0;
    start_up();
    if (!load_hex("pairs.memh")) return;
    vectors = hex_values;

    // The bench's own arithmetic against the model, and the worked example of the specification
    map = DEFAULT_MAP;
    map.count_threshold = 0;
    map.bin_threshold = 0;
    foreach (vectors[i]) begin
      anchor = track_t'(vectors[i][45:0]);
      other = track_t'(vectors[i][91:46]);
      expected = vector_bin(vectors[i]);
      own = pair_bin(anchor, other, map);
      if (own != expected) fail($sformatf("pair %0d: bench arithmetic gives bin %0d, the model %0d", i, own, expected));
      if (same_line(anchor, EXAMPLE_FIRST) && same_line(other, EXAMPLE_SECOND)
          || same_line(anchor, EXAMPLE_SECOND) && same_line(other, EXAMPLE_FIRST)) begin
        if (own != 21 || expected != 21)
          fail($sformatf("worked example: bench gives bin %0d, the model %0d, not 21", own, expected));
        example.push_back(vectors[i]);
      end
    end
    if (example.size() != 2)
      fail($sformatf("pairs.memh holds %0d of the two orders of the worked example", example.size()));

    write_differing(map);
    synchronize();

    // Case 1 first, then the rest of pairs.memh with the reset cuts
    example_plan = send_pair_event(example, "case 1");
    foreach (example[i]) begin
      anchor = track_t'(example[i][45:0]);
      other = track_t'(example[i][91:46]);
      example_plan.notes[i] = $sformatf("CASE 1 pair (%0d, %0d, %0d) / (%0d, %0d, %0d), bin 21 with count %0d expected",
                                        anchor.cos, anchor.sin, anchor.ip, other.cos, other.sin, other.ip, PAIR_COPIES);
    end
    wait_input_sent();
    group.delete();
    foreach (vectors[i]) begin
      if (vectors[i] == example[0] || vectors[i] == example[1]) continue;
      group.push_back(vectors[i]);
      if (group.size() == JETS || i == vectors.size() - 1) begin
        wait_room();
        void'(send_pair_event(group, "pairs.memh"));
        wait_input_sent();
        group.delete();
      end
    end

    // Groups of cut_pairs.memh, each under its own cuts
    if (!load_hex("cut_pairs.memh")) return;
    vectors = hex_values;
    foreach (kind_pairs[k]) kind_pairs[k] = 0;
    for (int i = 0; i < vectors.size(); ) begin
      if (!vectors[i][127]) begin
        fail($sformatf("cut_pairs.memh line %0d: pair outside a group", i + 2));
        break;
      end
      map = DEFAULT_MAP;
      map.count_threshold = 0;
      map.bin_threshold = 0;
      map.cos_cut = vectors[i][14:0];
      map.sin_cut = vectors[i][29:16];
      map.ip_min = vectors[i][45:32];
      map.ip_max = vectors[i][61:48];
      map.quality = vectors[i][67:64];
      kind = int'(vectors[i][103:96]);
      if (kind < 1 || kind > CUT_GROUP_KINDS) kind = 0;
      group.delete();
      i++;
      for (; i < vectors.size() && !vectors[i][127]; i++) begin
        expected = vector_bin(vectors[i]);
        own = pair_outcome(track_t'(vectors[i][45:0]), track_t'(vectors[i][91:46]), map, outcome);
        if (own != expected)
          fail($sformatf("cut_pairs.memh line %0d: bench arithmetic gives bin %0d, the model %0d", i + 2, own,
                         expected));
        if (kind == 7) outcomes[outcome] = outcomes.exists(outcome) ? outcomes[outcome] + 1 : 1;
        group.push_back(vectors[i]);
      end
      if (group.size() == 0 || group.size() > JETS) begin
        fail($sformatf("cut_pairs.memh: a group of %0d pairs", group.size()));
        continue;
      end
      wait_started();
      write_differing(map);
      kind_plans[kind].push_back(send_pair_event(group, kind_name(kind)));
      kind_pairs[kind] += group.size();
    end
    wait_drained();

    // Results by group kind
    if (example_plan.finished && example_plan.mismatches == 0)
      $display("CASE 1 pass: the worked example votes bin 21 in both orders in every tile");
    else
      fail("CASE 1: the worked example did not give bin 21 in every tile");
    for (int k = 1; k <= CUT_GROUP_KINDS; k++) begin
      mismatches = 0;
      foreach (kind_plans[k][i]) mismatches += kind_plans[k][i].mismatches + (kind_plans[k][i].finished ? 0 : 1);
      $display("cut pairs, %s: %0d pairs in %0d events, %0d mismatches", kind_name(k), kind_pairs[k],
               kind_plans[k].size(), mismatches);
      if (k == 7) begin
        foreach (outcome_names[i])
          if (!outcomes.exists(outcome_names[i])) outcomes[outcome_names[i]] = 0;
        if (mismatches == 0 && kind_pairs[k] > 0)
          $display("CASE 5 pass: no vote for %0d pairs below 0.5 mm, %0d from 128 mm and %0d with s = 0%s",
                   outcomes[BELOW_RANGE], outcomes[ABOVE_RANGE], outcomes[S_ZERO],
                   $sformatf(" under SIN_CUT = 0 (%0d pairs with s13 = 0 and s != 0 voted)", outcomes[VOTE]));
        else
          fail("CASE 5: a pair outside the bins or with s = 0 did not give the model's result");
      end
    end
    check_counters();
  endtask

  // Peak window: the last vote of each bank in each of the four words the peak finder reads

  function automatic track_list_t vertex_jet(int size, int target_word, bit two_vertices);
    track_list_t tracks;
    real x[2];
    real y[2];
    real radius;
    real angle;
    real axis;
    int word;
    int source;
    for (int v = 0; v < 2; v++) begin
      word = (v == 0) ? target_word : (target_word + 1 + $urandom_range(2, 0)) % 4;
      radius = 25.0 * $pow(2.0, (real'(word * 8 + $urandom_range(7, 0)) + 0.5) / 4.0);
      angle = uniform(-3.14159, 3.14159);
      x[v] = radius * $cos(angle);
      y[v] = radius * $sin(angle);
    end
    axis = uniform(-3.14159, 3.14159);
    for (int i = 0; i < size; i++) begin
      source = two_vertices ? (size - 1 - i) % 2 : 0;
      tracks.push_back(track_through(x[source], y[source], axis + uniform(-0.7, 0.7), 0.0, 4'hF));
    end
    return tracks;
  endfunction

  // Bank of each tile's votes in stream order: the last vote's word per bank, and repeats of one bin
  // in consecutive cycles of one bank
  function automatic void vote_profile(track_list_t tracks, output int last_word[8], output int repeats);
    int previous[8];
    int anchor;
    int bin;
    foreach (last_word[b]) last_word[b] = -1;
    repeats = 0;
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1 && tracks.size() <= 8) break;
      foreach (previous[t]) previous[t] = -2;
      for (int j = pass * 8; j < tracks.size(); j++)
        for (int tile = 0; tile < 8; tile++) begin
          anchor = pass * 8 + tile;
          if (anchor >= tracks.size() || j <= anchor) begin
            previous[tile] = -2;
            continue;
          end
          bin = pair_bin(tracks[anchor], tracks[j], DEFAULT_MAP);
          if (bin >= 0) begin
            last_word[7 - tile] = bin / 8;
            if (previous[tile] == bin) repeats++;
          end
          previous[tile] = bin;
        end
    end
  endfunction

  task automatic run_peak_window();
    bit covered[8][4];
    int sizes[10] = '{16, 16, 15, 12, 10, 9, 8, 6, 3, 2};
    track_t kept_tracks[$];
    int kept_sizes[$];
    track_list_t tracks;
    word_list_t words;
    int last_word[8];
    int repeats;
    int repeats_total;
    int first;
    bit useful;
    cycle_limit = 20000;
    start_up();
    synchronize();
    foreach (covered[b, w]) covered[b][w] = 0;
    repeats_total = 0;

    // Jets from vertices until every bank has had its last vote in every word
    for (int attempt = 0; attempt < 800; attempt++) begin
      tracks = vertex_jet(sizes[attempt % 10], attempt % 4, attempt % 3 == 2);
      vote_profile(tracks, last_word, repeats);
      useful = kept_sizes.size() < 24;
      foreach (last_word[b])
        if (last_word[b] >= 0 && !covered[b][last_word[b]]) begin
          covered[b][last_word[b]] = 1;
          useful = 1;
        end
      if (useful) begin
        foreach (tracks[i]) kept_tracks.push_back(tracks[i]);
        kept_sizes.push_back(tracks.size());
        repeats_total += repeats;
      end
    end
    foreach (covered[b, w])
      if (!covered[b][w]) fail($sformatf("no jet has the last vote of bank %0d in word %0d", b, w));
    if (repeats_total < 50) fail($sformatf("only %0d repeated votes to one bin in consecutive cycles", repeats_total));
    $display("peak window: %0d jets, %0d repeated votes", kept_sizes.size(), repeats_total);

    // Four jets an event
    first = 0;
    for (int jet = 0; jet < kept_sizes.size(); jet++) begin
      tracks.delete();
      for (int i = 0; i < kept_sizes[jet]; i++) tracks.push_back(kept_tracks[first + i]);
      first += kept_sizes[jet];
      words = {words, jet_words(tracks, jet % 4 == 3 || jet == kept_sizes.size() - 1)};
      if (jet % 4 == 3 || jet == kept_sizes.size() - 1) begin
        wait_room();
        send_event(words);
        words.delete();
      end
    end
    tags_minimum = kept_sizes.size();
    check_counters();
  endtask

  // Event buffers
  task automatic run_buffers();
    int slots;
    int surely_busy;
    int possibly_busy;
    int first_number;
    longint start;
    cycle_limit = 12000;
    tags_minimum = 30;
    start_up();

    // Input during the zero sweep right after reset
    synchronize();
    send_event(event_of_sizes('{16, 0, 5}));
    wait_drained();

    // A full event, then a one-jet event 504 cycles after its first word
    slots = queue_words(full_event());
    queue_idle(504 - slots);
    void'(queue_words(jet_words(realistic_jet(4), 1'b1)));
    wait_drained();

    // Back-to-back events: the third and fourth find one buffer draining and one full. They are dropped
    // and use up their numbers, so the fifth event's tags carry the number after both (case 6).
    first_number = next_event_number;
    void'(queue_words(full_event()));
    void'(queue_words(jet_words(realistic_jet(8), 1'b1)));
    void'(queue_words(jet_words(realistic_jet(2), 1'b1)));
    void'(queue_words(event_of_sizes('{3, 0})));
    wait_input_sent();
    start = cycle;
    while (pending_events.size() > 0 && pending_events[0].number != first_number + 2 && cycle < start + 2000)
      @(negedge clk);
    if (pending_events.size() == 2 && pending_events[0].number == first_number + 2) begin
      foreach (pending_events[i]) begin
        buffer_state(pending_events[i].first_cycle, surely_busy, possibly_busy);
        if (surely_busy < 2)
          fail($sformatf("bench: back-to-back event %0d does not find both buffers surely busy",
                         pending_events[i].number));
      end
    end else begin
      fail($sformatf("bench: %0d events wait where only the third and fourth back-to-back events should",
                     pending_events.size()));
    end
    send_event(jet_words(realistic_jet(6), 1'b1));
    wait_drained();
    if (events_dropped != 2)
      fail($sformatf("%0d events dropped where exactly the third and fourth of four back-to-back events must be",
                     events_dropped));
    else if (numbers_untagged.size() < 2 || numbers_untagged[numbers_untagged.size() - 2] != first_number + 2
             || numbers_untagged[numbers_untagged.size() - 1] != first_number + 3)
      fail("CASE 6: the dropped events were not numbered as the bench counted them");
    else if (numbers_taken[numbers_taken.size() - 1] != first_number + 4)
      fail($sformatf("CASE 6: the event after two dropped ones carried number %0d, expected %0d",
                     numbers_taken[numbers_taken.size() - 1], first_number + 4));
    else
      $display("CASE 6 pass: events %0d and %0d were dropped with both buffers busy, and the next event's tags %s %0d",
               first_number + 2, first_number + 3, "carry number", first_number + 4);

    // One-word events into an idle tagger, so that the scheduler starts each right after its only word
    for (int i = 0; i < 8; i++) begin
      wait_drained();
      wait_cycles(6 + 5 * i);
      if (i % 2 == 0) send_event('{marker_word(1'b1, 1'b1)});
      else send_event(jet_words(realistic_jet(1), 1'b1));
      tags_minimum += 1;
    end
    check_counters();
  endtask

  // Jet and event shapes
  task automatic run_jets();
    int sizes[$];
    track_list_t tracks;
    cycle_limit = 20000;
    tags_minimum = 0;
    start_up();
    synchronize();

    // Empty jets first, in the middle, two in a row and last
    send_checked('{0, 3, 0, 0, 5, 0});
    send_checked('{0});
    send_checked('{0, 0});

    // 1 to 16 tracks, and more
    send_checked('{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12});
    send_checked('{13, 14, 15, 16, 17, 18, 24, 31});

    // More than JETS jets
    sizes.delete();
    repeat (JETS + 1) sizes.push_back($urandom_range(6, 0));
    send_checked(sizes);
    sizes.delete();
    for (int j = 0; j < 16; j++) sizes.push_back((j % 3 == 0) ? 0 : 2 + j % 5);
    send_checked(sizes);
    sizes.delete();
    repeat (20) sizes.push_back($urandom_range(TRACKS_PER_JET, 1));
    send_checked(sizes);

    // Markers with odd flags
    for (int i = 0; i < 3; i++) begin
      wait_room();
      send_event(odd_marker_event());
      tags_minimum += 6;
    end
    wait_room();
    send_event('{marker_word(1'b0, 1'b1)});
    tracks = realistic_jet(1);
    wait_room();
    send_event('{track_word(tracks[0], 1'b0, 1'b1)});
    tags_minimum += 2;
    check_counters();
  endtask

  // AXI4-Lite slave and configuration
  task automatic run_axi();
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    logic [7:0] unmapped[$] = '{8'h3C, 8'h40, 8'h7C, 8'h80, 8'hFC};
    logic [7:0] misaligned[$] = '{8'h01, 8'h02, 8'h03, 8'h05, 8'h0E, 8'h1F, 8'h37};
    logic [31:0] patterns[$] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5A5A_A5A5, 32'hA5A5_5A5A};
    int sizes[$];
    cycle_limit = 30000;
    tags_minimum = 0;
    start_up();
    wait_core_ready();

    // After reset
    expect_register(ID, ID_VALUE, "ID");
    read_map_back();
    for (int address = EVENTS_TAKEN; address <= JETS_DROPPED; address += 4)
      expect_register(8'(address), 0, "counter after reset");
    expect_register(STATUS, 32'h1, "STATUS when idle");

    // Every writable bit, and no sign extension
    foreach (patterns[p])
      for (int address = 0; address <= BIN_THRESHOLD; address += 4) begin
        write_register(8'(address), patterns[p]);
        read_register(8'(address), data);
      end
    write_register(COS_CUT, 32'h0000_4000);
    expect_register(COS_CUT, 32'h0000_4000, "COS_CUT sign bit");

    // Byte strobes
    write_map(DEFAULT_MAP);
    for (int strobe = 0; strobe < 16; strobe++) begin
      write_register(IP_MAX, $urandom, 4'(strobe));
      read_register(IP_MAX, data);
      write_register(COS_CUT, $urandom, 4'(strobe));
      read_register(COS_CUT, data);
    end

    // SLVERR: unmapped, misaligned and read-only
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, response, aborted);
      axi_read(unmapped[i], data, response, aborted);
    end
    foreach (misaligned[i]) begin
      axi_write(misaligned[i], 32'hFFFF_FFFF, 4'hF, response, aborted);
      axi_read(misaligned[i], data, response, aborted);
    end
    for (int address = EVENTS_TAKEN; address <= ID; address += 4)
      axi_write(8'(address), 32'hFFFF_FFFF, 4'hF, response, aborted);
    expect_register(ID, ID_VALUE, "ID after a write");
    for (int address = EVENTS_TAKEN; address <= JETS_DROPPED; address += 4)
      expect_register(8'(address), 0, "counter after a write");
    read_map_back();

    // Write and read of one register in the same cycle: the read sees the value before
    write_register(COS_CUT, 32'h0123);
    fork
      write_register(COS_CUT, 32'h0456);
      read_register(COS_CUT, data);
    join
    if (last_write_edge != last_read_edge)
      fail($sformatf("write and read offered together were taken at edges %0d and %0d", last_write_edge, last_read_edge));
    else if (data != 32'h0123)
      fail($sformatf("read in the cycle of a write returned %08x, expected the old value 00000123", data));

    // Read responses held for a late rready
    for (int address = 0; address <= ID; address += 4) axi_read(8'(address), data, response, aborted, 0, 3);

    // Two writes to one register, back to back
    write_register(SIN_CUT, 32'h0011);
    write_register(SIN_CUT, 32'h0022);
    expect_register(SIN_CUT, 32'h0022, "second of two writes");

    // Address and data apart
    axi_write_apart(QUALITY, 32'h5, 3);
    expect_register(QUALITY, 32'h5, "AW before W");
    axi_write_apart(QUALITY, 32'hA, -2);
    expect_register(QUALITY, 32'hA, "W before AW");

    // A second write waits for the first one's B response, which stays unchanged until bready even when
    // the waiting write would be answered differently
    held_response_writes(SIN_CUT, 32'h0033, IP_MIN, 32'h0021);
    expect_register(SIN_CUT, 32'h0033, "first of two pending writes");
    expect_register(IP_MIN, 32'h0021, "second of two pending writes");
    held_response_writes(QUALITY, 32'h0006, 8'h44, 32'hFFFF_FFFF);
    held_response_writes(8'h40, 32'hFFFF_FFFF, IP_MAX, 32'h0123);
    held_response_writes(EVENTS_TAKEN, 32'h0, 8'h0D, 32'h1);
    held_response_writes(8'h06, 32'h1, COS_CUT, 32'h0456);
    expect_register(QUALITY, 32'h0006, "OKAY write held behind SLVERR");
    expect_register(IP_MAX, 32'h0123, "write after a held SLVERR");
    expect_register(COS_CUT, 32'h0456, "write after a held misaligned SLVERR");

    // Events that start while CONTROL.enable is 0 are discarded, and use up their numbers
    write_map(DEFAULT_MAP);
    write_register(CONTROL, 32'h0);
    wait_cycles(4);
    synchronize();
    send_event(event_of_sizes('{4, 0}));
    send_event(event_of_sizes('{7}));
    wait_drained();
    write_register(CONTROL, 32'h1);
    wait_cycles(4);
    send_checked('{5, 0, 2});
    send_checked('{9});
    wait_drained();
    if (events_discarded != 2)
      fail($sformatf("%0d events discarded while CONTROL.enable was 0, expected 2", events_discarded));

    late_event_writes();

    // Cuts and thresholds written at random cycles during traffic
    writer_stop = 0;
    fork
      begin
        for (int i = 0; i < 14; i++) begin
          sizes.delete();
          repeat ((i % 4 == 0) ? JETS : $urandom_range(JETS, 1)) sizes.push_back($urandom_range(TRACKS_PER_JET, 0));
          send_checked(sizes);
          wait_cycles($urandom_range(150, 0));
        end
        wait_drained();
        writer_stop = 1;
      end
      random_writer(10, 200);
    join
    write_map(DEFAULT_MAP);
    check_counters();
  endtask

  // Case 2: event A's words come late in its 504 cycles and a short event B waits behind it. A threshold
  // and a cut are written once A has begun to send tags. All of A's tags must use the map A started with,
  // and B, which starts after A's last tag, must use the new one.
  task automatic late_event_writes();
    map_t old_map;
    map_t middle_map;
    map_t new_map;
    map_t others[$];
    word_list_t words_a;
    word_list_t words_b;
    event_plan plan_a;
    event_plan plan_b;
    longint start;
    int first_write;
    wait_drained();
    old_map = current_map();
    old_map.enable = 1'b1;
    old_map.cos_cut = 15'd0;
    old_map.count_threshold = 11'd2;
    write_differing(old_map);
    middle_map = old_map;
    middle_map.count_threshold = 11'd4;
    new_map = middle_map;
    new_map.cos_cut = 15'd7800;
    others = '{middle_map, new_map};
    words_a = telling_event(old_map, others, JETS, TRACKS_PER_JET, 1);
    others = '{old_map, middle_map};
    words_b = telling_event(new_map, others, 2, 0, 0);

    plan_a = new();
    plan_a.label = "CASE 2 event A";
    plan_a.required_version = version_value.size() - 1;
    plan_b = new();
    plan_b.label = "CASE 2 event B";
    plans.push_back(plan_a);
    plans.push_back(plan_b);
    queue_idle(220);
    void'(queue_words(words_a, 260));
    queue_idle(6);
    void'(queue_words(words_b));
    tags_minimum += JETS + 2;

    start = cycle;
    while (plan_a.first_tag_cycle < 0 && cycle < start + 3000) @(negedge clk);
    first_write = version_value.size();
    write_register(COUNT_THRESHOLD, 32'd4);
    write_register(COS_CUT, 32'd7800);
    plan_b.required_version = version_value.size() - 1;
    wait_drained();
    if (!plan_a.finished || !plan_b.finished)
      fail("CASE 2: events A and B did not both give all their tags");
    else if (version_settled[version_value.size() - 1] >= plan_a.last_tag_cycle
             || plan_b.event_end_cycle >= version_start[first_write])
      fail($sformatf("bench: case 2 writes at edges %0d to %0d, A's tags until %0d, B's last word at %0d",
                     version_start[first_write], version_settled[version_value.size() - 1], plan_a.last_tag_cycle,
                     plan_b.event_end_cycle));
    else if (plan_a.mismatches > 0 || plan_b.mismatches > 0)
      fail("CASE 2: a configuration written during event A reached its tags, or B did not use it");
    else
      $display("CASE 2 pass: writes at edges %0d to %0d while A sent tags (%0d to %0d) and B waited (%s %0d)%s",
               version_start[first_write], version_settled[version_value.size() - 1], plan_a.first_tag_cycle,
               plan_a.last_tag_cycle, "last word at", plan_b.event_end_cycle, ": A used the old map, B the new one");
  endtask

  // The second write waits on the pins while the first one's response is held for a late bready
  task automatic held_response_writes(logic [7:0] first_address, logic [31:0] first_data, logic [7:0] second_address,
                                      logic [31:0] second_data);
    bit second_taken;
    axi_drive_point();
    s_axi_awaddr = first_address;
    s_axi_wdata = first_data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do axi_sample_point(); while (!(s_axi_awready && s_axi_wready));
    axi_drive_point();
    s_axi_awaddr = second_address;
    s_axi_wdata = second_data;
    repeat (6) axi_drive_point();
    s_axi_bready = 1'b1;
    do axi_sample_point(); while (!s_axi_bvalid);
    second_taken = s_axi_awready && s_axi_wready;
    axi_drive_point();
    if (!second_taken) begin
      do axi_sample_point(); while (!(s_axi_awready && s_axi_wready));
      axi_drive_point();
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    do axi_sample_point(); while (!s_axi_bvalid);
    axi_drive_point();
    s_axi_bready = 1'b0;
  endtask

  // STATUS read whose handshakes both fall in [from, to]
  task automatic expect_status_in(longint from, longint to, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(STATUS, data);
    if (last_read_edge < from || last_read_done_edge > to)
      fail($sformatf("bench: STATUS read for %s at edges %0d to %0d, outside %0d to %0d", what, last_read_edge,
                     last_read_done_edge, from, to));
    else if ((data & mask) != expected)
      fail($sformatf("STATUS %s reads %08x, expected %08x under mask %08x", what, data, expected, mask));
  endtask

  // Core reset alone in mid-traffic, at its minimum length
  task automatic run_reset_core();
    word_list_t words;
    logic [31:0] data;
    map_t map;
    cycle_limit = 80000;
    tags_minimum = 0;
    start_up();
    synchronize();

    // A map far from the defaults, so the tiles must get it again after the reset
    map = DEFAULT_MAP;
    map.cos_cut = 15'h0400;
    map.sin_cut = 14'h0020;
    map.ip_max = 14'h1800;
    map.quality = 4'h1;
    map.count_threshold = 11'd0;
    map.bin_threshold = 5'd0;
    write_map(map);
    send_checked('{16, 0, 8, 16});
    send_checked('{3, 16, 0});

    // Reset while one event drains and the next one fills. Track words come in the cycle rst_n rises and
    // in the three after it, the last of them the first word taken, and an event end follows.
    void'(queue_words(full_event()));
    words = full_event();
    for (int i = 0; i < 100; i++) queue_word(words[i]);
    queue_core_reset(1'b0);
    for (int i = 100; i < 100 + CORE_RESET_CYCLES; i++) queue_word(words[i]);
    queue_core_reset(1'b1);
    for (int i = 100 + CORE_RESET_CYCLES; i < 100 + CORE_RESET_CYCLES + 3; i++) queue_word(words[i]);
    queue_word(SYNC_WORD);
    fork
      wait_input_sent();
      begin
        while (core_pin_high) @(negedge clk);
        wait_cycles(4);
        expect_status_in(core_fall_edge + RESET_STAGES, core_fall_edge + CORE_RESET_CYCLES + 1, 32'h4, 32'h4,
                         "in core reset");
        read_register(TAGS_SENT, data);
        if (data != 0) fail($sformatf("TAGS_SENT reads %0d while the core is in reset", data));
        // First cycle after the reset: a read, and a write that meets the map resend
        while (!core_pin_high) @(negedge clk);
        fork
          read_register(SIN_CUT, data);
          write_register(COUNT_THRESHOLD, 32'h1);
        join
        if (data != 32'h20) fail($sformatf("SIN_CUT reads %08x in the first cycle after the core reset", data));
        while (cycle < core_rise_edge + 20) @(negedge clk);
        expect_status_in(core_rise_edge + 20, core_rise_edge + RESET_STAGES + 120, 32'h7, 32'h3, "during the zero sweep");
      end
    join
    while (cycle < core_rise_edge + 300) @(negedge clk);
    expect_status_in(core_rise_edge + 300, core_rise_edge + 1000, 32'h7, 32'h1, "after the sweep");

    // Events after the reset are numbered from 0 and use the map as written before it
    read_map_back();
    send_checked('{0, 6, 16});
    send_checked('{2, 0});
    check_counters();

    for (int round = 0; round < 4; round++) resend_write(round);
    check_counters();

    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) reset_round(CORE_ALONE, offset);
  endtask

  // Case 3: after a core reset that comes while a full event drains, with the row full of pairs, a
  // COS_CUT write is taken a few cycles into the map resend, after the sender has sent that register.
  // The next event must use the new value.
  task automatic resend_write(int round);
    logic [14:0] values[4] = '{15'h1800, 15'h7C00, 15'h1E00, 15'h0000};
    map_t new_map;
    map_t others[$];
    word_list_t words;
    event_plan plan;
    longint start;
    longint target;
    logic [31:0] data;
    wait_drained();
    new_map = current_map();
    new_map.cos_cut = values[round];
    others = '{current_map()};
    words = telling_event(new_map, others, 4, 0, 0);

    // Reset in a different part of the drain each round
    start = cycle;
    void'(queue_words(full_event()));
    wait_input_sent();
    while (pending_events.size() > 0 && pending_events[0].tags_seen < 1 + 3 * round && cycle < start + 2000)
      @(negedge clk);
    wait_cycles(7 * round);
    queue_core_reset(1'b0);
    queue_idle(CORE_RESET_CYCLES);
    queue_core_reset(1'b1);

    // The write is offered while rst_n is still low, so that its handshake comes 2 to 8 cycles after the
    // core leaves reset
    target = cycle + input_queue.size() + 1 + RESET_STAGES + 3 + 2 * round;
    while (cycle < target - 7) @(negedge clk);
    write_register(COS_CUT, {17'b0, values[round]});
    wait_input_sent();
    synchronize();
    plan = new();
    plan.label = "CASE 3";
    plan.required_version = version_value.size() - 1;
    plans.push_back(plan);
    send_event(words);
    tags_minimum += 4;
    wait_drained();
    read_register(COS_CUT, data);
    if (data != {17'b0, values[round]})
      fail($sformatf("CASE 3: COS_CUT reads %08x after the resend, expected %08x", data, values[round]));
    else if (!plan.finished || plan.mismatches > 0)
      fail($sformatf("CASE 3: the event after a COS_CUT write taken %0d cycles after rst_n rose did not use it",
                     last_write_edge - core_rise_edge));
    else
      $display("CASE 3 pass: COS_CUT %04x taken %0d cycles after rst_n rose, %0d after the core left reset%s",
               values[round], last_write_edge - core_rise_edge, last_write_edge - core_rise_edge - RESET_STAGES,
               "; the next event used it and it reads back");
  endtask

  // AXI reset alone in mid-traffic, at its minimum length
  task automatic run_reset_axi();
    map_t map;
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    int sizes[$];
    cycle_limit = 80000;
    tags_minimum = 0;
    start_up();
    synchronize();
    map = DEFAULT_MAP;
    map.cos_cut = 15'h0800;
    map.quality = 4'h3;
    map.count_threshold = 11'd0;
    map.bin_threshold = 5'd0;
    write_map(map);

    fork
      begin
        for (int i = 0; i < 10; i++) begin
          sizes.delete();
          repeat ($urandom_range(JETS, 1)) sizes.push_back($urandom_range(TRACKS_PER_JET, 0));
          sizes[0] = 0;
          send_checked(sizes);
          wait_cycles($urandom_range(40, 0));
        end
      end
      begin
        wait_cycles(300);

        // Low for exactly AXI_RESET_CYCLES clk_axi edges, released in the second clk cycle of a clk_axi period
        axi_sample_point();
        s_axi_aresetn = 1'b0;

        // Requests held at the pins from inside the reset are taken once it has ended
        repeat (6) axi_sample_point();
        fork
          axi_write(COUNT_THRESHOLD, 32'h1, 4'hF, response, aborted, 1);
          axi_read(BIN_THRESHOLD, data, response, aborted, 1);
          begin
            repeat (AXI_RESET_CYCLES - 6) axi_sample_point();
            s_axi_aresetn = 1'b1;
          end
        join
        if (data != 32'h4) fail($sformatf("BIN_THRESHOLD reads %08x after the AXI reset", data));

        // An access in the first cycle after the reset ends
        fork
          write_register(SIN_CUT, 32'h40);
          read_register(IP_MAX, data);
        join
        if (data != 32'h2000) fail($sformatf("IP_MAX reads %08x after the AXI reset", data));
        read_map_back();
      end
    join
    check_counters();

    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) reset_round(AXI_ALONE, offset);
    for (int lead = -3; lead <= 3; lead++) axi_reset_at_event_start(lead);
    check_counters();
  endtask

  // An AXI reset that changes the map in each cycle around the start of an event, with every cut and
  // threshold away from its default. The event must use the map before the reset or the defaults, never a
  // mix of the two such as the defaults of the registers that the configuration sender sends first. Its
  // first half of jets tells the map before the reset from every such mix, its second half the defaults.
  task automatic axi_reset_at_event_start(int lead);
    map_t previous;
    map_t mixed;
    map_t mixes[$];
    word_list_t words;
    word_list_t more;
    longint fall;
    longint last;
    int errors_before;
    string when;
    event_plan plan;

    wait_drained();
    write_differing(random_far_map());
    wait_cycles(40);
    previous = current_map();
    mixed = previous;
    for (int address = COS_CUT; address < BIN_THRESHOLD; address += 4) begin
      mixed = apply_write(mixed, 8'(address), map_register(DEFAULT_MAP, 8'(address)), 4'hF);
      mixes.push_back(mixed);
    end
    words = telling_event(previous, mixes, JETS / 2, 0, 0);
    more = telling_event(DEFAULT_MAP, mixes, JETS / 2, 0, 0);
    words[words.size() - 1][63] = 1'b0;
    words = {words, more};

    // The pin falls before the clk_axi edge fall and the map takes the defaults at fall + 2 * RESET_STAGES.
    // The scheduler can start the event two edges after the edge that takes its last word, so it decides
    // lead edges after the map changes.
    fall = cycle + words.size() + 20;
    if (fall % 2 == 0) fall++;
    last = fall + 2 * RESET_STAGES - 2 + lead;
    foreach (words[i]) word_at[last - words.size() + 1 + i] = words[i];
    axi_low_at = fall;
    axi_high_at = fall + 2 * AXI_RESET_CYCLES;
    plan = new();
    plan.label = "AXI reset at an event start";
    plans.push_back(plan);
    tags_minimum += JETS;
    errors_before = errors;
    wait_input_sent();
    while (!s_axi_aresetn || cycle <= axi_high_at) @(negedge clk);
    axi_low_at = -1;
    axi_high_at = -1;
    wait_drained();
    if (lead < 0) when = $sformatf("%0d cycles after", -lead);
    else when = $sformatf("%0d cycles before", lead);
    if (errors > errors_before || !plan.finished || plan.mismatches > 0)
      fail($sformatf("AXI reset at an event start: the map took the defaults %s the scheduler could first start %s",
                     when, "the event, which used neither the map before the reset nor the defaults"));
    else
      $display("AXI reset at an event start passes: the map took the defaults %s the scheduler could first start %s",
               when, "the event, which used one of them");
  endtask

  // Both resets from a random state, each released in either clk cycle of a clk_axi period
  bit traffic_stop = 0;
  bit traffic_running = 0;

  task automatic random_traffic();
    traffic_running = 1;
    while (!traffic_stop) begin
      void'(queue_words(random_event(), ($urandom_range(3, 0) == 0) ? $urandom_range(400, 0) : 0));
      queue_idle(($urandom_range(4, 0) == 0) ? 0 : $urandom_range(300, 0));
      while (input_queue.size() > 0 && !traffic_stop) @(negedge clk);
    end
    traffic_running = 0;
  endtask

  task automatic run_reset_both();
    int core_release_odd;
    int axi_release_late;
    int lag;
    int lags[4] = '{4, 3, 0, 5};
    int sizes[$];
    map_t far_map;
    map_t written_map;
    map_t others[$];
    word_list_t words;
    event_plan plan;
    logic [1:0] response;
    bit aborted;
    longint presented;
    longint fall;
    string outcome;
    string release_text;
    cycle_limit = 80000;
    tags_minimum = 0;
    start_up();
    synchronize();

    // A map that differs from the defaults in every register
    far_map = DEFAULT_MAP;
    far_map.cos_cut = 15'h1E00;
    far_map.sin_cut = 14'h0100;
    far_map.ip_min = 14'd40;
    far_map.ip_max = 14'd300;
    far_map.quality = 4'h3;
    far_map.count_threshold = 11'd1;
    far_map.bin_threshold = 5'd12;
    written_map = DEFAULT_MAP;
    written_map.cos_cut = 15'h1000;

    // The event after the resets must tell the defaults from every mix with one register of the far map or
    // of the write in flight
    others.delete();
    for (int address = COS_CUT; address <= BIN_THRESHOLD; address += 4)
      others.push_back(apply_write(DEFAULT_MAP, 8'(address), map_register(far_map, 8'(address)), 4'hF));
    others.push_back(written_map);

    for (int round = 0; round < 4; round++) begin
      core_release_odd = round % 2;
      axi_release_late = round / 2;
      lag = lags[round];
      traffic_stop = 0;
      writer_stop = 0;
      fork
        random_traffic();
        random_writer(5, 80);
      join_none
      wait_cycles($urandom_range(400, 100));
      writer_stop = 1;
      while (writer_running) @(negedge clk);
      write_differing(far_map);
      wait_cycles($urandom_range(60, 20));

      // A COS_CUT write is presented at a drive point. Both resets fall lag cycles later: with it, so the
      // master withdraws it, or around its handshake and its response. The parity of lag sets the clk_axi
      // phase of the fall and of the rst_n release. The pins fall 1 ps after the clock edge, so that the
      // bench's own sample at that edge still sees them high.
      do @(negedge clk); while (cycle % 2 == 0);
      presented = cycle + 2;
      fork
        axi_write(COS_CUT, {17'b0, written_map.cos_cut}, 4'hF, response, aborted);
        begin
          repeat (2 + lag) @(negedge clk);
          #0.001;
          fall = cycle;
          rst_n = 1'b0;
          s_axi_aresetn = 1'b0;
          traffic_stop = 1;
        end
      join
      fork
        begin
          repeat (CORE_RESET_CYCLES) @(negedge clk);
          rst_n = 1'b1;
        end
        begin
          for (int edges = 0; edges < AXI_RESET_CYCLES; ) begin
            @(negedge clk);
            if (cycle % 2 == 1) edges++;
          end
          if (axi_release_late) @(negedge clk);
          s_axi_aresetn = 1'b1;
        end
      join
      while (traffic_running) @(negedge clk);

      // First access after the AXI reset, then the defaults everywhere
      expect_register(COUNT_THRESHOLD, 32'h3, "COUNT_THRESHOLD after both resets");
      read_map_back();
      wait_input_sent();
      if (!parser_synchronized) synchronize();

      // Case 4: the next event uses the defaults, with no register of the old map or of the write left over
      words = telling_event(DEFAULT_MAP, others, JETS, 0, 0);
      plan = new();
      plan.label = "CASE 4";
      plan.required_version = version_value.size() - 1;
      plans.push_back(plan);
      send_event(words);
      tags_minimum += JETS;
      wait_drained();
      if (current_map() != DEFAULT_MAP || !plan.finished || plan.mismatches > 0)
        fail($sformatf("CASE 4 round %0d: the event after both resets did not use the default map", round));
      else begin
        if (last_write_edge < presented) outcome = "withdrawn";
        else if (last_write_edge > fall)
          outcome = $sformatf("taken %0d.5 cycles after the pins fell, %0s", last_write_edge - fall - 1,
                              aborted ? "no response" : "answered");
        else
          outcome = $sformatf("taken %0d.5 cycles before the pins fell, %0s", fall - last_write_edge,
                              aborted ? "no response" : "answered");
        release_text = $sformatf("rst_n rose before an %0s clk_axi edge, s_axi_aresetn %0s",
                                 core_release_odd ? "odd" : "even", axi_release_late ? "one cycle later" : "with it");
        $display("CASE 4 pass: both resets fell %0d cycles after a COS_CUT write was presented (%s), %s; %s", lag,
                 outcome, release_text, "the next event used the defaults");
      end

      sizes = '{0, 16, 5};
      send_checked(sizes);
      sizes = '{9};
      send_checked(sizes);
      check_counters();
    end

    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) reset_round(BOTH, offset);
  endtask

  // Reset sweeps
  //
  // A COS_CUT write and a TAGS_SENT read are handshaken at one clk_axi edge H, and a STATUS read at
  // H + 8. The reset reaches the logic at H + offset. Offsets -3 to 11 cover every cycle from the values
  // that the reads return to their responses (H + 2 and H + 10), and from the write's handshake until
  // tile 7 holds the value at H + 10.
  function automatic map_t random_far_map();
    logic [14:0] cos_cuts[4] = '{15'h1E00, 15'h1C00, 15'h1F00, 15'h1D00};
    logic [13:0] sin_cuts[3] = '{14'h0100, 14'h0020, 14'h0040};
    map_t map;
    map = DEFAULT_MAP;
    map.cos_cut = cos_cuts[$urandom_range(3, 0)];
    map.sin_cut = sin_cuts[$urandom_range(2, 0)];
    map.ip_min = 14'($urandom_range(60, 10));
    map.ip_max = 14'($urandom_range(3000, 300));
    map.quality = ($urandom_range(1, 0) == 0) ? 4'h1 : 4'h3;
    map.count_threshold = 11'($urandom_range(2, 0));
    map.bin_threshold = 5'($urandom_range(16, 6));
    return map;
  endfunction

  // The map with one register taken from one of the sources, wherever that changes it
  function automatic map_list_t single_mixes(map_t expected, map_list_t sources);
    map_list_t mixes;
    map_t mixed;
    bit known;
    foreach (sources[i])
      for (int address = COS_CUT; address <= BIN_THRESHOLD; address += 4) begin
        mixed = apply_write(expected, 8'(address), map_register(sources[i], 8'(address)), 4'hF);
        known = mixed == expected;
        foreach (mixes[k])
          if (mixes[k] == mixed) known = 1;
        if (!known) mixes.push_back(mixed);
      end
    return mixes;
  endfunction

  function automatic string from_handshake(longint offset);
    if (offset == 0) return "H";
    return $sformatf("H%s%0d", (offset > 0) ? "+" : "-", (offset > 0) ? offset : -offset);
  endfunction

  task automatic wait_drive_point(longint drive);
    while (cycle < drive) @(negedge clk);
    if (cycle != drive || drive % 2 == 0) fail($sformatf("bench: drive point %0d missed (cycle %0d)", drive, cycle));
  endtask

  // Write and read held at the pins from inside an AXI reset, unless a request is held there already
  task automatic wait_axi_logic_reset(output bit over);
    over = 0;
    while (s_axi_aresetn || !axi_in_reset(cycle + 1)) begin
      if (s_axi_aresetn && cycle > axi_low_at) begin
        over = 1;
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic write_through_reset(logic [7:0] address, logic [31:0] data);
    logic [1:0] response;
    bit aborted;
    bit over;
    wait_axi_logic_reset(over);
    if (!over) axi_write(address, data, 4'hF, response, aborted, 1);
  endtask

  task automatic read_through_reset(logic [7:0] address);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    bit over;
    wait_axi_logic_reset(over);
    if (!over) axi_read(address, data, response, aborted, 1);
  endtask

  // One reset of minimum length, from random traffic and a random map, reaching the logic at an offset
  // from the handshakes. Every port is then used in the first cycle in which it may be.
  task automatic reset_round(reset_kind_t kind, int offset);
    bit core;
    bit axi;
    map_t previous;
    map_t written;
    map_t required;
    map_list_t sources;
    map_list_t others;
    longint drive;
    longint handshake;
    longint core_edge;
    longint axi_edge;
    longint axi_sample;
    longint leave;
    longint write_before;
    longint write_edge;
    longint count_edge;
    longint status_edge;
    longint late_write_edge;
    longint late_read_edge;
    logic [31:0] count;
    logic [31:0] status;
    logic [31:0] late_status;
    logic [10:0] late_threshold;
    logic [13:0] held_sin_cut;
    logic [1:0] response;
    bit write_aborted;
    bit count_aborted;
    bit status_aborted;
    bit aborted;
    event_plan probe;
    event_plan plan;
    word_list_t words;
    string reset_text;
    string write_text;
    string read_text;
    string edge_text;

    core = kind != AXI_ALONE;
    axi = kind != CORE_ALONE;

    // Random start: traffic, random writes, then a map far from the defaults
    traffic_stop = 0;
    writer_stop = 0;
    fork
      random_traffic();
      random_writer(5, 80);
    join_none
    wait_cycles($urandom_range(300, 60));
    writer_stop = 1;
    while (writer_running) @(negedge clk);
    write_differing(random_far_map());

    // With the core left running, input stops at an event end and one buffer is kept free, so that the
    // event sent right after the reset is taken
    if (!core) begin
      traffic_stop = 1;
      while (traffic_running) @(negedge clk);
      wait_room();
    end
    wait_cycles(12);
    previous = current_map();
    written = previous;
    written.cos_cut = 15'h1800;
    late_threshold = 11'($urandom_range(5, 4));
    held_sin_cut = (previous.sin_cut == 14'h0080) ? 14'h00C0 : 14'h0080;

    // Reset pins around the handshake edge, each low for its minimum length
    drive = cycle + 12;
    if (drive % 2 == 0) drive++;
    handshake = drive + 4;
    core_edge = handshake + offset - RESET_STAGES;
    axi_edge = core ? core_edge : handshake + offset - 2 * RESET_STAGES;
    axi_sample = (axi_edge % 2 == 1) ? axi_edge : axi_edge + 1;
    leave = core_edge + CORE_RESET_CYCLES + RESET_STAGES;
    if (core) begin
      core_low_at = core_edge;
      core_high_at = core_edge + CORE_RESET_CYCLES;
    end
    if (axi) begin
      axi_low_at = axi_edge;
      axi_high_at = axi_sample + 2 * AXI_RESET_CYCLES;
    end

    // After rst_n rises, event_end words at the last edge that ignores input and at the first that takes
    // it, then a probe event that must be number 0. After an AXI reset alone the probe's first word comes
    // in the first cycle after the AXI logic has left reset.
    probe = new();
    probe.label = "probe";
    words = event_of_sizes('{$urandom_range(TRACKS_PER_JET, 6), $urandom_range(TRACKS_PER_JET, 0), 3});
    if (core) begin
      words.push_front(SYNC_WORD);
      words.push_front(SYNC_WORD);
      foreach (words[i]) word_at[core_high_at + RESET_STAGES - 1 + i] = words[i];
    end else begin
      foreach (words[i]) word_at[axi_high_at + 2 * RESET_STAGES + i] = words[i];
      plans.push_back(probe);
    end
    tags_minimum += 3;

    // The write and the first read at one drive point, the STATUS read behind the first read
    wait_drive_point(drive);
    write_before = last_write_edge;
    status_aborted = 0;
    s_axi_awaddr = COS_CUT;
    s_axi_wdata = {17'b0, written.cos_cut};
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = TAGS_SENT;
    s_axi_arvalid = 1'b1;
    status = 'x;
    status_edge = -1;
    late_write_edge = -1;
    late_read_edge = -1;
    fork
      begin
        axi_finish_write(COS_CUT, axi, response, write_aborted);
        write_edge = (last_write_edge == write_before) ? -1 : last_write_edge;
        if (axi) write_through_reset(SIN_CUT, {18'b0, held_sin_cut});

        // First clk_axi edge with the core out of reset
        if (kind == CORE_ALONE) begin
          late_write_edge = (leave % 2 == 1) ? leave : leave + 1;
          wait_drive_point(late_write_edge - 4);
          s_axi_awaddr = COUNT_THRESHOLD;
          s_axi_wdata = {21'b0, late_threshold};
          s_axi_wstrb = 4'hF;
          s_axi_awvalid = 1'b1;
          s_axi_wvalid = 1'b1;
          axi_finish_write(COUNT_THRESHOLD, 0, response, aborted);
          if (last_write_edge != late_write_edge)
            fail($sformatf("bench: COUNT_THRESHOLD write taken at edge %0d, not %0d", last_write_edge, late_write_edge));
        end
      end
      begin
        axi_finish_read(TAGS_SENT, axi, 0, count, response, count_aborted);
        count_edge = last_read_edge;
        if (!count_aborted) begin
          axi_read(STATUS, status, response, status_aborted, axi);
          status_edge = last_read_edge;
        end
        if (axi) read_through_reset(IP_MAX);

        // STATUS at the last clk_axi edge of the core reset where the read channel is free by then, else
        // at the first one after it
        if (kind == CORE_ALONE) begin
          late_read_edge = (leave % 2 == 1) ? leave - 2 : leave - 1;
          if (cycle > late_read_edge - 4) late_read_edge += 2;
          if (cycle > late_read_edge - 4)
            fail($sformatf("bench: read channel busy at the end of the core reset (offset %0d)", offset));
          wait_drive_point(late_read_edge - 4);
          s_axi_araddr = STATUS;
          s_axi_arvalid = 1'b1;
          axi_finish_read(STATUS, 0, 0, late_status, response, aborted);
          if (last_read_edge != late_read_edge)
            fail($sformatf("bench: STATUS read taken at edge %0d, not %0d", last_read_edge, late_read_edge));
        end
      end
      if (core) begin
        while (core_pin_high) @(negedge clk);
        traffic_stop = 1;
        input_queue.delete();
        plans.push_back(probe);
      end
    join
    while (!rst_n || !s_axi_aresetn) @(negedge clk);
    core_low_at = -1;
    core_high_at = -1;
    axi_low_at = -1;
    axi_high_at = -1;
    traffic_stop = 1;
    while (traffic_running) @(negedge clk);
    wait_drained();

    if (core) reset_text = {"rst_n low at ", from_handshake(core_edge - handshake), ", core reset at ", from_handshake(offset)};
    if (kind == BOTH) reset_text = {reset_text, ", "};
    if (axi) reset_text = {reset_text, "s_axi_aresetn low at ", from_handshake(axi_edge - handshake), ", AXI reset at ",
                                 from_handshake(axi_sample + 2 * RESET_STAGES - handshake)};
    if (write_edge < 0) write_text = "not taken";
    else write_text = {"taken at ", from_handshake(write_edge - handshake), write_aborted ? ", no response" : ", answered"};
    if (count_aborted) read_text = "TAGS_SENT read cut by the reset";
    else read_text = $sformatf("TAGS_SENT read at %s gave %0d", from_handshake(count_edge - handshake), count);
    if (status_edge >= 0 && !status_aborted)
      read_text = {read_text, $sformatf(", STATUS at %s gave %03b", from_handshake(status_edge - handshake), status[2:0])};

    // Input around the first word taken after rst_n rises, or in the first cycle after the AXI reset
    if (!probe.finished || probe.mismatches > 0 || (core && probe.number != 0))
      fail($sformatf("CASE %0d: the event sent right after the reset (%s) did not give its tags as event 0",
                     core ? 8 : 10, reset_text));
    else if (core)
      $display("CASE 8 pass: (%s) event_end words at %0d and %0d edges after rst_n was sampled high: %s",
               reset_text, RESET_STAGES - 1, RESET_STAGES, "the first ignored, the second taken, the next event number 0");
    else
      $display("CASE 10 pass: (%s) an event whose first word came %0d edges after s_axi_aresetn was sampled high %s",
               reset_text, 2 * RESET_STAGES, "gave all its tags");

    // Requests held through the AXI reset are taken at the fourth clk_axi edge after the rise
    if (axi) begin
      if (write_after_axi_reset != axi_rise_edge + 8 || read_after_axi_reset != axi_rise_edge + 8)
        fail($sformatf("CASE 9: write and read held through the AXI reset taken at %0d and %0d edges after the rise, not 8",
                       write_after_axi_reset - axi_rise_edge, read_after_axi_reset - axi_rise_edge));
      else
        $display("CASE 9 pass: (%s) a write and a read held through the AXI reset were taken 8 edges after the rise",
                 reset_text);
    end
    if (kind == CORE_ALONE) begin
      if (late_read_edge < leave) edge_text = "last clk_axi edge in";
      else edge_text = "first clk_axi edge out of";
      $display("CASE 10 pass: (%s) a STATUS read at the %s the core reset gave %03b; %s", reset_text, edge_text,
               late_status[2:0], "a COUNT_THRESHOLD write at the first edge out of it follows in CASE 7");
    end

    // The next event uses the map as it now stands, with no register of the map before the write, of the
    // write, or of the defaults left over where the map differs from them
    required = current_map();
    sources = '{previous, DEFAULT_MAP};
    if (axi) sources.push_back(written);
    others = single_mixes(required, sources);
    words = telling_event(required, others, TELLING_JETS, 0, 0);
    plan = new();
    plan.label = "CASE 7";
    plan.required_version = version_value.size() - 1;
    plans.push_back(plan);
    send_event(words);
    tags_minimum += TELLING_JETS;
    wait_drained();
    if (!plan.finished || plan.mismatches > 0)
      fail($sformatf("CASE 7: after a reset (%s) with a COS_CUT write %s, the next event did not use the map",
                     reset_text, write_text));
    else
      $display("CASE 7 pass: %s; COS_CUT write %s; %s; the next event used the map", reset_text, write_text,
               read_text);
    check_counters();
  endtask

  // Mixed random traffic
  task automatic run_random();
    cycle_limit = 20000;
    tags_minimum = 40;
    start_up();
    synchronize();
    writer_stop = 0;
    reader_stop = 0;
    fork
      begin
        for (int i = 0; i < 36; i++) begin
          void'(queue_words(random_event(), ($urandom_range(3, 0) == 0) ? $urandom_range(500, 0) : 0));
          queue_idle(($urandom_range(5, 0) == 0) ? 0 : $urandom_range(400, 0));
          wait_input_sent();
        end
        wait_drained();
        writer_stop = 1;
        reader_stop = 1;
      end
      random_writer(40, 400);
      random_reader(30, 300);
    join
    check_counters();
  endtask

  initial begin : run
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_directory));
    void'($urandom(seed));
    add_version(DEFAULT_MAP, 0, 0);
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "pairs": run_pairs();
      "peak_window": run_peak_window();
      "buffers": run_buffers();
      "jets": run_jets();
      "axi": run_axi();
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "reset_both": run_reset_both();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(4);
    finish_run();
  end

endmodule
