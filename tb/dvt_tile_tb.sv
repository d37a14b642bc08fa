// Self-checking testbench of one dvt_tile at its own ports
module dvt_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LATENCY = dvt_pkg::TILE_LATENCY;
  localparam int RESET_CYCLES = 16;
  localparam int CLASS_SIZE = 4;
  localparam int CYCLE_LIMIT = 40000;
  localparam int MESSAGE_LIMIT = 6;

  // The reset held from time 0 has cleared the vote register by the second edge
  localparam longint FIRST_LANE_CHECK = 2;

  // Track fields in the order of the model vectors, so that vector[45:0] casts to a track
  typedef struct packed {
    logic [3:0]         quality;
    logic signed [13:0] ip;
    logic signed [13:0] sin;
    logic signed [13:0] cos;
  } track_t;

  typedef struct packed {
    logic [14:0] cos_cut;
    logic [13:0] sin_cut;
    logic [13:0] ip_min;
    logic [13:0] ip_max;
    logic [3:0]  quality;
  } cuts_t;

  // Register map reset values, a map that cuts nothing and one stricter than the defaults in every cut
  localparam cuts_t DEFAULT_CUTS = '{cos_cut: 15'h0000, sin_cut: 14'h0008, ip_min: 14'h0000, ip_max: 14'h2000,
                                     quality: 4'h0};
  localparam cuts_t OPEN_CUTS = '{cos_cut: 15'h4000, sin_cut: 14'h0000, ip_min: 14'h0000, ip_max: 14'h3FFF,
                                  quality: 4'h0};
  localparam cuts_t STRICT_CUTS = '{cos_cut: 15'd7000, sin_cut: 14'd100, ip_min: 14'd30, ip_max: 14'd1200,
                                    quality: 4'h1};

  // A model pair with its vote and bin under the cuts it was made for
  typedef struct {
    track_t anchor;
    track_t track;
    cuts_t  cuts;
    bit     vote;
    int     bin;
  } pair_t;

  typedef struct {
    cuts_t cuts;
    int    first;
    int    count;
  } group_t;

  typedef struct {
    bit         valid;
    track_t     track;
    logic [7:0] anchor;
    bit         pass_start;
    bit         event_start;
    int         pair;
  } word_t;

  typedef struct {
    bit          valid;
    logic [2:0]  address;
    logic [15:0] data;
    bit          reset;
  } bus_t;

  // Lane 0 in one cycle: a vote (bin), a pair without a vote (-1) or no pair (-2)
  typedef struct {
    int    bin;
    int    pair;
    bit    cancelled;
    string step;
  } expected_t;

  // Ports
  logic        clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic        stream_in_valid = 1'b0;
  logic [13:0] stream_in_cos = '0;
  logic [13:0] stream_in_sin = '0;
  logic [13:0] stream_in_ip = '0;
  logic [3:0]  stream_in_quality = '0;
  logic [7:0]  stream_in_anchor = '0;
  logic        stream_in_pass_start = 1'b0;
  logic        stream_in_event_start = 1'b0;
  logic        stream_out_valid;
  logic [13:0] stream_out_cos;
  logic [13:0] stream_out_sin;
  logic [13:0] stream_out_ip;
  logic [3:0]  stream_out_quality;
  logic [7:0]  stream_out_anchor;
  logic        stream_out_pass_start;
  logic        stream_out_event_start;

  logic [7:0]  result_in_valid = '0;
  logic [39:0] result_in_bin = '0;
  logic        result_in_jet_end = 1'b0;
  logic [3:0]  result_in_slot = '0;
  logic        result_in_parity = 1'b0;
  logic [7:0]  result_out_valid;
  logic [39:0] result_out_bin;
  logic        result_out_jet_end;
  logic [3:0]  result_out_slot;
  logic        result_out_parity;

  logic        cfg_in_valid = 1'b0;
  logic [2:0]  cfg_in_addr = '0;
  logic [15:0] cfg_in_data = '0;
  logic        cfg_in_reset = 1'b1;
  logic        cfg_out_valid;
  logic [2:0]  cfg_out_addr;
  logic [15:0] cfg_out_data;
  logic        cfg_out_reset;

  dvt_tile dut (
    .clk(clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .stream_in_valid(stream_in_valid),
    .stream_in_cos(stream_in_cos),
    .stream_in_sin(stream_in_sin),
    .stream_in_ip(stream_in_ip),
    .stream_in_quality(stream_in_quality),
    .stream_in_anchor(stream_in_anchor),
    .stream_in_pass_start(stream_in_pass_start),
    .stream_in_event_start(stream_in_event_start),
    .stream_out_valid(stream_out_valid),
    .stream_out_cos(stream_out_cos),
    .stream_out_sin(stream_out_sin),
    .stream_out_ip(stream_out_ip),
    .stream_out_quality(stream_out_quality),
    .stream_out_anchor(stream_out_anchor),
    .stream_out_pass_start(stream_out_pass_start),
    .stream_out_event_start(stream_out_event_start),
    .result_in_valid(result_in_valid),
    .result_in_bin(result_in_bin),
    .result_in_jet_end(result_in_jet_end),
    .result_in_slot(result_in_slot),
    .result_in_parity(result_in_parity),
    .result_out_valid(result_out_valid),
    .result_out_bin(result_out_bin),
    .result_out_jet_end(result_out_jet_end),
    .result_out_slot(result_out_slot),
    .result_out_parity(result_out_parity),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_addr(cfg_in_addr),
    .cfg_in_data(cfg_in_data),
    .cfg_in_reset(cfg_in_reset),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_addr(cfg_out_addr),
    .cfg_out_data(cfg_out_data),
    .cfg_out_reset(cfg_out_reset)
  );

  // Run state
  string cases_directory = "tests/cases";
  int seed = 1;
  longint cycle = 0;
  int errors = 0;
  int votes_checked = 0;
  int silent_pairs_checked = 0;
  int words_checked = 0;

  // Counts by step, so that a failing run shows which checks failed
  string step_name = "start";
  string steps[$] = '{"start"};
  int step_errors[string];
  int step_votes[string];
  int step_silent_pairs[string];

  function automatic void begin_step(string name);
    step_name = name;
    steps.push_back(name);
  endfunction

  function automatic void fail_in(string step, string message);
    errors++;
    step_errors[step] = step_errors.exists(step) ? step_errors[step] + 1 : 1;
    if (step_errors[step] <= MESSAGE_LIMIT)
      $display("ERROR at cycle %0d (%s): %s", cycle, step, message);
  endfunction

  function automatic void fail(string message);
    fail_in(step_name, message);
  endfunction

  function automatic void finish_run();
    foreach (steps[i])
      $display("tile: step %s: %0d votes, %0d pairs without a vote, %0d errors", steps[i],
               step_votes.exists(steps[i]) ? step_votes[steps[i]] : 0,
               step_silent_pairs.exists(steps[i]) ? step_silent_pairs[steps[i]] : 0,
               step_errors.exists(steps[i]) ? step_errors[steps[i]] : 0);
    $display("tile: %0d votes, %0d pairs without a vote and %0d words checked, %0d errors", votes_checked,
             silent_pairs_checked, words_checked, errors);
    if (errors == 0 && (votes_checked < 1000 || silent_pairs_checked < 300))
      fail("too few pairs checked");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  endfunction

  // Clock
  initial begin : clock_generator
    real period_ns;
    real high_ns;
    period_ns = 0.891;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin : watchdog
    cycle = cycle + 1;
    if (cycle == CYCLE_LIMIT) begin
      fail($sformatf("watchdog: run still going after %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
  end

  // Cuts

  function automatic bit track_passes(track_t track, cuts_t cuts);
    int magnitude;
    magnitude = (track.ip < 0) ? -int'(track.ip) : int'(track.ip);
    return magnitude >= int'(cuts.ip_min) && magnitude <= int'(cuts.ip_max)
           && (track.quality & cuts.quality) == cuts.quality;
  endfunction

  function automatic int cosine_13(track_t anchor, track_t track);
    return (int'(anchor.cos) * int'(track.cos) + int'(anchor.sin) * int'(track.sin)) >>> 13;
  endfunction

  function automatic int sine_13(track_t anchor, track_t track);
    int sine;
    sine = int'(anchor.sin) * int'(track.cos) - int'(anchor.cos) * int'(track.sin);
    return (sine < 0 ? -sine : sine) >> 13;
  endfunction

  // One bit per cut that the pair fails: cos, sin, IP_MIN, IP_MAX, quality from bit 0 up
  function automatic logic [4:0] failed_cuts(track_t anchor, track_t track, cuts_t cuts);
    logic [4:0] failing;
    int low;
    int high;
    low = (anchor.ip < 0) ? -int'(anchor.ip) : int'(anchor.ip);
    high = (track.ip < 0) ? -int'(track.ip) : int'(track.ip);
    if (low > high) begin
      int swap = low;
      low = high;
      high = swap;
    end
    failing[0] = cosine_13(anchor, track) < int'($signed(cuts.cos_cut));
    failing[1] = sine_13(anchor, track) < int'(cuts.sin_cut);
    failing[2] = low < int'(cuts.ip_min);
    failing[3] = high > int'(cuts.ip_max);
    failing[4] = (anchor.quality & track.quality & cuts.quality) != cuts.quality;
    return failing;
  endfunction

  function automatic bit pair_passes(track_t anchor, track_t track, cuts_t cuts);
    return track_passes(anchor, cuts) && track_passes(track, cuts)
           && cosine_13(anchor, track) >= int'($signed(cuts.cos_cut))
           && sine_13(anchor, track) >= int'(cuts.sin_cut);
  endfunction

  // Model vectors

  pair_t pairs[$];
  group_t groups[$];
  int model_pairs = 0;

  function automatic bit read_vectors(string name, ref logic [127:0] values[$]);
    int handle;
    string line;
    logic [127:0] value;
    handle = $fopen({cases_directory, "/", name}, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s/%s", cases_directory, name));
      return 0;
    end
    while (!$feof(handle)) begin
      line = "";
      if ($fgets(line, handle) == 0) break;
      if ($sscanf(line, "%h", value) == 1) values.push_back(value);
    end
    $fclose(handle);
    return 1;
  endfunction

  function automatic pair_t unpack_pair(logic [127:0] value, cuts_t cuts);
    pair_t pair;
    pair.anchor = value[45:0];
    pair.track = value[91:46];
    pair.vote = value[92];
    pair.bin = int'(value[97:93]);
    pair.cuts = cuts;
    return pair;
  endfunction

  // pairs.memh holds pairs under the reset values, and cut_pairs.memh groups of pairs
  // under the cuts of each group's header line (bit 127 set)
  function automatic bit load_cases();
    logic [127:0] values[$];
    if (!read_vectors("pairs.memh", values)) return 0;
    foreach (values[i]) pairs.push_back(unpack_pair(values[i], DEFAULT_CUTS));
    model_pairs = pairs.size();
    values.delete();
    if (!read_vectors("cut_pairs.memh", values)) return 0;
    foreach (values[i]) begin
      if (values[i][127]) begin
        group_t group;
        group.cuts = '{cos_cut: values[i][14:0], sin_cut: values[i][29:16], ip_min: values[i][45:32],
                       ip_max: values[i][61:48], quality: values[i][67:64]};
        group.first = pairs.size();
        group.count = 0;
        groups.push_back(group);
      end else if (groups.size() > 0) begin
        pairs.push_back(unpack_pair(values[i], groups[groups.size() - 1].cuts));
        groups[groups.size() - 1].count++;
      end
    end
    $display("tile: %0d model pairs and %0d cut groups of %0d pairs read", model_pairs, groups.size(),
             pairs.size() - model_pairs);
    foreach (pairs[i])
      if (pairs[i].vote && !pair_passes(pairs[i].anchor, pairs[i].track, pairs[i].cuts))
        fail($sformatf("bench fault: pair %0d votes in the model but fails its cuts here", i));
    return model_pairs > 0 && groups.size() > 0;
  endfunction

  // A pair that votes under its own cuts votes under any map whose cuts it passes, with the
  // same bin, because only the cuts depend on the map. One that does not vote is known only
  // under its own cuts or under a map whose cuts it fails.
  function automatic bit outcome(int index, cuts_t cuts, output bit vote);
    pair_t pair;
    pair = pairs[index];
    vote = pair_passes(pair.anchor, pair.track, cuts);
    if (pair.vote) return 1;
    if (cuts == pair.cuts || !vote) begin
      vote = 0;
      return 1;
    end
    return 0;
  endfunction

  // Pairs that vote under their own cuts and fail exactly the given cuts of a map
  function automatic void choose(cuts_t cuts, logic [4:0] failing, int count, ref int chosen[$]);
    int found;
    found = 0;
    foreach (pairs[i]) begin
      if (found == count) break;
      if (pairs[i].vote && failed_cuts(pairs[i].anchor, pairs[i].track, cuts) == failing) begin
        chosen.push_back(i);
        found++;
      end
    end
    if (found == 0)
      fail($sformatf("no model pair fails exactly cuts %b of %p", failing, cuts));
  endfunction

  // Expected behaviour of the tile
  // We follow the ports one cycle at a time. The configuration bus and the stream are
  // registered alike, so a write in the cycle of an event's first word lands after that
  // word's copy, and a reset on the bus acts at the same register stage as the words.
  cuts_t shadow = DEFAULT_CUTS;
  cuts_t active = DEFAULT_CUTS;
  bit anchor_held = 0;
  int anchor_pair = -1;
  expected_t expected[longint];

  word_t last_word;
  bus_t last_bus;
  logic [7:0] last_result_valid;
  logic [39:0] last_result_bin;
  logic [5:0] last_result_tag;

  function automatic void predict(word_t word, bus_t bus);
    expected[cycle + LATENCY] = '{bin: -2, pair: -1, cancelled: 0, step: step_name};

    if (bus.reset) begin
      shadow = DEFAULT_CUTS;
      active = DEFAULT_CUTS;
      anchor_held = 0;
      foreach (expected[due])
        if (due >= cycle + 2 && expected[due].bin != -2) begin
          expected[due].bin = -2;
          expected[due].cancelled = 1;
        end
      return;
    end

    if (word.event_start) active = shadow;

    if (word.valid && word.anchor[0]) begin
      anchor_held = 1;
      anchor_pair = word.pair;
    end else if (word.pass_start) begin
      anchor_held = 0;
    end else if (word.valid && anchor_held) begin
      bit vote;
      if (word.pair != anchor_pair || !outcome(word.pair, active, vote)) begin
        fail($sformatf("bench fault: pair of %0d and %0d has no known outcome", anchor_pair, word.pair));
      end else begin
        expected[cycle + LATENCY].bin = vote ? pairs[word.pair].bin : -1;
        expected[cycle + LATENCY].pair = word.pair;
      end
    end

    if (bus.valid) begin
      case (bus.address)
        3'd0: shadow.cos_cut = bus.data[14:0];
        3'd1: shadow.sin_cut = bus.data[13:0];
        3'd2: shadow.ip_min = bus.data[13:0];
        3'd3: shadow.ip_max = bus.data[13:0];
        3'd4: shadow.quality = bus.data[3:0];
        default: ;
      endcase
    end
  endfunction

  // Registered pass-through and the own vote in lane 0
  function automatic void check_outputs();
    logic [7:0] rotated;
    expected_t lane;
    if (cycle > 1) begin
      rotated = {last_word.anchor[0], last_word.anchor[7:1]};
      if ({stream_out_valid, stream_out_cos, stream_out_sin, stream_out_ip, stream_out_quality, stream_out_anchor,
           stream_out_pass_start, stream_out_event_start}
          !== {last_word.valid, last_word.track.cos, last_word.track.sin, last_word.track.ip,
               last_word.track.quality, rotated, last_word.pass_start, last_word.event_start})
        fail($sformatf("stream_out valid %b anchor %h pass %b event %b track %h, expected %b %h %b %b %h",
                       stream_out_valid, stream_out_anchor, stream_out_pass_start, stream_out_event_start,
                       {stream_out_quality, stream_out_ip, stream_out_sin, stream_out_cos}, last_word.valid,
                       rotated, last_word.pass_start, last_word.event_start, last_word.track));
      if ({cfg_out_valid, cfg_out_addr, cfg_out_data, cfg_out_reset}
          !== {last_bus.valid, last_bus.address, last_bus.data, last_bus.reset})
        fail($sformatf("cfg_out %b %0d %h %b, expected %b %0d %h %b", cfg_out_valid, cfg_out_addr, cfg_out_data,
                       cfg_out_reset, last_bus.valid, last_bus.address, last_bus.data, last_bus.reset));
      if (result_out_valid[7:1] !== last_result_valid[6:0] || result_out_bin[39:5] !== last_result_bin[34:0])
        fail($sformatf("result_out lanes 1 to 7 valid %b bins %h, expected %b %h", result_out_valid[7:1],
                       result_out_bin[39:5], last_result_valid[6:0], last_result_bin[34:0]));
      if ({result_out_jet_end, result_out_slot, result_out_parity} !== last_result_tag)
        fail($sformatf("result_out tag %b %h %b, expected %b", result_out_jet_end, result_out_slot,
                       result_out_parity, last_result_tag));
      words_checked++;
    end

    if (cycle >= FIRST_LANE_CHECK) begin
      lane = expected.exists(cycle) ? expected[cycle] : '{bin: -2, pair: -1, cancelled: 0, step: step_name};
      if (result_out_valid[0] !== (lane.bin >= 0)) begin
        if (lane.bin >= 0)
          fail_in(lane.step, $sformatf("lane 0 valid 0, expected bin %0d of pair %0d", lane.bin, lane.pair));
        else if (lane.bin == -1)
          fail_in(lane.step, $sformatf("lane 0 valid 1 bin %0d, expected no vote of pair %0d", result_out_bin[4:0],
                                       lane.pair));
        else if (lane.cancelled)
          fail_in(lane.step, $sformatf("lane 0 valid 1 bin %0d, its pair was in flight at the reset",
                                       result_out_bin[4:0]));
        else
          fail_in(lane.step, $sformatf("lane 0 valid 1 bin %0d with no pair due", result_out_bin[4:0]));
      end else if (lane.bin >= 0 && result_out_bin[4:0] !== 5'(lane.bin)) begin
        fail_in(lane.step, $sformatf("lane 0 bin %0d, expected %0d of pair %0d", result_out_bin[4:0], lane.bin,
                                     lane.pair));
      end else if (lane.bin >= 0) begin
        votes_checked++;
        step_votes[lane.step] = step_votes.exists(lane.step) ? step_votes[lane.step] + 1 : 1;
      end else if (lane.bin == -1 || lane.cancelled) begin
        silent_pairs_checked++;
        step_silent_pairs[lane.step] = step_silent_pairs.exists(lane.step) ? step_silent_pairs[lane.step] + 1 : 1;
      end
      expected.delete(cycle);
    end
  endfunction

  // Inputs change half a cycle before the edge that takes them
  task automatic step(word_t word, bus_t bus);
    @(negedge clk);
    check_outputs();

    stream_in_valid = word.valid;
    {stream_in_quality, stream_in_ip, stream_in_sin, stream_in_cos} = word.track;
    stream_in_anchor = word.anchor;
    stream_in_pass_start = word.pass_start;
    stream_in_event_start = word.event_start;
    cfg_in_valid = bus.valid;
    cfg_in_addr = bus.address;
    cfg_in_data = bus.data;
    cfg_in_reset = bus.reset;
    result_in_valid = bus.reset ? 8'h00 : 8'($urandom);
    result_in_bin = {8'($urandom), 32'($urandom)};
    {result_in_jet_end, result_in_slot, result_in_parity} = 6'($urandom);

    predict(word, bus);
    last_word = word;
    last_bus = bus;
    last_result_valid = result_in_valid;
    last_result_bin = result_in_bin;
    last_result_tag = {result_in_jet_end, result_in_slot, result_in_parity};
  endtask

  // Stream words

  function automatic logic [7:0] other_anchor();
    return ($urandom_range(2, 0) == 0) ? 8'h00 : 8'(1 << $urandom_range(7, 1));
  endfunction

  function automatic word_t idle_word();
    return '{valid: 0, track: 46'({$urandom, $urandom}), anchor: other_anchor(), pass_start: 0, event_start: 0,
             pair: -1};
  endfunction

  function automatic word_t anchor_word(int index, bit event_start);
    return '{valid: 1, track: pairs[index].anchor, anchor: 8'h01, pass_start: 1, event_start: event_start,
             pair: index};
  endfunction

  function automatic word_t track_word(int index);
    return '{valid: 1, track: pairs[index].track, anchor: other_anchor(), pass_start: 0, event_start: 0,
             pair: index};
  endfunction

  // First word of a pass meant for another tile: it clears the anchor and makes no pair
  function automatic word_t clear_word(bit event_start);
    return '{valid: 1, track: 46'({$urandom, $urandom}), anchor: 8'(1 << $urandom_range(7, 1)), pass_start: 1,
             event_start: event_start, pair: -1};
  endfunction

  // Bus words

  bus_t bus_queue[$];

  function automatic bus_t quiet_bus();
    return '{valid: 0, address: 3'($urandom), data: 16'($urandom), reset: 0};
  endfunction

  function automatic bus_t write_bus(logic [2:0] address, logic [15:0] data);
    return '{valid: 1, address: address, data: data, reset: 0};
  endfunction

  function automatic logic [15:0] cut_field(cuts_t cuts, int address);
    case (address)
      0: return 16'(cuts.cos_cut);
      1: return 16'(cuts.sin_cut);
      2: return 16'(cuts.ip_min);
      3: return 16'(cuts.ip_max);
      default: return 16'(cuts.quality);
    endcase
  endfunction

  function automatic string cut_name(int address);
    case (address)
      0: return "COS_CUT";
      1: return "SIN_CUT";
      2: return "IP_MIN";
      3: return "IP_MAX";
      default: return "QUALITY";
    endcase
  endfunction

  // The five cut writes in random order, with idle bus words and a write to an unused address
  function automatic void queue_cuts(cuts_t cuts);
    int order[$] = '{0, 1, 2, 3, 4, 5};
    order.shuffle();
    foreach (order[i]) begin
      if (order[i] == 5)
        bus_queue.push_back(write_bus(3'($urandom_range(7, 5)), 16'($urandom_range(16'h7FFF, 0))));
      else
        bus_queue.push_back(write_bus(3'(order[i]), cut_field(cuts, order[i])));
      repeat ($urandom_range(1, 0)) bus_queue.push_back(quiet_bus());
    end
  endfunction

  task automatic send(word_t word);
    bus_t bus;
    bus = (bus_queue.size() > 0) ? bus_queue.pop_front() : quiet_bus();
    step(word, bus);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) send(idle_word());
  endtask

  task automatic flush_bus();
    while (bus_queue.size() > 0) send(idle_word());
  endtask

  // One pass of a model pair: the anchor, then its track once or twice, idle words between
  task automatic send_pass(int index, bit event_start);
    if (event_start && $urandom_range(1, 0) == 0) begin
      send(clear_word(1));
      event_start = 0;
    end
    send(anchor_word(index, event_start));
    repeat ($urandom_range(1, 0)) send(idle_word());
    send(track_word(index));
    if ($urandom_range(3, 0) == 0) begin
      repeat ($urandom_range(1, 0)) send(idle_word());
      send(track_word(index));
    end
  endtask

  task automatic send_event(int chosen[$]);
    chosen.shuffle();
    foreach (chosen[i]) send_pass(chosen[i], i == 0);
  endtask

  // Bus reset held for RESET_CYCLES, as the top holds it, with stream and lanes idle. Writes
  // inside it must be lost.
  task automatic reset_tile();
    bus_t bus;
    for (int i = 0; i < RESET_CYCLES; i++) begin
      bus = quiet_bus();
      bus.reset = 1;
      if ($urandom_range(3, 0) == 0) begin
        bus.valid = 1;
        bus.address = 3'($urandom_range(4, 0));
        bus.data = cut_field(STRICT_CUTS, int'(bus.address));
      end
      step(idle_word(), bus);
    end
  endtask

  // Steps

  task automatic run_model_pairs();
    begin_step("model pairs");
    for (int i = 0; i < model_pairs; i++) begin
      send_pass(i, i == 0);
      if ($urandom_range(15, 0) == 0) begin
        send(anchor_word(i, 0));
        send(clear_word(0));
        send(track_word(i));
      end
    end
  endtask

  task automatic run_cut_groups();
    begin_step("cut groups");
    queue_cuts(groups[0].cuts);
    foreach (groups[g]) begin
      flush_bus();
      for (int k = 0; k < groups[g].count; k++) begin
        send_pass(groups[g].first + k, k == 0);
        if (k == 0 && g + 1 < groups.size()) queue_cuts(groups[g + 1].cuts);
      end
    end
  endtask

  // Words with cfg_in_valid low at every address write nothing. The last one at each address
  // carries the open value, under which every class of strict_pairs votes.
  task automatic run_valid_low(int strict_pairs[$]);
    begin_step("valid low, before");
    queue_cuts(STRICT_CUTS);
    flush_bus();
    send_event(strict_pairs);

    begin_step("valid low, bus words");
    for (int round = 0; round < 3; round++) begin
      int order[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
      order.shuffle();
      foreach (order[i]) begin
        bus_t bus;
        bus = quiet_bus();
        bus.address = 3'(order[i]);
        if (round == 2) bus.data = cut_field(OPEN_CUTS, order[i]);
        bus_queue.push_back(bus);
        if (order[i] >= 5 && round == 2)
          bus_queue.push_back(write_bus(3'(order[i]), 16'($urandom_range(16'h7FFF, 0))));
      end
    end
    flush_bus();

    begin_step("valid low, after");
    send_event(strict_pairs);
  endtask

  // Pairs in flight when the reset comes give no vote. The first word after it starts an event,
  // which must find the reset values in every cut.
  task automatic run_reset_strict(int strict_pairs[$], int passing_pairs[$]);
    begin_step("reset from strict cuts, in flight");
    foreach (passing_pairs[i]) send_pass(passing_pairs[i], 0);
    reset_tile();
    begin_step("reset from strict cuts, after");
    send_event(strict_pairs);
  endtask

  // An anchor held over a reset pairs with nothing, and the active copies are back at the reset
  // values before any event starts
  task automatic run_reset_open(int open_pairs[$], int strict_pairs[$]);
    begin_step("open cuts, before reset");
    queue_cuts(OPEN_CUTS);
    flush_bus();
    send_event(open_pairs);
    idle(2);
    send(anchor_word(strict_pairs[0], 0));
    reset_tile();
    begin_step("open cuts, anchor over reset");
    send(track_word(strict_pairs[0]));
    begin_step("open cuts, after reset without event");
    foreach (open_pairs[i]) send_pass(open_pairs[i], 0);
    begin_step("open cuts, after reset");
    send_event(open_pairs);
  endtask

  // Each cut in turn is written open in the cycle of an event's first word, so its class of
  // strict_pairs must stay silent in that event and vote in the next one. Two events after the
  // open write, the strict value is written a cycle before the first word and that event must
  // use it.
  task automatic run_event_write(int strict_pairs[$]);
    int order[$] = '{0, 1, 2, 3, 4};
    begin_step("write at event start, before");
    queue_cuts(STRICT_CUTS);
    flush_bus();
    send_event(strict_pairs);
    idle(2);

    order.shuffle();
    for (int k = 0; k < order.size() + 2; k++) begin
      string name = "write at event start";
      if (k < order.size()) name = {name, ", ", cut_name(order[k]), " at start"};
      if (k >= 2) name = {name, ", ", cut_name(order[k - 2]), " a cycle before"};
      begin_step(name);
      if (k >= 2) step(idle_word(), write_bus(3'(order[k - 2]), cut_field(STRICT_CUTS, order[k - 2])));
      if (k < order.size()) bus_queue.push_back(write_bus(3'(order[k]), cut_field(OPEN_CUTS, order[k])));
      send_event(strict_pairs);
      idle(2);
    end
  endtask

  initial begin : run
    int strict_pairs[$];
    int passing_pairs[$];
    int open_pairs[$];
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_directory));
    void'($urandom(seed));
    if (!load_cases()) finish_run();

    for (int cut = 0; cut < 5; cut++) choose(STRICT_CUTS, 5'(1 << cut), CLASS_SIZE, strict_pairs);
    choose(STRICT_CUTS, 5'b00000, CLASS_SIZE, passing_pairs);
    strict_pairs = {strict_pairs, passing_pairs};
    choose(DEFAULT_CUTS, 5'b00001, CLASS_SIZE, open_pairs);
    choose(DEFAULT_CUTS, 5'b00010, CLASS_SIZE, open_pairs);
    choose(DEFAULT_CUTS, 5'b00000, CLASS_SIZE, open_pairs);
    if (errors > 0) finish_run();

    begin_step("first reset");
    reset_tile();
    run_model_pairs();
    run_cut_groups();
    run_valid_low(strict_pairs);
    run_reset_strict(strict_pairs, passing_pairs);
    run_reset_open(open_pairs, strict_pairs);
    run_event_write(strict_pairs);

    begin_step("drain");
    idle(LATENCY + 2);
    foreach (expected[due])
      if (expected[due].bin != -2) fail($sformatf("pair %0d never checked", expected[due].pair));
    finish_run();
  end

endmodule
