`timescale 1ns/1ps

module djt_tagger_tb;

  // LIMITS
  localparam int TRACK_DEPTH  = 8192;
  localparam int EXPECT_DEPTH = 1024;
  localparam int CONFIG_DEPTH = 1024;
  localparam int READ_DEPTH   = 256;
  localparam int EVENT_DEPTH  = 256;
  localparam int NEVER        = 32'h7fff_ffff;

  localparam real RESET_NS     = 40.0;   // minimum low time of both resets
  localparam real SKEW_NS      = 0.05;   // bench inputs change this long after a clock edge
  localparam int  READY_CYCLES = 64;
  localparam int  PAGE_TRACKS  = 64;
  localparam int  SKID_DEPTH   = 2;
  localparam int  JET_LIMIT    = 253;
  localparam int  NETWORK_CYCLES = 168;  // network run with 8 lanes
  localparam int  STEADY_LEAD  = 260;    // a jet counts as queued when it was ready this long before
  localparam int  ERROR_LIMIT  = 20;
  localparam logic [31:0] CONE_R2_MAX = 32'd16384;   // reset value and upper limit of CONE_R2

  // Both resets pass a two-flop synchronizer before they act, so a port is judged
  // from the fifth edge after its reset pin falls.
  localparam int SYNC_EDGES = 3;

  localparam int TAG_HIGH   = 0;
  localparam int TAG_LOW    = 1;
  localparam int TAG_RANDOM = 2;

  // PORTS
  logic        clk       = 1'b0;
  logic        rst_n     = 1'b0;
  logic        reg_clk   = 1'b0;
  logic        reg_rst_n = 1'b0;

  logic [2:0]  offer = 3'b000;             // valid of stream 0, stream 1 and jets
  logic [95:0] offer_word [0:2];
  wire         trk0_ready;
  wire         trk1_ready;
  wire         jet_ready;
  wire [2:0]   port_ready = {jet_ready, trk1_ready, trk0_ready};

  logic        tag_ready = 1'b0;
  wire         tag_valid;
  wire  [63:0] tag_data;

  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [15:0] reg_addr  = 16'h0;
  logic [31:0] reg_wdata = 32'h0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  logic        scan_en = 1'b0;
  logic [4:0]  scan_in = 5'b0;
  wire  [4:0]  scan_out;

  djt_tagger dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .trk0_valid (offer[0]),
    .trk0_ready (trk0_ready),
    .trk0_data  (offer_word[0]),
    .trk1_valid (offer[1]),
    .trk1_ready (trk1_ready),
    .trk1_data  (offer_word[1]),
    .jet_valid  (offer[2]),
    .jet_ready  (jet_ready),
    .jet_data   (offer_word[2][63:0]),
    .tag_valid  (tag_valid),
    .tag_ready  (tag_ready),
    .tag_data   (tag_data),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN SETTINGS
  string test_name = "basic";
  string case_name = "mixed";
  string case_dir  = "";
  int    seed      = 1;
  real   period_ns     = 0.889;
  real   reg_period_ns = 10.0;
  real   load_period_ns = 2.0;        // register clock while the configuration is loaded
  real   watchdog_ns   = 150000.0;

  int    errors   = 0;
  bit    finished = 1'b0;
  bit    judging  = 1'b0;             // outputs are judged once the power-up reset has acted
  int    cycle    = 0;
  int    last_progress = 0;
  int unsigned random_state = 32'h1234_5678;

  // CASE FILES
  logic [31:0] sizes [0:7];
  logic [47:0] config_entry [0:CONFIG_DEPTH-1];
  logic [47:0] readback_entry [0:READ_DEPTH-1];
  logic [95:0] track_file0 [0:TRACK_DEPTH-1];
  logic [95:0] track_file1 [0:TRACK_DEPTH-1];
  logic [63:0] jet_file [0:TRACK_DEPTH-1];
  logic [63:0] expect_file [0:EXPECT_DEPTH-1];

  int config_count;
  int readback_count;
  int case_events;
  int first_tag;
  int passes;

  // STREAMS AS PLAYED
  logic [95:0] stream_word  [0:2][0:TRACK_DEPTH-1];
  int          word_event   [0:2][0:TRACK_DEPTH-1];    // 0 is the opening event
  int          stream_length [0:2];
  int          event_start  [0:2][0:EVENT_DEPTH-1];
  int          event_end    [0:2][0:EVENT_DEPTH-1];    // index of the end-of-event word
  int          event_jets   [0:EVENT_DEPTH-1];
  int          event_total;

  int stream_ptr [0:2];
  int hold_at    [0:2];
  int align_at   [0:2];                                 // first word after the drop to an end word
  int early_taken [0:2];
  logic [2:0] heads_seen = 3'b111;
  int eoe_taken  [0:2];                                 // newest event whose end word was taken
  int eoe_cycle  [0:2][0:EVENT_DEPTH-1];
  int jet_cycle  [0:TRACK_DEPTH-1];

  bit traffic_on   = 1'b0;
  int pace_cycles  = 0;
  int pace_start   = 0;
  int jet_delay    = 0;
  bit jet_lag      = 1'b0;
  bit marker_first = 1'b0;
  int stall_percent [0:1][0:2];                         // by pass and stream
  int tag_mode     = TAG_HIGH;
  int tag_percent  = 100;

  localparam logic [15:0] RACE_ROW = 16'hC000 | 16'h100 | 16'(120 << 1);   // macro 1, row 120, low half

  // SCOREBOARD
  logic [63:0] expect_word [0:EXPECT_DEPTH-1];
  int  expect_event  [0:EXPECT_DEPTH-1];
  int  expect_sector [0:EXPECT_DEPTH-1];
  int  expect_rank   [0:EXPECT_DEPTH-1];
  int  expect_jet    [0:EXPECT_DEPTH-1];
  int  expect_cycle  [0:EXPECT_DEPTH-1];
  bit  expect_seen   [0:EXPECT_DEPTH-1];
  bit  expect_required [0:EXPECT_DEPTH-1];
  int  expect_count;
  int  key_expect [0:32767];
  int  key_jet    [0:32767];
  int  jet_sector [0:TRACK_DEPTH-1];
  int  jet_rank   [0:TRACK_DEPTH-1];
  int  sector_list [0:7][0:EXPECT_DEPTH-1];
  int  sector_size [0:7];
  int  sector_last [0:7];
  int  received = 0;
  int  sector_received [0:7];

  // RESET BOOKKEEPING
  int  start_event   = 1;
  int  end_drops   = 0;
  int  realign_drops  = 0;
  int  core_resets   = 0;
  int  reset_count   = 0;
  int  core_low_edges = 0;
  int  core_low_reg_edges = 0;
  int  reg_low_edges = 0;
  bit  awaiting_ready = 1'b0;
  logic [2:0] ready_seen = 3'b000;
  int  rise_cycle = 0;
  bit  tag_hold = 1'b0;
  logic [63:0] tag_hold_data = 64'h0;
  bit  reg_abort = 1'b0;
  real reg_idle_time = -1.0;
  real last_ack_time = 0.0;
  real core_rise_time = 0.0;

  // UTILITIES
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("tagger bench: test %s, case %s: %0d of %0d tagged-jet words received, %0d errors",
             test_name, case_name, received, expect_count, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic error(input string message);
    if (finished) return;
    errors++;
    $display("ERROR at %.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) finish_run();
  endtask

  // The caller stops here, so nothing runs on after the verdict
  task automatic fatal(input string message);
    errors++;
    $display("ERROR at %.3f ns: %s", $realtime, message);
    finish_run();
    forever #1000.0;
  endtask

  function automatic bit is_end(input int stream, input logic [95:0] word);
    return stream == 2 ? word[63] : word[95];
  endfunction

  function automatic int tag_of(input int stream, input logic [95:0] word);
    return stream == 2 ? int'(word[62:55]) : int'(word[94:87]);
  endfunction

  function automatic bit engine_takes(input int engine, input logic [95:0] word);
    logic [11:0] phi;
    int sector;
    phi = word[86:75];
    sector = int'(phi[11:9]);
    if (sector == engine) return 1'b1;
    if (phi[8:0] < 9'd128 && ((sector + 7) % 8) == engine) return 1'b1;
    if (phi[8:0] >= 9'd384 && ((sector + 1) % 8) == engine) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit is_weight(input logic [15:0] address);
    return address[15] && !address[10] && !address[9];
  endfunction

  function automatic bit same_register(input logic [15:0] written, input logic [15:0] read);
    if (written[15] != read[15]) return 1'b0;
    if (!read[15]) return written == read;
    if (written[10] || written[9:0] != read[9:0]) return 1'b0;
    return written[14] || written[13:11] == read[13:11];
  endfunction

  function automatic logic [31:0] cone_limit(input logic [31:0] data);
    return data[20:0] > CONE_R2_MAX[20:0] ? CONE_R2_MAX : {11'h0, data[20:0]};
  endfunction

  // Value of a register after the case's writes
  function automatic logic [31:0] configured(input logic [15:0] address, input logic [31:0] reset_value,
                                             input logic [31:0] mask);
    logic [31:0] value;
    value = reset_value;
    for (int c = 0; c < config_count; c++)
      if (same_register(config_entry[c][47:32], address)) value = config_entry[c][31:0] & mask;
    return value;
  endfunction

  // CLOCKS
  real clk_high_ns;
  real clk_low_ns;
  real reg_half_ns = 1.0;

  task automatic run_clocks();
    int high_ps;
    high_ps = int'($floor(period_ns * 500.0));
    clk_high_ns = high_ps / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    fork
      forever begin
        #(clk_low_ns) clk = 1'b1;
        #(clk_high_ns) clk = 1'b0;
      end
      forever begin
        #(reg_half_ns) reg_clk = ~reg_clk;
      end
    join_none
  endtask

  task automatic set_reg_period(input real period);
    @(negedge reg_clk);
    reg_half_ns = period / 2.0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // CASE LOADING
  task automatic load_case();
    for (int i = 0; i < 8; i++) sizes[i] = 32'h0;
    $readmemh({case_dir, "/sizes.hex"}, sizes);
    config_count   = int'(sizes[0]);
    case_events    = int'(sizes[5]);
    first_tag      = int'(sizes[6]);
    readback_count = int'(sizes[7]);
    if (sizes[1] == 0 || sizes[3] == 0 || sizes[4] == 0 || case_events == 0)
      fatal($sformatf("case %s: sizes.hex is missing or empty", case_name));
    if (config_count > CONFIG_DEPTH || readback_count > READ_DEPTH || sizes[1] > TRACK_DEPTH / 2 ||
        sizes[2] > TRACK_DEPTH / 2 || sizes[3] > TRACK_DEPTH / 2 || sizes[4] > EXPECT_DEPTH / 2 ||
        case_events * 2 + 2 > EVENT_DEPTH)
      fatal($sformatf("case %s is larger than the bench's arrays", case_name));
    $readmemh({case_dir, "/config.hex"}, config_entry);
    $readmemh({case_dir, "/readback.hex"}, readback_entry);
    $readmemh({case_dir, "/trk0.hex"}, track_file0);
    $readmemh({case_dir, "/trk1.hex"}, track_file1);
    $readmemh({case_dir, "/jet.hex"}, jet_file);
    $readmemh({case_dir, "/expect.hex"}, expect_file);
  endtask

  // Later passes skip the opening event and move every event tag on by the case's event count
  task automatic append_pass(input int stream, input int pass, input bit reverse);
    int length;
    int segment;
    logic [95:0] word;
    logic [95:0] swap;
    length = stream == 2 ? int'(sizes[3]) : int'(sizes[1 + stream]);
    segment = stream_length[stream];
    for (int i = pass == 0 ? 0 : 1; i < length; i++) begin
      if (stream == 2) word = {32'h0, jet_file[i]};
      else if (stream == 1) word = track_file1[i];
      else word = track_file0[i];
      if (stream == 2) word[62:55] = word[62:55] + 8'(pass * case_events);
      else word[94:87] = word[94:87] + 8'(pass * case_events);
      stream_word[stream][stream_length[stream]] = word;
      stream_length[stream]++;
      if (is_end(stream, word)) begin
        if (reverse)
          for (int a = segment, b = stream_length[stream] - 2; a < b; a++, b--) begin
            swap = stream_word[stream][a];
            stream_word[stream][a] = stream_word[stream][b];
            stream_word[stream][b] = swap;
          end
        segment = stream_length[stream];
      end
    end
  endtask

  task automatic build_streams();
    int event_number;
    int key;
    int jet;
    int sector;
    logic [63:0] word;

    passes = test_name == "ties" || test_name == "cone_border" ? 2 : 1;
    for (int s = 0; s < 3; s++) begin
      stream_length[s] = 0;
      for (int pass = 0; pass < passes; pass++) append_pass(s, pass, s < 2 && pass == 1);
    end
    event_total = 1 + passes * case_events;

    // Event numbers
    for (int n = 0; n < EVENT_DEPTH; n++) begin
      event_jets[n] = 0;
      for (int s = 0; s < 3; s++) begin
        event_start[s][n] = NEVER;
        event_end[s][n] = NEVER;
        eoe_cycle[s][n] = NEVER;
      end
    end
    for (int s = 0; s < 3; s++) begin
      event_number = 0;
      for (int i = 0; i < stream_length[s]; i++) begin
        if (event_number >= event_total)
          fatal($sformatf("case %s: stream %0d has words after its last event", case_name, s));
        word_event[s][i] = event_number;
        if (event_start[s][event_number] == NEVER) event_start[s][event_number] = i;
        if (tag_of(s, stream_word[s][i]) != ((first_tag - 1 + event_number) & 255))
          fatal($sformatf("case %s: stream %0d word %0d has event tag %0d, not %0d", case_name, s, i,
                          tag_of(s, stream_word[s][i]), (first_tag - 1 + event_number) & 255));
        if (s == 2 && !is_end(s, stream_word[s][i])) event_jets[event_number]++;
        if (is_end(s, stream_word[s][i])) begin
          event_end[s][event_number] = i;
          event_number++;
        end
      end
      if (event_number != event_total)
        fatal($sformatf("case %s: stream %0d holds %0d events, not %0d", case_name, s, event_number, event_total));
    end

    // Jets by key, sector and rank within the sector
    for (int i = 0; i < 32768; i++) begin
      key_jet[i] = -1;
      key_expect[i] = -1;
    end
    for (int s = 0; s < 8; s++) begin
      sector_size[s] = 0;
      sector_last[s] = -1;
      sector_received[s] = 0;
    end
    for (int i = 0; i < TRACK_DEPTH; i++) jet_cycle[i] = NEVER;
    for (int i = 0; i < stream_length[2]; i++) begin
      word = stream_word[2][i][63:0];
      if (!word[63]) begin
        key = int'(word[62:48]);
        if (key_jet[key] >= 0) fatal($sformatf("case %s: two jets with key %h", case_name, key));
        key_jet[key] = i;
        sector = int'(word[47:45]);
        jet_sector[i] = sector;
        jet_rank[i] = sector_size[sector];
        sector_size[sector]++;
      end
    end

    // Expected words
    expect_count = passes * int'(sizes[4]);
    for (int k = 0; k < expect_count; k++) begin
      word = expect_file[k % int'(sizes[4])];
      word[62:55] = word[62:55] + 8'((k / int'(sizes[4])) * case_events);
      key = int'(word[62:48]);
      jet = key_jet[key];
      if (jet < 0) fatal($sformatf("case %s: expected word %h has no jet", case_name, word));
      if (key_expect[key] >= 0) fatal($sformatf("case %s: two expected words for key %h", case_name, key));
      key_expect[key] = k;
      expect_word[k] = word;
      expect_jet[k] = jet;
      expect_event[k] = word_event[2][jet];
      expect_sector[k] = jet_sector[jet];
      expect_rank[k] = jet_rank[jet];
      expect_cycle[k] = NEVER;
      expect_seen[k] = 1'b0;
      expect_required[k] = 1'b1;
      sector_list[jet_sector[jet]][jet_rank[jet]] = k;
    end
    if (expect_count != passes * (int'(sizes[3]) - 1 - case_events))
      fatal($sformatf("case %s: %0d expected words for %0d jets", case_name, expect_count,
                      passes * (int'(sizes[3]) - 1 - case_events)));

    for (int s = 0; s < 3; s++) begin
      stream_ptr[s] = 0;
      hold_at[s] = NEVER;
      align_at[s] = 0;
      early_taken[s] = 0;
      eoe_taken[s] = -1;
      offer_word[s] = 96'h0;
    end
  endtask

  // STREAM DRIVERS
  function automatic bit tracks_ahead(input int event_number);
    for (int t = 0; t < 2; t++)
      if (eoe_taken[t] < event_number + 1 && stream_ptr[t] < stream_length[t]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit may_offer(input int stream);
    int i;
    int n;
    int pass;
    i = stream_ptr[stream];
    if (!traffic_on || i >= stream_length[stream] || i >= hold_at[stream]) return 1'b0;
    n = word_event[stream][i];
    if (pace_cycles > 0 && cycle < pace_start + (n - 1) * pace_cycles) return 1'b0;
    if (stream == 2 && cycle < pace_start + jet_delay) return 1'b0;
    pass = n > case_events ? 1 : 0;
    if (stall_percent[pass][stream] > 0 && random_below(100) < stall_percent[pass][stream]) return 1'b0;
    // Realignment waits for a head word on every stream, so the lag starts after the first event
    if (stream == 2 && jet_lag && n > start_event && !tracks_ahead(n)) return 1'b0;
    if (stream < 2 && marker_first && n > start_event && event_jets[n] == 0 &&
        i >= event_start[stream][n] + (event_end[stream][n] - event_start[stream][n]) / 2 &&
        eoe_taken[2] < n)
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic note_taken(input int stream);
    int i;
    i = stream_ptr[stream];
    last_progress = cycle;
    if (is_end(stream, stream_word[stream][i])) begin
      eoe_taken[stream] = word_event[stream][i];
      eoe_cycle[stream][word_event[stream][i]] = cycle;
    end else if (stream == 2) begin
      jet_cycle[i] = cycle;
    end
    stream_ptr[stream] = i + 1;
  endtask

  // A word once offered is held until it is taken, also across a core reset.
  always @(posedge clk) begin : stream_drivers
    bit taken;
    for (int s = 0; s < 3; s++)
      if (offer[s] && stream_ptr[s] >= align_at[s]) heads_seen[s] = 1'b1;
    for (int s = 0; s < 3; s++) begin
      taken = offer[s] && port_ready[s];
      // While realigning, a port's skid can take words that wait behind the held head
      if (judging && taken && rst_n && stream_ptr[s] >= align_at[s] && heads_seen != 3'b111) begin
        early_taken[s]++;
        if (early_taken[s] > SKID_DEPTH)
          error($sformatf("stream %0d took word %0d while the tagger waits for the heads of all streams",
                          s, stream_ptr[s]));
      end
      if (taken) note_taken(s);
      if (taken || !offer[s]) begin
        if (may_offer(s)) begin
          offer[s] <= 1'b1;
          offer_word[s] <= stream_word[s][stream_ptr[s]];
        end else begin
          offer[s] <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin : tag_sink
    case (tag_mode)
      TAG_HIGH: tag_ready <= 1'b1;
      TAG_LOW:  tag_ready <= 1'b0;
      default:  tag_ready <= random_below(100) < tag_percent;
    endcase
  end

  task automatic show_streams();
    for (int s = 0; s < 3; s++)
      $display("stream %0d: word %0d of %0d (event %0d), valid %b, ready %b, end words taken to event %0d",
               s, stream_ptr[s], stream_length[s],
               stream_ptr[s] < stream_length[s] ? word_event[s][stream_ptr[s]] : event_total,
               offer[s], port_ready[s], eoe_taken[s]);
  endtask

  // SCOREBOARD
  task automatic score_word(input logic [63:0] word);
    int k;
    int sector;
    int rank;
    int missing;
    k = key_expect[int'(word[62:48])];
    last_progress = cycle;
    if (k < 0) begin
      error($sformatf("unexpected tagged-jet word %h (event %0d, index %0d)", word, word[62:55], word[54:48]));
      return;
    end
    if (expect_seen[k]) begin
      error($sformatf("tagged-jet word of event %0d, index %0d arrived twice", word[62:55], word[54:48]));
      return;
    end
    expect_seen[k] = 1'b1;
    expect_cycle[k] = cycle;
    received++;
    sector = expect_sector[k];
    rank = expect_rank[k];
    sector_received[sector]++;
    if (word !== expect_word[k])
      error($sformatf("event %0d, index %0d, sector %0d: got %h, expected %h", word[62:55], word[54:48],
                      sector, word, expect_word[k]));
    if (rank < sector_last[sector])
      error($sformatf("sector %0d: event %0d, index %0d arrived after a later jet of its sector", sector,
                      word[62:55], word[54:48]));
    missing = -1;
    for (int r = sector_last[sector] + 1; r < rank; r++)
      if (missing < 0 && expect_required[sector_list[sector][r]] && !expect_seen[sector_list[sector][r]])
        missing = sector_list[sector][r];
    if (missing >= 0)
      error($sformatf("sector %0d: event %0d, index %0d arrived before the earlier jet event %0d, index %0d",
                      sector, word[62:55], word[54:48], expect_word[missing][62:55], expect_word[missing][54:48]));
    if (rank > sector_last[sector]) sector_last[sector] = rank;
  endtask

  function automatic int missing_count();
    int count;
    count = 0;
    for (int k = 0; k < expect_count; k++)
      if (expect_required[k] && !expect_seen[k]) count++;
    return count;
  endfunction

  // PORT MONITORS
  always @(posedge clk) begin : core_monitor
    cycle++;
    if (!rst_n) core_low_edges++;
    else core_low_edges = 0;
    if (judging) begin
      if (core_low_edges > SYNC_EDGES) begin
        if (port_ready != 3'b000) error($sformatf("ready %b during the core reset", port_ready));
        if (tag_valid) error("tag_valid during the core reset");
      end
      if (rst_n && awaiting_ready) begin
        if (tag_valid && ready_seen == 3'b000) error("tag_valid before the tagger is ready after reset");
        ready_seen |= port_ready;
        if (ready_seen == 3'b111) awaiting_ready = 1'b0;
        else if (cycle - rise_cycle > READY_CYCLES) begin
          error($sformatf("ready %b only, %0d cycles after rst_n rose", ready_seen, READY_CYCLES));
          awaiting_ready = 1'b0;
        end
      end
      if (core_low_edges <= SYNC_EDGES && tag_valid && tag_ready) score_word(tag_data);
      if (core_low_edges > 0) begin
        tag_hold = 1'b0;
      end else begin
        if (tag_hold && (!tag_valid || tag_data !== tag_hold_data))
          error($sformatf("tagged-jet word %h changed or withdrew before it was taken", tag_hold_data));
        tag_hold = tag_valid && !tag_ready;
        tag_hold_data = tag_data;
      end
      if (cycle - last_progress > 30000) begin
        show_streams();
        fatal("no transfer on any port for 30000 cycles");
      end
    end
  end

  always @(posedge reg_clk) begin : register_monitor
    if (!reg_rst_n) reg_low_edges++;
    else reg_low_edges = 0;
    if (!rst_n) core_low_reg_edges++;
    else core_low_reg_edges = 0;
    if (judging) begin
      if (!reg_ack && reg_rdata != 32'h0) error($sformatf("reg_rdata %h without reg_ack", reg_rdata));
      if (reg_ack) begin
        last_progress = cycle;
        if (reg_low_edges > SYNC_EDGES || core_low_reg_edges > SYNC_EDGES + 1)
          error("reg_ack during a reset");
        else if (!reg_req && reg_low_edges == 0)
          error("reg_ack without a request");
      end
    end
  end

  // REGISTER PORT
  // The request changes just after a reg_clk edge. A caller that has just released a
  // reset sets immediate, so that the first edge after the reset takes the request.
  task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            input bit immediate, output logic [31:0] rdata, output bit done);
    int edges;
    int resets_before;
    real start;
    real bound;
    if (!immediate && $realtime != reg_idle_time) begin
      @(posedge reg_clk);
      #(SKEW_NS);
    end
    reg_abort = 1'b0;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'h0;
    reg_req = 1'b1;
    start = $realtime;
    resets_before = reset_count;
    edges = 0;
    done = 1'b0;
    rdata = 32'h0;
    while (!done && !reg_abort) begin
      @(posedge reg_clk);
      edges++;
      if (!reg_abort && reg_ack) begin
        done = 1'b1;
        rdata = reg_rdata;
        last_ack_time = $realtime;
      end else if ($realtime - start > 40000.0) begin
        fatal($sformatf("no reg_ack for the access to %h", address));
      end
    end
    bound = 300.0 * period_ns + 12.0 * 2.0 * reg_half_ns;
    if (done && reset_count == resets_before) begin
      if (edges < 5) error($sformatf("access to %h took %0d reg_clk cycles, fewer than five", address, edges));
      if (last_ack_time - start > bound)
        error($sformatf("access to %h took %.1f ns, more than %.1f ns", address, last_ack_time - start, bound));
    end
    if (!reg_abort) begin
      #(SKEW_NS);
      reg_req = 1'b0;
      reg_we = 1'b0;
      reg_addr = 16'h0;
      reg_wdata = 32'h0;
      reg_idle_time = $realtime;
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit done;
    reg_access(1'b1, address, data, 1'b0, rdata, done);
    if (done && rdata != 32'h0) error($sformatf("write to %h returned reg_rdata %h", address, rdata));
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [31:0] expected, input bit immediate);
    logic [31:0] rdata;
    bit done;
    reg_access(1'b0, address, 32'h0, immediate, rdata, done);
    if (!done) error($sformatf("read of %h was not acknowledged", address));
    else if (rdata !== expected) error($sformatf("register %h reads %h, expected %h", address, rdata, expected));
  endtask

  task automatic load_config(input bit settings_only, input bit immediate);
    bit first;
    first = immediate;
    for (int c = 0; c < config_count; c++)
      if (!settings_only || !is_weight(config_entry[c][47:32])) begin
        if (first) begin
          logic [31:0] rdata;
          bit done;
          reg_access(1'b1, config_entry[c][47:32], config_entry[c][31:0], 1'b1, rdata, done);
          if (!done) error("first write after reset was not acknowledged");
          first = 1'b0;
        end else begin
          reg_write(config_entry[c][47:32], config_entry[c][31:0]);
        end
      end
  endtask

  task automatic check_readback();
    for (int r = 0; r < readback_count; r++)
      reg_check(readback_entry[r][47:32], readback_entry[r][31:0], 1'b0);
  endtask

  // RESETS
  task automatic core_fall();
    rst_n = 1'b0;
    reset_count++;
    core_resets++;
  endtask

  task automatic reg_fall();
    reg_rst_n = 1'b0;
    reset_count++;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 16'h0;
    reg_wdata = 32'h0;
    reg_abort = 1'b1;
  endtask

  // After rst_n the streams restart at the newest event that follows an end word on all three streams.
  task automatic core_rise();
    int stop [0:2];
    int next_event;
    rst_n = 1'b1;
    core_rise_time = $realtime;
    start_event = 0;
    end_drops = 0;
    realign_drops = 0;
    for (int s = 0; s < 3; s++) begin
      stop[s] = stream_ptr[s];
      while (stop[s] < stream_length[s] && !is_end(s, stream_word[s][stop[s]])) stop[s]++;
      if (stop[s] >= stream_length[s]) begin
        next_event = event_total;
      end else begin
        next_event = word_event[s][stop[s]] + 1;
        end_drops += stop[s] - stream_ptr[s] + 1;
      end
      if (next_event > start_event) start_event = next_event;
      hold_at[s] = stop[s] + 1;
      align_at[s] = stop[s] + 1;
      early_taken[s] = 0;
    end
    realign_drops = end_drops;
    heads_seen = 3'b000;
    if (start_event < event_total)
      for (int s = 0; s < 3; s++) realign_drops += event_start[s][start_event] - (stop[s] + 1);
    for (int k = 0; k < expect_count; k++)
      if (expect_event[k] < start_event && !expect_seen[k]) expect_required[k] = 1'b0;
    ready_seen = 3'b000;
    awaiting_ready = 1'b1;
    rise_cycle = cycle + 1;
    $display("rst_n released at %.3f ns with heads at words %0d, %0d and %0d: restart at event %0d (tag %0d), %0d words to drop",
             $realtime, stream_ptr[0], stream_ptr[1], stream_ptr[2], start_event, (first_tag - 1 + start_event) & 255,
             realign_drops);
  endtask

  task automatic release_streams();
    for (int s = 0; s < 3; s++) hold_at[s] = NEVER;
  endtask

  // A random point inside the current reg_clk cycle, away from both edges
  task automatic reg_phase();
    #(reg_half_ns * 2.0 * (0.1 + random_below(80) / 100.0));
  endtask

  task automatic core_reset_pulse();
    core_fall();
    #(RESET_NS);
    core_rise();
  endtask

  task automatic reg_reset_pulse();
    reg_fall();
    #(RESET_NS);
    reg_rst_n = 1'b1;
  endtask

  task automatic power_up(input bit early_traffic);
    traffic_on = early_traffic;
    for (int s = 0; s < 3; s++) hold_at[s] = 1;
    #(RESET_NS);
    reg_rst_n = 1'b1;
    core_rise();
    judging = 1'b1;
  endtask

  // Configuration again after a core reset, then the held streams go on
  task automatic restore_after_core_reset();
    reg_check(16'h0001, 32'h0, 1'b0);
    load_config(1'b1, 1'b0);
    pace_start = cycle - (start_event - 1) * pace_cycles;
    release_streams();
  endtask

  task automatic start_traffic();
    pace_start = cycle;
    traffic_on = 1'b1;
    release_streams();
  endtask

  function automatic bit events_remain(input int needed);
    return start_event + needed <= event_total;
  endfunction

  task automatic wait_event(input int stream, input int event_number);
    while (stream_ptr[stream] < stream_length[stream] && word_event[stream][stream_ptr[stream]] < event_number)
      @(posedge clk);
  endtask

  // COMPLETION
  task automatic wait_done();
    while (missing_count() > 0) wait_cycles(32);
    wait_cycles(600);
    for (int s = 0; s < 3; s++)
      if (stream_ptr[s] != stream_length[s])
        error($sformatf("stream %0d stopped at word %0d of %0d", s, stream_ptr[s], stream_length[s]));
  endtask

  task automatic final_registers();
    logic [31:0] rdata;
    bit done;
    int scored;
    int drops;
    int count [0:1];

    reg_check(16'h0000, 32'h444A_5401, 1'b0);
    reg_check(16'h0001, 32'h1, 1'b0);
    reg_access(1'b0, 16'h0002, 32'h0, 1'b0, rdata, done);
    if (!done || rdata != realign_drops) error($sformatf("REALIGN_DROPS reads %0d, expected %0d", rdata, realign_drops));

    for (int e = 0; e < 8; e++) begin
      scored = 0;
      for (int i = 0; i < stream_length[2]; i++)
        if (!stream_word[2][i][63] && word_event[2][i] >= start_event && jet_sector[i] == e) scored++;
      drops = 0;
      for (int s = 0; s < 2; s++) begin
        count[s] = 0;
        for (int i = 0; i < stream_length[s]; i++)
          if (word_event[s][i] >= start_event) begin
            if (is_end(s, stream_word[s][i])) begin
              if (count[s] > PAGE_TRACKS) drops += count[s] - PAGE_TRACKS;
              count[s] = 0;
            end else if (engine_takes(e, stream_word[s][i])) begin
              count[s]++;
            end
          end
      end
      reg_check(16'h8000 | 16'(e << 11) | 16'h232, 32'(scored & 16'hFFFF), 1'b0);
      reg_check(16'h8000 | 16'(e << 11) | 16'h230, 32'(drops > 16'hFFFF ? 16'hFFFF : drops), 1'b0);
      if (core_resets == 0) reg_check(16'h8000 | 16'(e << 11) | 16'h231, 32'h0, 1'b0);
    end
  endtask

  task automatic report_interval();
    int k0;
    int k1;
    int lead;
    int counted;
    int worst;
    counted = 0;
    worst = 0;
    for (int r = 0; r + 1 < sector_size[3]; r++) begin
      k0 = sector_list[3][r];
      k1 = sector_list[3][r + 1];
      lead = expect_cycle[k0] - STEADY_LEAD;
      if (expect_seen[k0] && expect_seen[k1] && jet_cycle[expect_jet[k1]] <= lead &&
          eoe_cycle[0][expect_event[k1]] <= lead && eoe_cycle[1][expect_event[k1]] <= lead) begin
        counted++;
        if (expect_cycle[k1] - expect_cycle[k0] > worst) worst = expect_cycle[k1] - expect_cycle[k0];
      end
    end
    $display("sector 3: %0d results, %0d intervals with a full queue", sector_size[3], counted);
    if (counted * 2 < sector_size[3]) error("too few sector 3 intervals with a full queue to measure");
    $display("FIGURE jet_interval_cycles %0d", worst);
    if (worst > JET_LIMIT) error($sformatf("jet interval %0d cycles exceeds %0d", worst, JET_LIMIT));
    if (worst > NETWORK_CYCLES)
      error($sformatf("jet interval %0d cycles with a full queue, longer than the network run of %0d", worst, NETWORK_CYCLES));
  endtask

  // TESTS
  task automatic test_workload();
    tag_mode = TAG_HIGH;
    start_traffic();
    wait_done();
    report_interval();
  endtask

  task automatic test_basic();
    tag_mode = TAG_HIGH;
    start_traffic();
    wait_done();
  endtask

  task automatic test_jet_lag();
    int behind;
    tag_mode = TAG_HIGH;
    jet_lag = 1'b1;
    jet_delay = 300;
    start_traffic();
    wait_done();
    behind = 0;
    for (int n = 2; n + 1 < event_total; n++)
      if (eoe_cycle[2][n] > eoe_cycle[0][n + 1] && eoe_cycle[2][n] > eoe_cycle[1][n + 1]) behind++;
    $display("jet stream two events behind the tracks in %0d of %0d events", behind, event_total - 3);
    if (behind * 2 < event_total - 3) error("the jet stream was seldom two events behind");
  endtask

  // Results pile up behind a low tag_ready until some engine holds a third one
  task automatic test_backpressure();
    int closed [0:7];
    int burst [0:7];
    int raised;
    int best;
    bit found;

    tag_mode = TAG_LOW;
    stall_percent[0][0] = 10;
    stall_percent[0][1] = 10;
    stall_percent[0][2] = 10;
    start_traffic();
    found = 1'b0;
    while (!found) begin
      wait_cycles(16);
      for (int s = 0; s < 8; s++) closed[s] = 0;
      for (int i = 0; i < stream_ptr[2]; i++)
        if (!stream_word[2][i][63] && eoe_taken[0] >= word_event[2][i] && eoe_taken[1] >= word_event[2][i])
          closed[jet_sector[i]]++;
      for (int s = 0; s < 8; s++) if (closed[s] >= 3) found = 1'b1;
      if (stream_ptr[2] >= stream_length[2] && !found) fatal("no sector has three jets to hold back");
    end
    wait_cycles(4 * JET_LIMIT + 100);
    if (received != 0) error($sformatf("%0d words taken while tag_ready was low", received));
    for (int s = 0; s < 8; s++) burst[s] = sector_received[s];
    tag_mode = TAG_HIGH;
    raised = cycle;
    wait_cycles(64);
    best = 0;
    for (int s = 0; s < 8; s++) if (sector_received[s] - burst[s] > best) best = sector_received[s] - burst[s];
    $display("tag_ready raised at cycle %0d: up to %0d words of one sector within 64 cycles", raised, best);
    if (best < 3) error("no engine delivered a third result after tag_ready rose");

    for (int stretch = 0; stretch < 4; stretch++) begin
      tag_mode = TAG_LOW;
      wait_cycles(300 + random_below(1200));
      tag_mode = TAG_HIGH;
      wait_cycles(30 + random_below(200));
    end
    tag_mode = TAG_RANDOM;
    tag_percent = 50;
    wait_done();
  endtask

  // One access, cut by reg_rst_n after the given number of reg_clk edges, then a read in the first cycle after
  task automatic cut_access(input logic write, input logic [15:0] address, input logic [31:0] data, input int edges,
                            input logic [15:0] next_address, input logic [31:0] next_expected);
    @(posedge reg_clk);
    #(SKEW_NS);
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'h0;
    reg_req = 1'b1;
    for (int e = 0; e < edges && reg_req; e++) begin
      @(posedge reg_clk);
      if (reg_ack) begin
        if (!write && reg_rdata !== data)
          error($sformatf("register %h reads %h, expected %h", address, reg_rdata, data));
        #(SKEW_NS);
        reg_req = 1'b0;
        reg_we = 1'b0;
        reg_addr = 16'h0;
        reg_wdata = 32'h0;
      end
    end
    reg_phase();
    reg_reset_pulse();
    reg_check(next_address, next_expected, 1'b1);
  endtask

  // Length of an access in reg_clk edges
  task automatic access_length(input logic write, input logic [15:0] address, input logic [31:0] data,
                               output int edges);
    real start;
    logic [31:0] rdata;
    bit done;
    @(posedge reg_clk);
    #(SKEW_NS);
    start = $realtime;
    reg_access(write, address, data, 1'b1, rdata, done);
    edges = int'((last_ack_time - start) / (2.0 * reg_half_ns) + 0.5);
  endtask

  task automatic test_reg_reset();
    logic [15:0] threshold_address;
    logic [31:0] threshold;
    logic [15:0] cone_address;
    logic [31:0] cone;
    logic [15:0] row_address;
    int write_edges;
    int read_edges;
    int engine_edges;
    int weight_edges;
    int cuts;
    int attempts;
    bit waiting;

    threshold_address = 16'h000B;
    threshold = configured(threshold_address, 32'h7FFF, 32'hFFFF);
    cone_address = 16'h8000 | 16'(5 << 11) | 16'h222;
    cone = cone_limit(configured(cone_address, CONE_R2_MAX, 32'hFFFF_FFFF));
    row_address = 16'hC000 | 16'h100 | 16'(40 << 1);
    tag_mode = TAG_RANDOM;
    tag_percent = 80;
    pace_cycles = 506;

    // Lengths with every engine idle
    access_length(1'b1, threshold_address, threshold, write_edges);
    access_length(1'b0, cone_address, 32'h0, read_edges);
    access_length(1'b1, 16'hC000 | 16'h222, cone, engine_edges);
    access_length(1'b1, row_address, configured(row_address, 32'h0, 32'hFFFF_FFFF), weight_edges);
    access_length(1'b1, row_address | 16'h1, configured(row_address | 16'h1, 32'h0, 32'hFFFF_FFFF), weight_edges);
    $display("access lengths in reg_clk cycles: hub write %0d, engine read %0d, engine write %0d, weight write %0d",
             write_edges, read_edges, engine_edges, weight_edges);
    start_traffic();

    // A weight write that waits for a busy engine, cut while it waits
    cuts = 0;
    attempts = 0;
    while (cuts < 3) begin
      attempts++;
      if (attempts > 200) fatal("no weight write found waiting for a busy engine");
      reg_write(row_address, configured(row_address, 32'h0, 32'hFFFF_FFFF));
      @(posedge reg_clk);
      #(SKEW_NS);
      reg_we = 1'b1;
      reg_addr = row_address | 16'h1;
      reg_wdata = configured(row_address | 16'h1, 32'h0, 32'hFFFF_FFFF);
      reg_req = 1'b1;
      waiting = 1'b1;
      for (int e = 0; e < weight_edges + 2 && waiting; e++) begin
        @(posedge reg_clk);
        if (reg_ack) waiting = 1'b0;
      end
      if (waiting) begin
        reg_phase();
        reg_reset_pulse();
        cuts++;
        reg_check(16'h8000 | 16'(cuts << 11) | {6'h0, row_address[9:0]} | 16'h1,
                  configured(row_address | 16'h1, 32'h0, 32'hFFFF_FFFF), 1'b1);
        reg_check(16'h8000 | 16'(cuts << 11) | {6'h0, row_address[9:0]},
                  configured(row_address, 32'h0, 32'hFFFF_FFFF), 1'b0);
      end else begin
        #(SKEW_NS);
        reg_req = 1'b0;
        reg_we = 1'b0;
        reg_addr = 16'h0;
        reg_wdata = 32'h0;
        wait_cycles(20 + random_below(200));
      end
    end
    $display("weight write cut while waiting %0d times in %0d attempts", cuts, attempts);

    // reg_rst_n in each reg_clk cycle of a write and of a read
    for (int edges = 0; edges <= write_edges + 1; edges++)
      cut_access(1'b1, threshold_address, threshold, edges, cone_address, cone);
    for (int edges = 0; edges <= read_edges + 1; edges++)
      cut_access(1'b0, cone_address, cone, edges, threshold_address, threshold);

    if (stream_ptr[2] >= stream_length[2]) error("traffic ended before the register resets were done");
    reg_check(16'h0001, 32'h1, 1'b0);
    wait_done();
  endtask

  // Wait until stream 0 is part way through an event with some tracks
  task automatic wait_mid_event(input int from_event);
    int n;
    n = from_event;
    while (n < event_total - 4 && event_end[0][n] - event_start[0][n] < 3) n++;
    while (stream_ptr[0] < event_start[0][n] + (event_end[0][n] - event_start[0][n]) / 2) @(posedge clk);
  endtask

  task automatic test_core_reset();
    logic [15:0] cone_address;
    logic [31:0] cone;
    bit pending_done;
    real pending_ack;

    cone_address = 16'h8000 | 16'(5 << 11) | 16'h222;
    cone = cone_limit(configured(cone_address, CONE_R2_MAX, 32'hFFFF_FFFF));
    tag_mode = TAG_RANDOM;
    tag_percent = 80;
    pace_cycles = 506;
    jet_lag = 1'b1;
    start_traffic();
    wait_mid_event(5 + random_below(4));

    // A broadcast write in flight when rst_n falls
    pending_done = 1'b0;
    fork
      begin
        logic [31:0] rdata;
        bit done;
        reg_access(1'b1, 16'hC222, cone, 1'b0, rdata, done);
        if (!done) error("the write pending at rst_n was not acknowledged");
        pending_ack = last_ack_time;
        pending_done = 1'b1;
      end
    join_none
    @(posedge reg_clk);
    reg_phase();
    core_reset_pulse();
    while (!pending_done) @(posedge reg_clk);
    if (pending_ack < core_rise_time) error("the write pending at rst_n was acknowledged before rst_n rose");
    if (!events_remain(3)) error("fewer than three events after the core reset");

    for (int s = 0; s < 8; s++) reg_check(16'h0008 + 16'(s), 32'h7FFF, 1'b0);
    reg_check(16'h8000 | 16'(5 << 11) | 16'h221, 32'h0, 1'b0);
    reg_check(cone_address, cone, 1'b0);
    restore_after_core_reset();
    wait_done();
  endtask

  // Both resets together and overlapping in both orders, each from a random point of an event
  task automatic test_both_resets();
    int order [0:2];
    int swap;
    int pick;
    int episode_event;
    real gap;

    order[0] = 0;
    order[1] = 1;
    order[2] = 2;
    for (int i = 2; i > 0; i--) begin
      pick = random_below(i + 1);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    tag_mode = TAG_RANDOM;
    tag_percent = 80;
    pace_cycles = 506;
    start_traffic();
    episode_event = 3;
    for (int episode = 0; episode < 3; episode++) begin
      bit read_done;
      episode_event += 1 + random_below(2);
      wait_event(0, episode_event);
      wait_cycles(random_below(pace_cycles));

      // An identity read in flight
      read_done = 1'b0;
      fork
        begin
          logic [31:0] rdata;
          bit done;
          reg_access(1'b0, 16'h0000, 32'h0, 1'b0, rdata, done);
          if (done && rdata !== 32'h444A_5401) error($sformatf("ID reads %h", rdata));
          read_done = 1'b1;
        end
      join_none
      @(posedge reg_clk);
      reg_phase();
      gap = 5.0 + random_below(30);
      case (order[episode])
        0: begin
          $display("both resets together at %.3f ns", $realtime);
          fork
            core_reset_pulse();
            reg_reset_pulse();
          join
        end
        1: begin
          $display("rst_n, then reg_rst_n %.0f ns later, at %.3f ns", gap, $realtime);
          fork
            core_reset_pulse();
            begin
              #(gap);
              reg_reset_pulse();
            end
          join
        end
        default: begin
          $display("reg_rst_n, then rst_n %.0f ns later, at %.3f ns", gap, $realtime);
          fork
            reg_reset_pulse();
            begin
              #(gap);
              core_reset_pulse();
            end
          join
        end
      endcase
      while (!read_done) @(posedge reg_clk);
      if (!events_remain(3)) error("fewer than three events after a core reset");
      restore_after_core_reset();
      episode_event = start_event + 2;
    end
    wait_done();
  endtask

  // A track, a jet and a register request wait at the ports as each reset ends
  task automatic test_first_cycle();
    tag_mode = TAG_HIGH;
    load_config(1'b0, 1'b1);
    check_readback();
    reg_check(16'h0001, 32'h0, 1'b0);
    set_reg_period(reg_period_ns);
    release_streams();

    wait_event(2, 3 + random_below(2));
    #(period_ns * (0.2 + random_below(60) / 100.0));
    core_reset_pulse();
    fork
      begin
        @(posedge clk);
        if (offer != 3'b111) error($sformatf("valid %b in the first cycle after rst_n", offer));
      end
    join_none
    reg_check(16'h0000, 32'h444A_5401, 1'b1);
    if (!events_remain(3)) error("fewer than three events after the core reset");
    reg_check(16'h0001, 32'h0, 1'b0);
    load_config(1'b1, 1'b0);

    // The held streams go on in the first cycle after reg_rst_n rises
    @(posedge reg_clk);
    reg_phase();
    reg_fall();
    #(RESET_NS - 4.0 * period_ns);
    release_streams();
    #(4.0 * period_ns);
    reg_rst_n = 1'b1;
    fork
      begin
        @(posedge clk);
        if (offer != 3'b111) error($sformatf("valid %b in the first cycle after reg_rst_n", offer));
      end
    join_none
    reg_check(16'h0008, configured(16'h0008, 32'h7FFF, 32'hFFFF), 1'b1);
    wait_done();
  endtask

  // NETWORK STARTS AGAINST WEIGHT WRITES
  logic [31:0] race_low;
  logic [31:0] race_high;

  function automatic bit event_pending(input int event_number);
    for (int k = 0; k < expect_count; k++)
      if (expect_event[k] == event_number && expect_required[k] && !expect_seen[k]) return 1'b1;
    return 1'b0;
  endfunction

  task automatic race_write();
    race_high = next_random();
    reg_write(RACE_ROW | 16'h1, race_high);
  endtask

  task automatic hold_streams(input int event_number);
    hold_at[0] = event_end[0][event_number] + 1;
    hold_at[1] = event_end[1][event_number] + 1;
    hold_at[2] = event_end[2][event_number] + 1;
  endtask

  // A weight access served while a jet waits lets that jet start next, and must not hold back
  // the access after it. The jets of each event are released at a different offset from a
  // broadcast weight write, so that in some engines the write is served in the cycles before a
  // network start. Once every network is idle, a second write is timed against the access limit.
  task automatic race_trials();
    int offset;
    race_low = next_random();
    reg_write(RACE_ROW, race_low);
    pace_start = cycle;
    traffic_on = 1'b1;

    // The first event after the reset realigns the streams
    hold_streams(start_event);
    while (event_pending(start_event)) wait_cycles(8);

    for (int n = start_event + 1; n < event_total; n++) begin
      hold_streams(n);
      hold_at[2] = event_start[2][n];
      while (eoe_taken[0] < n || eoe_taken[1] < n) @(posedge clk);
      wait_cycles(16);
      offset = (n * 5) % 16;
      @(posedge reg_clk);
      fork
        begin
          wait_cycles(offset);
          hold_at[2] = event_end[2][n] + 1;
        end
        begin
          @(posedge reg_clk);
          race_write();
        end
      join
      while (event_pending(n)) wait_cycles(8);
      wait_cycles(8);
      race_write();
    end
    release_streams();
  endtask

  task automatic race_readback();
    for (int e = 0; e < 8; e++) begin
      reg_check(16'h8000 | 16'(e << 11) | {6'h0, RACE_ROW[9:0]}, race_low, 1'b0);
      reg_check(16'h8000 | 16'(e << 11) | {6'h0, RACE_ROW[9:0]} | 16'h1, race_high, 1'b0);
    end
  endtask

  // A high-half weight write pending when rst_n falls can be performed both before and after
  // the reset, and must write the same row each time.
  task automatic test_weight_hold();
    logic [15:0] write_address;
    logic [15:0] read_address;
    logic [31:0] low;
    logic [31:0] high;
    int engine;
    int delay;
    int after_reset;
    bit pending_done;
    bit pending_acked;
    real pending_ack;

    tag_mode = TAG_HIGH;
    after_reset = 0;
    for (int episode = 0; episode < 10; episode++) begin
      delay = episode % 5;
      engine = episode == 0 ? 2 : random_below(8);
      write_address = 16'h8000 | 16'(engine << 11) | 16'((80 + episode) << 1);
      read_address = write_address;

      // Later episodes write every engine and read one of them
      if (episode >= 5) begin
        write_address[14] = 1'b1;
        read_address[13:11] = 3'(random_below(8));
      end
      low = next_random();
      high = next_random();
      reg_write(write_address, low);

      pending_done = 1'b0;
      fork
        begin
          logic [31:0] rdata;
          bit done;
          reg_access(1'b1, write_address | 16'h1, high, 1'b0, rdata, done);
          pending_acked = done;
          pending_ack = last_ack_time;
          pending_done = 1'b1;
        end
      join_none
      wait (reg_req === 1'b1);
      repeat (delay) @(posedge reg_clk);
      reg_phase();
      $display("rst_n falls %0d reg_clk edges after the high-half write to %h", delay, write_address | 16'h1);
      core_reset_pulse();
      while (!pending_done) @(posedge reg_clk);
      if (!pending_acked)
        error($sformatf("the write to %h pending at rst_n was not acknowledged", write_address | 16'h1));
      if (pending_ack > core_rise_time) after_reset++;

      reg_check(read_address, low, 1'b0);
      reg_check(read_address | 16'h1, high, 1'b0);
    end
    $display("%0d of 10 pending high-half writes acknowledged after rst_n rose", after_reset);
    if (after_reset < 5) error("too few high-half writes were acknowledged after the reset");

    restore_after_core_reset();
    race_trials();
    wait_done();
    race_readback();
  endtask

  // Pass 1 runs at the reset value of CONE_R2 and pass 2 after writes above its limit
  task automatic test_cone_border();
    int second;
    int engine;
    bit pending;
    logic [15:0] address;

    tag_mode = TAG_HIGH;
    second = 1 + case_events;
    traffic_on = 1'b1;
    for (int s = 0; s < 3; s++) hold_at[s] = event_start[s][second];
    pending = 1'b1;
    while (pending) begin
      wait_cycles(32);
      pending = 1'b0;
      for (int k = 0; k < int'(sizes[4]); k++)
        if (!expect_seen[k]) pending = 1'b1;
    end

    // Writes around the limit
    for (int e = 0; e < 8; e++) reg_check(16'h8000 | 16'(e << 11) | 16'h222, CONE_R2_MAX, 1'b0);
    engine = random_below(8);
    address = 16'h8000 | 16'(engine << 11) | 16'h222;
    reg_write(address, 32'd16383);
    reg_check(address, 32'd16383, 1'b0);
    reg_write(address, 32'd16385);
    reg_check(address, CONE_R2_MAX, 1'b0);
    reg_write(address, 32'd65536);
    reg_check(address, CONE_R2_MAX, 1'b0);
    reg_write(address, 32'd100);
    reg_check(address, 32'd100, 1'b0);
    reg_write(address, 32'hFFFF_FFFF);
    reg_check(address, CONE_R2_MAX, 1'b0);
    reg_write(16'hC222, 32'd65536);
    reg_write(16'hC222, 32'h001F_FFFF);
    for (int e = 0; e < 8; e++) reg_check(16'h8000 | 16'(e << 11) | 16'h222, CONE_R2_MAX, 1'b0);

    release_streams();
    wait_done();
  endtask

  task automatic test_ties();
    tag_mode = TAG_HIGH;
    stall_percent[0][1] = 60;
    stall_percent[1][0] = 60;
    start_traffic();
    wait_done();
  endtask

  task automatic test_marker_first();
    int early;
    int empty;
    tag_mode = TAG_HIGH;
    marker_first = 1'b1;
    start_traffic();
    wait_done();
    early = 0;
    empty = 0;
    for (int n = 2; n < event_total; n++)
      if (event_jets[n] == 0) begin
        empty++;
        if (eoe_cycle[2][n] < eoe_cycle[0][n] && eoe_cycle[2][n] < eoe_cycle[1][n]) early++;
      end
    $display("jet end word ahead of the tracks' end words in %0d of %0d events without jets", early, empty);
    if (empty == 0 || early != empty) error("an event without jets had its jet end word after its tracks");
  endtask

  // MAIN
  initial begin : main
    bit first_cycle;
    for (int p = 0; p < 2; p++)
      for (int s = 0; s < 3; s++) stall_percent[p][s] = 0;
    for (int s = 0; s < 3; s++) offer_word[s] = 96'h0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (test_name == "workload") load_period_ns = reg_period_ns;
    void'($value$plusargs("reg_period_ns=%f", load_period_ns));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    case_dir = {"tests/cases/", case_name};
    reg_half_ns = load_period_ns / 2.0;
    run_clocks();
    fork
      begin
        #(watchdog_ns);
        fatal($sformatf("watchdog: the run is not done after %.0f ns", watchdog_ns));
      end
    join_none

    load_case();
    build_streams();
    $display("tagger bench: test %s, case %s, seed %0d, clk %.3f ns, %0d events, %0d tagged jets",
             test_name, case_name, seed, period_ns, event_total - 1, expect_count);

    first_cycle = test_name == "first_cycle";
    power_up(first_cycle);
    if (first_cycle) begin
      test_first_cycle();
    end else begin
      load_config(1'b0, 1'b1);
      check_readback();
      reg_check(16'h0001, 32'h0, 1'b0);
      set_reg_period(reg_period_ns);
      case (test_name)
        "workload":     test_workload();
        "basic":        test_basic();
        "jet_lag":      test_jet_lag();
        "backpressure": test_backpressure();
        "reg_reset":    test_reg_reset();
        "core_reset":   test_core_reset();
        "both_resets":  test_both_resets();
        "weights":      test_basic();
        "weight_hold":  test_weight_hold();
        "cone_border":  test_cone_border();
        "ties":         test_ties();
        "marker_first": test_marker_first();
        default:        fatal($sformatf("unknown test %s", test_name));
      endcase
    end
    final_registers();
    if (missing_count() != 0) error($sformatf("%0d expected words never arrived", missing_count()));
    finish_run();
  end

endmodule
