// CSI compression engine testbench

module csic_tb;

  // Table sizes
  localparam int MAX_BEATS    = 16384;
  localparam int MAX_WORDS    = 2048;
  localparam int MAX_SEGMENTS = 512;
  localparam int MAX_ENTRIES  = 256;

  // Port rules
  localparam int  REPORT_CYCLES_MAX = 32000;
  localparam real FABRIC_PERIOD_NS  = 1.428;
  localparam int  RELEASE_EDGES     = 4;

  // A port closes at the first or second edge after its reset falls, so a
  // transfer at those edges was taken before the reset and counts as normal
  localparam int RESET_OPEN_EDGES = 2;

  // A core reset reaches the fabric side through the core's reset copy and a
  // two-flop synchronizer, so a word first shown within five fabric edges of the
  // reset may still belong to the report. Any later word of that report must be
  // the abort word.
  localparam int ABORT_WINDOW = 5;

  // A report held back by a fabric reset is sent again within this many core cycles
  localparam int RESEND_CYCLES_MAX = 2000;

  // Watchdog, in core cycles without a handshake on either stream
  localparam int IDLE_CYCLES_MAX = 60000;

  // ev_ready may stay low this long with no report outstanding and no stall
  localparam int BLOCK_CYCLES_MAX = 64;

  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_fab_n = 1'b1;
  logic        ev_valid = 1'b0;
  logic [63:0] ev_data = '0;
  logic        ev_last = 1'b0;
  logic        ev_ready;
  logic        slot_hold = 1'b0;
  logic        rpt_valid;
  logic        rpt_ready = 1'b0;
  logic [31:0] rpt_data;
  logic        rpt_last;
  logic        rpt_part;
  logic [5:0]  rpt_bits;
  logic [5:0]  rpt_tag;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  csic dut (
    .clk_core   (clk_core),
    .clk_fab    (clk_fab),
    .rst_core_n (rst_core_n),
    .rst_fab_n  (rst_fab_n),
    .ev_valid   (ev_valid),
    .ev_data    (ev_data),
    .ev_last    (ev_last),
    .ev_ready   (ev_ready),
    .slot_hold  (slot_hold),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (rpt_ready),
    .rpt_data   (rpt_data),
    .rpt_last   (rpt_last),
    .rpt_part   (rpt_part),
    .rpt_bits   (rpt_bits),
    .rpt_tag    (rpt_tag),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run settings
  string test_name;
  string hold_name;
  string case_dir;
  int    seed;
  real   core_period;
  int    errors = 0;
  int    finished = 0;

  // Vector tables of every loaded case
  logic [64:0] beat_table [MAX_BEATS];
  logic [47:0] word_table [MAX_WORDS];
  int          segment_first_beat [MAX_SEGMENTS];
  int          segment_beats [MAX_SEGMENTS];
  int          segment_first_word [MAX_SEGMENTS];
  int          segment_words [MAX_SEGMENTS];
  int          beat_total = 0;
  int          word_total = 0;
  int          segment_total = 0;

  // One case file at a time
  logic [64:0] file_beats [MAX_BEATS];
  logic [47:0] file_words [MAX_WORDS];
  logic [31:0] file_lengths [2 * MAX_SEGMENTS + 1];

  // Segments to send, in order
  int entry_segment [MAX_ENTRIES];
  int entry_total = 0;
  bit entry_done [MAX_ENTRIES];
  bit entry_abandon [MAX_ENTRIES];
  bit entry_fed [MAX_ENTRIES];
  bit entry_gated [MAX_ENTRIES];
  int entry_beats_taken [MAX_ENTRIES];
  int entry_words_seen [MAX_ENTRIES];
  int entry_plays [MAX_ENTRIES];
  int entry_start_cycle [MAX_ENTRIES];
  int entry_fed_cycle [MAX_ENTRIES];
  int entry_first_word_cycle [MAX_ENTRIES];

  // Clock and edge counters
  int core_cycle = 0;
  int fab_edge = 0;
  int core_quiet = 0;
  int fab_quiet = 0;
  int core_low_edges = 0;
  int fab_low_edges = 0;
  int idle_cycles = 0;
  int cycle_limit = 60000;

  // Traffic shaping
  bit ev_gaps = 1'b0;
  int ready_mode = 0;
  int hold_mode = 0;
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_COUNT = 3;
  localparam int HOLD_OFF = 0;
  localparam int HOLD_ON = 1;
  localparam int HOLD_RANDOM = 2;
  localparam int HOLD_DENSE = 3;
  bit dense_holds = 1'b0;

  // Figures and counters
  int max_report_cycles = 0;
  int beats_taken = 0;
  int words_checked = 0;
  int words_seen = 0;
  int reports_checked = 0;
  int aborts_seen = 0;
  int hold_cycles = 0;
  int ready_low_cycles = 0;
  int longest_ready_low = 0;
  int most_outstanding = 0;
  int core_resets = 0;
  int fab_resets = 0;

  // Report a failed check
  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("[%0t] MISMATCH: %s", $time, message);
  endfunction

  // Pick a number in a closed range
  function automatic int pick(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Load one case from the case folder
  function automatic int load_case(string name);
    string path;
    int    file;
    int    first_segment;
    int    count;
    int    beat_base;
    int    word_base;
    int    beats;
    int    words;

    path = {case_dir, name, ".len.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      return -1;
    end
    $fclose(file);

    $readmemh({case_dir, name, ".len.hex"}, file_lengths);
    $readmemh({case_dir, name, ".in.hex"}, file_beats);
    count = int'(file_lengths[0]);
    beats = 0;
    words = 0;
    for (int segment = 0; segment < count; segment++) begin
      beats += int'(file_lengths[1 + 2 * segment]);
      words += int'(file_lengths[2 + 2 * segment]);
    end
    if (words > 0)
      $readmemh({case_dir, name, ".out.hex"}, file_words);

    // Append to the tables
    first_segment = segment_total;
    beat_base = beat_total;
    word_base = word_total;
    for (int beat = 0; beat < beats; beat++)
      beat_table[beat_base + beat] = file_beats[beat];
    for (int word = 0; word < words; word++)
      word_table[word_base + word] = file_words[word];
    for (int segment = 0; segment < count; segment++) begin
      segment_first_beat[segment_total] = beat_total;
      segment_beats[segment_total] = int'(file_lengths[1 + 2 * segment]);
      segment_first_word[segment_total] = word_total;
      segment_words[segment_total] = int'(file_lengths[2 + 2 * segment]);
      beat_total += segment_beats[segment_total];
      word_total += segment_words[segment_total];
      segment_total++;
    end
    $display("tb: case %s, %0d segments, %0d beats, %0d words", name, count, beats, words);
    return first_segment;
  endfunction

  // Add a segment to the plan
  function automatic int add_entry(int segment);
    entry_segment[entry_total] = segment;
    entry_total++;
    return entry_total - 1;
  endfunction

  // Segment that ends in a report of status 0
  function automatic bit is_report(int segment);
    return segment_words[segment] > 1;
  endfunction

  // Expected word and its fields
  function automatic logic [47:0] expected_word(int segment, int index);
    return word_table[segment_first_word[segment] + index];
  endfunction

  function automatic logic [5:0] segment_tag(int segment);
    logic [47:0] word;
    word = expected_word(segment, 0);
    return word[45:40];
  endfunction

  function automatic int segment_status(int segment);
    logic [47:0] word;
    word = expected_word(segment, 0);
    return int'(word[21:20]);
  endfunction

  function automatic string describe(logic [47:0] word);
    return $sformatf("tag %02h bits %0d part %0d last %0d data %08h",
                     word[45:40], word[39:34], word[33], word[32], word[31:0]);
  endfunction

  // Clocks
  real core_low;
  real core_high;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.709;
    if ($value$plusargs("hold=%s", hold_name))
      dense_holds = (hold_name == "dense");
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases/";
    if (case_dir.substr(case_dir.len() - 1, case_dir.len() - 1) != "/")
      case_dir = {case_dir, "/"};
    void'($urandom(seed));
    core_low = $floor(core_period * 500.0) / 1000.0;
    core_high = core_period - core_low;
    $display("tb: test %s, seed %0d, clk_core %.3f ns, clk_fab %.3f ns, cases from %s",
             test_name, seed, core_period, FABRIC_PERIOD_NS, case_dir);
    // Both resets fall before the first clock edge
    #(0.05);
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    fork
      forever begin
        #(core_low) clk_core = 1'b1;
        #(core_high) clk_core = 1'b0;
      end
      begin
        // Start the fabric clock off the core grid; the period ratio then
        // walks its edges through every core phase.
        #(0.3217);
        forever begin
          #(FABRIC_PERIOD_NS / 2.0) clk_fab = 1'b1;
          #(FABRIC_PERIOD_NS / 2.0) clk_fab = 1'b0;
        end
      end
    join_none
  end

  // Port timing
  // The cell models run without timing, so a port register's output changes in
  // the time step of its clock edge. A change at any other time comes from an
  // asynchronous path.
  realtime core_edge_time = 0.0;
  realtime fab_edge_time = 0.0;
  logic    ev_ready_before = 1'bx;
  logic    rpt_valid_before = 1'bx;

  always @(posedge clk_core)
    core_edge_time = $realtime;

  always @(posedge clk_fab)
    fab_edge_time = $realtime;

  // Check that ev_ready moves only at clk_core edges
  always @(ev_ready) begin
    if (!$isunknown({ev_ready_before, ev_ready}) && $realtime != core_edge_time)
      fail($sformatf("ev_ready changed to %b %.3f ns after a clk_core edge",
                     ev_ready, $realtime - core_edge_time));
    ev_ready_before = ev_ready;
  end

  // Check that rpt_valid moves only at clk_fab edges
  always @(rpt_valid) begin
    if (!$isunknown({rpt_valid_before, rpt_valid}) && $realtime != fab_edge_time)
      fail($sformatf("rpt_valid changed to %b %.3f ns after a clk_fab edge",
                     rpt_valid, $realtime - fab_edge_time));
    rpt_valid_before = rpt_valid;
  end

  // Eigenvector driver

  int drive_entry = 0;
  int drive_beat = 0;
  int gap_left = 0;
  bit driver_in_reset = 1'b1;
  bit report_pending = 1'b0;
  int report_pending_entry = -1;
  int blocked_cycles = 0;
  int hold_history = 0;

  // Offer the next beat of the plan. A gated entry waits for its gate to
  // open before its first beat.
  task automatic offer_beat();
    int segment;
    logic [64:0] beat;
    if (drive_entry >= entry_total || gap_left > 0
        || (drive_beat == 0 && entry_gated[drive_entry])) begin
      ev_valid <= 1'b0;
      return;
    end
    segment = entry_segment[drive_entry];
    beat = beat_table[segment_first_beat[segment] + drive_beat];
    ev_valid <= 1'b1;
    ev_data <= beat[63:0];
    ev_last <= beat[64];
  endtask

  // Restart at the first segment whose words have not all been seen
  task automatic restart_driver();
    drive_entry = 0;
    while (drive_entry < entry_total && entry_done[drive_entry])
      drive_entry++;
    drive_beat = 0;
  endtask

  // Count an accepted beat
  task automatic take_beat();
    int segment;
    segment = entry_segment[drive_entry];
    if (drive_beat == 0) begin
      entry_plays[drive_entry]++;
      entry_beats_taken[drive_entry] = 0;
      entry_words_seen[drive_entry] = 0;
      entry_fed[drive_entry] = 1'b0;
      entry_start_cycle[drive_entry] = core_cycle;
      if (segment_words[segment] > 0)
        expect_entry(drive_entry);
    end
    beats_taken++;
    entry_beats_taken[drive_entry]++;
    drive_beat++;
    if (drive_beat == segment_beats[segment]) begin
      entry_fed[drive_entry] = 1'b1;
      entry_fed_cycle[drive_entry] = core_cycle;
      if (segment_words[segment] == 0)
        entry_done[drive_entry] = 1'b1;
      if (is_report(segment)) begin
        report_pending = 1'b1;
        report_pending_entry = drive_entry;
      end
      drive_entry++;
      drive_beat = 0;
    end
    if (ev_gaps && $urandom % 8 == 0)
      gap_left = ($urandom % 64 == 0) ? pick(100, 400) : pick(1, 12);
  endtask

  // Count a beat taken at the first edges of a core reset. The reset abandons
  // its packet, so nothing is expected of it and the packet is offered again.
  task automatic take_beat_in_reset();
    int segment;
    segment = entry_segment[drive_entry];
    if (drive_beat == 0) begin
      entry_plays[drive_entry]++;
      entry_beats_taken[drive_entry] = 0;
    end
    $display("[%0t] tb: entry %0d beat %0d taken at core reset edge %0d", $time, drive_entry,
             drive_beat, core_low_edges + 1);
    beats_taken++;
    entry_beats_taken[drive_entry]++;
    drive_beat++;
    if (drive_beat == segment_beats[segment]) begin
      drive_entry++;
      drive_beat = 0;
    end
  endtask

  function automatic bit core_port_closed();
    return rst_core_n ? core_quiet < RELEASE_EDGES : core_low_edges >= RESET_OPEN_EDGES;
  endfunction

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;

    // No beat may be taken from the third edge of a core reset, nor in the
    // synchronizer's release window
    if (ev_valid && ev_ready && core_port_closed())
      fail($sformatf("ev handshake while the core reset or its release window is active (%s edge %0d)",
                     rst_core_n ? "release" : "reset", rst_core_n ? core_quiet + 1 : core_low_edges + 1));

    // ev_ready stays low while a report is outstanding
    if (report_pending && ev_ready)
      fail($sformatf("ev_ready high %0d cycles after the last eigenvector beat of entry %0d%s",
                     core_cycle - entry_fed_cycle[report_pending_entry], report_pending_entry,
                     ev_valid ? ", and the next beat was taken" : ""));

    // A hold of four cycles drops ev_ready
    hold_history = {hold_history[2:0], slot_hold};
    if (hold_history[3:0] == 4'b1111 && ev_ready)
      fail("ev_ready high while slot_hold has been high for four cycles");
    if (slot_hold)
      hold_cycles++;

    // ev_ready must not stay low without a cause
    if (ev_valid && !ev_ready && !report_pending && hold_mode == HOLD_OFF && ready_mode == READY_HIGH
        && rst_core_n && core_quiet > 200)
      blocked_cycles++;
    else
      blocked_cycles = 0;
    if (blocked_cycles == BLOCK_CYCLES_MAX)
      fail($sformatf("ev_ready low for %0d cycles with no report outstanding", BLOCK_CYCLES_MAX));

    if (!rst_core_n)
      core_quiet <= 0;
    else if (core_quiet < 1000)
      core_quiet <= core_quiet + 1;
    if (rst_core_n)
      core_low_edges <= 0;
    else if (core_low_edges < 1000)
      core_low_edges <= core_low_edges + 1;

    // Watchdogs
    idle_cycles++;
    if (idle_cycles == IDLE_CYCLES_MAX && !finished) begin
      fail($sformatf("no handshake for %0d core cycles", IDLE_CYCLES_MAX));
      finish_run();
    end
    if (core_cycle == cycle_limit && !finished) begin
      fail($sformatf("run still going after %0d core cycles", cycle_limit));
      finish_run();
    end

    // Offer beats, also in reset, so that a port left open takes one
    if (!rst_core_n) begin
      if (ev_valid && ev_ready && !core_port_closed()) begin
        idle_cycles = 0;
        take_beat_in_reset();
      end
      driver_in_reset = 1'b1;
      gap_left = 0;
      offer_beat();
    end else begin
      if (driver_in_reset) begin
        driver_in_reset = 1'b0;
        restart_driver();
      end else if (ev_valid && ev_ready) begin
        idle_cycles = 0;
        take_beat();
      end else if (gap_left > 0) begin
        gap_left--;
      end
      offer_beat();
    end
  end

  // Report monitor

  int  expect_queue [$];
  int  expect_cut [$];
  int  head_position = 0;
  bit  head_bad = 1'b0;
  bit  held = 1'b0;
  logic [47:0] held_word;
  int  shown_since = 0;
  int  ready_low_run = 0;
  int  resend_edge = -1;

  // Queue the words of a segment play
  task automatic expect_entry(int entry);
    expect_queue.push_back(entry);
    expect_cut.push_back(-1);
  endtask

  function automatic logic [47:0] port_word();
    return {2'b00, rpt_tag, rpt_bits, rpt_part, rpt_last, rpt_data};
  endfunction

  // Close the head of the queue
  task automatic finish_head(int entry, string outcome);
    int segment;
    int cycles;
    segment = entry_segment[entry];
    void'(expect_queue.pop_front());
    void'(expect_cut.pop_front());
    head_position = 0;
    head_bad = 1'b0;
    if (outcome == "aborted" || outcome == "dropped")
      return;
    if (report_pending_entry == entry)
      report_pending = 1'b0;
    entry_done[entry] = 1'b1;
    if (outcome != "ok")
      return;
    words_checked += segment_words[segment];
    if (is_report(segment)) begin
      reports_checked++;
      cycles = core_cycle - entry_start_cycle[entry];
      if (cycles > max_report_cycles && entry_plays[entry] == 1)
        max_report_cycles = cycles;
      $display("[%0t] tb: entry %0d report tag %02h, %0d words match, %0d core cycles",
               $time, entry, segment_tag(segment), segment_words[segment], cycles);
    end else begin
      $display("[%0t] tb: entry %0d error report tag %02h status %0d matches",
               $time, entry, segment_tag(segment), segment_status(segment));
    end
  endtask

  // Compare one accepted word with the queue
  task automatic check_word(logic [47:0] word);
    int entry;
    int segment;
    logic [47:0] expected;
    logic [47:0] abort_word;
    bit matched;
    matched = 1'b0;
    while (!matched) begin
      if (expect_queue.size() == 0) begin
        fail({"unexpected report word: ", describe(word)});
        return;
      end
      entry = expect_queue[0];
      segment = entry_segment[entry];
      expected = expected_word(segment, head_position);
      if (head_position == 0)
        entry_first_word_cycle[entry] = core_cycle;

      if (expect_cut[0] < 0) begin
        // Normal order
        if (word !== expected) begin
          fail($sformatf("entry %0d word %0d: got %s, expected %s",
                         entry, head_position, describe(word), describe(expected)));
          head_bad = 1'b1;
          if (word[32] && !expected[32]) begin
            finish_head(entry, "bad");
            return;
          end
        end
        matched = 1'b1;
      end else begin
        // After a core reset
        abort_word = {2'b00, segment_tag(segment), 6'd0, 1'b1, 1'b1, 32'd0};
        if (shown_since < expect_cut[0] + ABORT_WINDOW && word === expected) begin
          $display("[%0t] tb: entry %0d word %0d left after the core reset", $time, entry, head_position);
          matched = 1'b1;
        end else if (head_position > 0) begin
          if (word !== abort_word)
            fail($sformatf("entry %0d: expected the abort word after %0d words, got %s",
                           entry, head_position, describe(word)));
          else
            $display("[%0t] tb: entry %0d aborted after %0d words", $time, entry, head_position);
          aborts_seen++;
          finish_head(entry, "aborted");
          return;
        end else begin
          finish_head(entry, "dropped");
        end
      end
    end
    head_position++;
    entry_words_seen[entry] = head_position;
    if (head_position == segment_words[segment])
      finish_head(entry, head_bad ? "bad" : "ok");
  endtask

  always @(posedge clk_fab) begin
    logic [47:0] word;
    int outstanding;
    fab_edge <= fab_edge + 1;
    word = port_word();

    // Note when the word on the port first showed
    if (rpt_valid && !held)
      shown_since = fab_edge;

    // A report cut by a core reset before any word left is gone once the
    // window has passed
    if (expect_queue.size() > 0 && expect_cut[0] >= 0 && head_position == 0
        && fab_edge >= expect_cut[0] + ABORT_WINDOW
        && !(rpt_valid && shown_since < expect_cut[0] + ABORT_WINDOW))
      finish_head(expect_queue[0], "dropped");

    // Held words stay put, also at the first edge of a fabric reset
    if (held && (rst_fab_n ? fab_quiet >= RELEASE_EDGES : fab_low_edges == 0)) begin
      if (!rpt_valid)
        fail({"rpt_valid fell before the word was taken: ", describe(held_word)});
      else if (word !== held_word)
        fail({"rpt word changed while not ready: ", describe(held_word), " became ", describe(word)});
    end

    // Check each taken word, also one taken at the first edges of a fabric reset
    if (rpt_valid && rpt_ready) begin
      if (rst_fab_n ? fab_quiet < RELEASE_EDGES : fab_low_edges >= RESET_OPEN_EDGES)
        fail($sformatf("rpt handshake while the fabric reset or its release window is active (%s edge %0d)",
                       rst_fab_n ? "release" : "reset", rst_fab_n ? fab_quiet + 1 : fab_low_edges + 1));
      else begin
        if (!rst_fab_n)
          $display("[%0t] tb: word taken at fabric reset edge %0d", $time, fab_low_edges + 1);
        idle_cycles = 0;
        words_seen++;
        check_word(word);
      end
    end
    held = rpt_valid && !rpt_ready && rst_fab_n;
    held_word = word;

    // Expect the head report again from its Part 1 word once the port has closed
    if (resend_edge >= 0 && fab_edge >= resend_edge) begin
      head_position = 0;
      resend_edge = -1;
    end

    if (!rst_fab_n)
      fab_quiet <= 0;
    else if (fab_quiet < 1000)
      fab_quiet <= fab_quiet + 1;
    if (rst_fab_n)
      fab_low_edges <= 0;
    else if (fab_low_edges < 1000)
      fab_low_edges <= fab_low_edges + 1;

    // Count backpressure
    if (!rpt_ready) begin
      ready_low_cycles++;
      ready_low_run++;
      if (ready_low_run > longest_ready_low)
        longest_ready_low = ready_low_run;
    end else
      ready_low_run = 0;
    outstanding = 0;
    foreach (expect_queue[index])
      outstanding += segment_words[entry_segment[expect_queue[index]]];
    outstanding -= head_position;
    if (outstanding > most_outstanding)
      most_outstanding = outstanding;
  end

  // Traffic shaping

  int ready_left = 0;
  int ready_words = 0;
  int hold_left = 0;

  always @(posedge clk_fab) begin
    case (ready_mode)
      READY_HIGH: rpt_ready <= 1'b1;
      READY_LOW: rpt_ready <= 1'b0;
      READY_COUNT: begin
        if (rpt_valid && rpt_ready && ready_words > 0)
          ready_words--;
        rpt_ready <= (ready_words > 0);
      end
      default: begin
        if (ready_left > 0)
          ready_left--;
        else begin
          if (rpt_ready) begin
            rpt_ready <= 1'b0;
            ready_left = ($urandom % 24 == 0) ? pick(40, 300) : pick(0, 10);
          end else begin
            rpt_ready <= 1'b1;
            ready_left = pick(0, 40);
          end
        end
      end
    endcase
  end

  always @(posedge clk_core) begin
    case (hold_mode)
      HOLD_OFF: slot_hold <= 1'b0;
      HOLD_ON: slot_hold <= 1'b1;
      HOLD_DENSE: begin
        if (hold_left > 0)
          hold_left--;
        else if (slot_hold) begin
          slot_hold <= 1'b0;
          hold_left = pick(2, 30);
        end else begin
          slot_hold <= 1'b1;
          hold_left = pick(0, 3);
        end
      end
      default: begin
        if (hold_left > 0)
          hold_left--;
        else begin
          if (slot_hold) begin
            slot_hold <= 1'b0;
            hold_left = pick(0, 500);
          end else begin
            slot_hold <= 1'b1;
            hold_left = ($urandom % 4 == 0) ? pick(0, 2) : pick(3, 40);
          end
        end
      end
    endcase
  end

  // Resets

  // Assert a reset a random fraction into the current cycle, as a port
  // would see it
  task automatic assert_core_reset();
    #(core_period * pick(5, 95) / 100.0);
    rst_core_n = 1'b0;
    core_resets++;
    $display("[%0t] tb: core reset asserted with %0d words of the report taken", $time, head_position);
    for (int index = 0; index < expect_cut.size(); index++)
      expect_cut[index] = fab_edge;
    while (expect_queue.size() > 1) begin
      void'(expect_queue.pop_back());
      void'(expect_cut.pop_back());
    end
    report_pending = 1'b0;
    for (int entry = 0; entry < entry_total; entry++)
      if (entry_abandon[entry] && entry_plays[entry] > 0)
        entry_done[entry] = 1'b1;
  endtask

  task automatic release_core_reset();
    rst_core_n = 1'b1;
    $display("[%0t] tb: core reset released", $time);
    fork
      first_beat_after_release("core");
    join_none
  endtask

  task automatic core_reset(int cycles);
    assert_core_reset();
    repeat (cycles) @(posedge clk_core);
    #(core_period * pick(5, 95) / 100.0);
    release_core_reset();
  endtask

  // Words taken at the first two edges are still checked in order, so the head
  // report restarts only after the second edge
  task automatic assert_fab_reset();
    #(FABRIC_PERIOD_NS * pick(5, 95) / 100.0);
    rst_fab_n = 1'b0;
    fab_resets++;
    $display("[%0t] tb: fabric reset asserted with %0d words of the report taken", $time, head_position);
    resend_edge = fab_edge + RESET_OPEN_EDGES - 1;
  endtask

  task automatic release_fab_reset();
    rst_fab_n = 1'b1;
    $display("[%0t] tb: fabric reset released", $time);
    fork
      first_word_after_release();
    join_none
  endtask

  task automatic fab_reset(int cycles);
    assert_fab_reset();
    repeat (cycles) @(posedge clk_fab);
    #(FABRIC_PERIOD_NS * pick(5, 95) / 100.0);
    release_fab_reset();
  endtask

  // Measure cycles from a release to the first accepted beat
  task automatic first_beat_after_release(string domain);
    int start;
    int taken;
    start = core_cycle;
    taken = beats_taken;
    while (beats_taken == taken)
      @(posedge clk_core);
    $display("[%0t] tb: first beat after the %s reset taken %0d cycles after release",
             $time, domain, core_cycle - start);
  endtask

  task automatic first_word_after_release();
    int start;
    int seen;
    start = fab_edge;
    seen = words_seen;
    while (words_seen == seen && rst_fab_n)
      @(posedge clk_fab);
    if (rst_fab_n)
      $display("[%0t] tb: first word after the fabric reset taken %0d fabric cycles after release",
               $time, fab_edge - start);
  endtask

  // Waits

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_fed(int entry);
    while (!entry_fed[entry])
      @(posedge clk_core);
  endtask

  task automatic wait_done(int entry);
    while (!entry_done[entry])
      @(posedge clk_core);
  endtask

  task automatic wait_words(int entry, int count);
    while (entry_words_seen[entry] < count && !entry_done[entry])
      @(posedge clk_fab);
  endtask

  task automatic wait_all();
    while (drive_entry < entry_total || expect_queue.size() > 0)
      @(posedge clk_core);
  endtask

  // Whole case in order
  task automatic plan_case(string name);
    int first;
    int count;
    first = load_case(name);
    if (first < 0)
      return;
    count = segment_total - first;
    for (int segment = first; segment < first + count; segment++)
      void'(add_entry(segment));
  endtask

  // Latency of a clean play, last beat to first word
  function automatic int latency(int entry);
    return entry_first_word_cycle[entry] - entry_fed_cycle[entry];
  endfunction

  // Tests

  // Play a case in order, under dense holds on request
  task automatic run_plain(string name);
    plan_case(name);
    release_resets();
    if (dense_holds) begin
      $display("tb: slot_hold pulses of 1 to 4 cycles, 3 to 31 cycles apart");
      hold_mode = HOLD_DENSE;
    end
    wait_all();
    hold_mode = HOLD_OFF;
    if (dense_holds)
      $display("tb: %0d hold cycles", hold_cycles);
  endtask

  // Excluded configurations and length errors, then packets of unknown type
  task automatic run_excluded();
    plan_case("excluded");
    plan_case("unknown");
    release_resets();
    wait_all();
  endtask

  // Equal group metrics at 4 ports, then four beams tied at 32 ports
  task automatic run_ties();
    plan_case("four_port");
    plan_case("beam_tie");
    release_resets();
    wait_all();
  endtask

  task automatic release_resets();
    ready_mode = READY_HIGH;
    repeat (6) @(posedge clk_fab);
    #(FABRIC_PERIOD_NS * 0.4);
    rst_fab_n = 1'b1;
    repeat (10) @(posedge clk_core);
    #(core_period * 0.3);
    rst_core_n = 1'b1;
  endtask

  task automatic run_workload();
    plan_case("workload");
    release_resets();
    wait_all();
    $display("FIGURE report_cycles %0d", max_report_cycles);
    if (max_report_cycles > REPORT_CYCLES_MAX)
      fail($sformatf("report took %0d core cycles, above %0d", max_report_cycles, REPORT_CYCLES_MAX));
  endtask

  task automatic run_stalls();
    int mixed;
    int excluded;
    int geometries;
    int workload;
    int mixed_count;
    int rejected [$];
    int burst_first;
    int burst_last;
    int full;
    int segment;
    int low_run;

    mixed = load_case("mixed");
    mixed_count = segment_total - mixed;
    excluded = load_case("excluded");
    geometries = load_case("geometries");
    workload = load_case("workload");
    if (mixed < 0 || excluded < 0 || geometries < 0 || workload < 0)
      return;
    for (segment = excluded; segment < geometries; segment++)
      if (segment_beats[segment] == 1 && segment_words[segment] == 1
          && segment_status(segment) == 1)
        rejected.push_back(segment);

    // Mixed reports, a burst of rejected configurations, every geometry,
    // one full configuration and the mixed reports again
    for (segment = mixed; segment < mixed + mixed_count; segment++)
      void'(add_entry(segment));
    burst_first = entry_total;
    if (rejected.size() == 0) begin
      fail("excluded case has no rejected configuration");
      return;
    end
    for (int index = 0; index < 40; index++)
      void'(add_entry(rejected[index % rejected.size()]));
    burst_last = entry_total - 1;
    for (segment = geometries; segment < workload; segment++)
      void'(add_entry(segment));
    full = add_entry(workload);
    for (segment = mixed; segment < mixed + mixed_count; segment++)
      void'(add_entry(segment));

    ev_gaps = 1'b1;
    release_resets();
    ready_mode = READY_RANDOM;
    hold_mode = HOLD_RANDOM;

    // Fill the FIFO with error words while rpt_ready stays low
    while (drive_entry < burst_first)
      @(posedge clk_core);
    wait_done(burst_first - 1);
    hold_mode = HOLD_OFF;
    ready_mode = READY_LOW;
    $display("[%0t] tb: rpt_ready held low over %0d rejected configurations", $time, burst_last - burst_first + 1);
    low_run = 0;
    for (int cycle = 0; cycle < 6000 && low_run < 300 && !entry_fed[burst_last]; cycle++) begin
      @(posedge clk_core);
      low_run = ev_ready ? 0 : low_run + 1;
    end
    $display("[%0t] tb: %0d error words waiting when rpt_ready rises", $time, expect_queue.size());
    ready_mode = READY_RANDOM;
    hold_mode = HOLD_RANDOM;

    // Back the full report up to the almost-full level, then drain it
    // while slot_hold stays high
    while (drive_entry < full)
      @(posedge clk_core);
    wait_fed(full);
    hold_mode = HOLD_OFF;
    ready_mode = READY_LOW;
    while (!rpt_valid)
      @(posedge clk_core);
    wait_core(2000);
    hold_mode = HOLD_ON;
    wait_core(4);
    ready_mode = READY_HIGH;
    $display("[%0t] tb: rpt_ready raised with slot_hold high", $time);
    repeat (2 * segment_words[workload] + 40) @(posedge clk_fab);
    if (!entry_done[full])
      fail($sformatf("%0d of %0d report words left while slot_hold was high",
                     entry_words_seen[full], segment_words[workload]));
    hold_mode = HOLD_RANDOM;
    ready_mode = READY_RANDOM;

    wait_all();
    hold_mode = HOLD_OFF;
    ready_mode = READY_HIGH;
    $display("tb: %0d hold cycles, %0d ready-low fabric cycles, longest %0d, most words waiting %0d",
             hold_cycles, ready_low_cycles, longest_ready_low, most_outstanding);
  endtask

  task automatic run_reset_core();
    int first;
    int clean;
    int in_packet;
    int in_processing;
    int in_egress;
    int in_hold;
    int other;
    int no_table;
    int cut_table;
    int words;
    int delay;

    first = load_case("reset_core");
    if (first < 0)
      return;
    if (segment_total - first != 7) begin
      fail("reset_core case does not hold seven segments");
      return;
    end
    // A report cut by a reset in processing or in a hold is followed by the
    // other report, whose tag differs, so no word of the cut one can pass
    clean = add_entry(first);
    in_packet = add_entry(first);
    in_processing = add_entry(first);
    void'(add_entry(first + 1));
    in_egress = add_entry(first);
    in_hold = add_entry(first);
    other = add_entry(first + 1);
    entry_abandon[in_processing] = 1'b1;
    entry_abandon[in_hold] = 1'b1;

    // After an idle reset, a configuration and eigenvectors without a twiddle
    // packet (status 3), then a twiddle packet and eigenvectors. Both again
    // after a reset within a long twiddle packet.
    no_table = add_entry(first + 2);
    void'(add_entry(first + 3));
    cut_table = add_entry(first + 4);
    void'(add_entry(first + 5));
    void'(add_entry(first + 6));
    entry_gated[no_table] = 1'b1;
    entry_abandon[cut_table] = 1'b1;
    words = segment_words[first];
    release_resets();

    // Clean play for the latency
    wait_done(clean);
    $display("[%0t] tb: %0d core cycles from last beat to first word", $time, latency(clean));

    // Reset within the eigenvector packet
    delay = pick(segment_beats[first] / 2, segment_beats[first] - 2);
    while (entry_beats_taken[in_packet] < delay)
      @(posedge clk_core);
    core_reset(pick(4, 30));
    wait_done(in_packet);

    // Reset while the report is computed
    wait_fed(in_processing);
    delay = pick(latency(clean) / 8, latency(clean) * 3 / 4);
    wait_core(delay);
    core_reset(pick(4, 30));

    // Reset with part of the report sent and the rest in the FIFO
    wait_fed(in_egress);
    ready_mode = READY_LOW;
    while (!rpt_valid)
      @(posedge clk_core);
    wait_core(300);
    ready_mode = READY_HIGH;
    wait_words(in_egress, pick(1, words - 3));
    ready_mode = READY_LOW;
    core_reset(pick(4, 30));
    repeat (pick(5, 40)) @(posedge clk_fab);
    ready_mode = READY_HIGH;
    wait_done(in_egress);

    // Reset during slot_hold, which then falls
    wait_fed(in_hold);
    wait_core(pick(latency(clean) / 8, latency(clean) / 2));
    hold_mode = HOLD_ON;
    wait_core(pick(20, 120));
    core_reset(pick(4, 30));
    wait_core(pick(20, 120));
    hold_mode = HOLD_OFF;
    $display("[%0t] tb: slot_hold fell after the core reset", $time);

    // Reset while idle, with the configuration first in the next cycle
    wait_done(other);
    wait_core(pick(10, 200));
    core_reset(pick(4, 30));
    entry_gated[no_table] = 1'b0;

    // Reset within a twiddle packet
    delay = pick(2, segment_beats[first + 4] - 4);
    while (entry_beats_taken[cut_table] < delay)
      @(posedge clk_core);
    $display("[%0t] tb: %0d beats of the twiddle packet taken", $time, entry_beats_taken[cut_table]);
    core_reset(pick(4, 30));

    wait_all();
  endtask

  task automatic run_reset_fab();
    int first;
    int clean;
    int in_egress;
    int in_processing;
    int backpressure;
    int after_last;
    int other;
    int full;
    int loaded;
    int kept_table;
    int words;
    int workload;

    first = load_case("reset_fab");
    workload = load_case("workload");
    if (first < 0 || workload < 0)
      return;
    if (workload - first != 4) begin
      fail("reset_fab case does not hold four segments");
      return;
    end
    clean = add_entry(first);
    in_egress = add_entry(first);
    in_processing = add_entry(first);
    backpressure = add_entry(first);
    after_last = add_entry(first);
    other = add_entry(first + 1);
    full = add_entry(workload);

    // Eigenvectors alone after a fabric reset, on the configuration and
    // twiddle packet sent before it
    loaded = add_entry(first + 2);
    kept_table = add_entry(first + 3);
    entry_gated[kept_table] = 1'b1;
    words = segment_words[first];
    release_resets();

    wait_done(clean);
    $display("[%0t] tb: %0d core cycles from last beat to first word", $time, latency(clean));

    // Reset with part of the report sent, under random backpressure
    wait_fed(in_egress);
    ready_mode = READY_RANDOM;
    wait_words(in_egress, pick(1, words - 3));
    fab_reset(pick(2, 20));
    ready_mode = READY_HIGH;
    wait_done(in_egress);

    // Reset before any word is ready
    wait_fed(in_processing);
    wait_core(pick(latency(clean) / 8, latency(clean) * 3 / 4));
    fab_reset(pick(2, 20));
    wait_done(in_processing);

    // Reset with the whole report in the FIFO and rpt_ready low
    wait_fed(backpressure);
    ready_mode = READY_LOW;
    while (!rpt_valid)
      @(posedge clk_core);
    wait_core(400);
    fab_reset(pick(2, 20));
    repeat (pick(20, 80)) @(posedge clk_fab);
    ready_mode = READY_HIGH;
    wait_done(backpressure);

    // Reset just after the last word; the report must not come again
    wait_done(after_last);
    fab_reset(pick(2, 20));

    // Reset while a full report backs up to the almost-full level and
    // stalls the core, then hold rpt_ready low over the resent words too
    wait_fed(full);
    ready_mode = READY_LOW;
    while (!rpt_valid)
      @(posedge clk_core);
    wait_core(pick(20, 200));
    fab_reset(pick(2, 20));
    while (!rpt_valid)
      @(posedge clk_core);
    wait_core(pick(100, 300));
    ready_mode = READY_HIGH;
    wait_done(full);

    // Reset while idle, with the eigenvector packet first in the next core cycle
    wait_done(loaded);
    wait_core(pick(10, 200));
    fab_reset(pick(2, 20));
    entry_gated[kept_table] = 1'b0;
    fork
      first_beat_after_release("fabric");
    join_none

    wait_all();
  endtask

  // Hold the last word of a report or an error report on the port across a core
  // reset, send the next report, then take the old word alone. Only the next
  // report's own last word may end it, and a fabric reset must bring it again.
  // A last fabric reset then falls as the report after it is ending.
  task automatic play_held(string name);
    int first;
    int old;
    int next;
    int later;
    int words;
    int taken;
    int seen;
    int beats;
    int start;

    first = load_case(name);
    if (first < 0)
      return;
    if (segment_total - first != 3) begin
      fail({name, " case does not hold three segments"});
      return;
    end
    words = segment_words[first];

    // Take every word of the first report but the last
    ready_words = words - 1;
    ready_mode = READY_COUNT;
    old = add_entry(first);
    next = add_entry(first + 1);
    later = add_entry(first + 2);
    entry_abandon[old] = 1'b1;
    entry_gated[next] = 1'b1;
    while (ready_words > 0)
      @(posedge clk_fab);
    do
      @(posedge clk_fab);
    while (!rpt_valid);
    $display("[%0t] tb: entry %0d word %0d held on the port: %s", $time, old, words - 1, describe(port_word()));

    // Reset the core for 3 ns with the word still there
    wait_core(50);
    assert_core_reset();
    #(3.0);
    release_core_reset();

    // Send the next report while rpt_ready stays low
    wait_core(100);
    entry_gated[next] = 1'b0;
    wait_fed(next);
    beats = beats_taken;
    $display("[%0t] tb: entry %0d fed, entry %0d offered", $time, next, later);
    wait_core(20000);

    // Take the old word alone
    seen = words_seen;
    ready_words = 1;
    repeat (4) @(posedge clk_fab);
    if (words_seen != seen + 1 || entry_words_seen[old] != words)
      fail($sformatf("one rpt_ready cycle took %0d words, and %0d of %0d words of entry %0d are seen",
                     words_seen - seen, entry_words_seen[old], words, old));
    else
      $display("[%0t] tb: held word taken alone", $time);
    wait_core(500);

    // Reset the fabric side for 2 ns and take every word from then on
    assert_fab_reset();
    ready_mode = READY_HIGH;
    #(2.0);
    release_fab_reset();
    start = core_cycle;
    seen = errors;
    while (!entry_done[next] && core_cycle - start < RESEND_CYCLES_MAX)
      @(posedge clk_core);
    if (!entry_done[next])
      fail($sformatf("entry %0d not sent again within %0d core cycles of the fabric reset, %0d words taken",
                     next, RESEND_CYCLES_MAX, entry_words_seen[next]));
    else if (errors == seen)
      $display("[%0t] tb: entry %0d sent again from its Part 1 word, done %0d core cycles after the fabric reset",
               $time, next, core_cycle - start);
    if (beats_taken != beats)
      fail($sformatf("%0d beats taken before the last word of entry %0d", beats_taken - beats, next));

    // Reset the fabric side again just before the last report's last word is
    // taken. That word still confirms its report at the first edge of the reset,
    // so the report must not come again.
    taken = 0;
    while (taken < segment_words[first + 2] - 1) begin
      @(posedge clk_fab);
      if (rpt_valid && rpt_ready)
        taken++;
    end
    assert_fab_reset();
    #(2.0);
    release_fab_reset();

    wait_all();
  endtask

  // Play the error word case, then the report case once the engine is idle.
  // The wait between them also catches a report that comes again.
  task automatic run_held();
    release_resets();
    play_held("held_error");
    repeat (300) @(posedge clk_fab);
    play_held("held_last");
  endtask

  // Run

  task automatic finish_run();
    finished = 1;
    $display("tb: %0d beats taken, %0d words checked, %0d reports, %0d aborts, %0d core and %0d fabric resets",
             beats_taken, words_checked, reports_checked, aborts_seen, core_resets, fab_resets);
    for (int entry = 0; entry < entry_total; entry++)
      if (!entry_done[entry])
        fail($sformatf("entry %0d never completed", entry));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("tb: %0d mismatches", errors);
      $display("BENCH FAIL");
      $error("testbench found %0d mismatches", errors);
    end
    $finish;
  endtask

  initial begin
    #1;
    case (test_name)
      "workload": cycle_limit = 180000;
      "stalls": cycle_limit = 150000;
      "reset_fab", "held": cycle_limit = 100000;
      default: cycle_limit = 60000;
    endcase
    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "reset_core": run_reset_core();
      "reset_fab": run_reset_fab();
      "excluded": run_excluded();
      "ties": run_ties();
      "held": run_held();
      "l6", "weak_layer", "geometries": run_plain(test_name);
      default: fail({"unknown test ", test_name});
    endcase

    // Nothing more may leave
    repeat (300) @(posedge clk_fab);
    finish_run();
  end

endmodule
