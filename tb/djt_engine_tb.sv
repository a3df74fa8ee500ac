`timescale 1ns/1ps

module djt_engine_tb;

  // LIMITS
  localparam int BEAT_DEPTH   = 8192;
  localparam int JET_DEPTH    = 1024;
  localparam int SCORE_DEPTH  = 1024;
  localparam int CONFIG_DEPTH = 1024;
  localparam int READ_DEPTH   = 256;
  localparam int EVENT_DEPTH  = 256;
  localparam int NEVER        = 32'h7fff_ffff;

  localparam real SKEW_NS      = 0.05;   // bench inputs change this long after a clock edge
  localparam int  RESET_CYCLES = 8;
  localparam int  JET_CREDITS  = 8;
  localparam int  RESULT_CREDITS = 2;
  localparam int  PAGE_TRACKS  = 64;
  localparam int  JET_LIMIT    = 253;
  localparam int  NETWORK_CYCLES = 168;  // network run with 8 lanes
  localparam int  STEADY_LEAD  = 260;    // a jet counts as queued when it was ready this long before
  localparam int  CREDIT_HOLD  = 700;    // longer than four network runs, so the result queue fills
  localparam int  CFG_TIMEOUT  = 2000;
  localparam int  ACCESS_LIMIT = 300;    // cycles from cfg_valid to cfg_ack
  localparam logic [31:0] CONE_R2_MAX = 32'd16384;   // reset value and upper limit of CONE_R2
  localparam int  ERROR_LIMIT  = 20;
  localparam int  STALE_GROUPS = 6;
  localparam int  STALE_IDLE   = 10;     // cycles without a beat on a stream after its stale beats

  // PORTS
  logic        clk   = 1'b0;
  logic        rst_n = 1'b0;
  logic [2:0]  sector_id = 3'd0;
  logic [1:0]  bc_valid = 2'b00;
  logic [71:0] bc_data [0:1];
  wire  [1:0]  page_release;
  logic        jet_valid = 1'b0;
  logic [63:0] jet_data  = 64'h0;
  wire         jet_credit;
  wire         score_valid;
  wire  [62:0] score_data;
  logic        score_credit = 1'b0;
  logic        cfg_valid = 1'b0;
  logic        cfg_we    = 1'b0;
  logic [9:0]  cfg_addr  = 10'h0;
  logic [31:0] cfg_wdata = 32'h0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = 4'h0;
  wire  [3:0]  scan_out;

  djt_engine dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .sector_id    (sector_id),
    .bc0_valid    (bc_valid[0]),
    .bc0_data     (bc_data[0]),
    .bc1_valid    (bc_valid[1]),
    .bc1_data     (bc_data[1]),
    .page_release (page_release),
    .jet_valid    (jet_valid),
    .jet_data     (jet_data),
    .jet_credit   (jet_credit),
    .score_valid  (score_valid),
    .score_data   (score_data),
    .score_credit (score_credit),
    .cfg_valid    (cfg_valid),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RUN SETTINGS
  string test_name = "basic";
  string case_name = "mixed";
  string case_dir  = "";
  int    seed      = 1;
  real   period_ns = 0.889;
  real   watchdog_ns = 60000.0;

  int    errors   = 0;
  bit    finished = 1'b0;
  bit    judging  = 1'b0;
  int    cycle    = 0;
  int    last_progress = 0;
  int unsigned random_state = 32'h1234_5678;

  // CASE FILES
  logic [31:0] sizes [0:7];
  logic [47:0] config_entry [0:CONFIG_DEPTH-1];
  logic [47:0] readback_entry [0:READ_DEPTH-1];
  logic [71:0] beat_file0 [0:BEAT_DEPTH-1];
  logic [71:0] beat_file1 [0:BEAT_DEPTH-1];
  logic [63:0] jet_word [0:JET_DEPTH-1];
  logic [63:0] score_file [0:SCORE_DEPTH-1];

  int config_count;
  int readback_count;
  int first_tag;
  int sector;
  int beat_length [0:1];
  int jet_length;
  int score_length;

  logic [71:0] beat_word  [0:1][0:BEAT_DEPTH-1];
  int          beat_event [0:1][0:BEAT_DEPTH-1];      // 1 is the case's first event
  int          event_start [0:1][0:EVENT_DEPTH-1];
  int          eoe_cycle  [0:1][0:EVENT_DEPTH-1];
  int          jet_event  [0:JET_DEPTH-1];
  int          jet_cycle  [0:JET_DEPTH-1];
  int          score_jet  [0:SCORE_DEPTH-1];
  int          score_event [0:SCORE_DEPTH-1];
  int          score_cycle [0:SCORE_DEPTH-1];
  int          event_total;

  // TRAFFIC STATE
  bit traffic_on = 1'b0;
  int beat_ptr [0:1];
  int jet_ptr;
  int page_busy  [0:1];                                 // event in each page, 0 when free
  logic [1:0] release_last = 2'b00;
  bit release_known = 1'b0;
  int jet_credits = 0;
  int credit_pulses = 0;
  int beat_stall = 0;                                   // percent of cycles without a beat
  int jet_stall  = 0;
  int credit_delay_max = 6;
  int credit_hold_percent = 0;                          // results whose credit is withheld for long
  int credit_due [0:SCORE_DEPTH-1];
  int credit_count = 0;
  int credit_next  = 0;
  int outstanding  = 0;
  int slot_count   = -1;
  bit credit_block = 1'b0;                              // result credits held back
  int jet_hold_event = NEVER;                           // jets and markers of this event and later wait
  bit late_on = 1'b0;                                   // late beats replace the case's beats
  logic [71:0] late_beat [0:1][0:PAGE_TRACKS];
  int late_count [0:1];
  int late_ptr [0:1];
  int late_drops = 0;
  int stale_total = 0;
  int stale_index = 0;                                  // group being sent
  int stale_event  [0:STALE_GROUPS-1];
  int stale_stream [0:STALE_GROUPS-1];
  int stale_offset [0:STALE_GROUPS-1];                  // beats of the event sent before the stale beats
  int stale_count  [0:STALE_GROUPS-1];
  logic [71:0] stale_beat [0:STALE_GROUPS-1][0:1];
  int stale_expect [0:STALE_GROUPS-1];                  // taken tracks on the other stream while the stream idles
  int stale_seen   [0:STALE_GROUPS-1];
  bit stale_aligned = 1'b0;                             // both streams have reached the group's event
  int stale_ptr  = 0;
  int stale_idle = 0;
  int stale_drops = 0;

  // SCOREBOARD
  int score_ptr   = 0;                                  // next expected word
  int score_first = 0;                                  // first word that must arrive
  int score_after_reset = 0;
  int start_event = 1;
  int reset_old_ptr = 0;
  bit cfg_busy = 1'b0;
  bit cfg_waiting = 1'b0;                               // cfg_valid taken, cfg_ack not yet seen
  int watch_from = NEVER;                               // result intervals are watched from this cycle
  int watch_worst = 0;
  int last_score = 0;

  // WEIGHT ACCESS STATE
  logic [31:0] spare_low;
  logic [31:0] spare_high [0:15];
  bit          spare_written [0:15];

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
    $display("engine bench: test %s, case %s: %0d of %0d scores checked, %0d errors",
             test_name, case_name, score_ptr - score_first, score_length - score_first, errors);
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

  function automatic bit engine_takes(input logic [71:0] beat);
    int track_sector;
    track_sector = int'(beat[68:66]);
    if (track_sector == sector) return 1'b1;
    if (beat[65] && ((track_sector + 1) % 8) == sector) return 1'b1;
    if (beat[64] && ((track_sector + 7) % 8) == sector) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int event_of_tag(input logic [7:0] tag);
    return int'(8'(tag - 8'(first_tag))) + 1;
  endfunction

  function automatic logic [31:0] configured(input logic [9:0] address, input logic [31:0] reset_value,
                                             input logic [31:0] mask);
    logic [31:0] value;
    value = reset_value;
    for (int c = 0; c < config_count; c++)
      if (config_entry[c][41:32] == address) value = config_entry[c][31:0] & mask;
    return value;
  endfunction

  function automatic logic [31:0] cone_limit(input logic [31:0] data);
    return data[20:0] > CONE_R2_MAX[20:0] ? CONE_R2_MAX : {11'h0, data[20:0]};
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // CASE LOADING
  task automatic load_case();
    int key_jet [0:32767];
    int event_number;
    logic [63:0] word;

    for (int i = 0; i < 8; i++) sizes[i] = 32'h0;
    $readmemh({case_dir, "/esizes.hex"}, sizes);
    config_count   = int'(sizes[0]);
    beat_length[0] = int'(sizes[1]);
    beat_length[1] = int'(sizes[2]);
    jet_length     = int'(sizes[3]);
    score_length   = int'(sizes[4]);
    sector         = int'(sizes[5]);
    first_tag      = int'(sizes[6]);
    readback_count = int'(sizes[7]);
    if (beat_length[0] == 0 || jet_length == 0 || score_length == 0)
      fatal($sformatf("case %s: engine/esizes.hex is missing or empty", case_name));
    if (config_count > CONFIG_DEPTH || readback_count > READ_DEPTH || beat_length[0] > BEAT_DEPTH ||
        beat_length[1] > BEAT_DEPTH || jet_length > JET_DEPTH || score_length > SCORE_DEPTH || sector > 7)
      fatal($sformatf("case %s is larger than the bench's arrays", case_name));
    $readmemh({case_dir, "/ecfg.hex"}, config_entry);
    $readmemh({case_dir, "/ereadback.hex"}, readback_entry);
    $readmemh({case_dir, "/bc0.hex"}, beat_file0);
    $readmemh({case_dir, "/bc1.hex"}, beat_file1);
    $readmemh({case_dir, "/ejet.hex"}, jet_word);
    $readmemh({case_dir, "/escore.hex"}, score_file);

    // Events of the broadcast beats
    for (int n = 0; n < EVENT_DEPTH; n++)
      for (int s = 0; s < 2; s++) begin
        event_start[s][n] = NEVER;
        eoe_cycle[s][n] = NEVER;
      end
    event_total = 0;
    for (int s = 0; s < 2; s++) begin
      event_number = 1;
      for (int i = 0; i < beat_length[s]; i++) begin
        beat_word[s][i] = s == 0 ? beat_file0[i] : beat_file1[i];
        if (event_number >= EVENT_DEPTH) fatal($sformatf("case %s: too many events", case_name));
        beat_event[s][i] = event_number;
        if (event_start[s][event_number] == NEVER) event_start[s][event_number] = i;
        if (beat_word[s][i][70:69] != 2'(first_tag + event_number - 1))
          fatal($sformatf("case %s: beat %0d of stream %0d has event bits %0d", case_name, i, s,
                          beat_word[s][i][70:69]));
        if (beat_word[s][i][71]) begin
          if (event_of_tag(beat_word[s][i][7:0]) != event_number)
            fatal($sformatf("case %s: end beat %0d of stream %0d carries tag %0d", case_name, i, s,
                            beat_word[s][i][7:0]));
          event_number++;
        end
      end
      if (event_number - 1 > event_total) event_total = event_number - 1;
    end

    // Jets and the scores that they give
    for (int i = 0; i < 32768; i++) key_jet[i] = -1;
    for (int i = 0; i < jet_length; i++) begin
      jet_event[i] = event_of_tag(jet_word[i][62:55]);
      jet_cycle[i] = NEVER;
      if (i > 0 && jet_event[i] < jet_event[i - 1])
        fatal($sformatf("case %s: jet %0d is out of event order", case_name, i));
      if (!jet_word[i][63]) begin
        if (int'(jet_word[i][47:45]) != sector)
          fatal($sformatf("case %s: jet %0d belongs to sector %0d", case_name, i, jet_word[i][47:45]));
        key_jet[int'(jet_word[i][62:48])] = i;
      end
    end
    for (int k = 0; k < score_length; k++) begin
      word = score_file[k];
      score_jet[k] = key_jet[int'(word[62:48])];
      score_event[k] = event_of_tag(word[62:55]);
      score_cycle[k] = NEVER;
      if (score_jet[k] < 0) fatal($sformatf("case %s: score %h has no jet", case_name, word));
      if (k > 0 && score_jet[k] < score_jet[k - 1])
        fatal($sformatf("case %s: scores are not in jet order", case_name));
    end
  endtask

  // BROADCAST, JET AND CREDIT DRIVERS
  // The gate admits the first beat of an event only into a free page, as the top's ingress does.
  // Each stream waits at the first beat of an event with stale beats until the other one is there.
  function automatic bit beat_ready(input int stream);
    int i;
    int page;
    i = beat_ptr[stream];
    if (!traffic_on || i >= beat_length[stream]) return 1'b0;
    page = int'(beat_word[stream][i][69]);
    if (page_busy[page] != 0 && page_busy[page] != beat_event[stream][i]) return 1'b0;
    if (stale_index < stale_total && !stale_aligned && beat_event[stream][i] >= stale_event[stale_index]) return 1'b0;
    if (beat_stall > 0 && random_below(100) < beat_stall) return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk) begin : drivers
    logic [1:0] toggled;
    int i;
    bit stale_send;
    bit stale_hold;

    // Page releases
    if (rst_n && release_known) begin
      toggled = page_release ^ release_last;
      for (int p = 0; p < 2; p++)
        if (toggled[p]) begin
          if (page_busy[p] == 0) error($sformatf("page %0d released while it holds no event", p));
          page_busy[p] = 0;
          last_progress = cycle;
        end
    end
    release_last = page_release;

    // Stale beats and the idle cycles after them
    stale_send = 1'b0;
    stale_hold = 1'b0;
    if (traffic_on && stale_index < stale_total) begin
      if (beat_ptr[0] == event_start[0][stale_event[stale_index]] && beat_ptr[1] == event_start[1][stale_event[stale_index]])
        stale_aligned = 1'b1;
      if (stale_aligned && stale_ptr < stale_count[stale_index])
        stale_send = beat_ptr[stale_stream[stale_index]]
                     == event_start[stale_stream[stale_index]][stale_event[stale_index]] + stale_offset[stale_index];
      else if (stale_aligned)
        stale_hold = 1'b1;
    end

    // Broadcast beats
    for (int s = 0; s < 2; s++) begin
      if (late_on) begin
        if (late_ptr[s] < late_count[s]) begin
          bc_valid[s] <= 1'b1;
          bc_data[s] <= late_beat[s][late_ptr[s]];
          late_ptr[s]++;
        end else begin
          bc_valid[s] <= 1'b0;
          bc_data[s] <= 72'h0;
        end
      end else if (stale_send && s == stale_stream[stale_index]) begin
        bc_valid[s] <= 1'b1;
        bc_data[s] <= stale_beat[stale_index][stale_ptr];
      end else if (stale_hold && s == stale_stream[stale_index]) begin
        bc_valid[s] <= 1'b0;
        bc_data[s] <= 72'h0;
      end else if (beat_ready(s)) begin
        i = beat_ptr[s];
        if (stale_hold && beat_event[s][i] == stale_event[stale_index] && !beat_word[s][i][71] &&
            engine_takes(beat_word[s][i]))
          stale_seen[stale_index]++;
        page_busy[int'(beat_word[s][i][69])] = beat_event[s][i];
        if (beat_word[s][i][71]) eoe_cycle[s][beat_event[s][i]] = cycle;
        bc_valid[s] <= 1'b1;
        bc_data[s] <= beat_word[s][i];
        beat_ptr[s] = i + 1;
        last_progress = cycle;
      end else begin
        bc_valid[s] <= 1'b0;
        bc_data[s] <= 72'h0;
      end
    end

    // Stale group progress
    if (stale_send) stale_ptr++;
    if (stale_hold) begin
      stale_idle++;
      if (stale_idle == STALE_IDLE) begin
        stale_index++;
        stale_aligned = 1'b0;
        stale_ptr = 0;
        stale_idle = 0;
      end
    end

    // Jets and markers against credits
    if (rst_n && jet_credit) begin
      jet_credits++;
      credit_pulses++;
      if (jet_credits > JET_CREDITS) error("more than 8 jet credits");
    end
    if (traffic_on && jet_ptr < jet_length && jet_credits > 0 && jet_event[jet_ptr] < jet_hold_event &&
        !(jet_stall > 0 && random_below(100) < jet_stall)) begin
      jet_valid <= 1'b1;
      jet_data <= jet_word[jet_ptr];
      jet_cycle[jet_ptr] = cycle;
      jet_ptr++;
      jet_credits--;
      last_progress = cycle;
    end else begin
      jet_valid <= 1'b0;
      jet_data <= 64'h0;
    end

    // Result credits, one pulse a cycle
    if (!credit_block && credit_next < credit_count && credit_due[credit_next] <= cycle) begin
      score_credit <= 1'b1;
      credit_next++;
      outstanding--;
    end else begin
      score_credit <= 1'b0;
    end
  end

  // SCOREBOARD AND PORT CHECKS
  task automatic take_score(input logic [62:0] word);
    int k;
    last_progress = cycle;
    last_score = cycle;
    if (outstanding >= RESULT_CREDITS) error("score_valid without a result credit");
    outstanding++;
    credit_due[credit_count] = cycle + 1 + random_below(credit_delay_max);
    if (credit_hold_percent > 0 && random_below(100) < credit_hold_percent)
      credit_due[credit_count] += CREDIT_HOLD + random_below(CREDIT_HOLD);
    credit_count++;

    // Results of jets sent before a reset may still appear, in their old order
    if (event_of_tag(word[62:55]) >= start_event && score_ptr < score_length) begin
      k = score_ptr;
      score_ptr++;
    end else if (event_of_tag(word[62:55]) < start_event && reset_old_ptr < score_length &&
                 score_event[reset_old_ptr] < start_event) begin
      k = reset_old_ptr;
      reset_old_ptr++;
    end else begin
      error($sformatf("unexpected score %h", word));
      return;
    end
    score_cycle[k] = cycle;
    if ({1'b0, word} !== score_file[k])
      error($sformatf("score %0d (event %0d, index %0d): got %h, expected %h", k, word[62:55], word[54:48],
                      {1'b0, word}, score_file[k]));
  endtask

  // Slot 0 is the cycle after the first edge that samples rst_n high.
  always @(posedge clk) begin : monitor
    cycle++;
    if (judging && score_valid) begin
      if (slot_count >= 0 && slot_count % 8 != sector)
        error($sformatf("score_valid in slot %0d, not %0d", slot_count % 8, sector));
      take_score(score_data);
    end
    if (!rst_n) slot_count = -1;
    else slot_count++;
    if (judging) begin
      if (!cfg_ack && cfg_rdata != 32'h0) error($sformatf("cfg_rdata %h without cfg_ack", cfg_rdata));
      if (cfg_ack && !cfg_busy) error("cfg_ack without an access");
      if (cfg_ack && !cfg_waiting) error("a second cfg_ack for one access");
      if (cycle - last_progress > 30000) fatal("no progress for 30000 cycles");
    end
    if (cfg_ack || !rst_n) cfg_waiting = 1'b0;
    if (cfg_valid) cfg_waiting = 1'b1;
  end

  // CONFIGURATION PORT
  // Called just after an edge, the access leaves gap idle cycles before its cfg_valid.
  task automatic cfg_access(input logic write, input logic [9:0] address, input logic [31:0] data, input int gap,
                            output logic [31:0] rdata, output int waited);
    repeat (gap) @(posedge clk);
    #(SKEW_NS);
    cfg_busy = 1'b1;
    cfg_valid = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = write ? data : 32'h0;
    @(posedge clk);
    #(SKEW_NS);
    cfg_valid = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 10'h0;
    cfg_wdata = 32'h0;
    waited = 0;
    forever begin
      @(posedge clk);
      if (cfg_ack) break;
      waited++;
      if (waited > CFG_TIMEOUT) fatal($sformatf("no cfg_ack for the access to %h", address));
    end
    rdata = cfg_rdata;
    last_progress = cycle;
    #(SKEW_NS);
    cfg_busy = 1'b0;
  endtask

  task automatic cfg_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    int waited;
    cfg_access(1'b1, address, data, 1, rdata, waited);
  endtask

  task automatic cfg_check(input logic [9:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    int waited;
    cfg_access(1'b0, address, 32'h0, 1, rdata, waited);
    if (rdata !== expected) error($sformatf("register %h reads %h, expected %h", address, rdata, expected));
  endtask

  // An access with its gap after the last acknowledge, held to the acknowledge limit
  task automatic timed_access(input logic write, input logic [9:0] address, input logic [31:0] data, input int gap,
                              input logic [31:0] expected);
    logic [31:0] rdata;
    int waited;
    cfg_access(write, address, data, gap, rdata, waited);
    if (waited + 1 > ACCESS_LIMIT)
      error($sformatf("access to %h acknowledged after %0d cycles, limit %0d", address, waited + 1, ACCESS_LIMIT));
    if (!write && rdata !== expected) error($sformatf("register %h reads %h, expected %h", address, rdata, expected));
  endtask

  task automatic load_config(input bit settings_only);
    for (int c = 0; c < config_count; c++)
      if (!settings_only || config_entry[c][41:32] >= 10'h200)
        cfg_write(config_entry[c][41:32], config_entry[c][31:0]);
  endtask

  task automatic check_readback();
    for (int r = 0; r < readback_count; r++) cfg_check(readback_entry[r][41:32], readback_entry[r][31:0]);
  endtask

  // RESET
  task automatic engine_reset(input int cycles);
    @(posedge clk);
    #(SKEW_NS);
    rst_n = 1'b0;
    release_known = 1'b0;
    wait_cycles(cycles);
    #(SKEW_NS);
    page_busy[0] = 0;
    page_busy[1] = 0;
    jet_credits = 0;
    credit_pulses = 0;
    credit_count = 0;
    credit_next = 0;
    outstanding = 0;
    rst_n = 1'b1;
    @(posedge clk);
    release_known = 1'b1;
  endtask

  task automatic wait_credits();
    wait_cycles(64);
    if (credit_pulses != JET_CREDITS)
      error($sformatf("%0d jet credits after reset, not %0d", credit_pulses, JET_CREDITS));
  endtask

  // COMPLETION
  task automatic wait_done();
    while (score_ptr < score_length) @(posedge clk);
    wait_cycles(600);
    if (beat_ptr[0] != beat_length[0] || beat_ptr[1] != beat_length[1] || jet_ptr != jet_length)
      error("traffic was not all sent");
    if (page_busy[0] != 0 || page_busy[1] != 0) error("a page was never released");
    if (jet_credits != JET_CREDITS) error($sformatf("%0d jet credits back at the end, not %0d", jet_credits, JET_CREDITS));
    if (outstanding != 0) error("result credits still outstanding at the end");
  endtask

  task automatic final_registers();
    int drops;
    int count [0:1];
    drops = 0;
    for (int s = 0; s < 2; s++) begin
      count[s] = 0;
      for (int i = 0; i < beat_length[s]; i++)
        if (beat_event[s][i] >= start_event) begin
          if (beat_word[s][i][71]) begin
            if (count[s] > PAGE_TRACKS) drops += count[s] - PAGE_TRACKS;
            count[s] = 0;
          end else if (engine_takes(beat_word[s][i])) begin
            count[s]++;
          end
        end
    end
    drops += late_drops;
    drops += stale_drops;
    $display("expected counters: TRACK_DROPS %0d, JETS_SCORED %0d", drops, score_length - score_first);
    cfg_check(10'h230, 32'(drops > 16'hFFFF ? 16'hFFFF : drops));
    cfg_check(10'h231, 32'h0);
    cfg_check(10'h232, 32'((score_length - score_first) & 16'hFFFF));
  endtask

  task automatic report_interval();
    int lead;
    int counted;
    int worst;
    counted = 0;
    worst = 0;
    for (int k = 0; k + 1 < score_length; k++) begin
      lead = score_cycle[k] - STEADY_LEAD;
      if (jet_cycle[score_jet[k + 1]] <= lead && eoe_cycle[0][score_event[k + 1]] <= lead &&
          eoe_cycle[1][score_event[k + 1]] <= lead) begin
        counted++;
        if (score_cycle[k + 1] - score_cycle[k] > worst) worst = score_cycle[k + 1] - score_cycle[k];
      end
    end
    $display("%0d results, %0d intervals with a full queue", score_length, counted);
    if (counted * 2 < score_length) error("too few intervals with a full queue to measure");
    $display("FIGURE jet_interval_cycles %0d", worst);
    if (worst > JET_LIMIT) error($sformatf("jet interval %0d cycles exceeds %0d", worst, JET_LIMIT));
    if (worst > NETWORK_CYCLES)
      error($sformatf("jet interval %0d cycles with a full queue, longer than the network run of %0d", worst, NETWORK_CYCLES));
  endtask

  // TESTS
  task automatic start_traffic();
    traffic_on = 1'b1;
  endtask

  // Reads of configured registers while the network runs
  task automatic busy_reads();
    logic [9:0] address;
    while (score_ptr < score_length) begin
      case (random_below(4))
        0: address = 10'h200 + 10'(random_below(16));
        1: address = 10'h221;
        2: address = 10'h222;
        default: address = 10'(random_below(77) << 1) | 10'(random_below(2)) | 10'(random_below(2) << 8);
      endcase
      if (address < 10'h200) cfg_check(address, configured(address, 32'h0, 32'hFFFF_FFFF));
      else if (address == 10'h222) cfg_check(address, cone_limit(configured(address, CONE_R2_MAX, 32'hFFFF_FFFF)));
      else if (address == 10'h221) cfg_check(address, configured(address, 32'h0, 32'hFFF));
      else cfg_check(address, configured(address, 32'h0, 32'hFFFF));
      wait_cycles(random_below(40));
    end
  endtask

  task automatic test_reset();
    int reset_event;
    int restart;

    start_traffic();
    reset_event = 5 + random_below(4);
    while (beat_ptr[0] < event_start[0][reset_event] + (event_start[0][reset_event + 1] - event_start[0][reset_event]) / 2)
      @(posedge clk);

    // Stop every driver, then find the first event that nothing has been sent of
    traffic_on = 1'b0;
    restart = 1;
    for (int s = 0; s < 2; s++)
      if (beat_ptr[s] > 0 && beat_event[s][beat_ptr[s] - 1] + 1 > restart) restart = beat_event[s][beat_ptr[s] - 1] + 1;
    if (jet_ptr > 0 && jet_event[jet_ptr - 1] + 1 > restart) restart = jet_event[jet_ptr - 1] + 1;
    if (restart + 3 > event_total) fatal("fewer than three events after the reset");
    $display("engine reset at %.3f ns in event %0d; restart at event %0d", $realtime, reset_event, restart);
    engine_reset(RESET_CYCLES);
    start_event = restart;
    score_first = 0;
    while (score_first < score_length && score_event[score_first] < restart) score_first++;
    if (score_ptr > score_first) error("scores of the restart events arrived before the reset");
    reset_old_ptr = score_ptr;
    score_ptr = score_first;
    wait_credits();

    // Registers at their reset values, weights kept
    cfg_check(10'h200, 32'h0);
    cfg_check(10'h20F, 32'h0);
    cfg_check(10'h210, 32'h0);
    cfg_check(10'h220, 32'h0);
    cfg_check(10'h221, 32'h0);
    cfg_check(10'h222, CONE_R2_MAX);
    cfg_check(10'h230, 32'h0);
    cfg_check(10'h231, 32'h0);
    cfg_check(10'h232, 32'h0);
    cfg_check(10'h101, configured(10'h101, 32'h0, 32'hFFFF_FFFF));
    load_config(1'b1);

    beat_ptr[0] = event_start[0][restart];
    beat_ptr[1] = event_start[1][restart];
    jet_ptr = 0;
    while (jet_ptr < jet_length && jet_event[jet_ptr] < restart) jet_ptr++;
    start_traffic();
    wait_done();
  endtask

  // LATE TRACKS
  // Copies of a closed page's own tracks arrive on both streams in the same cycles, while the
  // event's jets and marker are held, so that the page stays closed. Each copy is dropped and
  // counted, and the scores and trunc bits of the page's jets stay as they were. An end-of-event
  // beat for the closed page follows and is ignored.
  task automatic test_late_tracks();
    int targets [0:3];
    int found;
    int count [0:1];
    int n;
    bit scored;

    found = 0;
    for (int event_number = 1; event_number <= event_total && found < 4; event_number++) begin
      scored = 1'b0;
      for (int k = 0; k < score_length; k++) if (score_event[k] == event_number) scored = 1'b1;
      for (int s = 0; s < 2; s++) begin
        count[s] = 0;
        for (int i = event_start[s][event_number]; !beat_word[s][i][71]; i++)
          if (engine_takes(beat_word[s][i])) count[s]++;
      end
      if (scored && count[1] > 0 && count[0] < PAGE_TRACKS && count[1] < PAGE_TRACKS) begin
        targets[found] = event_number;
        found++;
      end
    end
    if (found < 4) fatal($sformatf("case %s has %0d events for late tracks, not 4", case_name, found));

    jet_hold_event = targets[0];
    start_traffic();
    for (int t = 0; t < found; t++) begin
      n = targets[t];
      while (eoe_cycle[0][n] == NEVER || eoe_cycle[1][n] == NEVER) @(posedge clk);
      wait_cycles(4);
      for (int s = 0; s < 2; s++) begin
        int i;
        late_count[s] = 0;
        late_ptr[s] = 0;
        for (i = event_start[s][n]; !beat_word[s][i][71]; i++)
          if (engine_takes(beat_word[s][i])) begin
            late_beat[s][late_count[s]] = beat_word[s][i];
            late_count[s]++;
          end
        late_drops += late_count[s];
        late_beat[s][late_count[s]] = beat_word[s][i];
        late_count[s]++;
      end
      late_on = 1'b1;
      while (late_ptr[0] < late_count[0] || late_ptr[1] < late_count[1]) @(posedge clk);
      late_on = 1'b0;
      $display("event %0d: %0d and %0d late tracks for the closed page", n, late_count[0] - 1, late_count[1] - 1);
      wait_cycles(4);
      jet_hold_event = t + 1 < found ? targets[t + 1] : NEVER;
    end
    wait_done();
  endtask

  // STALE TRACKS
  // While a page fills, one stream sends a beat of the event two later, which has the page's
  // parity but other low event bits, and then idles while the other stream goes on with the
  // page's own tracks. Each stale track is dropped and counted, and a stale end-of-event beat
  // is ignored.
  function automatic int event_length(input int s, input int n);
    int length;
    length = 0;
    while (event_start[s][n] + length < beat_length[s] && !beat_word[s][event_start[s][n] + length][71]) length++;
    return length;
  endfunction

  function automatic int taken_tracks(input int s, input int n, input int from, input int to);
    int count;
    count = 0;
    for (int k = from; k < to && k < event_length(s, n); k++)
      if (engine_takes(beat_word[s][event_start[s][n] + k])) count++;
    return count;
  endfunction

  // Offset at which the stale beats leave at least two taken tracks on the other stream while
  // the stream idles, or -1. A stale track is a copy of one already sent.
  function automatic int stale_point(input int n, input int s, input int kind);
    int first;
    int beats;
    if (event_start[0][n] == NEVER || event_start[1][n] == NEVER) return -1;
    if (taken_tracks(0, n, 0, BEAT_DEPTH) >= PAGE_TRACKS || taken_tracks(1, n, 0, BEAT_DEPTH) >= PAGE_TRACKS) return -1;
    first = 1;
    if (kind != 1) begin
      while (first <= event_length(s, n) && taken_tracks(s, n, 0, first) == 0) first++;
      if (first > event_length(s, n)) return -1;
    end
    beats = kind == 2 ? 2 : 1;
    for (int k = first; k <= event_length(s, n); k++)
      if (taken_tracks(1 - s, n, k + beats, k + beats + STALE_IDLE) >= 2) return k;
    return -1;
  endfunction

  task automatic test_stale_tracks();
    int n;
    int s;
    int kind;
    int copy;
    logic [71:0] beat;

    // Stream 1, then 0, with a track, an end-of-event beat, then both
    n = 1;
    for (int t = 0; t < STALE_GROUPS; t++) begin
      s = 1 - t % 2;
      kind = t / 2;
      while (n <= event_total && stale_point(n, s, kind) < 0) n++;
      if (n > event_total)
        fatal($sformatf("case %s has events for %0d groups of stale beats, not %0d", case_name, t, STALE_GROUPS));
      stale_event[t] = n;
      stale_stream[t] = s;
      stale_offset[t] = stale_point(n, s, kind);
      stale_count[t] = 0;
      stale_seen[t] = 0;

      if (kind != 1) begin
        copy = event_start[s][n];
        while (!engine_takes(beat_word[s][copy])) copy++;
        beat = beat_word[s][copy];
        beat[70] = ~beat[70];
        stale_beat[t][stale_count[t]] = beat;
        stale_count[t]++;
        stale_drops++;
      end

      if (kind != 0) begin
        beat = beat_word[s][event_start[s][n] + event_length(s, n)];
        beat[70] = ~beat[70];
        beat[7:0] = beat[7:0] + 8'd2;
        stale_beat[t][stale_count[t]] = beat;
        stale_count[t]++;
      end

      stale_expect[t] = taken_tracks(1 - s, n, stale_offset[t] + stale_count[t],
                                     stale_offset[t] + stale_count[t] + STALE_IDLE);

      // Both streams are still before the next group's event when this group ends
      n += 2;
    end
    stale_total = STALE_GROUPS;

    start_traffic();
    for (int t = 0; t < STALE_GROUPS; t++) begin
      while (stale_index <= t) @(posedge clk);
      $display("event %0d: %0d stale beats on stream %0d after %0d beats, %0d taken tracks on stream %0d while it idles",
               stale_event[t], stale_count[t], stale_stream[t], stale_offset[t], stale_seen[t], 1 - stale_stream[t]);
      if (stale_seen[t] != stale_expect[t])
        error($sformatf("event %0d: %0d taken tracks on stream %0d while stream %0d idles, expected %0d",
                        stale_event[t], stale_seen[t], 1 - stale_stream[t], stale_stream[t], stale_expect[t]));
    end
    wait_done();
  endtask

  // WEIGHT ACCESS LOAD
  function automatic logic [9:0] spare_address(input int index);
    return {1'b0, 1'(index % 2), 7'(112 + index), 1'b1};
  endfunction

  // While accesses run, the next jet must be scored within JET_LIMIT cycles of the last result,
  // or of the cycle at which it has been queued with its page closed for STEADY_LEAD cycles.
  always @(posedge clk) begin : result_watch
    int ready;
    int start;
    if (watch_from != NEVER && score_ptr < score_length) begin
      ready = jet_cycle[score_jet[score_ptr]];
      if (eoe_cycle[0][score_event[score_ptr]] > ready) ready = eoe_cycle[0][score_event[score_ptr]];
      if (eoe_cycle[1][score_event[score_ptr]] > ready) ready = eoe_cycle[1][score_event[score_ptr]];
      if (ready != NEVER) begin
        start = watch_from;
        if (last_score > start) start = last_score;
        if (ready + STEADY_LEAD > start) start = ready + STEADY_LEAD;
        if (cycle - start > watch_worst) watch_worst = cycle - start;
        if (cycle - start > JET_LIMIT) begin
          error($sformatf("no result for %0d cycles while weight accesses run and jet %0d is queued",
                          cycle - start, score_jet[score_ptr]));
          watch_from = NEVER;
        end
      end
    end
  end

  // Accesses with gap_low to gap_high idle cycles between them, for the given number of cycles.
  // Held result credits are released after the second access.
  task automatic access_phase(input string name, input int cycles, input int gap_low, input int gap_high,
                              input bit writes);
    logic [9:0] address;
    logic [31:0] data;
    string kind;
    int gap;
    int index;
    int stop;
    int first_score;
    int accesses;
    first_score = score_ptr;
    accesses = 0;
    stop = cycle + cycles;
    watch_from = credit_block ? NEVER : cycle;
    while (cycle < stop) begin
      gap = gap_low + random_below(gap_high - gap_low + 1);
      if (writes) begin
        index = random_below(16);
        data = next_random();
        timed_access(1'b1, spare_address(index), data, gap, 32'h0);
        spare_high[index] = data;
        spare_written[index] = 1'b1;
      end else begin
        address = {1'b0, 1'(random_below(2)), 7'(random_below(77)), 1'(random_below(2))};
        timed_access(1'b0, address, 32'h0, gap, configured(address, 32'h0, 32'hFFFF_FFFF));
      end
      accesses++;
      if (credit_block && accesses == 2) begin
        credit_block = 1'b0;
        watch_from = cycle;
      end
    end
    watch_from = NEVER;
    kind = "reads";
    if (writes) kind = "writes";
    $display("%s: %0d weight %s and %0d results in %0d cycles", name, accesses, kind, score_ptr - first_score, cycles);
  endtask

  // Result credits are held until the network stops with jets queued, so that the next
  // accesses start from an idle network in the given slot phase.
  task automatic stop_network(input int phase);
    credit_block = 1'b1;
    while (outstanding < RESULT_CREDITS) @(posedge clk);
    wait_cycles(2 * JET_LIMIT);
    while (slot_count % 8 != phase) @(posedge clk);
  endtask

  task automatic test_access_load();
    start_traffic();
    while (score_ptr == 0) @(posedge clk);
    spare_low = next_random();
    cfg_write(10'h0FE, spare_low);

    // One idle cycle between accesses, from every slot phase, then other gaps on a busy network
    for (int phase = 0; phase < 8; phase++) begin
      stop_network(phase);
      access_phase($sformatf("slot phase %0d", phase), 800, 1, 1, phase % 2 == 1);
    end
    access_phase("no idle cycle", 1200, 0, 0, 1'b0);
    access_phase("two to seven idle cycles", 1200, 2, 7, 1'b0);
    $display("longest wait for a result while accesses run: %0d cycles, limit %0d", watch_worst, JET_LIMIT);
    if (score_ptr >= score_length) error("the traffic ended before the weight accesses");
    wait_done();

    // Spare rows, each written with the one low half
    for (int index = 0; index < 16; index++)
      if (spare_written[index]) begin
        timed_access(1'b0, spare_address(index), 32'h0, 1, spare_high[index]);
        timed_access(1'b0, spare_address(index) & ~10'h1, 32'h0, 1, spare_low);
      end
  endtask

  // MAIN
  initial begin : main
    int high_ps;
    for (int s = 0; s < 2; s++) begin
      bc_data[s] = 72'h0;
      beat_ptr[s] = 0;
      page_busy[s] = 0;
    end
    jet_ptr = 0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    case_dir = {"tests/cases/", case_name, "/engine"};
    high_ps = int'($floor(period_ns * 500.0));
    fork
      forever begin
        #(period_ns - high_ps / 1000.0) clk = 1'b1;
        #(high_ps / 1000.0) clk = 1'b0;
      end
      begin
        #(watchdog_ns);
        fatal($sformatf("watchdog: the run is not done after %.0f ns", watchdog_ns));
      end
    join_none

    load_case();
    sector_id = 3'(sector);
    $display("engine bench: test %s, case %s, seed %0d, sector %0d, %0d events, %0d scores",
             test_name, case_name, seed, sector, event_total, score_length);
    if (test_name == "stalls") begin
      beat_stall = 30;
      jet_stall = 50;
      credit_delay_max = 300;
      credit_hold_percent = 25;
    end

    wait_cycles(2 * RESET_CYCLES);
    #(SKEW_NS);
    rst_n = 1'b1;
    @(posedge clk);
    release_known = 1'b1;
    judging = 1'b1;
    wait_credits();
    load_config(1'b0);
    check_readback();

    case (test_name)
      "workload": begin
        start_traffic();
        wait_done();
        report_interval();
      end
      "basic", "stalls", "weights", "ties": begin
        start_traffic();
        wait_done();
      end
      "slots": begin
        start_traffic();
        busy_reads();
        wait_done();
      end
      "reset": test_reset();
      "late_tracks": test_late_tracks();
      "stale_tracks": test_stale_tracks();
      "access_load": test_access_load();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    if (reset_old_ptr > score_first) error("old scores overlap the restart");
    final_registers();
    finish_run();
  end

endmodule
